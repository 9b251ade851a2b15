// Branch metrics of one trellis step: 1D slicing in stage 2, subsets in stage 3
module branch_metric_unit
  import decoder_pkg::*;
(
  input  logic                                  slice_clk,
  input  logic                                  subset_clk,
  input  logic [4*SYMBOL_BITS-1:0]              symbols,
  output logic [3:0][SUBSET_METRIC_BITS-1:0]    subset_metric,
  output logic [3:0][POINT_BITS-1:0]            subset_points
);

  // 1D distance to the nearer point of a subset, divided by 4
  function automatic logic [SLICE_BITS-1:0] scaled_distance(input logic [6:0] offset);
    return SLICE_BITS'((offset[6] ? -offset : offset) >> 2);
  endfunction

  logic [3:0]                 next_point_a;
  logic [3:0]                 next_point_b;
  logic [3:0][SLICE_BITS-1:0] slice_a;
  logic [3:0][SLICE_BITS-1:0] slice_b;
  logic [3:0][SLICE_BITS:0]   next_low_sum;
  logic [3:0][SLICE_BITS:0]   next_high_sum;

  // Stage 2: slicing against A = {-24, +8} and B = {-8, +24}
  for (genvar i = 0; i < 4; i++) begin : slicing
    logic signed [6:0] level;

    assign level = {symbols[SYMBOL_BITS*i+SYMBOL_BITS-1], symbols[SYMBOL_BITS*i +: SYMBOL_BITS]};
    assign next_point_a[i] = level >= -7'sd8;
    assign next_point_b[i] = level >= 7'sd8;
    assign slice_a[i] = scaled_distance(next_point_a[i] ? level - 7'sd8 : level + 7'sd24);
    assign slice_b[i] = scaled_distance(next_point_b[i] ? level - 7'sd24 : level + 7'sd8);
  end

  // Sums of symbols 0+1 and of symbols 2+3 for every pair of labels
  for (genvar labels = 0; labels < 4; labels++) begin : pair_sums
    localparam logic [1:0] LABELS = 2'(labels);

    assign next_low_sum[labels] = {1'b0, LABELS[0] ? slice_b[0] : slice_a[0]}
                                + {1'b0, LABELS[1] ? slice_b[1] : slice_a[1]};
    assign next_high_sum[labels] = {1'b0, LABELS[0] ? slice_b[2] : slice_a[2]}
                                 + {1'b0, LABELS[1] ? slice_b[3] : slice_a[3]};
  end

  logic [3:0]               point_a;
  logic [3:0]               point_b;
  logic [3:0][SLICE_BITS:0] low_sum;
  logic [3:0][SLICE_BITS:0] high_sum;

  always_ff @(posedge slice_clk) begin
    point_a <= next_point_a;
    point_b <= next_point_b;
    low_sum <= next_low_sum;
    high_sum <= next_high_sum;
  end

  logic [15:0][SUBSET_METRIC_BITS-1:0]     product_sum;
  logic [3:0][3:0][SUBSET_METRIC_BITS-1:0] subset_sum;
  logic [3:0][3:0][3:0]                    subset_point_bits;
  logic [3:0][5:0]                         later_less;
  logic [3:0][5:0][GAP_BITS-1:0]           gap;
  logic [3:0][3:0][GAP_BITS-1:0]           product_margin;
  logic [3:0][3:0]                         winner;
  logic [3:0][SUBSET_METRIC_BITS-1:0]      next_metric;
  logic [3:0][POINT_BITS-1:0]              next_points;

  // Stage 3: product sums, indexed by the label pattern {a3, a2, a1, a0}
  for (genvar pattern = 0; pattern < 16; pattern++) begin : products
    assign product_sum[pattern] = {1'b0, low_sum[pattern % 4]} + {1'b0, high_sum[pattern / 4]};
  end

  // Nearest product of each subset, ties to the lower product index
  for (genvar subset = 0; subset < 4; subset++) begin : nearest
    for (genvar product = 0; product < 4; product++) begin : member
      localparam logic [3:0] PATTERN = product_pattern(2'(subset), 2'(product));

      assign subset_sum[subset][product] = product_sum[PATTERN];
      assign subset_point_bits[subset][product] = (point_b & PATTERN) | (point_a & ~PATTERN);
    end

    for (genvar pair = 0; pair < 6; pair++) begin : compare
      localparam logic [1:0] FIRST = pair_first(pair);
      localparam logic [1:0] SECOND = pair_second(pair);

      assign later_less[subset][pair] = subset_sum[subset][SECOND] < subset_sum[subset][FIRST];
      assign gap[subset][pair] = clipped_gap(8'(subset_sum[subset][SECOND]) - 8'(subset_sum[subset][FIRST]));
    end

    assign winner[subset] = lowest_minimum(later_less[subset]);
    assign product_margin[subset] = candidate_margins(gap[subset]);

    assign next_metric[subset] = ({SUBSET_METRIC_BITS{winner[subset][0]}} & subset_sum[subset][0])
                               | ({SUBSET_METRIC_BITS{winner[subset][1]}} & subset_sum[subset][1])
                               | ({SUBSET_METRIC_BITS{winner[subset][2]}} & subset_sum[subset][2])
                               | ({SUBSET_METRIC_BITS{winner[subset][3]}} & subset_sum[subset][3]);

    assign next_points[subset][POINT_BITS-1 -: GAP_BITS] = ({GAP_BITS{winner[subset][0]}} & product_margin[subset][0])
                                                         | ({GAP_BITS{winner[subset][1]}} & product_margin[subset][1])
                                                         | ({GAP_BITS{winner[subset][2]}} & product_margin[subset][2])
                                                         | ({GAP_BITS{winner[subset][3]}} & product_margin[subset][3]);

    assign next_points[subset][5:2] = ({4{winner[subset][0]}} & subset_point_bits[subset][0])
                                    | ({4{winner[subset][1]}} & subset_point_bits[subset][1])
                                    | ({4{winner[subset][2]}} & subset_point_bits[subset][2])
                                    | ({4{winner[subset][3]}} & subset_point_bits[subset][3]);

    assign next_points[subset][1:0] = {winner[subset][3] | winner[subset][2], winner[subset][3] | winner[subset][1]};
  end

  always_ff @(posedge subset_clk) begin
    subset_metric <= next_metric;
    subset_points <= next_points;
  end

endmodule
