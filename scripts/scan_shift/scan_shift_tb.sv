// Scan shift through every chain of a routed netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain lengths, polarities and clocks, written per run
  `include "scan_chains.svh"

  localparam int FLOP_CHECKS = 16;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  bit    pattern [CHAINS][CYCLES];
  int    checked [CHAINS];
  int    mismatches [CHAINS];
  int    first_mismatch [CHAINS];
  int    flop_mismatches [CHAINS];
  int    first_flop [CHAINS];
  logic [LONGEST-1:0] flop_outputs [CHAINS];

  // The level's instance, and the QN of every chain flip-flop by its position
  `include "scan_instance.svh"

  // Shift clocks at 10 ns, reg_clk a quarter period behind clk
  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 reg_clk = ~reg_clk;
  end

  task automatic drive(input bit host, input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_on_host_clock(chain) == host) scan_in[chain] = pattern[chain][cycle];
    end
  endtask

  // After rising edge `cycle`, scan_out shows the bit that entered length - 1 edges earlier
  task automatic compare(input bit host, input int cycle);
    int entered;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_on_host_clock(chain) != host) continue;
      entered = cycle - chain_length(chain) + 1;
      if (entered < 0) continue;
      checked[chain]++;
      if (scan_out[chain] !== (pattern[chain][entered] ^ chain_inverts(chain))) begin
        if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
        mismatches[chain]++;
      end
    end
  endtask

  // After rising edge `cycle`, the flop at position p holds the bit that entered
  // p edges earlier, and its QN shows it inverted p + 1 times. The flops are
  // checked after each of the last FLOP_CHECKS edges, so that two flops swapped
  // in the report are caught unless their bits agree at every one of them.
  task automatic check_flops(input bit host, input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_on_host_clock(chain) != host || !chain_probed(chain)) continue;
      for (int position = 0; position < chain_length(chain); position++) begin
        if (flop_outputs[chain][position] !== (pattern[chain][cycle - position] ^ !position[0])) begin
          if (flop_mismatches[chain] == 0) first_flop[chain] = position;
          flop_mismatches[chain]++;
        end
      end
    end
  endtask

  task automatic shift_core;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      compare(1'b0, cycle);
      if (cycle >= CYCLES - FLOP_CHECKS) check_flops(1'b0, cycle);
      if (cycle + 1 < CYCLES) drive(1'b0, cycle + 1);
    end
  endtask

  task automatic shift_host;
    if (HOST_CHAINS == 0) return;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge reg_clk);
      @(negedge reg_clk);
      compare(1'b1, cycle);
      if (cycle >= CYCLES - FLOP_CHECKS) check_flops(1'b1, cycle);
      if (cycle + 1 < CYCLES) drive(1'b1, cycle + 1);
    end
  endtask

  initial begin
    int seed;
    int failed;
    bit passed;
    string verdict;
    string polarity;
    string clock;
    string first_edge;
    string flops;
    string first_position;

    // Pseudo-random pattern, 64 bits longer than twice the longest chain
    seed = 32'h5eed_0001;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) pattern[chain][cycle] = $random(seed);
    end
    drive(1'b0, 0);
    drive(1'b1, 0);

    fork
      shift_core;
      shift_host;
    join

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      passed = checked[chain] > chain_length(chain) && mismatches[chain] == 0 && flop_mismatches[chain] == 0;
      if (!passed) failed++;
      verdict = passed ? "PASS" : "FAIL";
      polarity = chain_inverts(chain) ? "inverting" : "non-inverting";
      clock = chain_on_host_clock(chain) ? "reg_clk" : "clk";
      first_edge = mismatches[chain] ? $sformatf(" (first at edge %0d)", first_mismatch[chain]) : "";
      flops = chain_probed(chain) ? $sformatf(", flop checks %0d of %0d wrong", flop_mismatches[chain],
                                              FLOP_CHECKS * chain_length(chain)) : "";
      first_position = flop_mismatches[chain] ? $sformatf(" (first at position %0d)", first_flop[chain]) : "";
      $display("%s chain %0d: length %0d, %s, %s, scan_out %0d of %0d bits wrong%s%s%s",
               verdict, chain, chain_length(chain), polarity, clock, mismatches[chain], checked[chain], first_edge,
               flops, first_position);
    end
    $display("scan shift: %0d of %0d chains failed, %0d edges per clock", failed, CHAINS, CYCLES);
    $finish;
  end

endmodule
