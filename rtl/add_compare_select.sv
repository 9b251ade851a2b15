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

  logic [7:0][3:0][PATH_METRIC_BITS-1:0] candidate;
  logic [7:0][5:0][PATH_METRIC_BITS-1:0] difference;
  logic [7:0][5:0]                       later_less;
  logic [7:0][3:0]                       winner;
  logic [7:0][PATH_METRIC_BITS-1:0]      next_metric;
  logic [7:0][1:0]                       next_decision;
  logic [7:0][5:0][GAP_BITS-1:0]         next_gap;

  for (genvar state = 0; state < 8; state++) begin : state_update
    localparam logic [2:0] STATE = 3'(state);

    // Candidates
    for (genvar branch = 0; branch < 4; branch++) begin : branch_add
      localparam logic [2:0] SOURCE = {STATE[0], 2'(branch)};
      localparam logic [3:0] SUBSETS = branch_subsets(STATE, 2'(branch));

      assign candidate[state][branch] = path_metric[SOURCE] + {2'b00, look_ahead[SUBSETS]};
    end

    // Pairwise compares
    for (genvar pair = 0; pair < 6; pair++) begin : compare
      localparam logic [1:0] FIRST = pair_first(pair);
      localparam logic [1:0] SECOND = pair_second(pair);

      assign difference[state][pair] = candidate[state][SECOND] - candidate[state][FIRST];
      assign later_less[state][pair] = difference[state][pair][PATH_METRIC_BITS-1];
      assign next_gap[state][pair] = clipped_gap(difference[state][pair]);
    end

    // Select
    assign winner[state] = lowest_minimum(later_less[state]);
    assign next_metric[state] = ({PATH_METRIC_BITS{winner[state][0]}} & candidate[state][0])
                              | ({PATH_METRIC_BITS{winner[state][1]}} & candidate[state][1])
                              | ({PATH_METRIC_BITS{winner[state][2]}} & candidate[state][2])
                              | ({PATH_METRIC_BITS{winner[state][3]}} & candidate[state][3]);
    assign next_decision[state] = {winner[state][3] | winner[state][2], winner[state][3] | winner[state][1]};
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
