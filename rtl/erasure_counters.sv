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
  for (genvar s = 0; s < STREAMS; s++) begin : stream
    logic        selected;
    logic [1:0]  increment;
    logic [31:0] base;
    logic [32:0] sum;

    assign selected = index == 4'(s);
    assign increment = 2'(erasure[s]) + 2'(erasure[s + STREAMS]);
    assign base = (selected && write) ? write_data : (selected && read) ? '0 : count[s];

    assign sum = 33'(base) + 33'(increment);
    assign next_count[s] = sum[32] ? '1 : sum[31:0];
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
