// Register port and erasure counters under reg_rst_n, with skew on the port's clear nets
//
// RTL simulation gives every flip-flop of one net the same clear at the same
// time. This bench models skew instead: when a clear net of the register port
// rises less than SKEW before an edge of its clock, the late flip-flops on
// that net take their next value at that edge as if the clear were still low,
// and the early ones see it. reg_rst_n then falls at a range of times before
// a clk edge while a served counter request is held, and before the reg_clk
// edge at which csr_ack would rise. A second pass repeats every case with the
// port's reset registers taking a fall that came less than SETTLE before
// their edge one edge late, as a register that samples the synchronizer's
// asynchronous set can in silicon. The bench reaches inside the register
// port, so it runs as one of the project's own checks and not as a sign-off
// bench run.
`timescale 1ns/1ps

module reset_skew_tb;

  localparam realtime CLK_PERIOD = 1.0;
  localparam realtime REG_PERIOD = 5.0;
  localparam realtime REG_PHASE = 0.3;
  localparam realtime SKEW = 0.030;
  localparam realtime SETTLE = 0.060;
  localparam int REG_RESET_CYCLES = 6;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_ERASURES = 8'h40;
  localparam logic [31:0] ID = 32'h5644_0200 | 32'(decoder_pkg::SURVIVOR_STEPS);
  localparam logic [31:0] LOADED = 32'h0001_0000;

  // Clocks
  bit clk = 0;
  bit reg_clk = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Design
  bit          core_reset = 1;
  bit          reg_rst_n = 1;
  bit          csr_req = 0;
  bit          csr_write = 0;
  bit [7:0]    csr_addr = '0;
  bit [31:0]   csr_wdata = '0;
  bit [31:0]   erasure = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic [3:0]  threshold;
  logic [15:0] erase_mask;
  logic [3:0]  counter_index;
  logic        counter_read;
  logic        counter_write;
  logic [31:0] counter_data;
  logic [31:0] counter_value;

  register_port port (
    .clk(clk),
    .core_reset(core_reset),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .threshold(threshold),
    .erase_mask(erase_mask),
    .counter_index(counter_index),
    .counter_read(counter_read),
    .counter_write(counter_write),
    .counter_data(counter_data),
    .counter_value(counter_value)
  );

  erasure_counters counters (
    .clk(clk),
    .reset(core_reset),
    .erasure(erasure),
    .index(counter_index),
    .read(counter_read),
    .write(counter_write),
    .write_data(counter_data),
    .selected_count(counter_value)
  );

  // Errors
  bit settle_late = 0;
  int errors = 0;
  int cases = 0;
  string case_name = "start";

  function automatic string pass_label();
    if (settle_late) return ", late reset registers";
    return "";
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("MISMATCH at %0.3f ns in %s: %s", $realtime, case_name, message);
  endfunction

  // Late settling of the port's reset registers, second pass only. The
  // synchronizer's output is held at 0 up to just after the first edge that
  // follows the fall within SETTLE, so that the register behind it takes the
  // fall one edge late.
  int settled_late = 0;

  task automatic settle_one_edge_late(input bit on_reg_clk);
    realtime period;
    realtime phase;
    realtime next_edge;

    period = on_reg_clk ? REG_PERIOD : CLK_PERIOD;
    phase = on_reg_clk ? REG_PHASE : CLK_PERIOD / 2;
    next_edge = phase + period * $ceil(($realtime - phase) / period);
    if (next_edge - $realtime < SETTLE) begin
      settled_late++;
      if (on_reg_clk) force port.host_reset_synchronizer.reset = 0;
      else force port.port_reset_synchronizer.reset = 0;
      #(next_edge - $realtime + 0.001);
      if (on_reg_clk) force port.host_reset_synchronizer.reset = 1;
      else force port.port_reset_synchronizer.reset = 1;
      #0.001;
      if (on_reg_clk) release port.host_reset_synchronizer.reset;
      else release port.port_reset_synchronizer.reset;
    end
  endtask

  // Skew model, clk side. The request synchronizer is late on port_reset,
  // and done is early.
  realtime port_clear_rise = -1.0;
  int late_port_edges = 0;

  always @(posedge port.port_reset) port_clear_rise = $realtime;

  always @(posedge clk) begin
    if (port_clear_rise >= 0 && port_clear_rise < $realtime && $realtime - port_clear_rise < SKEW) begin
      bit first_stage_next;
      bit data_out_next;

      first_stage_next = port.request_synchronizer.data_in;
      data_out_next = port.request_synchronizer.first_stage;
      late_port_edges++;
      #0.001;
      force port.request_synchronizer.first_stage = first_stage_next;
      force port.request_synchronizer.data_out = data_out_next;
      #(CLK_PERIOD / 2);
      release port.request_synchronizer.first_stage;
      release port.request_synchronizer.data_out;
    end
  end

  // Skew model, reg_clk side. csr_ack is late on host_reset, and csr_rdata
  // is early.
  realtime host_clear_rise = -1.0;
  int late_host_edges = 0;

  always @(posedge port.host_reset) host_clear_rise = $realtime;

  always @(posedge reg_clk) begin
    if (host_clear_rise >= 0 && host_clear_rise < $realtime && $realtime - host_clear_rise < SKEW) begin
      bit ack_next;

      ack_next = port.done_synced;
      late_host_edges++;
      #0.001;
      force port.csr_ack = ack_next;
      #(REG_PERIOD / 2);
      release port.csr_ack;
    end
  end

  // Flags of stream 0, and the counter services with the flags since the first
  bit flagging = 0;
  longint flags_sent = 0;
  longint flags_since_service = 0;
  int services = 0;

  always @(negedge clk) erasure = flagging ? 32'h0001_0001 : '0;

  always @(posedge clk) begin
    if (counter_read || counter_write) begin
      services++;
      if (services == 1) flags_since_service = 0;
    end
    flags_sent += erasure[0] + erasure[16];
    flags_since_service += erasure[0] + erasure[16];
  end

  // Acknowledges: every rise must carry the value of the request
  bit check_rdata = 0;
  bit [31:0] expected_rdata = '0;
  bit ack_before = 0;
  int acks = 0;
  bit [31:0] acked_rdata = '0;

  always @(posedge reg_clk) begin
    #0.002;
    if (csr_ack && !ack_before) begin
      acks++;
      acked_rdata = csr_rdata;
      if (check_rdata && csr_rdata != expected_rdata)
        fail($sformatf("csr_ack rose with csr_rdata %08h, expected %08h", csr_rdata, expected_rdata));
    end
    ack_before = csr_ack;
  end

  // Host
  task automatic request(input bit write, input bit [7:0] address, input bit [31:0] data);
    @(negedge reg_clk);
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1;
  endtask

  task automatic wait_ack(output bit [31:0] rdata);
    int cycles = 0;
    while (!csr_ack && cycles <= 20) begin
      @(negedge reg_clk);
      cycles++;
    end
    if (!csr_ack) fail("no acknowledge");
    rdata = csr_rdata;
  endtask

  task automatic finish_request();
    @(negedge reg_clk);
    csr_req = 0;
    while (csr_ack) @(negedge reg_clk);
  endtask

  task automatic read(input bit [7:0] address, output bit [31:0] rdata);
    request(0, address, '0);
    wait_ack(rdata);
    finish_request();
  endtask

  // reg_rst_n falls and the host drops csr_req at the same time, as a host
  // that is not reset with the port does
  task automatic reg_reset_fall();
    reg_rst_n = 0;
    csr_req = 0;
    if (settle_late)
      fork
        settle_one_edge_late(0);
        settle_one_edge_late(1);
      join_none
  endtask

  task automatic reg_reset_end();
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1;
    repeat (6) @(negedge reg_clk);
  endtask

  // Counter 0 at zero with no flags, then stream 0 flagging both steps
  task automatic counter_start();
    bit [31:0] value;

    flagging = 0;
    repeat (4) @(negedge clk);
    read(ADDRESS_ERASURES, value);
    repeat (4) @(negedge clk);
    flags_sent = 0;
    services = 0;
    acks = 0;
    flagging = 1;
    repeat (40) @(negedge clk);
  endtask

  // After the reset: the request served once at most, and every flag read
  // exactly once by the acknowledged reads and a last read
  task automatic counter_end(input bit write, input bit acked, input bit [31:0] first);
    bit [31:0] last;
    int served;

    flagging = 0;
    repeat (4) @(negedge clk);
    served = services;
    if (served > 1) fail($sformatf("%0d services of one request", served));
    if (acked && served == 0) fail("acknowledged without a service");
    read(ADDRESS_ERASURES, last);
    if (served == 0) begin
      if (last != flags_sent) fail($sformatf("read %0d, %0d flags and no service", last, flags_sent));
    end else if (write) begin
      if (last != LOADED + flags_since_service)
        fail($sformatf("read %0d after the load, expected %0d", last, LOADED + flags_since_service));
    end else begin
      if (last != flags_since_service)
        fail($sformatf("read %0d, %0d flags since the service", last, flags_since_service));
      if (acked && longint'(first) + longint'(last) != flags_sent)
        fail($sformatf("reads of %0d and %0d for %0d flags", first, last, flags_sent));
    end
    cases++;
  endtask

  // Case 1: a served counter read or load still held when reg_rst_n falls
  // offset before a clk edge
  task automatic held_service(input bit write, input realtime offset);
    bit [31:0] first;

    case_name = $sformatf("%s held, fall %0.0f ps before a clk edge%s", write ? "load" : "read", offset * 1000,
                          pass_label());
    counter_start();
    request(write, ADDRESS_ERASURES, LOADED);
    wait_ack(first);
    repeat (2) @(negedge reg_clk);
    @(posedge clk);
    #(CLK_PERIOD - offset);
    reg_reset_fall();
    reg_reset_end();
    counter_end(write, 1, first);
  endtask

  // Case 2: a counter read whose acknowledge is due at the next reg_clk edge
  // when reg_rst_n falls offset before it
  task automatic read_ack_due(input realtime offset);
    case_name = $sformatf("counter read, fall %0.0f ps before the acknowledging reg_clk edge%s", offset * 1000,
                          pass_label());
    counter_start();
    request(0, ADDRESS_ERASURES, '0);
    do begin
      @(posedge reg_clk);
      #0.001;
    end while (!(port.done_synced && !csr_ack));
    #(REG_PERIOD - 0.001 - offset);
    reg_reset_fall();
    reg_reset_end();
    counter_end(0, acks > 0, acked_rdata);
  endtask

  // Case 3: an ID read, the same way, with csr_rdata checked at every rise of csr_ack
  task automatic id_ack_due(input realtime offset);
    case_name = $sformatf("ID read, fall %0.0f ps before the acknowledging reg_clk edge%s", offset * 1000,
                          pass_label());
    check_rdata = 1;
    expected_rdata = ID;
    request(0, ADDRESS_ID, '0);
    do begin
      @(posedge reg_clk);
      #0.001;
    end while (!(port.done_synced && !csr_ack));
    #(REG_PERIOD - 0.001 - offset);
    reg_reset_fall();
    reg_reset_end();
    check_rdata = 0;
    cases++;
  endtask

  // Falls close to the edge, then across the whole cycle before it
  realtime near[] = '{0.005, 0.010, 0.020, 0.029, 0.031, 0.050};

  initial begin
    // Both resets from the start
    #1;
    reg_rst_n = 0;
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1;
    repeat (20) @(negedge clk);
    core_reset = 0;
    repeat (6) @(negedge reg_clk);

    for (int pass = 0; pass < 2; pass++) begin
      settle_late = pass;
      foreach (near[i]) begin
        held_service(0, near[i]);
        held_service(1, near[i]);
      end
      for (int step = 1; step < 20; step++) begin
        held_service(0, step * 0.05);
        held_service(1, step * 0.05);
      end
      foreach (near[i]) read_ack_due(near[i]);
      for (int step = 1; step < 50; step++) read_ack_due(step * 0.1);
      foreach (near[i]) id_ack_due(near[i]);
      for (int step = 1; step < 50; step++) id_ack_due(step * 0.1);
    end

    $display("reset skew: %0d cases, %0d clk edges and %0d reg_clk edges with a late clear, %0d late reset registers",
             cases, late_port_edges, late_host_edges, settled_late);
    if (errors == 0) $display("RESET SKEW PASS");
    else $display("RESET SKEW FAIL: %0d mismatches", errors);
    $finish;
  end

  initial begin
    #1000000;
    $display("RESET SKEW FAIL: watchdog");
    $finish;
  end

endmodule
