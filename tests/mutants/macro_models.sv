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

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  assign rd_out = macro_gate_miter.macro_word;

endmodule
