// Control top of the decoder. The soft input word passes the input port register at
// the west end and a column register beside each tile pair, tile s decodes stream s,
// and each column registers its tiles' outputs with the erasure compare before the
// output port register at the east end. The core reset reaches the tiles and the
// top's own registers through three register levels, so all leave reset together.
// The register port, the erasure counters and the transit pipeline sit in the spine.
module decoder_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         in_valid,
  input  logic [767:0] in_symbols,
  output logic         out_valid,
  output logic [223:0] out_data,
  output logic [127:0] out_reliability,
  output logic [31:0]  out_erasure,
  input  logic         tx_in_valid,
  input  logic [255:0] tx_in_data,
  output logic         tx_out_valid,
  output logic [255:0] tx_out_data,
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  input  logic         scan_en,
  // Chains 32 to 35 are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  localparam int STREAMS = 16;
  localparam int COLUMNS = 8;
  localparam int STEPS = 2 * STREAMS;

  // Core reset tree
  logic               core_reset;
  logic               spine_reset;
  logic [COLUMNS-1:0] column_reset;
  logic [COLUMNS-1:0] pipeline_reset;

  reset_synchronizer core_reset_synchronizer (
    .clk(clk),
    .reset_n(rst_n),
    .reset(core_reset)
  );

  always_ff @(posedge clk) begin
    spine_reset <= core_reset;
  end

  // column_reset drives the tiles, which add their own third register, and
  // pipeline_reset is the top's copy at that same depth. Both are kept because
  // synthesis would otherwise merge the identical registers into one net that
  // spans the whole die. The input port takes column 0's copy, the output port
  // column 7's, the counters column 6's and the register port column 4's, each
  // the nearest. With column 7's copy the counters' 512 registers and the
  // output port's shared one net of some 900 loads, whose buffer tree reached
  // out_valid 24.5 ps late at global route.
  for (genvar c = 0; c < COLUMNS; c++) begin : column
    (* keep *)
    always_ff @(posedge clk) begin
      column_reset[c] <= spine_reset;
      pipeline_reset[c] <= column_reset[c];
    end
  end

  // Input port register
  logic         input_valid;
  logic [767:0] input_symbols;

  always_ff @(posedge clk) begin
    if (pipeline_reset[0]) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_symbols <= in_symbols;
  end

  // Input column valid
  logic [COLUMNS-1:0] column_in_valid;

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (pipeline_reset[c]) begin
        column_in_valid[c] <= 1'b0;
      end else begin
        column_in_valid[c] <= input_valid;
      end
    end
  end

  // Tiles and their column registers
  logic [3:0]               threshold;
  logic [STREAMS-1:0]       erase_mask;
  logic [STREAMS-1:0][47:0] column_in_symbols;
  logic [STREAMS-1:0]       tile_out_valid;
  logic [STREAMS-1:0][13:0] tile_out_data;
  logic [STREAMS-1:0][7:0]  tile_out_reliability;
  logic [STREAMS-1:0]       column_out_valid;
  logic [STREAMS-1:0][13:0] column_out_data;
  logic [STREAMS-1:0][7:0]  column_out_reliability;
  logic [STREAMS-1:0][1:0]  column_out_erasure;

  for (genvar s = 0; s < STREAMS; s++) begin : stream
    localparam int COLUMN = s % COLUMNS;

    always_ff @(posedge clk) begin
      column_in_symbols[s] <= {input_symbols[24*(s+STREAMS) +: 24], input_symbols[24*s +: 24]};
    end

    decoder_tile tile (
      .clk(clk),
      .rst(column_reset[COLUMN]),
      .in_valid(column_in_valid[COLUMN]),
      .in_symbols(column_in_symbols[s]),
      .out_valid(tile_out_valid[s]),
      .out_data(tile_out_data[s]),
      .out_reliability(tile_out_reliability[s]),
      .scan_en(scan_en),
      .scan_in(scan_in[2*s +: 2]),
      .scan_out(scan_out[2*s +: 2])
    );

    always_ff @(posedge clk) begin
      if (pipeline_reset[COLUMN]) begin
        column_out_valid[s] <= 1'b0;
      end else begin
        column_out_valid[s] <= tile_out_valid[s];
      end
    end

    // Each stream takes its own copy of THRESHOLD, so the broadcast from the
    // register port at the die centre has a whole cycle and the compare reads
    // a local register. The copies must not be merged.
    logic [3:0] threshold_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      threshold_copy <= threshold;
    end

    // The mask bit is copied the same way, so a mask change reaches the
    // compare at the same edge as a THRESHOLD change would.
    logic mask_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      mask_copy <= erase_mask[s];
    end

    always_ff @(posedge clk) begin
      column_out_data[s] <= tile_out_data[s];
      column_out_reliability[s] <= tile_out_reliability[s];
      column_out_erasure[s][0] <= tile_out_reliability[s][3:0] < threshold_copy && !mask_copy;
      column_out_erasure[s][1] <= tile_out_reliability[s][7:4] < threshold_copy && !mask_copy;
    end
  end

  assign scan_out[35:32] = '0;

  // Output port register
  // Every tile's valid is the same, and tile 7 is the one nearest the east end.
  always_ff @(posedge clk) begin
    if (pipeline_reset[COLUMNS-1]) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= column_out_valid[COLUMNS-1];
    end
  end

  // Each step is zeroed by its own tile's valid, which equals out_valid in every
  // cycle, so no output bit depends on a tile zeroing its idle words.
  for (genvar j = 0; j < STEPS; j++) begin : step
    localparam int STREAM = j % STREAMS;
    localparam int HALF = j / STREAMS;

    always_ff @(posedge clk) begin
      if (pipeline_reset[COLUMNS-1] || !column_out_valid[STREAM]) begin
        out_data[7*j +: 7] <= '0;
        out_reliability[4*j +: 4] <= '0;
        out_erasure[j] <= 1'b0;
      end else begin
        out_data[7*j +: 7] <= column_out_data[STREAM][7*HALF +: 7];
        out_reliability[4*j +: 4] <= column_out_reliability[STREAM][4*HALF +: 4];
        out_erasure[j] <= column_out_erasure[STREAM][HALF];
      end
    end
  end

  // Erasure counters
  logic [3:0]  counter_index;
  logic        counter_read;
  logic        counter_write;
  logic [31:0] counter_data;
  logic [31:0] counter_value;

  erasure_counters counters (
    .clk(clk),
    .reset(pipeline_reset[COLUMNS-2]),
    .erasure(out_erasure),
    .index(counter_index),
    .read(counter_read),
    .write(counter_write),
    .write_data(counter_data),
    .selected_count(counter_value)
  );

  // Register port
  register_port registers (
    .clk(clk),
    .core_reset(pipeline_reset[COLUMNS/2]),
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

  // Transit pipeline
  transit_pipeline transit (
    .clk(clk),
    .in_valid(tx_in_valid),
    .in_data(tx_in_data),
    .out_valid(tx_out_valid),
    .out_data(tx_out_data)
  );

endmodule
