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

// an access (passed edge with ce_in high) loads the macro's read word, one for
// both copies; any other passed edge loads an idle word, free in each copy,
// which covers the kit's model (x) and the project's (hold)
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  parameter int SLOT = 0;

  always_ff @(posedge store_gate_miter.clk) begin
    if (clk) begin
      rd_out <= ce_in ? store_gate_miter.read_words[SLOT % 8] : store_gate_miter.idle_words[SLOT];
    end
  end

endmodule
