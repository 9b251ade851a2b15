// Self-checking testbench of decoder_top against decoder_model_pkg
`timescale 1ns/1ps

module decoder_top_tb;
  import decoder_model_pkg::*;

  localparam int RING = 64;
  localparam int STORE_TO_PORT = 10;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int MESSAGE_LIMIT = 30;
  localparam int TARGET_NONE = -1;
  localparam int TARGET_THRESHOLD = 16;
  localparam int TARGET_ID = 17;
  localparam int TARGET_ERASE_MASK = 18;
  localparam int NEVER = 32'h7FFF_FFFF;

  // Clocks and resets

  real clk_period = 1.0;
  real reg_period = 5.0;
  real reg_phase = 0.3;
  bit clk = 0;
  bit reg_clk = 0;
  bit rst_n = 1;
  bit reg_rst_n = 1;

  // Ports

  bit in_valid = 0;
  bit [767:0] in_symbols = '0;
  wire out_valid;
  wire [223:0] out_data;
  wire [127:0] out_reliability;
  wire [31:0] out_erasure;
  bit tx_in_valid = 0;
  bit [255:0] tx_in_data = '0;
  wire tx_out_valid;
  wire [255:0] tx_out_data;
  bit csr_req = 0;
  bit csr_write = 0;
  bit [7:0] csr_addr = '0;
  bit [31:0] csr_wdata = '0;
  wire csr_ack;
  wire [31:0] csr_rdata;
  bit scan_en = 0;
  bit [35:0] scan_in = '0;
  wire [35:0] scan_out;

  decoder_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .in_valid        (in_valid),
    .in_symbols      (in_symbols),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_reliability (out_reliability),
    .out_erasure     (out_erasure),
    .tx_in_valid     (tx_in_valid),
    .tx_in_data      (tx_in_data),
    .tx_out_valid    (tx_out_valid),
    .tx_out_data     (tx_out_data),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Errors

  int errors = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGE_LIMIT) $display("MISMATCH at %0.3f ns: %s", $realtime, message);
  endfunction

  // Stimulus random numbers, independent of $urandom seeding

  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic longint unsigned random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int random_below(int limit);
    return int'((random64() >> 33) % longint'(limit));
  endfunction

  function automatic int gaussian_noise(int sigma_tenths);
    longint sum = 0;
    for (int i = 0; i < 12; i++) sum += longint'(random64() >> 48);
    sum -= 12 * 32768;
    return int'((sum * sigma_tenths + (sum >= 0 ? 327680 : -327680)) / 655360);
  endfunction

  // Register port host

  localparam int HOST_IDLE = 0;
  localparam int HOST_WAIT_ACK = 1;
  localparam int HOST_HOLD = 2;
  localparam int HOST_WAIT_FALL = 3;

  int host_state = HOST_IDLE;
  int host_sample_edge = 0;
  int host_low_edge = 0;
  bit host_aborted = 0;
  bit [31:0] host_rdata = '0;
  bit ack_seen = 0;
  bit [31:0] rdata_seen = '0;
  int ack_rises = 0;
  int cut_acks = 0;
  string transfer_names[2] = '{"read", "write"};
  int ack_rise_edge = 0;

  // Request as the core side may serve it
  bit request_live = 0;
  bit request_write = 0;
  int request_address = 0;
  bit [31:0] request_data = '0;
  int request_target = TARGET_NONE;
  bit request_sampled = 0;
  realtime request_sample_time = 0;
  realtime request_serve_limit = 0;
  bit request_aborted = 0;
  bit request_resolved = 0;
  bit [31:0] request_result = '0;
  realtime ack_rise_time = 0;

  // Decoder model

  decoder_model model;
  int survivor_steps = 0;
  int latency = 18;
  int latency_limit = 24;
  bit [31:0] id_value = '0;

  // Edge bookkeeping

  int edge_count = 0;
  int reg_edge_count = 0;

  always @(posedge clk) edge_count++;
  always @(posedge reg_clk) reg_edge_count++;

  function automatic realtime edge_time(int index);
    return (index - 0.5) * clk_period;
  endfunction

  function automatic realtime reg_edge_time(int index);
    return reg_phase + (index - 0.5) * reg_period;
  endfunction

  function automatic int edge_after(realtime moment);
    int index = int'($floor(moment / clk_period + 0.5)) + 1;
    while (edge_time(index) <= moment) index++;
    while (index > 1 && edge_time(index - 1) > moment) index--;
    return index;
  endfunction

  function automatic int reg_edge_after(realtime moment);
    int index = int'($floor((moment - reg_phase) / reg_period + 0.5)) + 1;
    while (reg_edge_time(index) <= moment) index++;
    while (index > 1 && reg_edge_time(index - 1) > moment) index--;
    return index;
  endfunction

  // Core reset: falls before edge k, e0 is the first edge that samples it high
  int core_reset_first = -1;
  int core_reset_release = NEVER;
  int check_start = NEVER;

  realtime core_reset_fall_time = 0;
  realtime core_reset_rise_time = 0;

  always @(negedge rst_n) begin
    core_reset_first = edge_count + 1;
    core_reset_release = NEVER;
    core_reset_fall_time = $realtime;
    if (check_start == NEVER) check_start = core_reset_first + 3;
  end

  always @(posedge rst_n) begin
    core_reset_release = edge_count + 1;
    core_reset_rise_time = $realtime;
  end

  function automatic bit core_blocked(int index);
    return core_reset_first >= 0 && index >= core_reset_first + 3
           && (core_reset_release == NEVER || index <= core_reset_release + 4);
  endfunction

  function automatic bit outputs_cleared(int index);
    return core_reset_first >= 0 && index >= core_reset_first + 3
           && (core_reset_release == NEVER || index <= core_reset_release + 4 + latency);
  endfunction

  // Register port reset: f0 is the first reg_clk edge that samples it high
  int reg_reset_first = -1;
  int reg_reset_release = NEVER;
  int reg_check_start = NEVER;
  int reg_reset_host_state = HOST_IDLE;
  longint cut_reads[$];

  // The port resets are registered once on their own clocks, so the clears act from the second edge after the
  // fall, and the first edge after it still runs as usual on both sides.
  always @(negedge reg_rst_n) begin
    reg_reset_first = reg_edge_count + 1;
    reg_reset_release = NEVER;
    if (reg_check_start == NEVER) reg_check_start = reg_reset_first + 1;
    reg_reset_host_state = host_state;
    if (host_state != HOST_IDLE) host_aborted = 1;
    // The core side may still serve what it has already synchronized, up to the second clk edge after the fall
    if (request_live && !request_resolved && !request_aborted) begin
      request_aborted = 1;
      request_serve_limit = edge_time(edge_count + 2) + clk_period / 4;
    end
  end

  always @(posedge reg_rst_n) reg_reset_release = reg_edge_count + 1;

  // A host on the same reset clears its outputs as the reset falls, one group of bits a little before the other
  bit host_shares_reset = 0;
  bit host_address_bit_6_first = 1;
  realtime host_clear_skew = 0.4;

  always @(negedge reg_rst_n)
    if (host_shares_reset) begin
      csr_wdata = '0;
      if (host_address_bit_6_first) csr_addr[6] = 0;
      else csr_addr[2] = 0;
      #(host_clear_skew);
      csr_addr = '0;
      csr_write = 0;
      csr_req = 0;
    end

  function automatic bit reg_port_in_reset(int index);
    return reg_reset_first >= 0 && index > reg_reset_first
           && (reg_reset_release == NEVER || index <= reg_reset_release + 2);
  endfunction

  // Expected outputs by edge

  bit expected_valid[RING];
  bit [223:0] expected_data[RING];
  bit [127:0] expected_reliability[RING];

  initial
    for (int i = 0; i < RING; i++) begin
      expected_valid[i] = 0;
      expected_data[i] = '0;
      expected_reliability[i] = '0;
    end

  // Valid words in flight, for order and latency
  typedef struct {
    int edge_index;
    int serial;
  } flight_t;

  flight_t flight[$];
  int words_in = 0;
  int words_out = 0;
  int latency_largest = 0;

  // Holds that the model counted for each valid word, by serial number, as it leaves the store
  int exit_holds[int];
  int model_serial = 0;

  // Valid bits that the input port took, by edge, for the checks of decision depth
  bit accepted_valid[int];
  bit depth_checks = 0;
  int depth_full_words = 0;
  int depth_short_words = 0;

  // Words of the hold patterns, by serial number, each of which must wait exactly HOLD_LIMIT holds
  bit hold_pattern_words[int];
  int hold_words_checked = 0;

  // Reliability bits read at each rank and best state, by stream
  localparam int MOST_COLUMNS = 12;

  bit [7:0] rank_bits_read[STREAMS][MOST_COLUMNS][STATES];

  // Sent data of valid words, by serial number, for the decoding check
  bit [223:0] sent_data[int];
  bit sent_clean[int];
  int serial_next = 0;
  int clean_checked = 0;
  int clean_errors = 0;

  // Stimulus settings
  localparam int VALID_NONE = 0;
  localparam int VALID_ALL = 1;
  localparam int VALID_PERIODIC = 2;
  localparam int VALID_RANDOM = 3;

  localparam int NOISE_LOW = 0;
  localparam int NOISE_GAUSSIAN = 1;
  localparam int NOISE_EXTREME = 2;
  localparam int NOISE_LOWEST = 3;
  localparam int NOISE_HIGHEST = 4;
  localparam int NOISE_ALTERNATE = 5;
  localparam int NOISE_UNIFORM = 6;
  localparam int NOISE_NONE = 7;

  int valid_mode = VALID_NONE;
  int valid_period = 20;
  int valid_phase = 0;
  int idle_percent = 0;
  int noise_mode = NOISE_LOW;
  int noise_sigma_tenths = 45;
  bit valid_script[$];
  trellis_encoder encoders[STREAMS];

  // Coded bits {second, first} of the next valid words on every stream, -1 for random data
  int coded_script[$];

  // Directed words: the all-zero word at exact levels, with some symbols moved halfway to the other subset
  localparam int ROLE_NONE = 0;
  localparam int ROLE_KEPT = 1;
  localparam int ROLE_ERASED = 2;

  typedef struct {
    int role;
    bit [3:0] first_halfway;
    bit [3:0] second_halfway;
  } directed_t;

  typedef bit [STREAMS-1:0][1:0] roles_t;

  directed_t directed[STREAMS][$];
  roles_t word_roles[int];
  string role_labels[STREAMS][$];
  int role_misses[string];
  int role_threshold = 0;
  int roles_expected = 0;
  int roles_checked = 0;

  initial
    foreach (encoders[stream]) encoders[stream] = new();

  // Transit inputs by edge
  bit tx_sent_valid[RING];
  bit [255:0] tx_sent_data[RING];
  int tx_check_start = 3;

  // Throughput window at the outputs
  int window_start = NEVER;
  int window_end = NEVER;
  int window_words = 0;

  // Register hypotheses: every value of THRESHOLD, ERASE_MASK or a counter that the port history allows. The
  // erasure flags follow a served THRESHOLD write a few edges late, and never if a core reset clears it first, so
  // each hypothesis also keeps the value that the flags at the ports use. ERASE_MASK reaches the flags exactly
  // FLAG_LAG edges after it changes, so its hypotheses carry the values after the last edges instead.
  localparam int FLAG_LAG = 3;

  typedef struct {
    longint value;
    longint visible;
    longint trail[FLAG_LAG];
    bit pending;
    bit has_read;
    longint read_value;
    realtime serve_time;
  } hypothesis_t;

  class register_states;
    hypothesis_t states[$];
    longint field;
    int lag;

    function new(longint value, longint field = 15, int lag = 0);
      hypothesis_t state;
      this.field = field;
      this.lag = lag;
      state.value = value;
      state.visible = value;
      foreach (state.trail[i]) state.trail[i] = value;
      state.pending = 0;
      state.has_read = 0;
      state.read_value = 0;
      state.serve_time = 0;
      states.push_back(state);
    endfunction

    static function longint saturate(longint value);
      return (value > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : value;
    endfunction

    static function bit same_trail(hypothesis_t first, hypothesis_t second);
      foreach (first.trail[i])
        if (first.trail[i] != second.trail[i]) return 0;
      return 1;
    endfunction

    function void merge();
      hypothesis_t merged[$];
      foreach (states[i]) begin
        int found = -1;
        foreach (merged[j])
          if (merged[j].value == states[i].value && merged[j].visible == states[i].visible
              && same_trail(merged[j], states[i]) && merged[j].pending == states[i].pending
              && merged[j].has_read == states[i].has_read
              && (!states[i].has_read || merged[j].read_value == states[i].read_value))
            found = j;
        if (found < 0) merged.push_back(states[i]);
        else if (states[i].serve_time < merged[found].serve_time) merged[found].serve_time = states[i].serve_time;
      end
      states = merged;
    endfunction

    // One clk edge: count, maybe serve the open request, maybe reset
    function void advance(int increment, bit counter, bit serve, bit write, longint data,
                          realtime serve_time, bit reset);
      hypothesis_t next[$];
      foreach (states[i]) begin
        hypothesis_t state = states[i];
        if (lag > 0) begin
          for (int j = lag - 1; j > 0; j--) state.trail[j] = state.trail[j - 1];
          state.trail[0] = state.value;
        end
        if (state.pending && serve) begin
          hypothesis_t served = state;
          served.pending = 0;
          served.serve_time = serve_time;
          if (write) begin
            served.value = counter ? saturate(data + increment) : (data & field);
          end else begin
            served.has_read = 1;
            served.read_value = state.value;
            served.value = counter ? longint'(increment) : state.value;
          end
          if (reset) served.value = 0;
          next.push_back(served);
        end
        if (counter) state.value = saturate(state.value + increment);
        if (reset) state.value = 0;
        next.push_back(state);
      end

      // Counters are seen as they are. THRESHOLD reaches the flags at this edge or a later one.
      foreach (next[i])
        if (lag > 0) begin
          next[i].visible = next[i].trail[lag - 1];
        end else if (counter || reset) begin
          next[i].visible = next[i].value;
        end else if (next[i].visible != next[i].value) begin
          hypothesis_t seen = next[i];
          seen.visible = seen.value;
          next.push_back(seen);
        end
      states = next;
      if (serve || states.size() > 1) merge();
    endfunction

    function void open();
      foreach (states[i]) begin
        states[i].pending = 1;
        states[i].has_read = 0;
      end
      merge();
    endfunction

    // Keep what the acknowledge allows: served before it, with the data that it returned, and seen at the ports.
    // A lagged register must have been served by settle_time, so that the first word after the acknowledge
    // takes it.
    function bit resolve(bit write, longint result, realtime ack_time, realtime settle_time);
      hypothesis_t kept[$];
      foreach (states[i])
        if (!states[i].pending && states[i].serve_time < ack_time
            && (lag > 0 ? states[i].serve_time <= settle_time : states[i].visible == states[i].value)
            && (write || (states[i].has_read && states[i].read_value == result))) begin
          hypothesis_t state = states[i];
          state.has_read = 0;
          kept.push_back(state);
        end
      if (kept.size() == 0) begin
        abandon();
        return 0;
      end
      states = kept;
      merge();
      return 1;
    endfunction

    // A request that reg_rst_n cut off may or may not have been served
    function void abandon();
      foreach (states[i]) begin
        states[i].pending = 0;
        states[i].has_read = 0;
      end
      merge();
    endfunction

    function bit has_read_value(longint data, realtime ack_time);
      foreach (states[i])
        if (states[i].has_read && states[i].serve_time < ack_time && 32'(states[i].read_value) == 32'(data)) return 1;
      return 0;
    endfunction

    function void collect_reads(ref longint values[$]);
      values.delete();
      foreach (states[i])
        if (states[i].has_read) values.push_back(states[i].read_value);
    endfunction

    function string describe();
      string text = "";
      foreach (states[i]) begin
        if (i >= 6) begin
          text = {text, " ..."};
          break;
        end
        text = {text, $sformatf(" %0h%s", 32'(states[i].value), states[i].pending ? " (pending)" : "")};
      end
      return text;
    endfunction

    function string describe_reads(realtime ack_time);
      string text = "";
      longint shown[$];
      foreach (states[i])
        if (states[i].has_read && states[i].serve_time < ack_time && shown.size() < 6) begin
          bit seen = 0;
          foreach (shown[j]) if (shown[j] == states[i].read_value) seen = 1;
          if (!seen) begin
            shown.push_back(states[i].read_value);
            text = {text, $sformatf(" %0h", 32'(states[i].read_value))};
          end
        end
      return shown.size() == 0 ? " no read served in time" : text;
    endfunction
  endclass

  register_states counters[STREAMS];
  register_states threshold;
  register_states erase_mask;

  // Sum rule: the flags of each stream seen at the ports and the sum of its counter's reads
  longint flags_seen[STREAMS];
  longint reads_total[STREAMS];

  // Flags at the ports by edge, for the switch checks of mask writes
  localparam int FLAG_RING = 256;

  bit seen_valid[FLAG_RING];
  bit [31:0] seen_erasure[FLAG_RING];
  int masked_flags = 0;

  initial begin
    threshold = new(0);
    erase_mask = new(0, 'hFFFF, FLAG_LAG);
    foreach (counters[stream]) counters[stream] = new(0);
  end

  always @(posedge csr_ack) ack_rise_time = $realtime;

  function automatic int address_target(int address);
    if (address == ADDRESS_ID) return TARGET_ID;
    if (address == ADDRESS_THRESHOLD) return TARGET_THRESHOLD;
    if (address == ADDRESS_ERASE_MASK) return TARGET_ERASE_MASK;
    if (address >= ADDRESS_ERASURES && address < ADDRESS_ERASURES + 4 * STREAMS && address % 4 == 0)
      return (address - ADDRESS_ERASURES) / 4;
    return TARGET_NONE;
  endfunction

  function automatic register_states target_states();
    if (request_target == TARGET_THRESHOLD) return threshold;
    if (request_target == TARGET_ERASE_MASK) return erase_mask;
    if (request_target >= 0 && request_target < STREAMS) return counters[request_target];
    return null;
  endfunction

  function automatic string target_name();
    if (request_target == TARGET_THRESHOLD) return "THRESHOLD";
    if (request_target == TARGET_ERASE_MASK) return "ERASE_MASK";
    if (request_target == TARGET_ID) return "ID";
    if (request_target >= 0 && request_target < STREAMS) return $sformatf("ERASURES(%0d)", request_target);
    return $sformatf("address %02h", request_address);
  endfunction

  function automatic void resolve_request();
    register_states states = target_states();
    realtime settle_time = edge_time(edge_after(ack_rise_time) - FLAG_LAG);
    request_result = csr_rdata;
    if (request_write && request_result != 0)
      fail($sformatf("write to %02h acknowledged with csr_rdata %08h", request_address, request_result));
    if (!request_write && request_target >= 0 && request_target < STREAMS)
      reads_total[request_target] += longint'(request_result);
    if (states != null) begin
      string reads = states.describe_reads(ack_rise_time);
      if (!states.resolve(request_write, longint'(request_result), ack_rise_time, settle_time)) begin
        if (request_write) fail($sformatf("%s write acknowledged before any edge could serve it", target_name()));
        else fail($sformatf("%s read returned %0h, the model allows%s", target_name(), request_result, reads));
      end
    end else if (!request_write) begin
      if (request_target == TARGET_ID) begin
        if (id_value == 0) id_value = request_result;
        else if (request_result != id_value)
          fail($sformatf("ID read %08h after %08h", request_result, id_value));
      end else if (request_result != 0) begin
        fail($sformatf("unmapped address %02h read %08h", request_address, request_result));
      end
    end
    request_live = 0;
    request_resolved = 1;
  endfunction

  function automatic void abandon_request();
    register_states states = target_states();
    if (states != null) begin
      states.collect_reads(cut_reads);
      states.abandon();
    end
    request_live = 0;
  endfunction

  // Data that an acknowledge at the first edge after reg_rst_n falls may carry for the request that the reset cut
  function automatic bit cut_data_allowed(bit [31:0] data);
    register_states states = target_states();
    if (request_write) return data == 0;
    if (states == null) return data == ((request_target == TARGET_ID) ? id_value : 0);
    if (request_live && request_aborted) return states.has_read_value(longint'(data), $realtime);
    foreach (cut_reads[i])
      if (32'(cut_reads[i]) == data) return 1;
    return 0;
  endfunction

  // Input words

  function automatic bit next_valid();
    if (valid_script.size() > 0) return valid_script.pop_front();
    case (valid_mode)
      VALID_ALL: return 1;
      VALID_PERIODIC: return ((edge_count + 1 + valid_phase) % valid_period) != valid_period - 1;
      VALID_RANDOM: return random_below(100) >= idle_percent;
      default: return 0;
    endcase
  endfunction

  function automatic int clip_symbol(int value);
    return value < -32 ? -32 : (value > 31 ? 31 : value);
  endfunction

  function automatic void make_word(input bit valid, output bit [767:0] word, output bit [223:0] sent,
                                    output roles_t roles);
    word = '0;
    sent = '0;
    roles = '0;
    if (!valid) begin
      for (int i = 0; i < 12; i++) word[64 * i +: 64] = random64();
      return;
    end
    for (int step = 0; step < STEPS_PER_WORD; step++) begin
      int levels[SYMBOLS_PER_STEP];
      int stream = step % STREAMS;
      bit directed_step = directed[stream].size() > 0;
      bit [3:0] halfway = '0;
      int data = directed_step ? 0 : random_below(128);
      if (!directed_step && coded_script.size() > 0 && coded_script[0] >= 0)
        data = (data & ~1) | ((coded_script[0] >> (step / STREAMS)) & 1);
      if (directed_step) begin
        directed_t entry = directed[stream][0];
        halfway = (step < STREAMS) ? entry.first_halfway : entry.second_halfway;
        if (step >= STREAMS) begin
          roles[stream] = 2'(entry.role);
          void'(directed[stream].pop_front());
        end
      end
      encoders[stream].encode(data, levels);
      sent[DATA_BITS * step +: DATA_BITS] = data[DATA_BITS - 1:0];
      for (int i = 0; i < SYMBOLS_PER_STEP; i++) begin
        int symbol;
        if (directed_step) begin
          // From -24 to the midpoint -16 between subsets A and B
          word[6 * (SYMBOLS_PER_STEP * step + i) +: 6] = 6'(levels[i] + (halfway[i] ? 8 : 0));
          continue;
        end
        case (noise_mode)
          NOISE_LOW: symbol = levels[i] + random_below(7) - 3;
          NOISE_GAUSSIAN: symbol = levels[i] + gaussian_noise(noise_sigma_tenths);
          NOISE_EXTREME: symbol = random_below(2) ? 31 : -32;
          NOISE_LOWEST: symbol = -32;
          NOISE_HIGHEST: symbol = 31;
          NOISE_ALTERNATE: symbol = ((step + i) % 2) ? 31 : -32;
          NOISE_NONE: symbol = levels[i];
          default: symbol = random_below(64) - 32;
        endcase
        word[6 * (SYMBOLS_PER_STEP * step + i) +: 6] = 6'(clip_symbol(symbol));
      end
    end
    if (coded_script.size() > 0) void'(coded_script.pop_front());
  endfunction

  // Every clk cycle: check the outputs of the last edge, then drive the next

  function automatic void check_outputs(int index);
    int slot = index % RING;
    bit want_valid;
    bit [223:0] want_data;
    bit [127:0] want_reliability;
    hypothesis_t kept[$];
    hypothesis_t kept_masks[$];
    bit mask_fits[int];

    if (outputs_cleared(index)) begin
      want_valid = 0;
      want_data = '0;
      want_reliability = '0;
    end else begin
      want_valid = expected_valid[slot];
      want_data = expected_data[slot];
      want_reliability = expected_reliability[slot];
    end

    if (out_valid !== want_valid || out_data !== want_data || out_reliability !== want_reliability) begin
      fail($sformatf("edge %0d output word differs: out_valid %0b, expected %0b", index, out_valid, want_valid));
      for (int step = 0; step < STEPS_PER_WORD; step++)
        if (out_data[DATA_BITS * step +: DATA_BITS] !== want_data[DATA_BITS * step +: DATA_BITS]
            || out_reliability[4 * step +: 4] !== want_reliability[4 * step +: 4])
          fail($sformatf("edge %0d step %0d data %02h reliability %0d, expected %02h %0d", index, step,
                         out_data[DATA_BITS * step +: DATA_BITS], out_reliability[4 * step +: 4],
                         want_data[DATA_BITS * step +: DATA_BITS], want_reliability[4 * step +: 4]));
    end

    // Erasure flags under every THRESHOLD and ERASE_MASK that the port history allows
    foreach (threshold.states[i]) begin
      bit fits = 0;
      foreach (erase_mask.states[j])
        if (out_erasure === erasure_flags(out_valid, out_reliability, int'(threshold.states[i].visible),
                                          16'(erase_mask.states[j].visible))) begin
          fits = 1;
          mask_fits[j] = 1;
        end
      if (fits) kept.push_back(threshold.states[i]);
    end
    if (kept.size() == 0) begin
      fail($sformatf("edge %0d out_erasure %08h, THRESHOLD may be%s, ERASE_MASK%s", index, out_erasure,
                     threshold.describe(), erase_mask.describe()));
    end else begin
      threshold.states = kept;
      foreach (erase_mask.states[j])
        if (mask_fits.exists(j)) kept_masks.push_back(erase_mask.states[j]);
      erase_mask.states = kept_masks;
    end
    seen_valid[index % FLAG_RING] = out_valid === 1'b1;
    seen_erasure[index % FLAG_RING] = out_erasure;
    if (threshold.states.size() == 1 && erase_mask.states.size() == 1 && out_valid === 1'b1)
      masked_flags += $countones(erasure_flags(1, out_reliability, int'(threshold.states[0].visible))
                                 & ~erasure_flags(1, out_reliability, int'(threshold.states[0].visible),
                                                  16'(erase_mask.states[0].visible)));

    // Order, latency and decoding of valid words
    if (out_valid === 1'b1) begin
      words_out++;
      if (index >= window_start && index < window_end) window_words++;
      if (flight.size() == 0) begin
        fail($sformatf("edge %0d valid output word without a valid input word", index));
      end else begin
        flight_t word = flight.pop_front();
        int measured = index - word.edge_index;
        if (measured > latency_largest) latency_largest = measured;
        if (measured < latency || measured > latency_limit)
          fail($sformatf("edge %0d word %0d left after %0d cycles, outside %0d to %0d", index, word.serial,
                         measured, latency, latency_limit));
        else if (!exit_holds.exists(word.serial))
          fail($sformatf("edge %0d word %0d left before the model's store gave it", index, word.serial));
        else if (measured != latency + exit_holds[word.serial])
          fail($sformatf("edge %0d word %0d left after %0d cycles, expected %0d after %0d holds", index,
                         word.serial, measured, latency + exit_holds[word.serial], exit_holds[word.serial]));
        if (exit_holds.exists(word.serial)) exit_holds.delete(word.serial);
        if (hold_pattern_words.exists(word.serial)) begin
          if (measured != latency + HOLD_LIMIT)
            fail($sformatf("edge %0d hold pattern word %0d left after %0d cycles, expected %0d", index, word.serial,
                           measured, latency + HOLD_LIMIT));
          hold_pattern_words.delete(word.serial);
          hold_words_checked++;
        end
        if (depth_checks) check_depth(word, index);
        check_roles(word.serial);
        check_decoding(word.serial);
      end
    end
  endfunction

  // Reliability and erasure of the directed steps, from the specification alone
  function automatic void check_roles(int serial);
    if (!word_roles.exists(serial)) return;
    for (int stream = 0; stream < STREAMS; stream++) begin
      int role = int'(word_roles[serial][stream]);
      string label = "";
      if (role == ROLE_NONE) continue;
      if (role_labels[stream].size() > 0) label = role_labels[stream].pop_front();
      if (!role_misses.exists(label)) role_misses[label] = 0;
      for (int half = 0; half < 2; half++) begin
        int step = stream + STREAMS * half;
        int reliability = int'(out_reliability[4 * step +: 4]);
        bit miss = 0;
        if (role == ROLE_ERASED && (reliability != 0 || out_erasure[step] !== 1'b1)) begin
          fail($sformatf("word %0d step %0d (%s) reliability %0d erasure %0b, expected 0 and erased", serial,
                         step, label, reliability, out_erasure[step]));
          miss = 1;
        end
        if (role == ROLE_KEPT && (reliability < role_threshold || out_erasure[step] !== 1'b0)) begin
          fail($sformatf("word %0d step %0d (%s) reliability %0d erasure %0b, expected %0d or more and kept",
                         serial, step, label, reliability, out_erasure[step], role_threshold));
          miss = 1;
        end
        role_misses[label] += miss;
      end
      roles_checked++;
    end
    word_roles.delete(serial);
  endfunction

  // Decision depth seen at the ports: the valid words taken after a word and before the word whose arrival
  // lets it leave. The gap run keeps its gaps further apart than a stay, so a word that waits among at most
  // HOLD_LIMIT idle words meets no empty-column shift.
  localparam int GAP_VALID = 152;
  localparam int GAP_IDLE = 8;
  localparam int GAP_ROUNDS = 4;

  function automatic void check_depth(flight_t word, int index);
    int columns = survivor_steps / 2;
    int later_valid = 0;
    int later_idle = 0;
    int idle_after = 0;
    int valid_before = 0;

    for (int position = word.edge_index + 1; position < index - STORE_TO_PORT; position++)
      if (accepted_valid[position]) later_valid++;
      else later_idle++;
    for (int position = word.edge_index + 1; accepted_valid.exists(position) && !accepted_valid[position]; position++)
      idle_after++;
    for (int position = word.edge_index; accepted_valid.exists(position) && accepted_valid[position]; position--)
      valid_before++;

    if (later_idle <= HOLD_LIMIT) begin
      depth_full_words++;
      if (later_valid != columns - 1)
        fail($sformatf("word %0d decided on %0d later steps among %0d idle words, expected %0d", word.serial,
                       2 * later_valid, later_idle, 2 * (columns - 1)));
    end else if (idle_after == GAP_IDLE && valid_before >= GAP_VALID) begin
      depth_short_words++;
      if (later_valid != columns - 1 - (GAP_IDLE - HOLD_LIMIT))
        fail($sformatf("word %0d before a gap of %0d decided on %0d later steps, expected %0d", word.serial,
                       GAP_IDLE, 2 * later_valid, 2 * (columns - 1 - (GAP_IDLE - HOLD_LIMIT))));
    end
  endfunction

  function automatic void check_decoding(int serial);
    bit clean = sent_clean.exists(serial) && sent_clean[serial];
    for (int other = serial - 8; other <= serial + 8 && clean; other++)
      if (other >= 0 && sent_clean.exists(other) && !sent_clean[other]) clean = 0;
    for (int other = serial - 8; other < serial && clean; other++)
      if (other >= 0 && !sent_clean.exists(other)) clean = 0;
    if (clean) begin
      clean_checked++;
      if (out_data !== sent_data[serial]) begin
        clean_errors++;
        fail($sformatf("word %0d decoded %h at low noise, sent %h", serial, out_data, sent_data[serial]));
      end
    end
    if (sent_clean.exists(serial - 16)) begin
      sent_clean.delete(serial - 16);
      sent_data.delete(serial - 16);
    end
  endfunction

  function automatic void core_cycle();
    int index = edge_count;
    int next = index + 1;
    realtime next_time = $realtime + clk_period / 2;
    bit serve;
    bit reset = (core_reset_first >= 0 && next == core_reset_first + 3);
    bit valid;
    bit [767:0] word;
    bit [223:0] sent;
    roles_t roles;

    // Acknowledge seen before this word appeared
    if (request_live && request_sampled && !request_aborted && csr_ack === 1'b1
        && ack_rise_time > request_sample_time && ack_rise_time < edge_time(index))
      resolve_request();

    if (index >= check_start) check_outputs(index);

    if (request_live && request_sampled && !request_aborted && csr_ack === 1'b1
        && ack_rise_time > request_sample_time)
      resolve_request();
    if (request_live && request_aborted && $realtime > request_serve_limit)
      abandon_request();

    // Registers at the next edge
    serve = request_live && request_sampled && next_time > request_sample_time
            && next_time < request_serve_limit && !core_blocked(next);
    for (int stream = 0; stream < STREAMS; stream++) begin
      int increment = (index >= check_start) ? int'(out_erasure[stream]) + int'(out_erasure[stream + STREAMS]) : 0;
      flags_seen[stream] += increment;
      counters[stream].advance(increment, 1, serve && request_target == stream, request_write,
                               longint'(request_data), next_time, reset);
    end
    threshold.advance(0, 0, serve && request_target == TARGET_THRESHOLD, request_write, longint'(request_data),
                      next_time, reset);
    erase_mask.advance(0, 0, serve && request_target == TARGET_ERASE_MASK, request_write, longint'(request_data),
                       next_time, reset);

    // Transit path: exactly two edges
    if (index >= tx_check_start
        && (tx_out_valid !== tx_sent_valid[(index - 1) % RING] || tx_out_data !== tx_sent_data[(index - 1) % RING]))
      fail($sformatf("edge %0d transit output %0b %h, expected %0b %h", index, tx_out_valid, tx_out_data,
                     tx_sent_valid[(index - 1) % RING], tx_sent_data[(index - 1) % RING]));

    // Next word
    valid = (model != null) ? next_valid() : 0;
    make_word(valid, word, sent, roles);
    in_valid = valid;
    in_symbols = word;
    tx_in_valid = random_below(2) == 1;
    for (int i = 0; i < 4; i++) tx_in_data[64 * i +: 64] = random64();
    tx_sent_valid[next % RING] = tx_in_valid;
    tx_sent_data[next % RING] = tx_in_data;
    for (int i = 0; i < 36; i++) scan_in[i] = random_below(2) == 1;

    // The model takes the word as the input port registers it, and a core reset discards every word inside
    if (reset) begin
      if (model != null) model.reset();
      flight.delete();
      exit_holds.delete();
      model_serial = serial_next;
    end
    if (model != null && !core_blocked(next)) begin
      bit read_valid;
      bit [223:0] read_data;
      bit [127:0] read_reliability;
      int read_holds;
      if (valid) begin
        flight_t entry;
        entry.edge_index = next;
        entry.serial = serial_next;
        flight.push_back(entry);
        sent_data[serial_next] = sent;
        sent_clean[serial_next] = (noise_mode == NOISE_LOW);
        if (roles != 0) word_roles[serial_next] = roles;
        serial_next++;
        words_in++;
      end
      accepted_valid[next] = valid;
      if (accepted_valid.exists(next - 400)) accepted_valid.delete(next - 400);
      cover_rank_reads(valid);
      model.step(valid, word, read_valid, read_data, read_reliability, read_holds);
      if (read_valid) exit_holds[model_serial++] = read_holds;
      expected_valid[(next + STORE_TO_PORT) % RING] = read_valid;
      expected_data[(next + STORE_TO_PORT) % RING] = read_data;
      expected_reliability[(next + STORE_TO_PORT) % RING] = read_reliability;
    end else begin
      expected_valid[(next + STORE_TO_PORT) % RING] = 0;
      expected_data[(next + STORE_TO_PORT) % RING] = '0;
      expected_reliability[(next + STORE_TO_PORT) % RING] = '0;
    end
  endfunction

  always @(negedge clk) core_cycle();

  // Register port host

  // Latest reg_clk edge at which csr_ack may rise for the live request
  function automatic int ack_deadline();
    int deadline = host_sample_edge + 5;
    if (core_reset_first >= 0 && core_reset_release == NEVER) return NEVER;
    if (core_reset_first >= 0 && edge_time(core_reset_release + 5) > request_sample_time) begin
      int after_reset = reg_edge_after(edge_time(core_reset_release + 5)) + 4;
      if (after_reset > deadline) deadline = after_reset;
    end
    return deadline;
  endfunction

  // Service edge of the live request, as Core reset alone gives: the second clk edge after the first one that
  // follows the sampling reg_clk edge, or e0 + 5 where that falls from k + 3 to e0 + 4. NEVER while the core
  // reset that holds it back has not ended.
  function automatic int service_edge();
    int service = edge_after(request_sample_time) + 2;
    if (core_reset_first >= 0 && service >= core_reset_first + 3
        && (core_reset_release == NEVER || service <= core_reset_release + 4))
      service = core_reset_release == NEVER ? NEVER : core_reset_release + 5;
    return service;
  endfunction

  // csr_ack rises at the third reg_clk edge after the service edge. The bench holds every request to that edge
  // that no register port reset has cut off. The core side's model may already have resolved the request when
  // these checks run, a clk edge after the reg_clk edge, so request_live is not asked for.
  function automatic bit exact_ack_known();
    return request_sampled && !request_aborted && !host_aborted;
  endfunction

  function automatic int exact_ack_edge();
    int service = service_edge();
    return service == NEVER ? NEVER : reg_edge_after(edge_time(service)) + 2;
  endfunction

  function automatic string service_text();
    return $sformatf("sampled at reg edge %0d, service edge %0d, core reset k %0d e0 %0d", host_sample_edge,
                     service_edge(), core_reset_first, core_reset_release);
  endfunction

  int exact_acks = 0;

  // Requests first sampled while rst_n is low, by their service edge
  int sampled_in_reset_early = 0;
  int sampled_in_reset_waited = 0;

  function automatic void count_sampled_in_reset();
    int service = service_edge();
    if (core_reset_first < 0 || request_sample_time <= core_reset_fall_time) return;
    if (core_reset_release != NEVER && request_sample_time >= core_reset_rise_time) return;
    if (service <= core_reset_first + 2) sampled_in_reset_early++;
    else if (service == core_reset_release + 5) sampled_in_reset_waited++;
  endfunction

  // Checks one time unit after each reg_clk edge
  always @(posedge reg_clk) begin
    int index;
    #1;
    index = reg_edge_count;
    if (index >= reg_check_start) begin
      if (reg_port_in_reset(index)) begin
        if (csr_ack !== 1'b0 || csr_rdata !== '0)
          fail($sformatf("reg edge %0d csr_ack %0b csr_rdata %08h in register port reset", index, csr_ack, csr_rdata));
      end else if (index == reg_reset_first && reg_reset_host_state != HOST_IDLE) begin
        check_cut_edge(index);
      end else begin
        if (csr_ack === 1'b1 && !ack_seen) begin
          ack_rises++;
          ack_rise_edge = index;
          if (host_state != HOST_WAIT_ACK)
            fail($sformatf("reg edge %0d csr_ack rose without a request", index));
          else if (index < host_sample_edge + 3 || index > ack_deadline())
            fail($sformatf("reg edge %0d csr_ack rose %0d edges after the request was sampled", index,
                           index - host_sample_edge));
          else if (exact_ack_known() && index != exact_ack_edge())
            fail($sformatf("reg edge %0d csr_ack rose, expected at reg edge %0d: %s", index, exact_ack_edge(),
                           service_text()));
          else if (exact_ack_known())
            exact_acks++;
          if (host_state == HOST_WAIT_ACK && exact_ack_known()) count_sampled_in_reset();
          if (host_state == HOST_WAIT_ACK) begin
            host_rdata = csr_rdata;
            host_state = HOST_HOLD;
          end
        end else if (csr_ack === 1'b0 && ack_seen) begin
          if (host_state != HOST_WAIT_FALL)
            fail($sformatf("reg edge %0d csr_ack fell while csr_req is high", index));
          else if (index < host_low_edge + 3 || index > host_low_edge + 5)
            fail($sformatf("reg edge %0d csr_ack fell %0d edges after csr_req low was sampled", index,
                           index - host_low_edge));
          if (host_state == HOST_WAIT_FALL) host_state = HOST_IDLE;
        end else begin
          if (csr_rdata !== rdata_seen)
            fail($sformatf("reg edge %0d csr_rdata changed to %08h without csr_ack rising", index, csr_rdata));
          if (host_state == HOST_WAIT_ACK && !csr_ack && index > ack_deadline())
            fail($sformatf("reg edge %0d no csr_ack %0d edges after the request was sampled", index,
                           index - host_sample_edge));
          if (host_state == HOST_WAIT_ACK && !csr_ack && exact_ack_known() && index == exact_ack_edge())
            fail($sformatf("reg edge %0d no csr_ack: %s", index, service_text()));
          if (host_state == HOST_WAIT_FALL && csr_ack && index > host_low_edge + 5)
            fail($sformatf("reg edge %0d csr_ack still high %0d edges after csr_req fell", index,
                           index - host_low_edge));
        end
      end
      ack_seen = csr_ack;
      rdata_seen = csr_rdata;
    end
  end

  // The first reg_clk edge after reg_rst_n falls still runs as usual, so it is judged against the handshake as
  // it stood at the fall, whatever the host has done since
  function automatic void check_cut_edge(int index);
    if (csr_ack === 1'b1 && !ack_seen) begin
      ack_rises++;
      cut_acks++;
      if (reg_reset_host_state != HOST_WAIT_ACK)
        fail($sformatf("reg edge %0d csr_ack rose without a request", index));
      else if (index < host_sample_edge + 3 || index > ack_deadline())
        fail($sformatf("reg edge %0d csr_ack rose %0d edges after the request was sampled", index,
                       index - host_sample_edge));
      if (!cut_data_allowed(csr_rdata))
        fail($sformatf("reg edge %0d csr_ack rose as reg_rst_n fell, csr_rdata %08h for the %s of %s", index,
                       csr_rdata, transfer_names[request_write], target_name()));
    end else if (csr_ack === 1'b0 && ack_seen) begin
      if (reg_reset_host_state != HOST_WAIT_FALL)
        fail($sformatf("reg edge %0d csr_ack fell while csr_req is high", index));
      else if (index < host_low_edge + 3 || index > host_low_edge + 5)
        fail($sformatf("reg edge %0d csr_ack fell %0d edges after csr_req low was sampled", index,
                       index - host_low_edge));
    end else if (csr_rdata !== rdata_seen) begin
      fail($sformatf("reg edge %0d csr_rdata changed to %08h without csr_ack rising", index, csr_rdata));
    end
  endfunction

  // Sampling edge of the raised request: the next edge, but never before f0 + 3
  function automatic void host_find_sample_edge();
    int next = reg_edge_count + 1;
    if (host_state != HOST_WAIT_ACK || request_sampled) return;
    if (!reg_rst_n || reg_reset_release == NEVER || next < reg_reset_release + 3) return;
    host_sample_edge = next;
    request_sample_time = reg_edge_time(next);
    request_sampled = 1;
  endfunction

  // Four-phase access, from one negative reg_clk edge to another
  task automatic csr_access(input bit write, input int address, input bit [31:0] data, input int hold,
                            output bit [31:0] rdata, output bit completed);
    @(negedge reg_clk);
    while (csr_ack !== 1'b0 || host_state != HOST_IDLE) @(negedge reg_clk);
    csr_transfer(write, address, data, hold, rdata, completed);
  endtask

  // A request that csr_req has held high since before it was sampled, as the core side may serve it
  function automatic void open_request(input bit write, input int address, input bit [31:0] data);
    host_aborted = 0;
    host_state = HOST_WAIT_ACK;
    request_write = write;
    request_address = address;
    request_data = data;
    request_target = address_target(address);
    request_sampled = 0;
    request_serve_limit = NEVER;
    request_aborted = 0;
    request_resolved = 0;
    if (target_states() != null) target_states().open();
    request_live = 1;
    host_find_sample_edge();
  endfunction

  // Raises csr_req at once, between reg_clk edges, and completes the handshake
  task automatic csr_transfer(input bit write, input int address, input bit [31:0] data, input int hold,
                              output bit [31:0] rdata, output bit completed);
    csr_write = write;
    csr_addr = 8'(address);
    csr_wdata = write ? data : random64();
    csr_req = 1;
    open_request(write, address, data);
    csr_complete(hold, rdata, completed);
  endtask

  task automatic csr_complete(input int hold, output bit [31:0] rdata, output bit completed);
    while (host_state == HOST_WAIT_ACK && !host_aborted) begin
      @(negedge reg_clk);
      host_find_sample_edge();
    end

    if (!host_aborted) repeat (hold) @(negedge reg_clk);

    if (host_aborted) begin
      cut_request();
      rdata = '0;
      completed = 0;
      return;
    end

    csr_req = 0;
    host_low_edge = reg_edge_count + 1;
    host_state = HOST_WAIT_FALL;
    while (host_state == HOST_WAIT_FALL && !host_aborted) @(negedge reg_clk);
    if (host_aborted) cut_request();
    rdata = host_rdata;
    completed = !host_aborted;
  endtask

  // The host drops a request that reg_rst_n cut off
  task automatic cut_request();
    csr_req = 0;
    host_state = HOST_IDLE;
    host_aborted = 0;
  endtask

  task automatic csr_read(input int address, output bit [31:0] rdata);
    bit completed;
    csr_access(0, address, '0, 0, rdata, completed);
    if (!completed) fail($sformatf("read of %02h was not completed", address));
  endtask

  task automatic csr_store(input int address, input bit [31:0] data);
    bit [31:0] rdata;
    bit completed;
    csr_access(1, address, data, 0, rdata, completed);
    if (!completed) fail($sformatf("write of %02h was not completed", address));
  endtask

  // Reset sequences, timed off clk edges

  task automatic core_reset(int cycles);
    @(negedge clk);
    #(clk_period / 4);
    core_reset_now(cycles);
  endtask

  // rst_n falls at moment, then as core_reset
  task automatic core_reset_at(int cycles, realtime moment);
    if (moment > $realtime) #(moment - $realtime);
    core_reset_now(cycles);
  endtask

  task automatic core_reset_now(int cycles);
    rst_n = 0;
    repeat (cycles) @(negedge clk);
    #(clk_period / 4);
    rst_n = 1;
  endtask

  task automatic reg_reset(int cycles);
    @(negedge clk);
    #(clk_period / 4);
    reg_rst_n = 0;
    #(cycles * reg_period);
    reg_rst_n = 1;
  endtask

  task automatic both_resets();
    @(negedge clk);
    #(clk_period / 4);
    rst_n = 0;
    reg_rst_n = 0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        #(clk_period / 4);
        rst_n = 1;
      end
      begin
        #(REG_RESET_CYCLES * reg_period);
        reg_rst_n = 1;
      end
    join
  endtask

  // The test program acts a quarter period after the falling clk edge, after core_cycle has run
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
    #(clk_period / 4);
  endtask

  task automatic wait_core_ready();
    while (core_reset_release == NEVER || edge_count < core_reset_release + 5) @(negedge clk);
    #(clk_period / 4);
  endtask

  // Returns at the falling reg_clk edge after f0 + 1, so that the next access is sampled first at f0 + 3
  task automatic wait_reg_ready();
    @(negedge reg_clk);
    while (reg_reset_release == NEVER || reg_edge_count < reg_reset_release + 1) @(negedge reg_clk);
  endtask

  task automatic drain();
    valid_mode = VALID_NONE;
    valid_script.delete();
    wait_cycles(latency_limit + 4);
  endtask

  // Runs

  task automatic start_run();
    bit [31:0] id;
    trellis_code code = new();

    if (code.path_distance() != 20) fail($sformatf("model path distance %0d, expected 20", code.path_distance()));
    if (code.parallel_distance() != 8)
      fail($sformatf("model parallel distance %0d, expected 8", code.parallel_distance()));
    if (code.free_distance() != 8) fail($sformatf("model free distance %0d, expected 8", code.free_distance()));

    // Resets at their minimum lengths from the start state. test=core_reset and test=reg_reset apply them one
    // at a time, their own first, so that each acts alone on logic that no reset has cleared yet.
    case (test_name)
      "core_reset": begin
        core_reset(CORE_RESET_CYCLES);
        wait_cycles(8);
        reg_reset(REG_RESET_CYCLES);
      end
      "reg_reset": begin
        reg_reset(REG_RESET_CYCLES);
        wait_cycles(8);
        core_reset(CORE_RESET_CYCLES);
      end
      default:
        fork
          core_reset(CORE_RESET_CYCLES);
          reg_reset(REG_RESET_CYCLES);
        join
    endcase
    wait_reg_ready();
    csr_read(ADDRESS_ID, id);
    survivor_steps = id[7:0];
    if (id[31:8] != ID_PREFIX[31:8]) fail($sformatf("ID %08h, expected %06hNN", id, ID_PREFIX[31:8]));
    if (survivor_steps < 12 || survivor_steps > 24 || survivor_steps % 2 != 0) begin
      fail($sformatf("ID %08h", id));
      survivor_steps = 16;
    end
    latency = 10 + survivor_steps / 2;
    latency_limit = latency + HOLD_LIMIT;
    wait_core_ready();
    model = new(survivor_steps);
  endtask

  task automatic run_workload();
    bit [31:0] value;
    csr_store(ADDRESS_THRESHOLD, 0);
    valid_mode = VALID_PERIODIC;
    valid_period = 20;
    noise_mode = NOISE_LOW;
    wait_cycles(700);

    csr_store(ADDRESS_THRESHOLD, 6);
    noise_mode = NOISE_GAUSSIAN;
    noise_sigma_tenths = 45;
    window_start = edge_count + 40;
    window_start += 20 - ((window_start + valid_phase) % 20);
    window_end = window_start + 20 * 50;
    for (int stream = 0; stream < STREAMS; stream += 5) begin
      wait_cycles(120);
      csr_read(ADDRESS_ERASURES + 4 * stream, value);
    end
    while (edge_count < window_end + 20) wait_cycles(1);
    csr_read(ADDRESS_ERASURES + 4 * 3, value);
    drain();

    if (clean_checked < 400) fail($sformatf("only %0d words checked against the sent data", clean_checked));
    if (window_end == NEVER || window_words == 0) fail("no throughput window");
    $display("FIGURE throughput_gbaud %0.1f", window_words * 128.0 / ((window_end - window_start) * clk_period));
    $display("FIGURE latency_cycles %0d", latency_largest);
    $display("FIGURE survivor_steps %0d", survivor_steps);
    $display("low-noise words checked against the sent data: %0d, wrong %0d", clean_checked, clean_errors);
  endtask

  task automatic run_full_rate();
    bit [31:0] value;
    csr_store(ADDRESS_THRESHOLD, 9);
    valid_mode = VALID_ALL;
    noise_mode = NOISE_GAUSSIAN;
    noise_sigma_tenths = 50;
    wait_cycles(400);
    csr_read(ADDRESS_ERASURES + 4 * 7, value);

    // THRESHOLD 9 erases every valid step, so every counter gains 2 at every edge, and each served read or
    // write of a counter meets an increment at its own edge
    for (int stream = 1; stream < STREAMS; stream += 5) begin
      csr_store(ADDRESS_ERASURES + 4 * stream, 32'h0100_0000 * stream);
      csr_read(ADDRESS_ERASURES + 4 * stream, value);
      csr_read(ADDRESS_ERASURES + 4 * stream, value);
    end
    csr_store(ADDRESS_ERASURES + 4 * 4, 32'hFFFF_FFFE);
    csr_read(ADDRESS_ERASURES + 4 * 4, value);
    if (value != 32'hFFFF_FFFF) fail($sformatf("ERASURES(4) read %08h after loading FFFFFFFE", value));

    // THRESHOLD 0 flags nothing and 9 every step, so each output word shows which value it was flagged with
    for (int round = 0; round < 4; round++) begin
      csr_store(ADDRESS_THRESHOLD, (round % 2) ? 9 : 0);
      wait_cycles(3 + round);
    end

    noise_mode = NOISE_LOW;
    wait_cycles(200);
    drain();
    for (int stream = 0; stream < STREAMS; stream++) csr_read(ADDRESS_ERASURES + 4 * stream, value);
  endtask

  task automatic run_idle();
    int columns = survivor_steps / 2;
    csr_store(ADDRESS_THRESHOLD, 7);
    noise_mode = NOISE_GAUSSIAN;
    noise_sigma_tenths = 50;
    valid_mode = VALID_NONE;

    // One idle word at each distance from a word, up to past the window
    for (int gap = 1; gap <= columns + 2; gap++)
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        repeat (gap) valid_script.push_back(1);
        valid_script.push_back(0);
      end
    // Runs of idle words between bursts of each length
    for (int run = 2; run <= columns + 3; run++) begin
      repeat (run + 1) valid_script.push_back(1);
      repeat (run) valid_script.push_back(0);
    end
    // Single valid words between idle runs
    for (int run = 1; run <= columns + 1; run++) begin
      valid_script.push_back(1);
      repeat (run) valid_script.push_back(0);
    end
    wait_cycles(valid_script.size() + 5);

    // Long gap, then a burst that stops
    repeat (30) valid_script.push_back(1);
    repeat (60) valid_script.push_back(0);
    repeat (25) valid_script.push_back(1);
    repeat (latency_limit + 4) valid_script.push_back(0);
    wait_cycles(valid_script.size() + 2);

    // Random gaps
    valid_mode = VALID_RANDOM;
    idle_percent = 35;
    wait_cycles(300);
    noise_mode = NOISE_LOW;
    idle_percent = 10;
    wait_cycles(150);
    drain();
  endtask

  task automatic run_extreme();
    bit [31:0] value;
    csr_store(ADDRESS_THRESHOLD, 15);
    valid_mode = VALID_ALL;
    noise_mode = NOISE_LOWEST;
    wait_cycles(200);
    noise_mode = NOISE_HIGHEST;
    wait_cycles(200);
    noise_mode = NOISE_EXTREME;
    wait_cycles(300);
    noise_mode = NOISE_ALTERNATE;
    wait_cycles(100);
    valid_mode = VALID_RANDOM;
    idle_percent = 20;
    noise_mode = NOISE_EXTREME;
    wait_cycles(200);
    noise_mode = NOISE_UNIFORM;
    wait_cycles(200);
    csr_read(ADDRESS_ERASURES + 4 * 11, value);
    drain();
    $display("path metric wraps of state 0, summed over the streams: %0d", model.metric_wraps());
    if (model.metric_wraps() < 16 * 50) fail($sformatf("only %0d path metric wraps", model.metric_wraps()));
  endtask

  int unmapped_addresses[21] = '{'h01, 'h02, 'h03, 'h05, 'h09, 'h0A, 'h0B, 'h0C, 'h10, 'h3C, 'h3F, 'h41, 'h42,
                                 'h43, 'h7F, 'h80, 'h84, 'hBC, 'hC0, 'hFC, 'hFF};

  task automatic run_registers();
    bit [31:0] value;
    bit [31:0] id;

    // ID and THRESHOLD
    csr_read(ADDRESS_ID, id);
    csr_store(ADDRESS_ID, 32'h1234_5678);
    csr_read(ADDRESS_ID, value);
    csr_store(ADDRESS_THRESHOLD, 32'hFFFF_FFF7);
    csr_read(ADDRESS_THRESHOLD, value);
    if (value != 7) fail($sformatf("THRESHOLD read %08h after writing FFFFFFF7", value));
    csr_store(ADDRESS_THRESHOLD, 32'hA5A5_A5AA);
    csr_read(ADDRESS_THRESHOLD, value);
    if (value != 32'hA) fail($sformatf("THRESHOLD read %08h after writing A5A5A5AA", value));

    // Erasures with idle words present
    valid_mode = VALID_RANDOM;
    idle_percent = 15;
    noise_mode = NOISE_GAUSSIAN;
    noise_sigma_tenths = 50;
    wait_cycles(100);

    // Every counter: clearing read, then a second read
    for (int stream = 0; stream < STREAMS; stream++) csr_read(ADDRESS_ERASURES + 4 * stream, value);
    wait_cycles(60);
    for (int stream = 0; stream < STREAMS; stream++) csr_read(ADDRESS_ERASURES + 4 * stream, value);

    // Loads against erasures in the same cycle, read back later
    csr_store(ADDRESS_THRESHOLD, 15);
    for (int stream = 0; stream < STREAMS; stream += 3) begin
      csr_store(ADDRESS_ERASURES + 4 * stream, 32'h0100_0000 * stream + 32'h55);
      csr_read(ADDRESS_ERASURES + 4 * stream, value);
    end

    // Saturation: load FFFFFFFD and keep erasing
    csr_store(ADDRESS_ERASURES + 4 * 5, 32'hFFFF_FFFD);
    csr_store(ADDRESS_ERASURES + 4 * 12, 32'hFFFF_FFFD);
    wait_cycles(40);
    csr_read(ADDRESS_ERASURES + 4 * 5, value);
    if (value != 32'hFFFF_FFFF) fail($sformatf("ERASURES(5) read %08h after saturation", value));
    csr_read(ADDRESS_ERASURES + 4 * 5, value);
    valid_mode = VALID_NONE;
    wait_cycles(latency_limit + 4);
    csr_read(ADDRESS_ERASURES + 4 * 12, value);
    if (value != 32'hFFFF_FFFF) fail($sformatf("ERASURES(12) read %08h after saturation", value));
    csr_read(ADDRESS_ERASURES + 4 * 12, value);
    if (value != 0) fail($sformatf("ERASURES(12) read %08h after a clearing read with no traffic", value));

    // Unmapped addresses: read zero, writes ignored
    valid_mode = VALID_RANDOM;
    idle_percent = 15;
    csr_store(ADDRESS_THRESHOLD, 4);
    foreach (unmapped_addresses[i]) begin
      csr_store(unmapped_addresses[i], 32'hFFFF_FFFF);
      csr_read(unmapped_addresses[i], value);
    end
    csr_read(ADDRESS_THRESHOLD, value);
    if (value != 4) fail($sformatf("THRESHOLD read %08h after writes to unmapped addresses", value));
    csr_read(ADDRESS_ERASURES, value);
    csr_read(ADDRESS_ERASURES + 4, value);

    // THRESHOLD changes while words are in flight
    for (int round = 0; round < 6; round++) begin
      csr_store(ADDRESS_THRESHOLD, (round * 5 + 3) % 16);
      wait_cycles(7 + round);
    end

    // THRESHOLD above zero on a sparse stream
    csr_store(ADDRESS_THRESHOLD, 15);
    idle_percent = 60;
    wait_cycles(150);
    for (int stream = 0; stream < STREAMS; stream += 4) csr_read(ADDRESS_ERASURES + 4 * stream, value);
    drain();
    for (int stream = 0; stream < STREAMS; stream++) csr_read(ADDRESS_ERASURES + 4 * stream, value);
  endtask

  task automatic run_core_reset();
    bit [31:0] value;
    csr_store(ADDRESS_THRESHOLD, 12);
    valid_mode = VALID_ALL;
    noise_mode = NOISE_GAUSSIAN;
    noise_sigma_tenths = 45;
    // Each round starts at another phase of reg_clk. A THRESHOLD write is raised as rst_n rises, or at the
    // next falling reg_clk edge, and must wait until e0 + 5.
    for (int round = 0; round < 6; round++) begin
      bit completed;
      wait_cycles(30 + 7 * round);
      fork
        begin
          core_reset(CORE_RESET_CYCLES);
          // Words at e0 + 1 onwards; e0 + 4 must be refused and e0 + 5 taken
          if (round % 2) begin
            valid_script = '{0, 0, 0, 1, 1, 0, 1};
            valid_mode = VALID_PERIODIC;
          end
        end
        begin
          @(posedge rst_n);
          if (round >= 3) @(negedge reg_clk);
          csr_transfer(1, ADDRESS_THRESHOLD, 32'(1 + round), 0, value, completed);
          if (!completed)
            fail($sformatf("THRESHOLD write raised after a core reset in round %0d not completed", round));
        end
      join
      wait_cycles(latency + 10);
      csr_read(ADDRESS_THRESHOLD, value);
      if (value != 1 + round)
        fail($sformatf("THRESHOLD read %0d after a write raised as the core reset ended, expected %0d", value,
                       1 + round));
      csr_read(ADDRESS_ERASURES + 4 * round, value);
      csr_store(ADDRESS_THRESHOLD, 12);
      valid_mode = VALID_ALL;
    end
    noise_mode = NOISE_LOW;
    wait_cycles(100);
    drain();
  endtask

  task automatic run_reg_reset();
    bit [31:0] value;
    bit completed;
    csr_store(ADDRESS_THRESHOLD, 12);
    valid_mode = VALID_ALL;
    noise_mode = NOISE_GAUSSIAN;
    noise_sigma_tenths = 50;
    wait_cycles(40);

    // Requests raised and dropped inside the reset: a read of ERASURES(5), then writes
    for (int kind = 0; kind < 3; kind++) begin
      fork
        reg_reset(REG_RESET_CYCLES);
        begin
          @(negedge reg_clk);
          while (reg_rst_n) @(negedge reg_clk);
          csr_write = kind != 0;
          csr_addr = (kind == 2) ? ADDRESS_THRESHOLD : ADDRESS_ERASURES + 4 * 5;
          csr_wdata = (kind == 2) ? 32'h3 : 32'h0000_0077;
          csr_req = 1;
          @(negedge reg_clk);
          @(negedge reg_clk);
          csr_req = 0;
        end
      join
      // First sampled edge after the reset: f0 + 3
      wait_reg_ready();
      csr_read(ADDRESS_ERASURES + 4 * 5, value);
      csr_read(ADDRESS_THRESHOLD, value);
      wait_cycles(30);
    end

    // Request raised inside the reset and held: sampled first at f0 + 3
    fork
      reg_reset(REG_RESET_CYCLES);
      begin
        @(negedge reg_clk);
        while (reg_rst_n) @(negedge reg_clk);
        @(negedge reg_clk);
        csr_access(0, ADDRESS_ERASURES + 4 * 9, '0, 1, value, completed);
        if (!completed) fail("read held across the end of the register port reset was not completed");
      end
    join

    // Reset in each reg_clk cycle of a read, then a read at f0 + 3
    for (int offset = 0; offset < 14; offset++) begin
      fork
        begin
          csr_access(0, ADDRESS_ERASURES + 4 * (offset % STREAMS), '0, 2, value, completed);
        end
        begin
          @(negedge reg_clk);
          repeat (offset) @(negedge reg_clk);
          reg_reset(REG_RESET_CYCLES);
        end
      join
      wait_reg_ready();
      csr_read(ADDRESS_ERASURES + 4 * (offset % STREAMS), value);
      wait_cycles(5);
    end

    // Requests raised as reg_rst_n rises, or at the falling reg_clk edge after f0, f0 + 1 or f0 + 2, at five
    // phases of reg_clk. Each is sampled first at f0 + 3.
    for (int round = 0; round < 20; round++) begin
      int kind = round % 3;
      int address = (kind == 1) ? ADDRESS_THRESHOLD : ADDRESS_ERASURES + 4 * ((5 * round) % STREAMS);
      wait_cycles(1 + round % 5);
      fork
        reg_reset(REG_RESET_CYCLES);
        begin
          int first_high;
          @(posedge reg_rst_n);
          first_high = reg_edge_count + 1;
          if (round >= 5)
            do @(negedge reg_clk); while (reg_edge_count < first_high + round / 5 - 1);
          csr_transfer(kind != 0, address, (kind == 1) ? 32'(8 + round % 5) : 32'h0000_1000 * round, 0, value,
                       completed);
          if (!completed) fail($sformatf("request raised after a register port reset in round %0d not completed",
                                         round));
        end
      join
      wait_cycles(5);
    end
    csr_read(ADDRESS_THRESHOLD, value);

    // A host outside reg_rst_n holds its request through the reset. The port takes it again at f0 + 3 as a new
    // request, so it can be served twice, and it is acknowledged once.
    for (int round = 0; round < 6; round++) begin
      bit write = round % 2;
      int address = ADDRESS_ERASURES + 4 * (write ? 2 : 8);
      bit [31:0] data = 32'h0000_0100 * round;
      @(negedge reg_clk);
      while (csr_ack !== 1'b0 || host_state != HOST_IDLE) @(negedge reg_clk);
      csr_write = write;
      csr_addr = 8'(address);
      csr_wdata = data;
      csr_req = 1;
      open_request(write, address, data);
      repeat (4 * (round / 2)) @(negedge clk);
      reg_reset(REG_RESET_CYCLES);
      while (request_live) @(negedge clk);
      open_request(write, address, data);
      csr_complete(0, value, completed);
      if (!completed)
        fail($sformatf("request held through a register port reset in round %0d not completed", round));
    end
    drain();
    for (int stream = 0; stream < STREAMS; stream += 3) csr_read(ADDRESS_ERASURES + 4 * stream, value);
    csr_read(ADDRESS_ERASURES + 4 * 2, value);
    csr_read(ADDRESS_ERASURES + 4 * 8, value);
  endtask

  // Length of one read in clk cycles, with the given hold
  int transfer_cycles = 0;

  task automatic measure_transfer(int hold);
    bit [31:0] value;
    bit completed;
    realtime start;
    @(negedge reg_clk);
    start = $realtime;
    csr_access(0, ADDRESS_THRESHOLD, '0, hold, value, completed);
    transfer_cycles = int'(($realtime - start) / clk_period) + 2;
  endtask

  task automatic run_core_reset_csr();
    bit [31:0] value;
    bit completed;
    valid_mode = VALID_ALL;
    noise_mode = NOISE_GAUSSIAN;
    noise_sigma_tenths = 50;
    measure_transfer(3);
    // The timed rounds let rst_n fall near the reg_clk edge that samples the request, whatever the phase of the
    // clocks: at offset 1 half way between that edge and the clk edge before it, so that the request is first
    // sampled while rst_n is low and before edge k, and a clk cycle earlier at offset 0 (sampled after edge k)
    // or later at offset 2 (sampled before the fall).
    for (int timed = 0; timed < 2; timed++)
      for (int write = 0; write < 2; write++) begin
        string kind = transfer_names[write];
        int offsets = timed ? 3 : transfer_cycles;
        $display("core reset at each of %0d clk cycles of a %s%s", offsets, kind,
                 timed ? ", timed from the edge that samples it" : "");
        for (int offset = 0; offset < offsets; offset++) begin
          int address = (offset % 3 == 2) ? ADDRESS_THRESHOLD : ADDRESS_ERASURES + 4 * (offset % STREAMS);
          csr_store(ADDRESS_THRESHOLD, 15);
          wait_cycles(8);
          fork
            csr_access(write, address, (offset % 3 == 2) ? 32'h7 : 32'h0002_0000 + offset, 3, value, completed);
            begin
              while (host_state != HOST_WAIT_ACK || !request_sampled) @(negedge clk);
              if (timed) begin
                realtime sample = request_sample_time;
                realtime previous = edge_time(edge_after(sample) - 1);
                core_reset_at(CORE_RESET_CYCLES, (previous + sample) / 2 + (offset - 1) * clk_period);
              end else begin
                wait_cycles(offset);
                core_reset(CORE_RESET_CYCLES);
              end
            end
          join
          if (!completed) fail($sformatf("%s with a core reset at offset %0d was not completed", kind, offset));
          wait_core_ready();
          // A write served before the reset took hold was cleared by it
          if (write) csr_read(address, value);
        end
      end
    $display("requests first sampled while rst_n was low: %0d with service edge k + 2 or earlier, %0d e0 + 5",
             sampled_in_reset_early, sampled_in_reset_waited);
    if (sampled_in_reset_early == 0 || sampled_in_reset_waited == 0)
      fail("no request first sampled while rst_n was low had service edge k + 2, or none e0 + 5");
    wait_cycles(latency);
    for (int stream = 0; stream < STREAMS; stream += 5) csr_read(ADDRESS_ERASURES + 4 * stream, value);
    drain();
  endtask

  task automatic run_both_resets();
    bit [31:0] value;
    bit completed;
    valid_mode = VALID_ALL;
    noise_mode = NOISE_GAUSSIAN;
    noise_sigma_tenths = 50;
    measure_transfer(0);
    for (int write = 1; write >= 0; write--) begin
      $display("both resets at each of %0d clk cycles of a %s", transfer_cycles, transfer_names[write]);
      for (int offset = 0; offset < transfer_cycles; offset++) begin
        bit threshold = offset % 2;
        int address = threshold ? ADDRESS_THRESHOLD : ADDRESS_ERASURES + 4 * (offset % STREAMS);
        if (!write) csr_store(ADDRESS_THRESHOLD, 9);
        fork
          csr_access(write, address, threshold ? 32'h9 : 32'h0001_0000 + offset, 0, value, completed);
          begin
            while (host_state != HOST_WAIT_ACK) @(negedge clk);
            wait_cycles(offset);
            both_resets();
          end
        join
        wait_reg_ready();
        csr_read(address, value);
        wait_core_ready();
        wait_cycles(3);
      end
    end
    csr_store(ADDRESS_THRESHOLD, 10);
    wait_cycles(latency + 40);
    for (int stream = 0; stream < STREAMS; stream += 4) csr_read(ADDRESS_ERASURES + 4 * stream, value);
    drain();
  endtask

  // Two paths that differ only in one coded bit, of the first step of word A or of the second step of the word
  // P before it, meet after the next valid word B and tie. Next to the all-zero path the other path's nearest
  // label patterns put the symbols marked below in subset B. Those symbols sit at -16, halfway between -24 and
  // -8, so both paths cost 10 and the exchange of B lowers the two most recent tagged columns (A and P) to 0.
  // Without the lowering A and P keep 4 or more, which THRESHOLD 4 does not erase.
  localparam int LEAD_IN = 14;
  localparam int FLIP_FIRST_OF_A = 0;
  localparam int FLIP_SECOND_OF_P = 1;

  // Halfway symbols of the first and second steps of P, A and B
  localparam bit [3:0] HALFWAY[2][3][2] = '{
    '{'{4'b0000, 4'b0000}, '{4'b1000, 4'b1010}, '{4'b0010, 4'b1000}},
    '{'{4'b0000, 4'b1000}, '{4'b1010, 4'b0010}, '{4'b1000, 4'b0000}}
  };

  // B's exchange lowers the word that lies the given number of valid words before B when it is one of the two
  // most recent tagged columns of the new row. The lead-in leaves no hold counted before the gap, so every idle
  // word after the sixth is an empty-column shift. After B's exchange A lies in column idle - 6 + 1 and P one
  // further, and a word that would lie past column D - 1 has left unlowered.
  function automatic int tie_role(int words_before, int idle_between);
    int shifts = (idle_between > HOLD_LIMIT) ? idle_between - HOLD_LIMIT : 0;
    if (words_before > 2) return ROLE_KEPT;
    return (shifts + words_before <= survivor_steps / 2 - 1) ? ROLE_ERASED : ROLE_KEPT;
  endfunction

  task automatic schedule_tie(int stream, int flipped, int idle_between);
    string names[5] = '{"word before P", "P", "A", "B", "word after B"};
    directed_t entry;
    entry.first_halfway = '0;
    entry.second_halfway = '0;
    entry.role = ROLE_NONE;
    repeat (LEAD_IN - 1) directed[stream].push_back(entry);
    entry.role = ROLE_KEPT;
    directed[stream].push_back(entry);

    for (int word = 0; word < 3; word++) begin
      entry.first_halfway = HALFWAY[flipped][word][0];
      entry.second_halfway = HALFWAY[flipped][word][1];
      entry.role = tie_role(2 - word, idle_between);
      directed[stream].push_back(entry);
    end

    entry.first_halfway = '0;
    entry.second_halfway = '0;
    entry.role = ROLE_KEPT;
    directed[stream].push_back(entry);
    entry.role = ROLE_NONE;
    repeat (4) directed[stream].push_back(entry);
    roles_expected += 5;

    foreach (names[word])
      role_labels[stream].push_back($sformatf("%s, %s flipped, %0d idle words before B", names[word],
                                              flipped == FLIP_FIRST_OF_A ? "A" : "P", idle_between));
  endtask

  task automatic run_reliability();
    int idle_between[8] = '{0, 1, HOLD_LIMIT + 1, HOLD_LIMIT + 2, HOLD_LIMIT + 3, 12, 16, 17};
    bit [31:0] value;

    role_threshold = 4;
    csr_store(ADDRESS_THRESHOLD, role_threshold);
    valid_mode = VALID_ALL;
    noise_mode = NOISE_LOW;
    wait_cycles(30);

    // Each round on streams of its own, the idle words between A and B. At 16 idle words P leaves as B arrives,
    // and at 17 so does A.
    for (int round = 0; round < 2 * $size(idle_between); round++) begin
      int idle = idle_between[round / 2];
      for (int stream = round % 6; stream < STREAMS; stream += 6) schedule_tie(stream, round % 2, idle);
      repeat (LEAD_IN + 2) valid_script.push_back(1);
      repeat (idle) valid_script.push_back(0);
      wait_cycles(LEAD_IN + 2 + idle + 10 + latency_limit);
    end
    drain();
    for (int stream = 0; stream < STREAMS; stream += 4) csr_read(ADDRESS_ERASURES + 4 * stream, value);

    if (roles_checked != roles_expected)
      fail($sformatf("%0d of %0d directed words checked", roles_checked, roles_expected));
    $display("directed words around a tie checked: %0d", roles_checked);
    foreach (role_misses[label])
      if (role_misses[label] != 0) $display("tie case missed: %s, %0d steps", label, role_misses[label]);
  endtask

  task automatic run_gap();
    bit [31:0] value;
    csr_store(ADDRESS_THRESHOLD, 6);
    noise_mode = NOISE_GAUSSIAN;
    noise_sigma_tenths = 45;
    depth_checks = 1;

    // Exactly 19 in 20
    repeat (GAP_ROUNDS) begin
      repeat (GAP_VALID) valid_script.push_back(1);
      repeat (GAP_IDLE) valid_script.push_back(0);
    end

    // Long gaps around a short burst, then a burst that ends
    repeat (40) valid_script.push_back(1);
    repeat (50) valid_script.push_back(0);
    repeat (5) valid_script.push_back(1);
    repeat (30) valid_script.push_back(0);
    repeat (60) valid_script.push_back(1);
    repeat (GAP_IDLE) valid_script.push_back(0);
    repeat (20) valid_script.push_back(1);
    wait_cycles(valid_script.size() + 2);
    csr_read(ADDRESS_ERASURES + 4 * 6, value);
    drain();

    $display("decision depth checked at the ports: %0d words on %0d steps, %0d words on %0d steps",
             depth_full_words, survivor_steps - 2, depth_short_words,
             survivor_steps - 2 - 2 * (GAP_IDLE - HOLD_LIMIT));
    if (depth_short_words != GAP_ROUNDS)
      fail($sformatf("%0d words before a gap of %0d checked, expected %0d", depth_short_words, GAP_IDLE, GAP_ROUNDS));
    if (depth_full_words < 4 * GAP_VALID) fail($sformatf("only %0d words checked at full depth", depth_full_words));

    // The depth checks above hold only for gaps further apart than a stay.
    depth_checks = 0;
    run_hold_patterns();
    run_bursts();
    run_burst_ends();
    run_clean_drains();
  endtask

  // A word reaches each column with each hold count, then a gap empties the store. The word is then the
  // first column to reach HOLD_LIMIT, so its own count decides when the shifts start. The younger words
  // hold again once it has left, and every word of the pattern waits exactly HOLD_LIMIT holds.
  task automatic run_hold_patterns();
    int columns = survivor_steps / 2;
    int serial = serial_next;
    int patterns = 0;
    noise_mode = NOISE_GAUSSIAN;
    for (int column = 0; column < columns; column++)
      for (int holds = 1; holds < HOLD_LIMIT; holds++) begin
        valid_script.push_back(1);
        repeat (holds) valid_script.push_back(0);
        repeat (column) valid_script.push_back(1);
        repeat (HOLD_LIMIT + columns) valid_script.push_back(0);
        repeat (1 + column) hold_pattern_words[serial++] = 1;
        patterns++;
      end
    wait_cycles(valid_script.size() + latency_limit);
    $display("hold patterns: %0d, words checked after %0d holds: %0d", patterns, HOLD_LIMIT, hold_words_checked);
    if (hold_pattern_words.size() != 0)
      fail($sformatf("%0d words of the hold patterns not checked", hold_pattern_words.size()));
  endtask

  localparam int BURSTS = 60;
  localparam int BURST_ENDS = 24;
  localparam int NEAR_TIE = 3;

  // Random bursts of 1 to 12 valid words and gaps of 1 to 10 idle words
  task automatic run_bursts();
    noise_mode = NOISE_GAUSSIAN;
    repeat (BURSTS) begin
      repeat (1 + random_below(12)) valid_script.push_back(1);
      repeat (1 + random_below(10)) valid_script.push_back(0);
    end
    wait_cycles(valid_script.size() + 2);
  endtask

  // Pairs of a best state and another state at most NEAR_TIE above it, seen at the end of a burst
  bit close_pairs[STATES][STATES];

  function automatic void cover_close_pairs();
    foreach (model.streams[stream]) begin
      int best = model.streams[stream].best_state;
      for (int state = 0; state < STATES; state++)
        if (state != best && metric_difference(model.streams[stream].path_metric[state],
                                               model.streams[stream].path_metric[best]) <= NEAR_TIE)
          close_pairs[best][state] = 1;
    end
  endfunction

  // Bursts that end in two words of uniform noise, then a gap that empties the store. The last words leave
  // through empty-column shifts with few or no later steps, so their rows have not merged and the best state
  // of the last word decides what leaves.
  task automatic run_burst_ends();
    int columns = survivor_steps / 2;
    int covered = 0;
    repeat (BURST_ENDS) begin
      noise_mode = NOISE_GAUSSIAN;
      repeat (2 + random_below(9)) valid_script.push_back(1);
      wait_cycles(valid_script.size());
      noise_mode = NOISE_UNIFORM;
      repeat (2) valid_script.push_back(1);
      wait_cycles(2);
      cover_close_pairs();
      noise_mode = NOISE_GAUSSIAN;
      repeat (HOLD_LIMIT + columns) valid_script.push_back(0);
      wait_cycles(valid_script.size());
    end
    drain();

    foreach (close_pairs[best, state]) covered += close_pairs[best][state];
    $display("burst ends: %0d of %0d pairs of best state and a state at most %0d above it", covered,
             STATES * (STATES - 1), NEAR_TIE);
    if (covered != STATES * (STATES - 1))
      fail($sformatf("only %0d pairs of best state and a close state at the end of a burst", covered));
  endtask

  // The store reads the oldest word's reliabilities at its rank, the number of tagged columns less one, in the
  // best state's row. Record which bits each rank and best state has given.
  function automatic void cover_rank_reads(bit valid);
    foreach (model.streams[stream]) begin
      stream_decoder decoder = model.streams[stream];
      int tagged_columns = 0;
      bit read_valid;
      int data[2];
      int reliability[2];
      int holds;
      if (!decoder.advances(valid)) continue;
      decoder.read(read_valid, data, reliability, holds);
      if (!read_valid) continue;
      foreach (decoder.store_tag[column]) tagged_columns += int'(decoder.store_tag[column]);
      rank_bits_read[stream][tagged_columns - 1][decoder.best_state] |= {4'(reliability[1]), 4'(reliability[0])};
    end
  endfunction

  // Noiseless bursts that end in each state, each followed by a gap that empties the store. The drain reads
  // the sent path at every rank, where both steps have reliability 8, the largest there is, so bit 3 of each
  // step is read at every rank under every best state. The last two words set the end state {t2, t1, t0}: the
  // second coded bit of the word before the last is t0, and the last word's coded bits are t1 and t2.
  task automatic run_clean_drains();
    int columns = survivor_steps / 2;
    int covered = 0;
    noise_mode = NOISE_NONE;
    for (int state = 0; state < STATES; state++) begin
      repeat (columns + 2) valid_script.push_back(1);
      repeat (HOLD_LIMIT + columns) valid_script.push_back(0);
      repeat (columns) coded_script.push_back(-1);
      coded_script.push_back((state & 1) << 1);
      coded_script.push_back(state >> 1);
    end
    wait_cycles(valid_script.size() + latency_limit);
    noise_mode = NOISE_GAUSSIAN;

    foreach (rank_bits_read[stream, rank, state])
      if (rank < columns && rank_bits_read[stream][rank][state][3] && rank_bits_read[stream][rank][state][7])
        covered++;
    $display("clean drains: reliability 8 read at %0d of %0d ranks and best states", covered,
             STREAMS * columns * STATES);
    if (covered != STREAMS * columns * STATES)
      fail($sformatf("reliability 8 read at only %0d ranks and best states", covered));
  endtask

  // reg_rst_n falls in each clk cycle between the acceptance of a write and its earliest acknowledge, while
  // the host clears its outputs unevenly. The write is served as given or not at all.
  task automatic run_reg_reset_write();
    bit [31:0] value;
    bit completed;
    int offsets = int'(3 * reg_period / clk_period);

    csr_store(ADDRESS_THRESHOLD, 5);
    valid_mode = VALID_ALL;
    noise_mode = NOISE_GAUSSIAN;
    noise_sigma_tenths = 50;
    wait_cycles(60);
    host_shares_reset = 1;

    for (int round = 0; round < 2 * offsets; round++) begin
      int offset = round % offsets;
      host_address_bit_6_first = round < offsets;
      fork
        csr_access(1, ADDRESS_ERASURES + 4 * 1, '0, 0, value, completed);
        begin
          while (host_state != HOST_WAIT_ACK || !request_sampled || $realtime < request_sample_time) @(negedge clk);
          repeat (offset) @(negedge clk);
          #(clk_period / 4);
          reg_rst_n = 0;
          #(REG_RESET_CYCLES * reg_period);
          reg_rst_n = 1;
        end
      join
      if (completed) fail($sformatf("write acknowledged across a register port reset at offset %0d", offset));
      wait_reg_ready();
      csr_read(ADDRESS_THRESHOLD, value);
      if (value != 5) begin
        fail($sformatf("THRESHOLD read %0d after a reset at offset %0d, expected 5", value, offset));
        csr_store(ADDRESS_THRESHOLD, 5);
      end
      csr_read(ADDRESS_ERASURES + 4 * 1, value);
      wait_cycles(10);
    end

    host_shares_reset = 0;
    for (int stream = 0; stream < STREAMS; stream++) csr_read(ADDRESS_ERASURES + 4 * stream, value);
    drain();
    for (int stream = 0; stream < STREAMS; stream++) csr_read(ADDRESS_ERASURES + 4 * stream, value);
    csr_read(ADDRESS_THRESHOLD, value);
    if (value != 5) fail($sformatf("THRESHOLD read %0d at the end, expected 5", value));
  endtask

  // With THRESHOLD at 15 every valid step is flagged unless masked, so each output word shows the mask that it
  // took. The flags must switch once, at s + 3 for a serve edge s between the sample of csr_req and the rise
  // of csr_ack. Called as the write's handshake ends, before the next request.
  localparam int SWITCH_MARGIN = 8;

  int mask_switches = 0;
  int switch_offset_least = NEVER;
  int switch_offset_most = -1;

  function automatic void check_mask_switch(bit [15:0] previous, bit [15:0] written);
    int first_serve = edge_after(request_sample_time);
    int last_serve = edge_after(ack_rise_time) - 1;
    int last_old = -1;
    int first_new = NEVER;
    bit [31:0] old_flags = {~previous, ~previous};
    bit [31:0] new_flags = {~written, ~written};

    if (previous == written) return;
    for (int index = first_serve + 3 - SWITCH_MARGIN; index <= last_serve + 3 + SWITCH_MARGIN; index++) begin
      int slot = index % FLAG_RING;
      if (!seen_valid[slot]) continue;
      if (seen_erasure[slot] == old_flags) begin
        if (first_new != NEVER)
          fail($sformatf("edge %0d flags %08h of ERASE_MASK %04h after those of %04h at edge %0d", index,
                         seen_erasure[slot], previous, written, first_new));
        last_old = index;
      end else if (seen_erasure[slot] == new_flags) begin
        if (first_new == NEVER) first_new = index;
      end else begin
        fail($sformatf("edge %0d flags %08h while ERASE_MASK goes from %04h to %04h at THRESHOLD 15", index,
                       seen_erasure[slot], previous, written));
      end
    end

    if (last_old < 0 || first_new == NEVER) begin
      fail($sformatf("ERASE_MASK %04h to %04h: no valid words on both sides of the switch", previous, written));
    end else if (first_new < first_serve + 3 || last_old > last_serve + 2) begin
      fail($sformatf("ERASE_MASK %04h to %04h: flags switched between edges %0d and %0d, the write was served at %0d to %0d",
                     previous, written, last_old, first_new, first_serve, last_serve));
    end else if (first_new == last_old + 1) begin
      int offset = first_new - 3 - first_serve;
      mask_switches++;
      if (offset < switch_offset_least) switch_offset_least = offset;
      if (offset > switch_offset_most) switch_offset_most = offset;
    end
  endfunction

  task automatic mask_store(bit [15:0] previous, bit [31:0] data);
    csr_store(ADDRESS_ERASE_MASK, data);
    check_mask_switch(previous, data[15:0]);
  endtask

  task automatic mask_expect(bit [15:0] expected, string when);
    bit [31:0] value;
    csr_read(ADDRESS_ERASE_MASK, value);
    if (value != 32'(expected)) fail($sformatf("ERASE_MASK read %08h %s, expected %04h", value, when, expected));
  endtask

  // Mostly random bits, with the ends of the range and single streams among them; bits 31:16 are noise
  function automatic bit [31:0] random_mask();
    bit [31:0] data = 32'(random64());
    case (random_below(6))
      0: data[15:0] = '0;
      1: data[15:0] = '1;
      2: data[15:0] = 16'(1) << random_below(STREAMS);
      default: ;
    endcase
    return data;
  endfunction

  localparam int MASK_ROUNDS = 48;

  int other_addresses[9] = '{'h00, 'h04, 'h09, 'h0A, 'h0B, 'h0C, 'h18, 'h88, 'hC8};

  bit [15:0] directed_masks[12] = '{16'h0001, 16'h0000, 16'hFFFF, 16'h8001, 16'h5555, 16'hAAAA, 16'h0000,
                                    16'h1248, 16'hFFFE, 16'h7FFF, 16'h0100, 16'h0000};

  task automatic run_mask();
    bit [31:0] value;
    bit [15:0] mask = '0;

    // Register: reset value, bits 31:16, other addresses
    mask_expect(0, "after reset");
    csr_store(ADDRESS_ERASE_MASK, 32'hFFFF_0000);
    mask_expect(0, "after writing FFFF0000");
    csr_store(ADDRESS_ERASE_MASK, 32'h1234_A5C3);
    mask_expect(16'hA5C3, "after writing 1234A5C3");
    foreach (other_addresses[i]) begin
      csr_store(other_addresses[i], (other_addresses[i] == ADDRESS_THRESHOLD) ? 32'h9 : 32'hFFFF_FFFF);
      mask_expect(16'hA5C3, $sformatf("after a write to %02h", other_addresses[i]));
    end
    csr_store(ADDRESS_ERASE_MASK, 32'hFFFF_FFFF);
    mask_expect(16'hFFFF, "after writing FFFFFFFF");
    csr_read(ADDRESS_THRESHOLD, value);
    if (value != 9) fail($sformatf("THRESHOLD read %08h after ERASE_MASK writes, expected 9", value));

    // Writes against words in flight at full rate, the specification's example first
    csr_store(ADDRESS_THRESHOLD, 15);
    csr_store(ADDRESS_ERASE_MASK, 0);
    mask = '0;
    valid_mode = VALID_ALL;
    noise_mode = NOISE_GAUSSIAN;
    noise_sigma_tenths = 50;
    wait_cycles(latency_limit + 10);
    foreach (directed_masks[i]) begin
      mask_store(mask, {16'(random64()), directed_masks[i]});
      mask = directed_masks[i];
      wait_cycles(random_below(6));
    end

    // Back to back with THRESHOLD: the mask first, then THRESHOLD first
    mask_store(mask, 32'h0000_00FF);
    csr_store(ADDRESS_THRESHOLD, 0);
    wait_cycles(20);
    csr_store(ADDRESS_THRESHOLD, 15);
    mask_store(16'h00FF, 32'h0000_FF00);
    mask = 16'hFF00;
    csr_store(ADDRESS_THRESHOLD, 5);
    csr_store(ADDRESS_ERASE_MASK, 32'h0000_0F0F);
    wait_cycles(5);
    csr_store(ADDRESS_ERASE_MASK, 32'h0000_F0F0);
    csr_store(ADDRESS_THRESHOLD, 8);
    wait_cycles(5);
    csr_store(ADDRESS_THRESHOLD, 15);
    mask_store(16'hF0F0, 0);
    mask = '0;

    // Clearing reads of the stream that a write masks or unmasks, in either order. A masked stream counts
    // nothing, so its second read returns 0.
    csr_read(ADDRESS_ERASURES + 4 * 3, value);
    mask_store(mask, 32'h0000_0008);
    wait_cycles(10);
    csr_read(ADDRESS_ERASURES + 4 * 3, value);
    if (value == 0) fail("ERASURES(3) read 0 after flags that left before the mask took effect");
    csr_read(ADDRESS_ERASURES + 4 * 3, value);
    if (value != 0) fail($sformatf("ERASURES(3) read %08h while masked, expected 0", value));
    mask_store(16'h0008, 32'h0000_0208);
    csr_read(ADDRESS_ERASURES + 4 * 9, value);
    csr_read(ADDRESS_ERASURES + 4 * 9, value);
    if (value != 0) fail($sformatf("ERASURES(9) read %08h while masked, expected 0", value));
    mask_store(16'h0208, 32'h0000_0200);
    csr_read(ADDRESS_ERASURES + 4 * 3, value);
    if (value == 0) fail("ERASURES(3) read 0 after a write that unmasked it");
    csr_read(ADDRESS_ERASURES + 4 * 9, value);
    if (value != 0) fail($sformatf("ERASURES(9) read %08h while masked, expected 0", value));
    mask_store(16'h0200, 0);
    mask = '0;
    wait_cycles(10);
    csr_read(ADDRESS_ERASURES + 4 * 9, value);
    if (value == 0) fail("ERASURES(9) read 0 after a write that unmasked it");

    // Random masks, THRESHOLD values and reads in mid-traffic at 19 valid words in 20
    valid_mode = VALID_PERIODIC;
    valid_period = 20;
    noise_sigma_tenths = 45;
    csr_store(ADDRESS_THRESHOLD, 6);
    repeat (MASK_ROUNDS) begin
      wait_cycles(random_below(30));
      case (random_below(10))
        0, 1, 2, 3, 4, 5: csr_store(ADDRESS_ERASE_MASK, random_mask());
        6: csr_read(ADDRESS_ERASE_MASK, value);
        7, 8: csr_read(ADDRESS_ERASURES + 4 * random_below(STREAMS), value);
        default: csr_store(ADDRESS_THRESHOLD, 3 + random_below(7));
      endcase
    end
    csr_store(ADDRESS_ERASE_MASK, 32'h0000_8421);
    drain();

    // Sum rule, once the last read follows the last flag
    for (int stream = 0; stream < STREAMS; stream++) csr_read(ADDRESS_ERASURES + 4 * stream, value);
    for (int stream = 0; stream < STREAMS; stream++)
      if (reads_total[stream] != flags_seen[stream])
        fail($sformatf("ERASURES(%0d) reads add up to %0d, the ports showed %0d flags", stream,
                       reads_total[stream], flags_seen[stream]));

    $display("mask switches placed at s + 3: %0d, serve edge %0d to %0d edges after the sample of csr_req",
             mask_switches, switch_offset_least, switch_offset_most);
    $display("flags withheld by the mask: %0d; flags seen at the ports: %0d in stream 0, %0d in stream 3",
             masked_flags, flags_seen[0], flags_seen[3]);
    if (mask_switches < $size(directed_masks)) fail($sformatf("only %0d mask switches placed", mask_switches));
    if (masked_flags == 0) fail("no flag was withheld by the mask");
  endtask

  // Core reset and register port reset against ERASE_MASK writes
  task automatic run_mask_reset();
    bit [31:0] value;
    bit completed;
    int served = 0;
    int cleared = 0;
    int kept = 0;
    int offsets = int'(3 * reg_period / clk_period);

    valid_mode = VALID_ALL;
    noise_mode = NOISE_GAUSSIAN;
    noise_sigma_tenths = 50;

    // A write served before a core reset is cleared by it
    csr_store(ADDRESS_THRESHOLD, 15);
    csr_store(ADDRESS_ERASE_MASK, 32'h0000_C3A5);
    wait_cycles(30);
    core_reset(CORE_RESET_CYCLES);
    wait_core_ready();
    mask_expect(0, "after a core reset");

    // A write raised while rst_n is low, or as it rises, waits and is served in the first cycle that the core
    // serves. In odd rounds a read of ERASE_MASK goes first and returns the cleared value.
    for (int round = 0; round < 8; round++) begin
      bit [15:0] written = 16'h1357 * 16'(round + 1);
      csr_store(ADDRESS_THRESHOLD, 15);
      csr_store(ADDRESS_ERASE_MASK, 32'h0000_0F0F);
      wait_cycles(20 + 3 * round);
      fork
        core_reset(CORE_RESET_CYCLES);
        begin
          if (round < 6) begin
            @(negedge rst_n);
            wait_cycles(4 + 2 * round);
          end else begin
            @(posedge rst_n);
            if (round == 7) @(negedge reg_clk);
          end
          if (round % 2) begin
            csr_transfer(0, ADDRESS_ERASE_MASK, '0, 0, value, completed);
            if (value != 0) fail($sformatf("ERASE_MASK read %08h before the first write after a core reset", value));
          end
          csr_transfer(1, ADDRESS_ERASE_MASK, {16'hFFFF, written}, 0, value, completed);
          if (!completed) fail($sformatf("ERASE_MASK write across a core reset in round %0d not completed", round));
        end
      join
      mask_expect(written, $sformatf("after a write raised across a core reset in round %0d", round));
      csr_read(ADDRESS_THRESHOLD, value);
      if (value != 0) fail($sformatf("THRESHOLD read %08h after a core reset, expected 0", value));
      csr_store(ADDRESS_THRESHOLD, 15);
      wait_cycles(latency + 10);
      csr_read(ADDRESS_ERASURES + 4 * round, value);
    end

    // A core reset in each clk cycle of a write: served before k + 3 and cleared, or served after the reset
    measure_transfer(3);
    $display("core reset at each of %0d clk cycles of an ERASE_MASK write", transfer_cycles);
    for (int offset = 0; offset < transfer_cycles; offset++) begin
      bit [15:0] written = 16'h0F00 ^ 16'(offset * 16'h0111 + 1);
      csr_store(ADDRESS_THRESHOLD, 15);
      csr_store(ADDRESS_ERASE_MASK, 32'h0000_0180);
      wait_cycles(8);
      fork
        csr_access(1, ADDRESS_ERASE_MASK, {16'hA5A5, written}, 3, value, completed);
        begin
          while (host_state != HOST_WAIT_ACK) @(negedge clk);
          wait_cycles(offset);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      if (!completed) fail($sformatf("ERASE_MASK write with a core reset at offset %0d was not completed", offset));
      wait_core_ready();
      csr_read(ADDRESS_ERASE_MASK, value);
      if (value == 32'(written)) served++;
      else if (value == 0) cleared++;
      else fail($sformatf("ERASE_MASK read %08h after a core reset at offset %0d, expected 0 or %04h", value,
                          offset, written));
    end
    $display("ERASE_MASK writes met by a core reset: %0d served after it, %0d cleared by it", served, cleared);

    // reg_rst_n falls in each clk cycle between the acceptance of a write and its earliest acknowledge, in the
    // first half with a host that clears its outputs as it falls. The write is served as given or not at all.
    csr_store(ADDRESS_THRESHOLD, 15);
    csr_store(ADDRESS_ERASE_MASK, 32'h0000_00FF);
    wait_cycles(40);
    served = 0;
    for (int round = 0; round < 2 * offsets; round++) begin
      int offset = round % offsets;
      bit [15:0] written = 16'hA000 | 16'(round + 1);
      host_shares_reset = round < offsets;
      fork
        csr_access(1, ADDRESS_ERASE_MASK, {16'h5A5A, written}, 0, value, completed);
        begin
          while (host_state != HOST_WAIT_ACK || !request_sampled || $realtime < request_sample_time) @(negedge clk);
          repeat (offset) @(negedge clk);
          #(clk_period / 4);
          reg_rst_n = 0;
          #(REG_RESET_CYCLES * reg_period);
          reg_rst_n = 1;
        end
      join
      if (completed) fail($sformatf("ERASE_MASK write acknowledged across a register port reset at offset %0d", offset));
      wait_reg_ready();
      csr_read(ADDRESS_ERASE_MASK, value);
      if (value == 32'(written)) begin
        served++;
        csr_store(ADDRESS_ERASE_MASK, 32'h0000_00FF);
      end else if (value == 32'h0000_00FF) begin
        kept++;
      end else begin
        fail($sformatf("ERASE_MASK read %08h after a register port reset at offset %0d, expected 00ff or %04h",
                       value, offset, written));
        csr_store(ADDRESS_ERASE_MASK, 32'h0000_00FF);
      end
      wait_cycles(10);
    end
    host_shares_reset = 0;
    $display("ERASE_MASK writes cut by a register port reset: %0d served, %0d not served", served, kept);

    // A host outside reg_rst_n holds the write through the reset, and the port takes it again at f0 + 3
    for (int round = 0; round < 4; round++) begin
      bit [31:0] data = {16'h3C3C, 16'h0C30 ^ 16'(round)};
      @(negedge reg_clk);
      while (csr_ack !== 1'b0 || host_state != HOST_IDLE) @(negedge reg_clk);
      csr_write = 1;
      csr_addr = ADDRESS_ERASE_MASK;
      csr_wdata = data;
      csr_req = 1;
      open_request(1, ADDRESS_ERASE_MASK, data);
      repeat (4 * round) @(negedge clk);
      reg_reset(REG_RESET_CYCLES);
      while (request_live) @(negedge clk);
      open_request(1, ADDRESS_ERASE_MASK, data);
      csr_complete(0, value, completed);
      if (!completed) fail($sformatf("ERASE_MASK write held through a register port reset in round %0d not completed",
                                     round));
      mask_expect(data[15:0], $sformatf("after a write held through a register port reset in round %0d", round));
      csr_store(ADDRESS_ERASE_MASK, 32'h0000_00FF);
    end

    // reg_rst_n alone leaves ERASE_MASK and the flags that follow it
    csr_store(ADDRESS_ERASE_MASK, 32'h0000_3C3C);
    wait_cycles(10);
    reg_reset(REG_RESET_CYCLES);
    wait_reg_ready();
    wait_cycles(10);
    mask_expect(16'h3C3C, "after a register port reset alone");
    csr_read(ADDRESS_THRESHOLD, value);
    if (value != 15) fail($sformatf("THRESHOLD read %08h after a register port reset alone, expected 15", value));
    drain();
    for (int stream = 0; stream < STREAMS; stream += 3) csr_read(ADDRESS_ERASURES + 4 * stream, value);
  endtask

  // reg_rst_n falls the given time before a clk edge, and a host on the same reset drops csr_req with it
  task automatic reg_reset_before_edge(realtime lead);
    @(negedge clk);
    #(clk_period / 2 - lead);
    reg_rst_n = 0;
    csr_req = 0;
    #(REG_RESET_CYCLES * reg_period);
    reg_rst_n = 1;
  endtask

  int edge_leads_ps[7] = '{5, 10, 20, 29, 35, 50, 400};
  int ack_leads_ps[10] = '{5, 10, 20, 29, 35, 50, 400, 1500, 2500, 4500};

  // reg_rst_n falls a few picoseconds before a clock edge, where the port's clears take the fall. A request
  // already served is not served again, and an acknowledge at the first edge after the fall carries the read
  // data.
  task automatic run_reg_reset_edges();
    bit [31:0] value;
    bit completed;
    int ack_offset;
    longint reads_before;
    longint flags_before;

    // ERASURES(0) from 0 with no traffic, so that its reads from here on add up to its flags
    csr_store(ADDRESS_THRESHOLD, 15);
    drain();
    csr_read(ADDRESS_ERASURES, value);
    reads_before = reads_total[0];
    flags_before = flags_seen[0];
    valid_mode = VALID_ALL;
    noise_mode = NOISE_GAUSSIAN;
    noise_sigma_tenths = 50;
    wait_cycles(latency_limit + 10);

    // Clk side: an acknowledged read of ERASURES(0), held until reg_rst_n falls
    foreach (edge_leads_ps[i]) begin
      fork
        csr_access(0, ADDRESS_ERASURES, '0, 8, value, completed);
        begin
          while (host_state != HOST_HOLD) @(negedge clk);
          repeat (3) @(negedge clk);
          reg_reset_before_edge(edge_leads_ps[i] / 1000.0);
        end
      join
      wait_reg_ready();
      csr_read(ADDRESS_ERASURES, value);
      wait_cycles(5);
    end

    drain();
    csr_read(ADDRESS_ERASURES, value);
    if (reads_total[0] - reads_before != flags_seen[0] - flags_before)
      fail($sformatf("ERASURES(0) reads add up to %0d, the ports showed %0d flags", reads_total[0] - reads_before,
                     flags_seen[0] - flags_before));

    // The same with a load of ERASURES(0)
    valid_mode = VALID_ALL;
    foreach (edge_leads_ps[i]) begin
      fork
        csr_access(1, ADDRESS_ERASURES, 32'h0010_0000 * (i + 1), 8, value, completed);
        begin
          while (host_state != HOST_HOLD) @(negedge clk);
          repeat (3) @(negedge clk);
          reg_reset_before_edge(edge_leads_ps[i] / 1000.0);
        end
      join
      wait_reg_ready();
      csr_read(ADDRESS_ERASURES, value);
      wait_cycles(5);
    end

    // Reg_clk side: reads of ID and ERASURES(0), with reg_rst_n falling across the reg_clk cycle before the
    // edge at which csr_ack rises
    csr_read(ADDRESS_ID, value);
    ack_offset = ack_rise_edge - host_sample_edge;
    for (int round = 0; round < 2 * $size(ack_leads_ps); round++) begin
      int address = (round % 2) ? ADDRESS_ERASURES : ADDRESS_ID;
      int lead_ps = ack_leads_ps[round / 2];
      int acks = cut_acks;
      fork
        csr_access(0, address, '0, 0, value, completed);
        begin
          while (host_state != HOST_WAIT_ACK || !request_sampled) @(negedge clk);
          #(reg_edge_time(host_sample_edge + ack_offset) - lead_ps / 1000.0 - $realtime);
          reg_rst_n = 0;
          #(REG_RESET_CYCLES * reg_period);
          reg_rst_n = 1;
        end
      join
      if (cut_acks == acks)
        fail($sformatf("read of %02h: csr_ack did not rise at the first edge after reg_rst_n fell %0d ps before it",
                       address, lead_ps));
      wait_reg_ready();
      csr_read(address, value);
    end
    drain();
    csr_read(ADDRESS_ERASURES, value);

    $display("acknowledges at the first reg_clk edge after reg_rst_n fell: %0d", cut_acks);
  endtask

  // Watchdog

  initial begin
    real limit_us = 50.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog after %0.1f us in test %s", limit_us, test_name);
    $finish;
  end

  // Main

  initial begin
    int seed = 1;
    real phase_ns = 0.3;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("reg_phase_ns=%f", phase_ns)) reg_phase = phase_ns;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'h1000_0000_01B3;
    void'(random64());

    fork
      forever #(clk_period / 2) clk = ~clk;
      begin
        #(reg_phase);
        forever #(reg_period / 2) reg_clk = ~reg_clk;
      end
    join_none

    #(clk_period / 5);
    start_run();
    case (test_name)
      "workload": run_workload();
      "full_rate": run_full_rate();
      "idle": run_idle();
      "extreme": run_extreme();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "reg_reset": begin
        run_reg_reset();
        run_reg_reset_write();
        run_reg_reset_edges();
      end
      "core_reset_csr": run_core_reset_csr();
      "both_resets": run_both_resets();
      "reliability": run_reliability();
      "gap": run_gap();
      "mask": begin
        run_mask();
        run_mask_reset();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(4);
    if (flight.size() != 0) fail($sformatf("%0d valid words never left", flight.size()));
    if (model.bound_violations() != 0) fail($sformatf("model saw %0d modulo bound violations", model.bound_violations()));
    if (request_live) fail("register request still open at the end");
    $display("test %s: %0d valid words in, %0d out, %0d cycles, %0d register acknowledges, %0d at their exact edge",
             test_name, words_in, words_out, edge_count, ack_rises, exact_acks);
    if (errors != 0) begin
      $display("BENCH FAIL %0d mismatches in test %s", errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
