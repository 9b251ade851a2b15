// Register-exchange survivor store. Every state owns a row of COLUMNS entries,
// one per word. On a valid word each row takes its winning predecessor's row
// behind the new entry. On an idle word the store holds and every tagged column
// counts the hold, unless a column has already waited six holds, in which case
// the rows shift into themselves behind an empty column.
//
// We keep the reliabilities in a store of their own that moves only with the
// exchanges, so they sit by rank among the tagged columns, whatever empty
// columns lie between. The two words before a new one are then always at ranks
// 1 and 2, where its margin caps them, and the oldest word is read at its rank.
module survivor_store
  import decoder_pkg::*;
#(
  parameter int COLUMNS = SURVIVOR_STEPS / 2
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic                                  word_valid,
  input  logic [7:0][PATH_METRIC_BITS-1:0]      path_metric,
  input  logic [7:0][1:0]                       decision,
  input  logic [7:0][5:0][GAP_BITS-1:0]         gap,
  input  logic [3:0][POINT_BITS-1:0]            first_points,
  input  logic [3:0][POINT_BITS-1:0]            second_points,
  output logic                                  advance,
  output logic [ENTRY_BITS-1:0]                 oldest_entry,
  output logic                                  oldest_valid
);

  localparam logic [HOLD_BITS-1:0] HOLD_LIMIT = HOLD_BITS'(MAX_HOLDS);
  localparam int DATA_BITS = 2 * STEP_DATA_BITS;
  localparam int RELIABILITY_BITS = 2 * GAP_BITS;
  localparam int COUNT_BITS = $clog2(COLUMNS + 1);

  logic [COLUMNS-1:0][7:0][DATA_BITS-1:0]        survivor;
  logic [COLUMNS-1:0][7:0][DATA_BITS-1:0]        next_survivor;
  logic [COLUMNS-1:0][7:0][RELIABILITY_BITS-1:0] reliability;
  logic [COLUMNS-1:0][7:0][RELIABILITY_BITS-1:0] next_reliability;
  logic [COLUMNS-1:0]                            column_valid;
  logic [COLUMNS-1:0][HOLD_BITS-1:0]             hold_count;
  logic [COLUMNS-1:0]                            hold_limit_reached;
  logic                                          shift_due;
  logic [7:0][3:0]                               subsets;
  logic [7:0][2:0][GAP_BITS-1:0]                 winner_gap;
  logic [7:0][GAP_BITS-1:0]                      margin;
  logic [7:0][POINT_BITS-1:0]                    first_point;
  logic [7:0][POINT_BITS-1:0]                    second_point;
  logic [7:0]                                    best_select;
  logic [2:0]                                    next_best_state;
  logic [2:0]                                    best_state;
  logic [COUNT_BITS-1:0]                         tagged_columns;
  logic [COLUMNS-1:0]                            rank_select;
  logic [7:0]                                    best_row;
  logic [RELIABILITY_BITS-1:0]                   oldest_reliability;

  // Compare differences of the winner against the other three candidates. We
  // select them first and take the smallest after, which needs three compares
  // a state instead of eight.
  function automatic logic [2:0][GAP_BITS-1:0] winner_gaps(input logic [5:0][GAP_BITS-1:0] pair_gap,
                                                           input logic [1:0] winner);
    case (winner)
      2'd0: return {pair_gap[2], pair_gap[1], pair_gap[0]};
      2'd1: return {pair_gap[4], pair_gap[3], pair_gap[0]};
      2'd2: return {pair_gap[5], pair_gap[3], pair_gap[1]};
      default: return {pair_gap[5], pair_gap[4], pair_gap[2]};
    endcase
  endfunction

  // The three compares run side by side, so the margin settles soon after the
  // decision that selects its inputs.
  function automatic logic [GAP_BITS-1:0] smallest_of_three(input logic [2:0][GAP_BITS-1:0] value);
    logic first_at_most_second;
    logic first_at_most_third;
    logic second_at_most_third;

    first_at_most_second = value[0] <= value[1];
    first_at_most_third = value[0] <= value[2];
    second_at_most_third = value[1] <= value[2];
    if (first_at_most_second && first_at_most_third) return value[0];
    if (second_at_most_third) return value[1];
    return value[2];
  endfunction

  // Hold or advance. Only tagged columns count holds, so an untagged column's
  // count stays 0 and the count alone shows that the limit is reached.
  for (genvar column = 0; column < COLUMNS; column++) begin : hold_check
    assign hold_limit_reached[column] = hold_count[column] == HOLD_LIMIT;
  end

  assign shift_due = |hold_limit_reached;
  assign advance = word_valid | shift_due;

  for (genvar state = 0; state < 8; state++) begin : row
    localparam logic [2:0] STATE = 3'(state);

    // New entry of the state
    assign subsets[state] = branch_subsets(STATE, decision[state]);
    assign winner_gap[state] = winner_gaps(gap[state], decision[state]);
    assign margin[state] = smallest_of_three(winner_gap[state]);
    assign first_point[state] = first_points[subsets[state][3:2]];
    assign second_point[state] = second_points[subsets[state][1:0]];

    // Column 0 loads the entry on every advance. After an empty-column shift
    // its tag is clear and the output select zeroes it, so it is not cleared.
    assign next_survivor[0][state] = {second_point[state][5:0], STATE[2], first_point[state][5:0], STATE[1]};
    assign next_reliability[0][state] = {smaller(margin[state], second_point[state][POINT_BITS-1 -: GAP_BITS]),
                                         smaller(margin[state], first_point[state][POINT_BITS-1 -: GAP_BITS])};

    // Data: exchange on a valid word, identity step on an empty-column shift
    logic [3:0] take_branch;
    logic       keep_row;

    assign take_branch = {4{word_valid}} & (4'b0001 << decision[state]);
    assign keep_row = ~word_valid;

    for (genvar column = 1; column < COLUMNS; column++) begin : exchange
      assign next_survivor[column][state] = ({DATA_BITS{take_branch[0]}} & survivor[column-1][{STATE[0], 2'd0}])
                                          | ({DATA_BITS{take_branch[1]}} & survivor[column-1][{STATE[0], 2'd1}])
                                          | ({DATA_BITS{take_branch[2]}} & survivor[column-1][{STATE[0], 2'd2}])
                                          | ({DATA_BITS{take_branch[3]}} & survivor[column-1][{STATE[0], 2'd3}])
                                          | ({DATA_BITS{keep_row}} & survivor[column-1][state]);
    end

    // Reliabilities, which move only on a valid word, so the select needs no
    // valid bit. Ranks 1 and 2 take the margin as a ceiling.
    logic [3:0] branch;

    assign branch = 4'b0001 << decision[state];

    for (genvar column = 1; column < COLUMNS; column++) begin : rank_exchange
      logic [RELIABILITY_BITS-1:0] moved;

      assign moved = ({RELIABILITY_BITS{branch[0]}} & reliability[column-1][{STATE[0], 2'd0}])
                   | ({RELIABILITY_BITS{branch[1]}} & reliability[column-1][{STATE[0], 2'd1}])
                   | ({RELIABILITY_BITS{branch[2]}} & reliability[column-1][{STATE[0], 2'd2}])
                   | ({RELIABILITY_BITS{branch[3]}} & reliability[column-1][{STATE[0], 2'd3}]);

      if (column <= LOWERED_RANKS) begin : lowered
        assign next_reliability[column][state] = {smaller(moved[RELIABILITY_BITS-1 -: GAP_BITS], margin[state]),
                                                  smaller(moved[GAP_BITS-1:0], margin[state])};
      end else begin : kept
        assign next_reliability[column][state] = moved;
      end
    end

    // Best state, under the same modulo order as the compares
    logic [7:0] not_beaten;

    for (genvar other = 0; other < 8; other++) begin : best_compare
      if (other < state) begin : lower
        assign not_beaten[other] = metric_less(path_metric[state], path_metric[other]);
      end else if (other > state) begin : higher
        assign not_beaten[other] = ~metric_less(path_metric[other], path_metric[state]);
      end else begin : itself
        assign not_beaten[other] = 1'b1;
      end
    end

    assign best_select[state] = &not_beaten;
  end

  assign next_best_state = {|(best_select & 8'b1111_0000), |(best_select & 8'b1100_1100), |(best_select & 8'b1010_1010)};

  // Survivor data. Each column has its own clock gate on the same enable, so
  // no gate drives more than one column's 112 flops.
  for (genvar column = 0; column < COLUMNS; column++) begin : column_store
    logic                      column_clk;
    logic [7:0][DATA_BITS-1:0] entries;

    clock_gate gate (
      .clk(clk),
      .enable(advance),
      .test_enable(scan_en),
      .gated_clk(column_clk)
    );

    always_ff @(posedge column_clk) begin
      entries <= next_survivor[column];
    end

    assign survivor[column] = entries;
  end

  // Reliabilities by rank, clocked by valid words only
  for (genvar column = 0; column < COLUMNS; column++) begin : rank_store
    logic                             rank_clk;
    logic [7:0][RELIABILITY_BITS-1:0] reliabilities;

    clock_gate gate (
      .clk(clk),
      .enable(word_valid),
      .test_enable(scan_en),
      .gated_clk(rank_clk)
    );

    always_ff @(posedge rank_clk) begin
      reliabilities <= next_reliability[column];
    end

    assign reliability[column] = reliabilities;
  end

  // Valid tags and hold counts
  always_ff @(posedge clk) begin
    if (reset) begin
      column_valid <= '0;
    end else if (advance) begin
      column_valid <= {column_valid[COLUMNS-2:0], word_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= '0;
    end else if (advance) begin
      hold_count <= {hold_count[COLUMNS-2:0], HOLD_BITS'(0)};
    end else begin
      for (int column = 0; column < COLUMNS; column++) begin
        hold_count[column] <= hold_count[column] + HOLD_BITS'(column_valid[column]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      best_state <= next_best_state;
    end
  end

  // Tagged columns in the store, counted so that the read select comes from a
  // register. A tagged oldest column has every other tagged column in front of
  // it, so its rank is this count less one.
  always_ff @(posedge clk) begin
    if (reset) begin
      tagged_columns <= '0;
    end else if (advance) begin
      tagged_columns <= tagged_columns + COUNT_BITS'(word_valid) - COUNT_BITS'(column_valid[COLUMNS-1]);
    end
  end

  // Oldest entry of the best state's row
  assign best_row = 8'b0000_0001 << best_state;

  for (genvar column = 0; column < COLUMNS; column++) begin : rank_read
    assign rank_select[column] = tagged_columns == COUNT_BITS'(column + 1);
  end

  // An OR chain over constant indices, which every simulator elaborates
  logic [8*COLUMNS:0][RELIABILITY_BITS-1:0] rank_or;

  assign rank_or[0] = '0;
  for (genvar column = 0; column < COLUMNS; column++) begin : rank_column
    for (genvar state = 0; state < 8; state++) begin : rank_state
      assign rank_or[8*column+state+1] = rank_or[8*column+state]
                                       | ({RELIABILITY_BITS{rank_select[column] & best_row[state]}} & reliability[column][state]);
    end
  end
  assign oldest_reliability = rank_or[8*COLUMNS];

  assign oldest_entry = {oldest_reliability, survivor[COLUMNS-1][best_state]};
  assign oldest_valid = column_valid[COLUMNS-1];

endmodule
