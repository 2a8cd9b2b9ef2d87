// the divided clock through the clock gate, into the clock mux and its mutant
module mux_select_miter (
  input  logic clk,
  input  logic divider_next,
  input  logic test_mode
);

  logic clk_divided;
  logic gold_clk_reg;
  logic mutant_clk_reg;

  clock_gate u_reg_clock_gate (
    .clk         (clk),
    .enable      (divider_next),
    .test_enable (1'b0),
    .gated_clk   (clk_divided)
  );

  clock_mux gold (
    .clk_func    (clk_divided),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (gold_clk_reg)
  );

  clock_mux_mutant mutant (
    .clk_func    (clk_divided),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (mutant_clk_reg)
  );

  always_comb begin
    assert (gold_clk_reg == mutant_clk_reg);
  end

endmodule
