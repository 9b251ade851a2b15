// Oldest survivor entry of the best state as the store advances, then the
// tile's output register. A hold cycle gives an idle word.
module output_select
  import decoder_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  advance,
  input  logic [ENTRY_BITS-1:0]                 oldest_entry,
  input  logic                                  oldest_valid,
  output logic                                  out_valid,
  output logic [2*STEP_DATA_BITS-1:0]           out_data,
  output logic [2*GAP_BITS-1:0]                 out_reliability
);

  logic                  leaving;
  logic                  select_valid;
  logic [ENTRY_BITS-1:0] select_entry;

  // The oldest entry is read as it stands before the advance.
  assign leaving = advance & oldest_valid;

  // Both stages clear under reset, so data stays zero whenever valid is low,
  // even for a reset of a single cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      select_entry <= '0;
    end else begin
      select_valid <= leaving;
      select_entry <= leaving ? oldest_entry : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_reliability <= '0;
    end else begin
      out_valid <= select_valid;
      {out_reliability, out_data} <= select_entry;
    end
  end

endmodule
