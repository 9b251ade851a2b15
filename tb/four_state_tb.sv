// Four-state check of decoder_top: no control output is unknown after the resets
`timescale 1ns / 1ps

module four_state_tb;

  localparam realtime CLK_PERIOD = 1.0;
  localparam realtime REG_PERIOD = 5.0;
  localparam realtime REG_PHASE = 1.2;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 600;
  localparam int ACK_TIMEOUT = 40;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h04;
  localparam logic [7:0] ADDRESS_ERASURES = 8'h40;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [767:0] in_symbols = '0;
  logic         out_valid;
  logic [223:0] out_data;
  logic [127:0] out_reliability;
  logic [31:0]  out_erasure;
  logic         tx_in_valid = 1'b0;
  logic [255:0] tx_in_data = '0;
  logic         tx_out_valid;
  logic [255:0] tx_out_data;
  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  decoder_top dut (.*);

  // Clocks, asynchronous to each other
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Both resets are low from time 0, and each is sampled low by exactly its
  // minimum number of rising edges of its own clock
  bit core_checked = 0;
  bit host_checked = 0;
  realtime core_release;
  realtime host_release;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 2);
    rst_n = 1'b1;
    core_release = $realtime;
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #(REG_PERIOD / 2);
    reg_rst_n = 1'b1;
    host_release = $realtime;
  end

  // Fault runs: +check_from_start checks from time 0, inside the resets,
  // and +x_input drives in_valid unknown for one cycle of the traffic
  bit check_from_start;
  bit x_input;

  initial begin
    check_from_start = $test$plusargs("check_from_start");
    x_input = $test$plusargs("x_input");
    if (check_from_start) begin
      core_checked = 1;
      host_checked = 1;
    end
    @(posedge rst_n);
    core_checked = 1;
  end

  initial begin
    @(posedge reg_rst_n);
    host_checked = 1;
  end

  // Checks at every edge and at every change. The data outputs are held to
  // the same rule, since every one of them is reset, zeroed or loaded from a
  // known input before the resets end.
  int unknown_count = 0;
  int data_unknown_count = 0;
  int core_samples = 0;
  int host_samples = 0;

  task automatic unknown(input string name, input logic value);
    if (!$isunknown(value)) return;
    unknown_count++;
    if (unknown_count <= 10) $display("FAIL %s is %b at %0.3f ns", name, value, $realtime);
  endtask

  task automatic data_unknown(input string name, input logic [255:0] value);
    if (!$isunknown(value)) return;
    data_unknown_count++;
    if (data_unknown_count <= 10) $display("FAIL %s is %h at %0.3f ns", name, value, $realtime);
  endtask

  always @(posedge clk or negedge clk) begin
    if (core_checked) begin
      core_samples++;
      unknown("out_valid", out_valid);
      unknown("tx_out_valid", tx_out_valid);
      data_unknown("out_data", 256'(out_data));
      data_unknown("out_reliability", 256'(out_reliability));
      data_unknown("out_erasure", 256'(out_erasure));
      data_unknown("tx_out_data", tx_out_data);
    end
  end

  always @(posedge reg_clk or negedge reg_clk) begin
    if (host_checked) begin
      host_samples++;
      unknown("csr_ack", csr_ack);
      data_unknown("csr_rdata", 256'(csr_rdata));
    end
  end

  always @(out_valid or tx_out_valid) begin
    if (core_checked) begin
      unknown("out_valid", out_valid);
      unknown("tx_out_valid", tx_out_valid);
    end
  end

  always @(csr_ack) begin
    if (host_checked) unknown("csr_ack", csr_ack);
  end

  // Traffic: random symbols, 19 valid words in every 20, from the first edge after rst_n rises
  int words = 0;
  int valid_outputs = 0;

  always @(posedge clk) begin
    if (core_checked && out_valid === 1'b1) valid_outputs++;
  end

  task automatic traffic(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      in_valid = cycle % 20 != 19;
      if (x_input && cycle == 100) in_valid = 1'bx;
      for (int i = 0; i < 24; i++) in_symbols[32*i +: 32] = $urandom;
      if (in_valid === 1'b1) words++;
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  // Four-phase register access from the falling edge of reg_clk
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    waited = 0;
    while (csr_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (csr_ack !== 1'b1) $fatal(1, "FAIL no acknowledge for address %02h", address);
    rdata = csr_rdata;
    csr_req = 1'b0;
    waited = 0;
    while (csr_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (csr_ack !== 1'b0) $fatal(1, "FAIL csr_ack stays high for address %02h", address);
  endtask

  initial begin
    logic [31:0] id;
    logic [31:0] threshold;
    logic [31:0] erasures;

    wait (rst_n === 1'b1 && reg_rst_n === 1'b1);
    fork
      traffic(RUN_CYCLES);
      begin
        // Write THRESHOLD in mid-traffic, then read it, ID and one counter
        #(100 * CLK_PERIOD);
        access(1'b1, ADDRESS_THRESHOLD, 32'd5, threshold);
        access(1'b0, ADDRESS_THRESHOLD, '0, threshold);
        access(1'b0, ADDRESS_ID, '0, id);
        #(200 * CLK_PERIOD);
        access(1'b0, ADDRESS_ERASURES + 8'd20, '0, erasures);
      end
    join
    repeat (40) @(posedge clk);

    $display("four-state: resets released at %0.1f ns (rst_n after %0d clk cycles) and %0.1f ns (reg_rst_n after %0d reg_clk cycles)",
             core_release, CORE_RESET_CYCLES, host_release, REG_RESET_CYCLES);
    $display("four-state: %0d valid words in, %0d out, ID %08h, THRESHOLD %0d, ERASURES(5) %0d",
             words, valid_outputs, id, threshold, erasures);
    $display("four-state: %0d clk and %0d reg_clk edges checked, %0d unknown values on out_valid, csr_ack and tx_out_valid, %0d on the data outputs",
             core_samples, host_samples, unknown_count, data_unknown_count);
    if (unknown_count) $fatal(1, "FAIL four-state: %0d unknown control values after the resets", unknown_count);
    if (data_unknown_count) $fatal(1, "FAIL four-state: %0d unknown data values after the resets", data_unknown_count);
    if (words == 0 || valid_outputs != words) $fatal(1, "FAIL four-state: %0d words out of %0d in", valid_outputs, words);
    if ($isunknown({id, threshold, erasures})) $fatal(1, "FAIL four-state: register read returned unknown bits");
    $display("PASS four-state");
    $finish;
  end

endmodule
