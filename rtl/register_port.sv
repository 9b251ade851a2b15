// Register port between the reg_clk host side and the clk core side. The host's
// request is registered on reg_clk and crosses through a synchronizer, while the
// address and data captured with it are held until the request falls. The core side
// serves each request once, raises a done level that crosses back, and the host side
// turns it into csr_ack. The core reset only delays a service, so it never withdraws
// an acknowledge or repeats a request.
module register_port (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic [3:0]  threshold,
  output logic [15:0] erase_mask,
  output logic [3:0]  counter_index,
  output logic        counter_read,
  output logic        counter_write,
  output logic [31:0] counter_data,
  input  logic [31:0] counter_value
);

  localparam logic [31:0] ID = 32'h5644_0200 | 32'(decoder_pkg::SURVIVOR_STEPS);

  // Port resets
  logic host_reset_synced;
  logic port_reset_synced;
  logic host_reset;
  logic port_reset;

  reset_synchronizer host_reset_synchronizer (
    .clk(reg_clk),
    .reset_n(reg_rst_n),
    .reset(host_reset_synced)
  );

  reset_synchronizer port_reset_synchronizer (
    .clk(clk),
    .reset_n(reg_rst_n),
    .reset(port_reset_synced)
  );

  // The synchronizers set as soon as reg_rst_n falls, at no fixed time against
  // the clock edges. Each is registered once on its own clock before it fans out
  // to the synchronous clears below, so that all of them take the assertion at
  // the same edge.
  always_ff @(posedge reg_clk) begin
    host_reset <= host_reset_synced;
  end

  always_ff @(posedge clk) begin
    port_reset <= port_reset_synced;
  end

  // Host side request
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;

  always_ff @(posedge reg_clk) begin
    if (host_reset) begin
      request <= 1'b0;
    end else begin
      request <= csr_req;
    end
  end

  // These cross without synchronizers. The core uses them only once it sees the
  // request, which rises at the same edge as this load and needs two clk edges
  // to get through, so they have been stable for at least two clk cycles.
  always_ff @(posedge reg_clk) begin
    if (csr_req && !request) begin
      request_write <= csr_write;
      request_address <= csr_addr;
      request_data <= csr_wdata;
    end
  end

  // Core side service
  logic request_synced;
  logic done;
  logic serve;

  synchronizer request_synchronizer (
    .clk(clk),
    .clear(port_reset),
    .data_in(request),
    .data_out(request_synced)
  );

  assign serve = request_synced && !done && !core_reset;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      done <= 1'b0;
    end else if (serve) begin
      done <= 1'b1;
    end else if (!request_synced) begin
      done <= 1'b0;
    end
  end

  // Address decode
  logic select_id;
  logic select_threshold;
  logic select_mask;
  logic select_counter;

  assign select_id = request_address == 8'h00;
  assign select_threshold = request_address == 8'h04;
  assign select_mask = request_address == 8'h08;
  assign select_counter = request_address[7:6] == 2'b01 && request_address[1:0] == 2'b00;

  assign counter_index = request_address[5:2];
  assign counter_read = serve && select_counter && !request_write;
  assign counter_write = serve && select_counter && request_write;
  assign counter_data = request_data;

  // THRESHOLD
  always_ff @(posedge clk) begin
    if (core_reset) begin
      threshold <= 4'd0;
    end else if (serve && request_write && select_threshold) begin
      threshold <= request_data[3:0];
    end
  end

  // ERASE_MASK
  always_ff @(posedge clk) begin
    if (core_reset) begin
      erase_mask <= '0;
    end else if (serve && request_write && select_mask) begin
      erase_mask <= request_data[15:0];
    end
  end

  // Read data
  logic [31:0] read_value;
  logic [31:0] read_hold;

  always_comb begin
    if (select_id) begin
      read_value = ID;
    end else if (select_threshold) begin
      read_value = {28'd0, threshold};
    end else if (select_mask) begin
      read_value = {16'd0, erase_mask};
    end else if (select_counter) begin
      read_value = counter_value;
    end else begin
      read_value = '0;
    end
  end

  // read_hold has no reset. A clear here would act on clk a few cycles
  // before host_reset acts on reg_clk, so an acknowledge still given at the
  // first reg_clk edge after reg_rst_n falls would return 0. csr_rdata, which
  // the reset clears, takes read_hold only after a service has loaded it.
  always_ff @(posedge clk) begin
    if (serve) begin
      read_hold <= request_write ? '0 : read_value;
    end
  end

  // Host side acknowledge
  logic done_synced;

  synchronizer done_synchronizer (
    .clk(reg_clk),
    .clear(host_reset),
    .data_in(done),
    .data_out(done_synced)
  );

  always_ff @(posedge reg_clk) begin
    if (host_reset) begin
      csr_ack <= 1'b0;
    end else begin
      csr_ack <= done_synced;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (host_reset) begin
      csr_rdata <= '0;
    end else if (done_synced && !csr_ack) begin
      csr_rdata <= read_hold;
    end
  end

endmodule
