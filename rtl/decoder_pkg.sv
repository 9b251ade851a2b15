// Shared sizes, trellis wiring and compare helpers of the decoder tile
package decoder_pkg;

  // Survivor depth in trellis steps, even, 12 to 24
  parameter int SURVIVOR_STEPS = 24;

  localparam int SYMBOL_BITS = 6;
  localparam int SLICE_BITS = 3;
  localparam int SUBSET_METRIC_BITS = 5;
  localparam int LOOK_AHEAD_BITS = 6;
  localparam int PATH_METRIC_BITS = 8;
  localparam int GAP_BITS = 4;
  localparam int STEP_DATA_BITS = 7;
  localparam int ENTRY_BITS = 2 * (STEP_DATA_BITS + GAP_BITS);

  // Subset record: {product margin, point bits of symbols 3..0, product index}
  localparam int POINT_BITS = GAP_BITS + 4 + 2;

  // Holds that a tagged survivor column can wait, and the ranks of the
  // reliability store that an exchange lowers to the new margin
  localparam int MAX_HOLDS = 6;
  localparam int HOLD_BITS = 3;
  localparam int LOWERED_RANKS = 2;

  // Pairs of four candidates, in the order (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  function automatic logic [1:0] pair_first(input int pair);
    return (pair < 3) ? 2'd0 : (pair < 5) ? 2'd1 : 2'd2;
  endfunction

  function automatic logic [1:0] pair_second(input int pair);
    return (pair < 3) ? 2'(pair + 1) : (pair < 5) ? 2'(pair - 1) : 2'd3;
  endfunction

  // Label pattern {a3, a2, a1, a0} of product p in subset z
  function automatic logic [3:0] product_pattern(input logic [1:0] subset, input logic [1:0] product);
    return {product[1] ^ subset[1] ^ subset[0], product[1], product[0] ^ subset[1], product[0]};
  endfunction

  // Subsets {z', z''} of the two steps on the branch pair from state
  // {t0, x1, x0} into state t = {t2, t1, t0}
  function automatic logic [3:0] branch_subsets(input logic [2:0] state, input logic [1:0] branch);
    return {state[0] ^ branch[1],
            state[1] ^ branch[1] ^ branch[0],
            state[1] ^ state[0],
            state[2] ^ state[0] ^ branch[1]};
  endfunction

  // Winner of four candidates from the signs of their pairwise differences.
  // later_less[k] is set when the second candidate of pair k is strictly less
  // than the first. Ties go to the lower index.
  function automatic logic [3:0] lowest_minimum(input logic [5:0] later_less);
    return {later_less[2] & later_less[4] & later_less[5],
            later_less[1] & later_less[3] & ~later_less[5],
            later_less[0] & ~later_less[3] & ~later_less[4],
            ~later_less[0] & ~later_less[1] & ~later_less[2]};
  endfunction

  // Modulo order of path metrics: left is less when left - right is negative
  function automatic logic metric_less(input logic [PATH_METRIC_BITS-1:0] left, input logic [PATH_METRIC_BITS-1:0] right);
    logic [PATH_METRIC_BITS-1:0] difference;
    difference = left - right;
    return difference[PATH_METRIC_BITS-1];
  endfunction

  // min(15, |difference|) of an 8-bit two's-complement difference
  function automatic logic [GAP_BITS-1:0] clipped_gap(input logic [7:0] difference);
    logic [7:0] magnitude;
    magnitude = difference[7] ? -difference : difference;
    return (magnitude > 8'd15) ? 4'd15 : magnitude[3:0];
  endfunction

  function automatic logic [GAP_BITS-1:0] smaller(input logic [GAP_BITS-1:0] left, input logic [GAP_BITS-1:0] right);
    return (right < left) ? right : left;
  endfunction

  // Margin of each candidate if it wins: its smallest gap to the other three
  function automatic logic [3:0][GAP_BITS-1:0] candidate_margins(input logic [5:0][GAP_BITS-1:0] gap);
    return {smaller(smaller(gap[2], gap[4]), gap[5]),
            smaller(smaller(gap[1], gap[3]), gap[5]),
            smaller(smaller(gap[0], gap[3]), gap[4]),
            smaller(smaller(gap[0], gap[1]), gap[2])};
  endfunction

endpackage
