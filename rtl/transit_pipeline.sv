// Transmit-direction pass-through, exactly two cycles, no reset
module transit_pipeline (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  logic         stage_a_valid;
  logic [255:0] stage_a_data;
  logic         stage_b_valid;
  logic [255:0] stage_b_data;

  always_ff @(posedge clk) begin
    stage_a_valid <= in_valid;
    stage_a_data <= in_data;
  end

  always_ff @(posedge clk) begin
    stage_b_valid <= stage_a_valid;
    stage_b_data <= stage_a_data;
  end

  assign out_valid = stage_b_valid;
  assign out_data = stage_b_data;

endmodule
