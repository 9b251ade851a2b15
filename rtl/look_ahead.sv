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
  always_comb begin
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        next_look_ahead[4*first+second] = {1'b0, first_metric[first]} + {1'b0, second_metric[second]};
      end
    end
  end

  always_ff @(posedge clk) begin
    look_ahead <= next_look_ahead;
  end

endmodule
