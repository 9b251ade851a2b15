// Two-flop reset synchronizer: asynchronous assert, synchronous release
module reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b1;
      reset <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      reset <= first_stage;
    end
  end

endmodule
