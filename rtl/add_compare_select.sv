// Radix-4 add-compare-select of one word (two trellis steps) for all eight
// states. Each state adds the look-ahead sums of its four branch pairs to the
// metrics of their predecessors, orders the four candidates by the sign of
// their pairwise 8-bit modulo differences and keeps the lowest, ties going to
// the lower branch. Beside the loop, the six differences are clipped to the
// reliability range and registered with the decision, so the margin is formed
// one stage later and no margin logic hangs on the metric loop.
module add_compare_select
  import decoder_pkg::*;
(
  input  logic                                  metric_clk,
  input  logic                                  decision_clk,
  input  logic                                  reset,
  input  logic [15:0][LOOK_AHEAD_BITS-1:0]      look_ahead,
  output logic [7:0][PATH_METRIC_BITS-1:0]      path_metric,
  output logic [7:0][1:0]                       decision,
  output logic [7:0][5:0][GAP_BITS-1:0]         gap
);

  logic [7:0][3:0][LOOK_AHEAD_BITS-1:0]  branch_sum;
  logic [7:0][3:0][PATH_METRIC_BITS-1:0] candidate;
  logic [7:0][5:0][PATH_METRIC_BITS-1:0] difference;
  logic [7:0][5:0]                       later_less;
  logic [7:0][3:0]                       winner;
  logic [7:0][PATH_METRIC_BITS-1:0]      next_metric;
  logic [7:0][1:0]                       next_decision;
  logic [7:0][5:0][GAP_BITS-1:0]         next_gap;

  // Candidates
  always_comb begin
    for (int state = 0; state < 8; state++) begin
      for (int branch = 0; branch < 4; branch++) begin
        branch_sum[state][branch] = look_ahead[branch_subsets(3'(state), 2'(branch))];
        candidate[state][branch] = path_metric[{state[0], 2'(branch)}] + {2'b00, branch_sum[state][branch]};
      end
    end
  end

  // Pairwise compares
  always_comb begin
    for (int state = 0; state < 8; state++) begin
      for (int pair = 0; pair < 6; pair++) begin
        difference[state][pair] = candidate[state][pair_second(pair)] - candidate[state][pair_first(pair)];
        later_less[state][pair] = difference[state][pair][PATH_METRIC_BITS-1];
        next_gap[state][pair] = clipped_gap(difference[state][pair]);
      end
    end
  end

  // Select
  always_comb begin
    for (int state = 0; state < 8; state++) begin
      winner[state] = lowest_minimum(later_less[state]);
      next_metric[state] = ({PATH_METRIC_BITS{winner[state][0]}} & candidate[state][0])
                         | ({PATH_METRIC_BITS{winner[state][1]}} & candidate[state][1])
                         | ({PATH_METRIC_BITS{winner[state][2]}} & candidate[state][2])
                         | ({PATH_METRIC_BITS{winner[state][3]}} & candidate[state][3]);
      next_decision[state] = {winner[state][3] | winner[state][2], winner[state][3] | winner[state][1]};
    end
  end

  always_ff @(posedge metric_clk) begin
    if (reset) begin
      path_metric <= '0;
    end else begin
      path_metric <= next_metric;
    end
  end

  always_ff @(posedge decision_clk) begin
    decision <= next_decision;
    gap <= next_gap;
  end

endmodule
