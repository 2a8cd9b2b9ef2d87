// cycle model of the gate: its output is high in a cycle whose closing clk
// edge it passes
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  assign GCLK = ENA | SE;

endmodule
