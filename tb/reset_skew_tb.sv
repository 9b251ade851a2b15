// Register port and erasure counters under reg_rst_n, with skew on the port's clear nets
//
// RTL simulation gives every flip-flop of one net the same clear at the same
// time. This bench models skew instead: when a clear net of the register port
// rises less than SKEW before an edge of its clock, the late flip-flops on
// that net take their next value at that edge as if the clear were still low,
// and the early ones see it. reg_rst_n then falls at a range of offsets just
// before a clk edge while a served counter request is held, and just before
// the reg_clk edge at which csr_ack would rise. The bench reaches inside the
// register port, so it runs as one of the project's own checks and not as a
// sign-off bench run.
`timescale 1ns/1ps

module reset_skew_tb;

  localparam realtime CLK_PERIOD = 1.0;
  localparam realtime REG_PERIOD = 5.0;
  localparam realtime REG_PHASE = 0.3;
  localparam realtime SKEW = 0.030;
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
  int errors = 0;
  string case_name = "start";

  function automatic void fail(string message);
    errors++;
    $display("MISMATCH at %0.3f ns in %s: %s", $realtime, case_name, message);
  endfunction

  // Skew model, clk side. The request synchronizer is late on port_reset, and
  // done and read_hold are early.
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

  // Flags of stream 0 and every counter service, by clk edge
  bit flagging = 0;
  longint flags_sent = 0;
  longint flags_since_load = 0;
  bit loaded = 0;
  int services = 0;

  always @(negedge clk) erasure = flagging ? 32'h0001_0001 : '0;

  always @(posedge clk) begin
    if (counter_read || counter_write) services++;
    if (counter_write && !loaded) begin
      loaded = 1;
      flags_since_load = 0;
    end
    flags_sent += erasure[0] + erasure[16];
    flags_since_load += erasure[0] + erasure[16];
  end

  // Acknowledges and their data
  bit check_rdata = 0;
  bit [31:0] expected_rdata = '0;
  bit ack_before = 0;
  int acks = 0;

  always @(posedge reg_clk) begin
    #0.002;
    if (csr_ack && !ack_before) begin
      acks++;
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
  endtask

  task automatic reg_reset_end();
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1;
    repeat (6) @(negedge reg_clk);
  endtask

  // Case 1: a served counter read or load still held when reg_rst_n falls
  // offset before a clk edge
  task automatic held_service(input bit write, input realtime offset);
    bit [31:0] first;
    bit [31:0] last;
    int services_before;

    case_name = $sformatf("%s held, fall %0.0f ps before a clk edge", write ? "load" : "read", offset * 1000);
    read(ADDRESS_ERASURES, first);
    flags_sent = 0;
    loaded = 0;
    flagging = 1;
    repeat (40) @(negedge clk);
    services_before = services;
    request(write, ADDRESS_ERASURES, LOADED);
    wait_ack(first);
    repeat (2) @(negedge reg_clk);
    @(posedge clk);
    #(CLK_PERIOD - offset);
    reg_reset_fall();
    reg_reset_end();
    flagging = 0;
    repeat (4) @(negedge clk);
    if (services - services_before != 1)
      fail($sformatf("%0d services of one request", services - services_before));
    read(ADDRESS_ERASURES, last);
    if (write) begin
      if (last != LOADED + flags_since_load)
        fail($sformatf("read %0d after the load, expected %0d", last, LOADED + flags_since_load));
    end else if (longint'(first) + longint'(last) != flags_sent) begin
      fail($sformatf("reads of %0d and %0d for %0d flags", first, last, flags_sent));
    end
  endtask

  // Case 2: an ID read, with reg_rst_n falling offset before the reg_clk
  // edge at which csr_ack would rise
  task automatic ack_due(input realtime offset);
    case_name = $sformatf("ID read, fall %0.0f ps before the acknowledging reg_clk edge", offset * 1000);
    request(0, ADDRESS_ID, '0);
    do @(negedge reg_clk); while (!port.done_synced);
    #(REG_PERIOD / 2 - offset);
    reg_reset_fall();
    reg_reset_end();
  endtask

  realtime offsets[] = '{0.005, 0.010, 0.020, 0.029, 0.031, 0.050};

  int id_acks_before = 0;

  initial begin

    // Both resets from the start
    #1;
    reg_rst_n = 0;
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1;
    repeat (20) @(negedge clk);
    core_reset = 0;
    repeat (6) @(negedge reg_clk);

    foreach (offsets[i]) begin
      held_service(0, offsets[i]);
      held_service(1, offsets[i]);
    end

    check_rdata = 1;
    expected_rdata = ID;
    id_acks_before = acks;
    foreach (offsets[i]) ack_due(offsets[i]);

    $display("reset skew: %0d clk edges and %0d reg_clk edges with a late clear, %0d of %0d ID reads acknowledged",
             late_port_edges, late_host_edges, acks - id_acks_before, offsets.size());
    if (errors == 0) $display("RESET SKEW PASS");
    else $display("RESET SKEW FAIL: %0d mismatches", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("RESET SKEW FAIL: watchdog");
    $finish;
  end

endmodule
