// Two-flop synchronizer for one level signal, with a synchronous clear
module synchronizer (
  input  logic clk,
  input  logic clear,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  always_ff @(posedge clk) begin
    if (clear) begin
      first_stage <= 1'b0;
      data_out <= 1'b0;
    end else begin
      first_stage <= data_in;
      data_out <= first_stage;
    end
  end

endmodule
