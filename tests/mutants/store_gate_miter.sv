// per macro: same accesses in both copies, one power-up state, and equal
// outputs after every access
`define SAME_MACRO(name, slot) \
  defparam gold.name.u_macro.SLOT = slot; \
  defparam mutant.name.u_macro.SLOT = slot + 8; \
  logic name``_shared = 1'b1; \
  \
  always_ff @(posedge clk) begin \
    name``_shared <= gold.name.u_macro.clk & gold.name.u_macro.ce_in; \
  end \
  \
  always_comb begin \
    assert ((gold.name.u_macro.clk & gold.name.u_macro.ce_in) \
            == (mutant.name.u_macro.clk & mutant.name.u_macro.ce_in)); \
    if (gold.name.u_macro.clk && gold.name.u_macro.ce_in) begin \
      assert (gold.name.u_macro.we_in == mutant.name.u_macro.we_in); \
      assert (gold.name.u_macro.addr_in == mutant.name.u_macro.addr_in); \
      if (gold.name.u_macro.we_in) begin \
        assert (gold.name.u_macro.wd_in == mutant.name.u_macro.wd_in); \
      end \
    end \
    if (!started) begin \
      assume (gold.name.u_macro.rd_out == mutant.name.u_macro.rd_out); \
      assume (gold.name.check_pending == mutant.name.check_pending); \
      assume (gold.name.expected == mutant.name.expected); \
      assume (gold.name.bist_fail == mutant.name.bist_fail); \
    end else begin \
      assert (gold.name.check_pending == mutant.name.check_pending); \
      assert (gold.name.expected == mutant.name.expected); \
      assert (gold.name.bist_fail == mutant.name.bist_fail); \
    end \
    if (name``_shared) begin \
      assert (gold.name.u_macro.rd_out == mutant.name.u_macro.rd_out); \
    end \
    if (started && gold.name.check_pending) begin \
      assert (name``_shared); \
    end \
  end

module store_gate_miter (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         unit_valid,
  input  logic [255:0] unit_data,
  input  logic         unit_slice_start,
  input  logic [10:0]  pend_slice_rows,
  input  logic         space_ok,
  input  logic         issue_hold,
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_invert,
  input  logic         bist_checker,
  input  logic         bist_clear,
  input  logic [7:0][63:0]  read_words,
  input  logic [15:0][63:0] idle_words
);

  localparam int OUTPUTS = 1 + 1 + 3 * 256 + 3 + 1 + 8;

  logic [OUTPUTS-1:0] gold_outputs;
  logic [OUTPUTS-1:0] mutant_outputs;

  line_store gold (
    .clk              (clk),
    .clk_datapath     (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .unit_valid       (unit_valid),
    .unit_ready       (gold_outputs[0]),
    .unit_data        (unit_data),
    .unit_slice_start (unit_slice_start),
    .pend_slice_rows  (pend_slice_rows),
    .space_ok         (space_ok),
    .issue_hold       (issue_hold),
    .ls_valid         (gold_outputs[1]),
    .ls_first_unit    (gold_outputs[257:2]),
    .ls_second_unit   (gold_outputs[513:258]),
    .ls_above_unit    (gold_outputs[769:514]),
    .ls_slice_first   (gold_outputs[770]),
    .ls_first_row     (gold_outputs[771]),
    .ls_last          (gold_outputs[772]),
    .store_busy       (gold_outputs[773]),
    .bist_active      (bist_active),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_invert      (bist_invert),
    .bist_checker     (bist_checker),
    .bist_clear       (bist_clear),
    .bist_fail        (gold_outputs[781:774])
  );

  line_store_mutant mutant (
    .clk              (clk),
    .clk_datapath     (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .unit_valid       (unit_valid),
    .unit_ready       (mutant_outputs[0]),
    .unit_data        (unit_data),
    .unit_slice_start (unit_slice_start),
    .pend_slice_rows  (pend_slice_rows),
    .space_ok         (space_ok),
    .issue_hold       (issue_hold),
    .ls_valid         (mutant_outputs[1]),
    .ls_first_unit    (mutant_outputs[257:2]),
    .ls_second_unit   (mutant_outputs[513:258]),
    .ls_above_unit    (mutant_outputs[769:514]),
    .ls_slice_first   (mutant_outputs[770]),
    .ls_first_row     (mutant_outputs[771]),
    .ls_last          (mutant_outputs[772]),
    .store_busy       (mutant_outputs[773]),
    .bist_active      (bist_active),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_invert      (bist_invert),
    .bist_checker     (bist_checker),
    .bist_clear       (bist_clear),
    .bist_fail        (mutant_outputs[781:774])
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // one power-up state for both copies, then reset; the registers stay equal
  logic same_state;

  assign same_state = gold.phase == mutant.phase &&
                      gold.hold_valid == mutant.hold_valid &&
                      gold.unit_ready == mutant.unit_ready &&
                      gold.hold_data == mutant.hold_data &&
                      gold.write_row == mutant.write_row &&
                      gold.write_index == mutant.write_index &&
                      gold.credits == mutant.credits &&
                      gold.read_row == mutant.read_row &&
                      gold.read_block == mutant.read_block &&
                      gold.above_slot == mutant.above_slot &&
                      gold.second_slot == mutant.second_slot &&
                      gold.second_from_hold == mutant.second_from_hold &&
                      gold.row_update == mutant.row_update &&
                      gold.start_pending == mutant.start_pending &&
                      gold.row_first == mutant.row_first &&
                      gold.rows_left == mutant.rows_left &&
                      gold.block_slice_first == mutant.block_slice_first &&
                      gold.block_first_row == mutant.block_first_row &&
                      gold.block_last == mutant.block_last &&
                      gold.mem_ce == mutant.mem_ce &&
                      gold.mem_we == mutant.mem_we &&
                      gold.mem_addr == mutant.mem_addr &&
                      gold.read_bank == mutant.read_bank &&
                      gold.block_active == mutant.block_active &&
                      gold.ls_valid == mutant.ls_valid &&
                      gold.stage_first == mutant.stage_first &&
                      gold.stage_above == mutant.stage_above &&
                      gold.ls_first_unit == mutant.ls_first_unit &&
                      gold.ls_second_unit == mutant.ls_second_unit &&
                      gold.ls_above_unit == mutant.ls_above_unit &&
                      gold.ls_slice_first == mutant.ls_slice_first &&
                      gold.ls_first_row == mutant.ls_first_row &&
                      gold.ls_last == mutant.ls_last &&
                      gold.issue_age == mutant.issue_age &&
                      gold.busy == mutant.busy;

  always_comb begin
    if (!started) begin
      assume (reset);
      assume (same_state);
    end else begin
      assert (same_state);
    end
  end

  `SAME_MACRO(u_bank0_ram0, 0)
  `SAME_MACRO(u_bank0_ram1, 1)
  `SAME_MACRO(u_bank0_ram2, 2)
  `SAME_MACRO(u_bank0_ram3, 3)
  `SAME_MACRO(u_bank1_ram0, 4)
  `SAME_MACRO(u_bank1_ram1, 5)
  `SAME_MACRO(u_bank1_ram2, 6)
  `SAME_MACRO(u_bank1_ram3, 7)

`ifndef BIST_FREE
  // no block is in flight in the line store while a BIST run is active, from
  // the second cycle on, where the rule proofs hold it
  always_comb begin
    if (started) assume (!(bist_active && gold.block_active));
  end
`endif

`ifndef SCAN_FREE
  // The line store's own clock gates pass every edge while scan_en is high,
  // where the RTL has no scan path and the flops shift scan data instead, so
  // the proof holds scan_en low.
  always_comb begin
    assume (!scan_en);
  end
`endif

  // read side invariants, which make the proof inductive: each read of a
  // block follows an access to the bank that it selects
  logic [3:0] bank0_shared;
  logic [3:0] bank1_shared;

  assign bank0_shared = {u_bank0_ram3_shared, u_bank0_ram2_shared, u_bank0_ram1_shared, u_bank0_ram0_shared};
  assign bank1_shared = {u_bank1_ram3_shared, u_bank1_ram2_shared, u_bank1_ram1_shared, u_bank1_ram0_shared};

  always_comb begin
    if (started) begin
      if (gold.block_active) begin
        assert (gold.phase >= 3'd1 && gold.phase <= 3'd4);
        if (gold.phase == 3'd1 || gold.phase == 3'd2 || gold.phase == 3'd3 && !gold.second_from_hold) begin
          assert (gold.mem_ce != 2'b00);
        end
        if (gold.phase == 3'd2 || gold.phase == 3'd3 || gold.phase == 3'd4 && !gold.second_from_hold) begin
          assert (gold.read_bank ? bank1_shared == 4'hf : bank0_shared == 4'hf);
        end
      end
    end
  end

  always_comb begin
    if (started) begin
      assert (gold_outputs == mutant_outputs);
    end
  end

endmodule
