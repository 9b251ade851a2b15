// Decoder tile: one interleaved stream, two trellis steps per valid word. The
// front (stages 1 to 5) is clocked only by valid words through one clock gate
// per stage, and the survivor store only when it advances, while the valid
// bits and the output stages run every cycle. A word sampled at the pins at
// edge m leaves at edge m + 6 + SURVIVOR_STEPS / 2 + h, where h (0 to 6) counts
// the cycles in which the store held it.
module decoder_tile #(
  parameter int SURVIVOR_STEPS = decoder_pkg::SURVIVOR_STEPS
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [47:0] in_symbols,
  output logic        out_valid,
  output logic [13:0] out_data,
  output logic [7:0]  out_reliability,
  input  logic        scan_en,
  // Scan chains are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  import decoder_pkg::*;

  localparam int COLUMNS = SURVIVOR_STEPS / 2;

  logic       reset;
  logic [5:1] stage_valid;

  // Third level of the reset tree
  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // Valid bits of stages 1 to 5, never gated
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], in_valid};
    end
  end

  // Stage clocks, each enabled by the valid bit of the word arriving there
  logic input_clk;
  logic slice_clk;
  logic subset_clk;
  logic look_ahead_clk;
  logic decision_clk;
  logic metric_clk;

  clock_gate input_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  clock_gate slice_gate (
    .clk(clk),
    .enable(stage_valid[1]),
    .test_enable(scan_en),
    .gated_clk(slice_clk)
  );

  clock_gate subset_gate (
    .clk(clk),
    .enable(stage_valid[2]),
    .test_enable(scan_en),
    .gated_clk(subset_clk)
  );

  clock_gate look_ahead_gate (
    .clk(clk),
    .enable(stage_valid[3]),
    .test_enable(scan_en),
    .gated_clk(look_ahead_clk)
  );

  clock_gate decision_gate (
    .clk(clk),
    .enable(stage_valid[4]),
    .test_enable(scan_en),
    .gated_clk(decision_clk)
  );

  // The path metrics also clock during reset, to be cleared.
  clock_gate metric_gate (
    .clk(clk),
    .enable(stage_valid[4] | reset),
    .test_enable(scan_en),
    .gated_clk(metric_clk)
  );

  // Stage 1: input register
  logic [47:0] symbols;

  always_ff @(posedge input_clk) begin
    symbols <= in_symbols;
  end

  // Stages 2 and 3: branch metrics of both steps
  logic [3:0][SUBSET_METRIC_BITS-1:0] first_metric;
  logic [3:0][SUBSET_METRIC_BITS-1:0] second_metric;
  logic [3:0][POINT_BITS-1:0]         first_subset_points;
  logic [3:0][POINT_BITS-1:0]         second_subset_points;

  branch_metric_unit first_step (
    .slice_clk(slice_clk),
    .subset_clk(subset_clk),
    .symbols(symbols[23:0]),
    .subset_metric(first_metric),
    .subset_points(first_subset_points)
  );

  branch_metric_unit second_step (
    .slice_clk(slice_clk),
    .subset_clk(subset_clk),
    .symbols(symbols[47:24]),
    .subset_metric(second_metric),
    .subset_points(second_subset_points)
  );

  // Stage 4: look-ahead sums, with the point data of the word
  logic [15:0][LOOK_AHEAD_BITS-1:0] look_ahead_sum;
  logic [3:0][POINT_BITS-1:0]       look_ahead_first_points;
  logic [3:0][POINT_BITS-1:0]       look_ahead_second_points;

  look_ahead look_ahead_stage (
    .clk(look_ahead_clk),
    .first_metric(first_metric),
    .second_metric(second_metric),
    .look_ahead(look_ahead_sum)
  );

  always_ff @(posedge look_ahead_clk) begin
    look_ahead_first_points <= first_subset_points;
    look_ahead_second_points <= second_subset_points;
  end

  // Stage 5: add-compare-select, with the point data of the word
  logic [7:0][PATH_METRIC_BITS-1:0] path_metric;
  logic [7:0][1:0]                  decision;
  logic [7:0][5:0][GAP_BITS-1:0]    gap;
  logic [3:0][POINT_BITS-1:0]       decision_first_points;
  logic [3:0][POINT_BITS-1:0]       decision_second_points;

  add_compare_select recursion (
    .metric_clk(metric_clk),
    .decision_clk(decision_clk),
    .reset(reset),
    .look_ahead(look_ahead_sum),
    .path_metric(path_metric),
    .decision(decision),
    .gap(gap)
  );

  always_ff @(posedge decision_clk) begin
    decision_first_points <= look_ahead_first_points;
    decision_second_points <= look_ahead_second_points;
  end

  // Stages 6 to 5 + COLUMNS: survivor store
  logic                  store_advance;
  logic [ENTRY_BITS-1:0] oldest_entry;
  logic                  oldest_valid;

  survivor_store #(
    .COLUMNS(COLUMNS)
  ) store (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .word_valid(stage_valid[5]),
    .path_metric(path_metric),
    .decision(decision),
    .gap(gap),
    .first_points(decision_first_points),
    .second_points(decision_second_points),
    .advance(store_advance),
    .oldest_entry(oldest_entry),
    .oldest_valid(oldest_valid)
  );

  // Last two stages: output select and output register
  output_select output_stage (
    .clk(clk),
    .reset(reset),
    .advance(store_advance),
    .oldest_entry(oldest_entry),
    .oldest_valid(oldest_valid),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_reliability(out_reliability)
  );

  assign scan_out = 2'b00;

endmodule
