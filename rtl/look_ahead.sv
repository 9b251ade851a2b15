// Two-step look-ahead: every pair of first-step and second-step subsets
module look_ahead
  import decoder_pkg::*;
(
  input  logic                                  clk,
  input  logic [3:0][SUBSET_METRIC_BITS-1:0]    first_metric,
  input  logic [3:0][SUBSET_METRIC_BITS-1:0]    second_metric,
  output logic [15:0][LOOK_AHEAD_BITS-1:0]      look_ahead
);

  logic [15:0][LOOK_AHEAD_BITS-1:0] next_look_ahead;

  // Sum of subsets {z', z''} at index 4 z' + z''
  for (genvar first = 0; first < 4; first++) begin : first_subset
    for (genvar second = 0; second < 4; second++) begin : second_subset
      assign next_look_ahead[4*first+second] = {1'b0, first_metric[first]} + {1'b0, second_metric[second]};
    end
  end

  always_ff @(posedge clk) begin
    look_ahead <= next_look_ahead;
  end

endmodule
