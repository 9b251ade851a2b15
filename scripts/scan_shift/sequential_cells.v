// Models of the kit's flip-flops and clock gates for Verilator
//
// The kit's own models are built on user-defined primitives, which Verilator
// cannot read. These follow the Liberty functions of the RVT cells, and the
// scan shift script renames them for the other flavors. Every flip-flop
// updates by nonblocking assignment, so the zero-delay clock tree cannot race
// the data.

module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, input logic CLK);
  always @(posedge CLK) QN <= !D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output logic QN, input logic D, input logic CLK);
  always @(posedge CLK) QN <= !D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output logic QN, input logic D, input logic CLK);
  always @(posedge CLK) QN <= !D;
endmodule

module DFFHQx4_ASAP7_75t_R (output logic Q, input logic D, input logic CLK);
  always @(posedge CLK) Q <= D;
endmodule

// Set wins when both are asserted, as in the kit's model
module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic D, input logic RESETN, input logic SETN, input logic CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= !D;
  end
endmodule

module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx2p67DC_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx3_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx4DC_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx4_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx5_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx5p33DC_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx6p67DC_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx8DC_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
