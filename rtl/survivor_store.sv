// Register-exchange survivor store. Every state owns a row of COLUMNS entries,
// one per word, and the store shifts by one column every cycle. After a valid
// word each row takes its winning predecessor's row behind the new entry, and
// after an idle word each row shifts into itself behind an empty column, so
// column k always holds the word that arrived k cycles ago. The best state is
// registered with the exchange of the same word and held across idle words.
module survivor_store
  import decoder_pkg::*;
#(
  parameter int COLUMNS = SURVIVOR_STEPS / 2
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  word_valid,
  input  logic [7:0][PATH_METRIC_BITS-1:0]      path_metric,
  input  logic [7:0][1:0]                       decision,
  input  logic [7:0][5:0][GAP_BITS-1:0]         gap,
  input  logic [3:0][POINT_BITS-1:0]            first_points,
  input  logic [3:0][POINT_BITS-1:0]            second_points,
  output logic [7:0][ENTRY_BITS-1:0]            oldest_column,
  output logic                                  oldest_valid,
  output logic [2:0]                            best_state
);

  logic [COLUMNS-1:0][7:0][ENTRY_BITS-1:0] survivor;
  logic [COLUMNS-1:0]                      column_valid;
  logic [7:0][3:0]                         subsets;
  logic [7:0][3:0][GAP_BITS-1:0]           branch_margin;
  logic [7:0][GAP_BITS-1:0]                margin;
  logic [7:0][POINT_BITS-1:0]              first_point;
  logic [7:0][POINT_BITS-1:0]              second_point;
  logic [7:0][ENTRY_BITS-1:0]              entry;
  logic [7:0]                              best_select;
  logic [2:0]                              next_best_state;

  // New entries
  always_comb begin
    for (int state = 0; state < 8; state++) begin
      branch_margin[state] = candidate_margins(gap[state]);
      margin[state] = branch_margin[state][decision[state]];
      subsets[state] = branch_subsets(3'(state), decision[state]);
      first_point[state] = first_points[subsets[state][3:2]];
      second_point[state] = second_points[subsets[state][1:0]];
      entry[state] = {smaller(margin[state], second_point[state][POINT_BITS-1 -: GAP_BITS]),
                      smaller(margin[state], first_point[state][POINT_BITS-1 -: GAP_BITS]),
                      second_point[state][5:0],
                      state[2],
                      first_point[state][5:0],
                      state[1]};
    end
  end

  // Exchange
  always_ff @(posedge clk) begin
    for (int state = 0; state < 8; state++) begin
      if (word_valid) begin
        survivor[0][state] <= entry[state];
      end else begin
        survivor[0][state] <= '0;
      end
      for (int column = 1; column < COLUMNS; column++) begin
        if (word_valid) begin
          survivor[column][state] <= survivor[column-1][{state[0], decision[state]}];
        end else begin
          survivor[column][state] <= survivor[column-1][state];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      column_valid <= '0;
    end else begin
      column_valid <= {column_valid[COLUMNS-2:0], word_valid};
    end
  end

  // Best state, under the same modulo order as the compares
  always_comb begin
    next_best_state = '0;
    for (int state = 0; state < 8; state++) begin
      best_select[state] = 1'b1;
      for (int other = 0; other < 8; other++) begin
        if (other < state) begin
          best_select[state] &= metric_less(path_metric[state], path_metric[other]);
        end
        if (other > state) begin
          best_select[state] &= ~metric_less(path_metric[other], path_metric[state]);
        end
      end
      if (best_select[state]) begin
        next_best_state |= 3'(state);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      best_state <= next_best_state;
    end
  end

  assign oldest_column = survivor[COLUMNS-1];
  assign oldest_valid = column_valid[COLUMNS-1];

endmodule
