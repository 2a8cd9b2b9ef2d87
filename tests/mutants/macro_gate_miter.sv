module macro_gate_miter (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_checker,
  input  logic        bist_clear,
  input  logic [63:0] macro_word
);

  logic [63:0] gold_rdata;
  logic [63:0] mutant_rdata;
  logic        gold_fail;
  logic        mutant_fail;

  sram_256x64 gold (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (ce),
    .we           (we),
    .addr         (addr),
    .wdata        (wdata),
    .rdata        (gold_rdata),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (gold_fail)
  );

  sram_256x64_mutant mutant (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (ce),
    .we           (we),
    .addr         (addr),
    .wdata        (wdata),
    .rdata        (mutant_rdata),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (mutant_fail)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // one power-up state for both copies
  always_comb begin
    if (!started) begin
      assume (gold.check_pending == mutant.check_pending);
      assume (gold.expected == mutant.expected);
      assume (gold.bist_fail == mutant.bist_fail);
    end
  end

  // the macro acts only on a passed edge with ce_in high, so both copies give
  // it the same operations and it answers both with the same word
  logic gold_access;
  logic mutant_access;

  assign gold_access = gold.u_macro.clk & gold.u_macro.ce_in;
  assign mutant_access = mutant.u_macro.clk & mutant.u_macro.ce_in;

  always_comb begin
    assert (gold_access == mutant_access);
    if (gold_access) begin
      assert (gold.u_macro.we_in == mutant.u_macro.we_in);
      assert (gold.u_macro.addr_in == mutant.u_macro.addr_in);
      if (gold.u_macro.we_in) begin
        assert (gold.u_macro.wd_in == mutant.u_macro.wd_in);
      end
    end
  end

  always_comb begin
    assert (gold_rdata == mutant_rdata);
    assert (gold_fail == mutant_fail);
  end

endmodule
