// Per-stream erasure counters: 32-bit, saturating, read-to-clear, write-load
module erasure_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] erasure,
  input  logic [3:0]  index,
  input  logic        read,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic [31:0] selected_count
);

  localparam int STREAMS = 16;

  logic [STREAMS-1:0][31:0] count;
  logic [STREAMS-1:0][31:0] next_count;

  // Stream s owns steps s and s+16. A read or write served at an edge still
  // adds that edge's flags, so no flag is lost or counted twice.
  // The served request comes late from the register port, and the flags
  // from the far end of the spine, so each stream forms both the counted
  // and the loaded value and the request only steers the last select. The
  // index and write data are held for the whole request.
  for (genvar s = 0; s < STREAMS; s++) begin : stream
    logic        selected;
    logic [1:0]  increment;
    logic [32:0] counted_sum;
    logic [32:0] loaded_sum;
    logic [31:0] counted;
    logic [31:0] loaded;

    assign selected = index == 4'(s);
    assign increment = 2'(erasure[s]) + 2'(erasure[s + STREAMS]);
    assign counted_sum = 33'(count[s]) + 33'(increment);
    assign counted = counted_sum[32] ? '1 : counted_sum[31:0];
    assign loaded_sum = 33'(write_data) + 33'(increment);
    assign loaded = loaded_sum[32] ? '1 : loaded_sum[31:0];
    assign next_count[s] = (selected && write) ? loaded : (selected && read) ? 32'(increment) : counted;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= next_count;
    end
  end

  assign selected_count = count[index];

endmodule
