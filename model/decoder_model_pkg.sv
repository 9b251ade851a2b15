// Bit-exact reference model of the decoder, written from the specification
`timescale 1ns/1ps

package decoder_model_pkg;

  localparam int STREAMS = 16;
  localparam int STATES = 8;
  localparam int SUBSETS = 4;
  localparam int STEPS_PER_WORD = 32;
  localparam int SYMBOLS_PER_STEP = 4;
  localparam int DATA_BITS = 7;
  localparam int RELIABILITY_BITS = 4;
  localparam int RELIABILITY_LIMIT = 15;
  localparam int METRIC_MODULUS = 256;
  localparam int HOLD_LIMIT = 6;

  // Fixed part of the ID register, SURVIVOR_STEPS in the low byte
  localparam bit [31:0] ID_PREFIX = 32'h5644_0200;

  // Register addresses
  localparam int ADDRESS_ID = 'h00;
  localparam int ADDRESS_THRESHOLD = 'h04;
  localparam int ADDRESS_ERASE_MASK = 'h08;
  localparam int ADDRESS_ERASURES = 'h40;

  typedef struct {
    bit point_a;
    bit point_b;
    int metric_a;
    int metric_b;
  } slice_t;

  typedef struct {
    int metric[SUBSETS];
    int product[SUBSETS];
    int points[SUBSETS];
    int margin[SUBSETS];
  } step_metrics_t;

  function automatic int absolute(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int smallest(int first, int second);
    return (first < second) ? first : second;
  endfunction

  // 8-bit modulo compare of path metrics and candidates
  function automatic bit metric_less(int first, int second);
    return ((first - second) & (METRIC_MODULUS - 1)) >= METRIC_MODULUS / 2;
  endfunction

  function automatic int metric_difference(int larger, int smaller);
    return (larger - smaller) & (METRIC_MODULUS - 1);
  endfunction

  // Constellation

  function automatic int level(int label, int point);
    return -24 + 16 * label + 32 * point;
  endfunction

  // Label pattern {a3, a2, a1, a0} of product p in subset z
  function automatic int label_pattern(int subset, int product);
    int z0, z1, p0, p1;
    int a0, a1, a2, a3;
    z0 = subset & 1;
    z1 = (subset >> 1) & 1;
    p0 = product & 1;
    p1 = (product >> 1) & 1;
    a0 = p0;
    a1 = p0 ^ z1;
    a2 = p1;
    a3 = p1 ^ z1 ^ z0;
    return (a3 << 3) | (a2 << 2) | (a1 << 1) | a0;
  endfunction

  function automatic int pattern_subset(int pattern);
    int z0, z1;
    z0 = (pattern ^ (pattern >> 1) ^ (pattern >> 2) ^ (pattern >> 3)) & 1;
    z1 = (pattern ^ (pattern >> 1)) & 1;
    return (z1 << 1) | z0;
  endfunction

  // Branch metrics

  function automatic slice_t slice(int symbol);
    slice_t result;
    int distance_a, distance_b;
    result.point_a = (symbol >= -8);
    result.point_b = (symbol >= 8);
    distance_a = result.point_a ? absolute(symbol - 8) : absolute(symbol + 24);
    distance_b = result.point_b ? absolute(symbol - 24) : absolute(symbol + 8);
    result.metric_a = distance_a >> 2;
    result.metric_b = distance_b >> 2;
    return result;
  endfunction

  function automatic step_metrics_t step_metrics(int symbols[SYMBOLS_PER_STEP]);
    step_metrics_t result;
    slice_t slices[SYMBOLS_PER_STEP];

    foreach (slices[i]) slices[i] = slice(symbols[i]);

    for (int subset = 0; subset < SUBSETS; subset++) begin
      int sums[4];
      int best, second, points, pattern;

      for (int product = 0; product < 4; product++) begin
        pattern = label_pattern(subset, product);
        sums[product] = 0;
        for (int i = 0; i < SYMBOLS_PER_STEP; i++)
          sums[product] += ((pattern >> i) & 1) ? slices[i].metric_b : slices[i].metric_a;
      end

      best = 0;
      for (int product = 1; product < 4; product++)
        if (sums[product] < sums[best]) best = product;

      second = 1 << 30;
      for (int product = 0; product < 4; product++)
        if (product != best) second = smallest(second, sums[product]);

      pattern = label_pattern(subset, best);
      points = 0;
      for (int i = 0; i < SYMBOLS_PER_STEP; i++)
        points |= int'(((pattern >> i) & 1) ? slices[i].point_b : slices[i].point_a) << i;

      result.metric[subset] = sums[best];
      result.product[subset] = best;
      result.points[subset] = points;
      result.margin[subset] = smallest(RELIABILITY_LIMIT, second - sums[best]);
    end
    return result;
  endfunction

  // Subsets along the branch pair from state {t0, x1, x0} to state t
  function automatic int first_subset(int state, int origin);
    int t0, t1, x0, x1;
    t0 = state & 1;
    t1 = (state >> 1) & 1;
    x0 = origin & 1;
    x1 = (origin >> 1) & 1;
    return ((t0 ^ x1) << 1) | (t1 ^ x1 ^ x0);
  endfunction

  function automatic int second_subset(int state, int origin);
    int t0, t1, t2, x1;
    t0 = state & 1;
    t1 = (state >> 1) & 1;
    t2 = (state >> 2) & 1;
    x1 = (origin >> 1) & 1;
    return ((t1 ^ t0) << 1) | (t2 ^ t0 ^ x1);
  endfunction

  function automatic int predecessor(int state, int origin);
    return ((state & 1) << 2) | origin;
  endfunction

  // Lowest index that no other entry is less than, or -1 if there is none
  function automatic int modulo_winner(int values[STATES], int count);
    for (int index = 0; index < count; index++) begin
      bit beaten = 0;
      for (int other = 0; other < count; other++)
        if (other != index && metric_less(values[other], values[index])) beaten = 1;
      if (!beaten) return index;
    end
    return -1;
  endfunction

  // A set bit s of ERASE_MASK clears the flags of steps s and s + 16
  function automatic bit [31:0] erasure_flags(bit valid, bit [127:0] reliability, int threshold,
                                              bit [STREAMS-1:0] mask = '0);
    bit [31:0] flags = '0;
    if (valid)
      for (int step = 0; step < STEPS_PER_WORD; step++)
        flags[step] = int'(reliability[4 * step +: 4]) < threshold && !mask[step % STREAMS];
    return flags;
  endfunction

  // One stream: path metrics, add-compare-select and register-exchange store
  class stream_decoder;
    int columns;
    int path_metric[STATES];
    int best_state;
    int store_data[];
    int store_reliability[];
    bit store_tag[];
    int store_holds[];
    int bound_violations;
    int metric_wraps;

    function new(int columns);
      this.columns = columns;
      store_data = new[columns * STATES * 2];
      store_reliability = new[columns * STATES * 2];
      store_tag = new[columns];
      store_holds = new[columns];
      bound_violations = 0;
      metric_wraps = 0;
      reset();
    endfunction

    function int slot(int column, int row, int step);
      return (column * STATES + row) * 2 + step;
    endfunction

    function void reset();
      foreach (path_metric[state]) path_metric[state] = 0;
      best_state = 0;
      foreach (store_data[i]) store_data[i] = 0;
      foreach (store_reliability[i]) store_reliability[i] = 0;
      foreach (store_tag[i]) store_tag[i] = 0;
      foreach (store_holds[i]) store_holds[i] = 0;
    endfunction

    // An idle word shifts in an empty column once a tagged column has waited HOLD_LIMIT holds
    function bit advances(bit valid);
      if (valid) return 1;
      foreach (store_tag[column])
        if (store_tag[column] && store_holds[column] == HOLD_LIMIT) return 1;
      return 0;
    endfunction

    function void hold();
      foreach (store_tag[column])
        if (store_tag[column]) store_holds[column]++;
    endfunction

    // Tags and hold counts move with their columns on every advance
    function void shift_tags(bit valid);
      for (int column = columns - 1; column > 0; column--) begin
        store_tag[column] = store_tag[column - 1];
        store_holds[column] = store_holds[column - 1];
      end
      store_tag[0] = valid;
      store_holds[0] = 0;
    endfunction

    // Identity step: every row shifts into itself behind an empty column
    function void empty_shift();
      for (int column = columns - 1; column > 0; column--)
        for (int i = 0; i < STATES * 2; i++) begin
          store_data[column * STATES * 2 + i] = store_data[(column - 1) * STATES * 2 + i];
          store_reliability[column * STATES * 2 + i] = store_reliability[(column - 1) * STATES * 2 + i];
        end
      for (int i = 0; i < STATES * 2; i++) begin
        store_data[i] = 0;
        store_reliability[i] = 0;
      end
      shift_tags(0);
    endfunction

    function void exchange(int first_symbols[SYMBOLS_PER_STEP], int second_symbols[SYMBOLS_PER_STEP]);
      step_metrics_t first, second;
      int next_metric[STATES];
      int decision[STATES];
      int margin[STATES];
      int entry_data[STATES * 2];
      int entry_reliability[STATES * 2];
      int old_data[];
      int old_reliability[];
      int lowered;

      first = step_metrics(first_symbols);
      second = step_metrics(second_symbols);

      // Add-compare-select
      for (int state = 0; state < STATES; state++) begin
        int candidate[STATES];
        int subset_first[4];
        int subset_second[4];
        int winner;

        for (int origin = 0; origin < 4; origin++) begin
          subset_first[origin] = first_subset(state, origin);
          subset_second[origin] = second_subset(state, origin);
          candidate[origin] = (path_metric[predecessor(state, origin)]
                               + first.metric[subset_first[origin]]
                               + second.metric[subset_second[origin]]) & (METRIC_MODULUS - 1);
        end

        winner = modulo_winner(candidate, 4);
        if (winner < 0) begin
          bound_violations++;
          winner = 0;
        end

        margin[state] = METRIC_MODULUS;
        for (int origin = 0; origin < 4; origin++)
          if (origin != winner)
            margin[state] = smallest(margin[state], metric_difference(candidate[origin], candidate[winner]));
        if (margin[state] > 120) bound_violations++;

        next_metric[state] = candidate[winner];
        decision[state] = winner;
        if (state == 0 && candidate[winner] < path_metric[predecessor(state, winner)]) metric_wraps++;

        entry_data[state * 2] = (first.points[subset_first[winner]] << 3)
                                | (first.product[subset_first[winner]] << 1)
                                | ((state >> 1) & 1);
        entry_data[state * 2 + 1] = (second.points[subset_second[winner]] << 3)
                                    | (second.product[subset_second[winner]] << 1)
                                    | ((state >> 2) & 1);
        entry_reliability[state * 2] = smallest(RELIABILITY_LIMIT,
                                                smallest(margin[state], first.margin[subset_first[winner]]));
        entry_reliability[state * 2 + 1] = smallest(RELIABILITY_LIMIT,
                                                    smallest(margin[state], second.margin[subset_second[winner]]));
      end

      // Register exchange
      old_data = store_data;
      old_reliability = store_reliability;
      for (int column = columns - 1; column > 0; column--)
        for (int state = 0; state < STATES; state++)
          for (int step = 0; step < 2; step++) begin
            int source = slot(column - 1, predecessor(state, decision[state]), step);
            store_data[slot(column, state, step)] = old_data[source];
            store_reliability[slot(column, state, step)] = old_reliability[source];
          end
      for (int i = 0; i < STATES * 2; i++) begin
        store_data[i] = entry_data[i];
        store_reliability[i] = entry_reliability[i];
      end
      shift_tags(1);

      // The margin also judges the two valid words before, wherever empty columns have put them
      lowered = 0;
      for (int column = 1; column < columns && lowered < 2; column++) begin
        if (!store_tag[column]) continue;
        lowered++;
        for (int state = 0; state < STATES; state++)
          for (int step = 0; step < 2; step++)
            store_reliability[slot(column, state, step)] = smallest(store_reliability[slot(column, state, step)],
                                                                     margin[state]);
      end

      // Metrics and best state of this word
      path_metric = next_metric;
      best_state = modulo_winner(path_metric, STATES);
      if (best_state < 0) begin
        bound_violations++;
        best_state = 0;
      end
    endfunction

    // Oldest column of the best state's row, zero when its tag is clear
    function void read(output bit valid, output int data[2], output int reliability[2], output int holds);
      valid = store_tag[columns - 1];
      holds = valid ? store_holds[columns - 1] : 0;
      for (int step = 0; step < 2; step++) begin
        data[step] = valid ? store_data[slot(columns - 1, best_state, step)] : 0;
        reliability[step] = valid ? store_reliability[slot(columns - 1, best_state, step)] : 0;
      end
    endfunction

    // One word at the store: the output select reads before the advance, and a hold gives an idle word
    function void step(bit valid, int first_symbols[SYMBOLS_PER_STEP], int second_symbols[SYMBOLS_PER_STEP],
                       output bit out_valid, output int data[2], output int reliability[2], output int holds);
      bit advance = advances(valid);
      out_valid = 0;
      data = '{0, 0};
      reliability = '{0, 0};
      holds = 0;
      if (advance) read(out_valid, data, reliability, holds);
      if (valid) exchange(first_symbols, second_symbols);
      else if (advance) empty_shift();
      else hold();
    endfunction
  endclass

  // Sixteen interleaved streams of one word
  class decoder_model;
    int survivor_steps;
    stream_decoder streams[STREAMS];

    function new(int survivor_steps);
      this.survivor_steps = survivor_steps;
      foreach (streams[stream]) streams[stream] = new(survivor_steps / 2);
    endfunction

    function void reset();
      foreach (streams[stream]) streams[stream].reset();
    endfunction

    static function int symbol(bit [767:0] word, int index);
      return int'($signed(word[6 * index +: 6]));
    endfunction

    // One input word, valid or idle, as the store takes it, and the output word that the store gives for it
    function void step(bit valid, bit [767:0] word, output bit out_valid, output bit [223:0] data,
                       output bit [127:0] reliability, output int holds);
      data = '0;
      reliability = '0;
      out_valid = 0;
      holds = 0;
      foreach (streams[stream]) begin
        int first[SYMBOLS_PER_STEP];
        int second[SYMBOLS_PER_STEP];
        bit stream_valid;
        int stream_data[2];
        int stream_reliability[2];
        int stream_holds;
        for (int i = 0; i < SYMBOLS_PER_STEP; i++) begin
          first[i] = symbol(word, 4 * stream + i);
          second[i] = symbol(word, 4 * (stream + STREAMS) + i);
        end
        streams[stream].step(valid, first, second, stream_valid, stream_data, stream_reliability, stream_holds);
        out_valid = stream_valid;
        holds = stream_holds;
        for (int step = 0; step < 2; step++) begin
          data[DATA_BITS * (stream + STREAMS * step) +: DATA_BITS] = stream_data[step][DATA_BITS - 1:0];
          reliability[RELIABILITY_BITS * (stream + STREAMS * step) +: RELIABILITY_BITS]
            = stream_reliability[step][RELIABILITY_BITS - 1:0];
        end
      end
    endfunction

    function int bound_violations();
      int total = 0;
      foreach (streams[stream]) total += streams[stream].bound_violations;
      return total;
    endfunction

    // Wraps of state 0's path metric, summed over the streams
    function int metric_wraps();
      int total = 0;
      foreach (streams[stream]) total += streams[stream].metric_wraps;
      return total;
    endfunction
  endclass

  // Encoder of one stream, for test data
  class trellis_encoder;
    int state;

    function new();
      state = 0;
    endfunction

    // Data bits d[6:0] of one step to its four symbol levels
    function void encode(int data, output int levels[SYMBOLS_PER_STEP]);
      int coded, product, subset, pattern;
      int s0, s1, s2;
      coded = data & 1;
      product = (data >> 1) & 3;
      s0 = state & 1;
      s1 = (state >> 1) & 1;
      s2 = (state >> 2) & 1;
      subset = ((s2 ^ s1) << 1) | (coded ^ s1 ^ s0);
      pattern = label_pattern(subset, product);
      for (int i = 0; i < SYMBOLS_PER_STEP; i++)
        levels[i] = level((pattern >> i) & 1, (data >> (3 + i)) & 1);
      state = (coded << 2) | (s2 << 1) | s1;
    endfunction
  endclass

  // Distances of the code, squared, in units where adjacent levels are 2 apart
  class trellis_code;
    int subset_table[SUBSETS][SUBSETS];

    function new();
      for (int first = 0; first < SUBSETS; first++)
        for (int second = 0; second < SUBSETS; second++)
          subset_table[first][second] = subset_distance(first, second, 0);
    endfunction

    function int subset(int state, int coded);
      int s0, s1, s2;
      s0 = state & 1;
      s1 = (state >> 1) & 1;
      s2 = (state >> 2) & 1;
      return ((s2 ^ s1) << 1) | (coded ^ s1 ^ s0);
    endfunction

    function int next_state(int state, int coded);
      return (coded << 2) | (state >> 1);
    endfunction

    function int point_distance(int pattern_first, int points_first, int pattern_second, int points_second);
      int total = 0;
      for (int i = 0; i < SYMBOLS_PER_STEP; i++) begin
        int difference = (level((pattern_first >> i) & 1, (points_first >> i) & 1)
                          - level((pattern_second >> i) & 1, (points_second >> i) & 1)) / 8;
        total += difference * difference;
      end
      return total;
    endfunction

    // Smallest distance between points of two subsets, distinct points only if asked
    function int subset_distance(int first, int second, bit distinct);
      int best = 1 << 30;
      for (int product_first = 0; product_first < 4; product_first++)
        for (int points_first = 0; points_first < 16; points_first++)
          for (int product_second = 0; product_second < 4; product_second++)
            for (int points_second = 0; points_second < 16; points_second++) begin
              if (distinct && first == second && product_first == product_second
                  && points_first == points_second)
                continue;
              best = smallest(best, point_distance(label_pattern(first, product_first), points_first,
                                                   label_pattern(second, product_second), points_second));
            end
      return best;
    endfunction

    // Parallel transitions: distinct points of one subset
    function int parallel_distance();
      int best = 1 << 30;
      for (int subset = 0; subset < SUBSETS; subset++)
        best = smallest(best, subset_distance(subset, subset, 1));
      return best;
    endfunction

    // Shortest error event between distinct state sequences, by Dijkstra over state pairs
    function int path_distance();
      int cost[STATES * STATES];
      bit done[STATES * STATES];
      int best = 1 << 30;

      foreach (cost[pair]) begin
        cost[pair] = 1 << 30;
        done[pair] = 0;
      end

      // Divergence: one state, two coded bits
      for (int state = 0; state < STATES; state++) begin
        int pair = next_state(state, 0) * STATES + next_state(state, 1);
        cost[pair] = smallest(cost[pair], subset_table[subset(state, 0)][subset(state, 1)]);
      end

      forever begin
        int current = -1;
        for (int pair = 0; pair < STATES * STATES; pair++)
          if (!done[pair] && cost[pair] < (1 << 30) && (current < 0 || cost[pair] < cost[current]))
            current = pair;
        if (current < 0 || cost[current] >= best) break;
        done[current] = 1;

        for (int coded_first = 0; coded_first < 2; coded_first++)
          for (int coded_second = 0; coded_second < 2; coded_second++) begin
            int state_first = current / STATES;
            int state_second = current % STATES;
            int next_first = next_state(state_first, coded_first);
            int next_second = next_state(state_second, coded_second);
            int total = cost[current]
                        + subset_table[subset(state_first, coded_first)][subset(state_second, coded_second)];
            if (next_first == next_second)
              best = smallest(best, total);
            else if (total < cost[next_first * STATES + next_second])
              cost[next_first * STATES + next_second] = total;
          end
      end
      return best;
    endfunction

    function int free_distance();
      return smallest(path_distance(), parallel_distance());
    endfunction
  endclass

endpackage
