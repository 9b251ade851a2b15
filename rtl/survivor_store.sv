// Register-exchange survivor store. Every state owns a row of COLUMNS entries,
// one per word. On a valid word each row takes its winning predecessor's row
// behind the new entry, and columns 1 and 2 take the new margin as a ceiling on
// their reliabilities. On an idle word the store holds and every tagged column
// counts the hold, unless a column has already waited six holds, in which case
// the rows shift into themselves behind an empty column. The best state is
// registered with the exchange of the same word and held otherwise.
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
  output logic [7:0][ENTRY_BITS-1:0]            oldest_column,
  output logic                                  oldest_valid,
  output logic [2:0]                            best_state
);

  localparam logic [HOLD_BITS-1:0] HOLD_LIMIT = HOLD_BITS'(MAX_HOLDS);

  logic [COLUMNS-1:0][7:0][ENTRY_BITS-1:0] survivor;
  logic [COLUMNS-1:0][7:0][ENTRY_BITS-1:0] next_survivor;
  logic [COLUMNS-1:1][7:0][ENTRY_BITS-1:0] exchanged;
  logic [COLUMNS-1:0]                      column_valid;
  logic [COLUMNS-1:0][HOLD_BITS-1:0]       hold_count;
  logic [COLUMNS-1:0]                      hold_limit_reached;
  logic                                    shift_due;
  logic [7:0][3:0]                         subsets;
  logic [7:0][3:0][GAP_BITS-1:0]           branch_margin;
  logic [7:0][GAP_BITS-1:0]                margin;
  logic [7:0][POINT_BITS-1:0]              first_point;
  logic [7:0][POINT_BITS-1:0]              second_point;
  logic [7:0][ENTRY_BITS-1:0]              entry;
  logic [7:0]                              best_select;
  logic [2:0]                              next_best_state;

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
    assign branch_margin[state] = candidate_margins(gap[state]);
    assign margin[state] = branch_margin[state][decision[state]];
    assign first_point[state] = first_points[subsets[state][3:2]];
    assign second_point[state] = second_points[subsets[state][1:0]];
    assign entry[state] = {smaller(margin[state], second_point[state][POINT_BITS-1 -: GAP_BITS]),
                           smaller(margin[state], first_point[state][POINT_BITS-1 -: GAP_BITS]),
                           second_point[state][5:0],
                           STATE[2],
                           first_point[state][5:0],
                           STATE[1]};

    // Column 0 loads the entry on every advance. After an empty-column shift
    // its tag is clear and the output select zeroes it, so it is not cleared.
    assign next_survivor[0][state] = entry[state];

    // Exchange on a valid word, identity step on an empty-column shift
    logic [3:0] take_branch;
    logic       keep_row;

    assign take_branch = {4{word_valid}} & (4'b0001 << decision[state]);
    assign keep_row = ~word_valid;

    for (genvar column = 1; column < COLUMNS; column++) begin : exchange
      assign exchanged[column][state] = ({ENTRY_BITS{take_branch[0]}} & survivor[column-1][{STATE[0], 2'd0}])
                                      | ({ENTRY_BITS{take_branch[1]}} & survivor[column-1][{STATE[0], 2'd1}])
                                      | ({ENTRY_BITS{take_branch[2]}} & survivor[column-1][{STATE[0], 2'd2}])
                                      | ({ENTRY_BITS{take_branch[3]}} & survivor[column-1][{STATE[0], 2'd3}])
                                      | ({ENTRY_BITS{keep_row}} & survivor[column-1][state]);
    end

    // Reliability lowering of columns 1 and 2. It stays on for the identity
    // step too, where it changes nothing, because the decisions and gaps still
    // hold the last exchanged word and its margin already bounds columns 0 to 2.
    for (genvar column = 1; column < COLUMNS; column++) begin : lowering
      if (column <= LOWERED_COLUMNS) begin : lowered
        assign next_survivor[column][state] = {smaller(exchanged[column][state][ENTRY_BITS-1 -: GAP_BITS], margin[state]),
                                               smaller(exchanged[column][state][ENTRY_BITS-GAP_BITS-1 -: GAP_BITS], margin[state]),
                                               exchanged[column][state][2*STEP_DATA_BITS-1:0]};
      end else begin : kept
        assign next_survivor[column][state] = exchanged[column][state];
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

  // Survivor entries. Each column has its own clock gate on the same enable,
  // so no gate drives more than one column's 176 flops.
  for (genvar column = 0; column < COLUMNS; column++) begin : column_store
    logic                       column_clk;
    logic [7:0][ENTRY_BITS-1:0] entries;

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

  assign oldest_column = survivor[COLUMNS-1];
  assign oldest_valid = column_valid[COLUMNS-1];

endmodule
