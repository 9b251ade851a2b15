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

  logic [3:0][6:0]            level;
  logic [3:0]                 next_point_a;
  logic [3:0]                 next_point_b;
  logic [3:0][SLICE_BITS-1:0] slice_a;
  logic [3:0][SLICE_BITS-1:0] slice_b;
  logic [3:0][SLICE_BITS:0]   next_low_sum;
  logic [3:0][SLICE_BITS:0]   next_high_sum;

  // Stage 2: slicing against A = {-24, +8} and B = {-8, +24}, then the sums
  // of symbols 0+1 and 2+3 for every pair of labels
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      level[i] = {symbols[SYMBOL_BITS*i+SYMBOL_BITS-1], symbols[SYMBOL_BITS*i +: SYMBOL_BITS]};
      next_point_a[i] = signed'(level[i]) >= -7'sd8;
      next_point_b[i] = signed'(level[i]) >= 7'sd8;
      slice_a[i] = scaled_distance(next_point_a[i] ? level[i] - 7'd8 : level[i] + 7'd24);
      slice_b[i] = scaled_distance(next_point_b[i] ? level[i] - 7'd24 : level[i] + 7'd8);
    end
    for (int labels = 0; labels < 4; labels++) begin
      next_low_sum[labels] = {1'b0, labels[0] ? slice_b[0] : slice_a[0]}
                           + {1'b0, labels[1] ? slice_b[1] : slice_a[1]};
      next_high_sum[labels] = {1'b0, labels[0] ? slice_b[2] : slice_a[2]}
                            + {1'b0, labels[1] ? slice_b[3] : slice_a[3]};
    end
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
  always_comb begin
    for (int pattern = 0; pattern < 16; pattern++) begin
      product_sum[pattern] = {1'b0, low_sum[pattern[1:0]]} + {1'b0, high_sum[pattern[3:2]]};
    end
  end

  // Nearest product of each subset
  always_comb begin
    for (int subset = 0; subset < 4; subset++) begin
      for (int product = 0; product < 4; product++) begin
        subset_sum[subset][product] = product_sum[product_pattern(2'(subset), 2'(product))];
        subset_point_bits[subset][product] = (point_b & product_pattern(2'(subset), 2'(product)))
                                           | (point_a & ~product_pattern(2'(subset), 2'(product)));
      end
      for (int pair = 0; pair < 6; pair++) begin
        later_less[subset][pair] = subset_sum[subset][pair_second(pair)] < subset_sum[subset][pair_first(pair)];
        gap[subset][pair] = clipped_gap(8'(subset_sum[subset][pair_second(pair)]) - 8'(subset_sum[subset][pair_first(pair)]));
      end
      winner[subset] = lowest_minimum(later_less[subset]);
      product_margin[subset] = candidate_margins(gap[subset]);
      next_metric[subset] = '0;
      next_points[subset] = {8'h00, winner[subset][3] | winner[subset][2], winner[subset][3] | winner[subset][1]};
      for (int product = 0; product < 4; product++) begin
        next_metric[subset] |= {SUBSET_METRIC_BITS{winner[subset][product]}} & subset_sum[subset][product];
        next_points[subset][5:2] |= {4{winner[subset][product]}} & subset_point_bits[subset][product];
        next_points[subset][9:6] |= {GAP_BITS{winner[subset][product]}} & product_margin[subset][product];
      end
    end
  end

  always_ff @(posedge subset_clk) begin
    subset_metric <= next_metric;
    subset_points <= next_points;
  end

endmodule
