// registers of the data path units, in both copies
`define SAME(path) (gold.path == mutant.path)

`define SAME_ARRAY(flag, path, count) \
  for (int i = 0; i < count; i++) begin \
    if (gold.path[i] != mutant.path[i]) flag = 1'b0; \
  end

module datapath_gate_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        pix_valid,
  input  logic [63:0] pix_data,
  input  logic        enc_ready,
  input  logic        s_axi_awvalid,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_rready,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  input  logic        tap_tck,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  input  logic        tap_trst_n
);

  slice_encoder gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .enc_ready     (enc_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .tap_tck       (tap_tck),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_trst_n    (tap_trst_n)
  );

  slice_encoder_mutant mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .enc_ready     (enc_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .tap_tck       (tap_tck),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_trst_n    (tap_trst_n)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // start from reset, with scan_en low as in every functional run
  always_comb begin
    if (!started) assume (gold.core_reset);
    assume (!scan_en);
  end

  // The mutant's data path takes an edge in every cycle, the RTL's only while
  // the gate is open. open_run counts the open cycles just before this one and
  // starts full, as both copies power up alike. A register that loads from
  // the units around the data path, from a clock-gated register or from a
  // register with a reset is equal in both copies after one shared edge, and
  // one that is j stages further after j + 1.
  logic       open;
  logic [3:0] open_run = 4'd15;

  assign open = gold.datapath_enable;

  always_ff @(posedge clk) begin
    if (!open) begin
      open_run <= 4'd0;
    end else if (open_run != 4'd15) begin
      open_run <= open_run + 4'd1;
    end
  end

  // The units around the mutant's data path are cut, so each of their nets
  // that the data path reads is tied to the same net of the RTL. This holds
  // as long as the data path gives them the same values, which is asserted
  // below.
  always_comb begin
    assume (mutant.core_reset == gold.core_reset);
    assume (mutant.slice_open == gold.slice_open);
    assume (mutant.store_busy == gold.store_busy);
    assume (mutant.pend_flat_thresh == gold.pend_flat_thresh);
    assume (mutant.ls_valid == gold.ls_valid);
    assume (mutant.ls_first_unit == gold.ls_first_unit);
    assume (mutant.ls_second_unit == gold.ls_second_unit);
    assume (mutant.ls_above_unit == gold.ls_above_unit);
    assume (mutant.ls_slice_first == gold.ls_slice_first);
    assume (mutant.ls_first_row == gold.ls_first_row);
    assume (mutant.ls_last == gold.ls_last);
    assume (mutant.win_start == gold.win_start);
    assume (mutant.dec_valid == gold.dec_valid);
    assume (mutant.dec_qp == gold.dec_qp);
    assume (mutant.dec_lane == gold.dec_lane);
    assume (mutant.dec_raw == gold.dec_raw);
    assume (mutant.dec_flat == gold.dec_flat);
    assume (mutant.dec_stuff == gold.dec_stuff);
    assume (mutant.dec_last == gold.dec_last);
  end

  // register groups of both copies: held are those with a reset, held by an
  // enable or behind a level-2 gate, the others load in every cycle and are
  // named by their depth
  logic same_held;
  logic same_first;
  logic same_second;
  logic same_third;
  logic same_leaves;
  logic same_merge;
  logic same_chunk;
  logic same_columns;
  logic known_columns;

`ifndef PACKER
  // block former, flatness, transform and sizer
  always_comb begin
    same_held = `SAME(u_block_former.blk_valid) &&
                `SAME(u_flatness.thresh) && `SAME(u_flatness.stage_valid) && `SAME(u_flatness.flat_valid) &&
                `SAME(u_flatness.flat_slice_first) &&
                `SAME(u_transform.delay) && `SAME(u_transform.coef_valid) && `SAME(u_transform.coef_pixels) &&
                `SAME(u_transform.coef_slice_first) && `SAME(u_transform.coef_last) &&
                `SAME(u_sizer.feeding) && `SAME(u_sizer.quarter_q) && `SAME(u_sizer.start) &&
                `SAME(u_sizer.slice_first) && `SAME(u_sizer.last) && `SAME(u_sizer.s1_valid) &&
                `SAME(u_sizer.s2_valid) && `SAME(u_sizer.s3_done) && `SAME(u_sizer.sizes_valid) &&
                `SAME(u_sizer.sizes) && `SAME(u_sizer.sizes_raw) && `SAME(u_sizer.sizes_start) &&
                `SAME(u_sizer.sizes_slice_first) && `SAME(u_sizer.sizes_last);
    for (int c = 0; c < 3; c++) begin
      for (int r = 0; r < 2; r++) begin
        for (int i = 0; i < 2; i++) begin
          if (gold.u_transform.row_two_narrow[c][r][i] != mutant.u_transform.row_two_narrow[c][r][i]) same_held = 1'b0;
          if (gold.u_transform.row_two_wide[c][r][i] != mutant.u_transform.row_two_wide[c][r][i]) same_held = 1'b0;
        end
        for (int i = 0; i < 4; i++) begin
          if (gold.u_transform.row_two_middle[c][r][i] != mutant.u_transform.row_two_middle[c][r][i]) same_held = 1'b0;
        end
      end
    end
    `SAME_ARRAY(same_held, u_sizer.total, slice_encoder_pkg::QP_CANDIDATES)

    same_first = `SAME(u_block_former.blk_pixels) && `SAME(u_block_former.blk_above) &&
                 `SAME(u_block_former.blk_slice_first) && `SAME(u_block_former.blk_first_row) &&
                 `SAME(u_block_former.blk_last) && `SAME(u_transform.coef_data) &&
                 `SAME(u_sizer.s1_first) && `SAME(u_sizer.s1_last);

    same_second = `SAME(u_flatness.first_row) && `SAME(u_sizer.s1_negative) &&
                  `SAME(u_sizer.s2_first) && `SAME(u_sizer.s2_last);
    `SAME_ARRAY(same_second, u_flatness.block_high, 3)
    `SAME_ARRAY(same_second, u_flatness.block_low, 3)
    `SAME_ARRAY(same_second, u_flatness.above_high, 3)
    `SAME_ARRAY(same_second, u_flatness.above_low, 3)
    `SAME_ARRAY(same_second, u_sizer.s1_length, 12)
    `SAME_ARRAY(same_second, u_sizer.s1_rest_length, 12)

    same_third = `SAME(u_flatness.flat_flag) && `SAME(u_sizer.s2_all_negative);
    `SAME_ARRAY(same_third, u_sizer.s2_top, 3)
    `SAME_ARRAY(same_third, u_sizer.s2_second, 3)
    `SAME_ARRAY(same_third, u_sizer.s2_top_rest, 3)
  end
`endif

`ifndef FRONT
  // packer
  logic        same_packer_held;
  logic        same_packer_words;
  logic        same_packer_first;
  logic [2:0]  same_early;
  logic [47:0] same_column;
  logic [47:0] same_column_top;

  for (genvar j = 0; j < 3; j++) begin : g_early
    always_comb begin
      same_early[j] = `SAME(u_packer.g_early[j].sparse);
      for (int g = 0; g < 3; g++) begin
        if (gold.u_packer.g_early[j].planes[g] != mutant.u_packer.g_early[j].planes[g]) same_early[j] = 1'b0;
        if (gold.u_packer.g_early[j].index[g] != mutant.u_packer.g_early[j].index[g]) same_early[j] = 1'b0;
      end
    end
  end

  // each shared edge moves the conveyor up two rows, and the top rows load
  // zeros or a frame that is equal in both copies
  for (genvar c = 0; c < 48; c++) begin : g_conveyor
    localparam int HEIGHT = 16 + 2 * (3 - c / 12);

    logic [HEIGHT-1:0] known;

    assign known = 2 * open_run >= HEIGHT ? '1 : ~(HEIGHT'('1) >> (2 * open_run));
    assign same_column[c] = `SAME(u_packer.g_column[c].column);
    assign same_column_top[c] = ((gold.u_packer.g_column[c].column ^ mutant.u_packer.g_column[c].column) & known) == '0;
  end

  always_comb begin
    same_packer_held = `SAME(u_packer.port_waiting) && `SAME(u_packer.slot_full) && `SAME(u_packer.slot_coef) &&
                       `SAME(u_packer.slot_pixels) && `SAME(u_packer.requant_active) &&
                       `SAME(u_packer.requant_next) && `SAME(u_packer.group_sparse) &&
                       `SAME(u_packer.block_header) && `SAME(u_packer.block_stuff) && `SAME(u_packer.block_raw) &&
                       `SAME(u_packer.block_last) && `SAME(u_packer.generating) && `SAME(u_packer.window) &&
                       `SAME(u_packer.read_valid) && `SAME(u_packer.merge_valid) && `SAME(u_packer.chunk_valid) &&
                       &same_early;
    `SAME_ARRAY(same_packer_held, u_packer.group_planes, 12)
    `SAME_ARRAY(same_packer_held, u_packer.group_index, 12)

    same_packer_words = `SAME(u_packer.pending) && `SAME(u_packer.pending_length) && `SAME(u_packer.flush) &&
                        `SAME(u_packer.write_pointer) && `SAME(u_packer.read_pointer) &&
                        `SAME(u_packer.queue_count) && `SAME(u_packer.word_valid) && `SAME(u_packer.word_data) &&
                        `SAME(u_packer.word_last);
    `SAME_ARRAY(same_packer_words, u_packer.queue_data, 8)
    `SAME_ARRAY(same_packer_words, u_packer.queue_last, 8)

    same_packer_first = `SAME(u_packer.read_window) && `SAME(u_packer.read_raw) &&
                        `SAME(u_packer.read_header) && `SAME(u_packer.read_stuff) && `SAME(u_packer.read_last);
    `SAME_ARRAY(same_packer_first, u_packer.read_width_a, 13)
    `SAME_ARRAY(same_packer_first, u_packer.read_width_b, 12)

    same_leaves = `SAME(u_packer.read_leaves);
    `SAME_ARRAY(same_leaves, u_packer.read_leaf_b, 12)

    same_merge = `SAME(u_packer.merge_window) && `SAME(u_packer.merge_stuff) && `SAME(u_packer.merge_last) &&
                 `SAME(u_packer.segment_a) && `SAME(u_packer.length_a) && `SAME(u_packer.segment_b) &&
                 `SAME(u_packer.length_b);

    same_chunk = `SAME(u_packer.chunk) && `SAME(u_packer.chunk_length) && `SAME(u_packer.chunk_flush);
    same_columns = &same_column;
    known_columns = &same_column_top;
  end
`endif

`ifdef PACKER
  // the block former, flatness, transform and sizer are proved alone (define
  // FRONT), which gives the packer of the mutant these inputs
  always_comb begin
    assume (mutant.coef_valid == gold.coef_valid);
    assume (mutant.coef_pixels == gold.coef_pixels);
    if (open_run != 4'd0) assume (mutant.coef_data == gold.coef_data);
  end
`endif

`ifdef WORDS
  // the packer up to its chunk stage is proved alone (define CORE), which
  // gives the word assembly of the mutant these inputs
  always_comb begin
    assume (mutant.u_packer.chunk_valid == gold.u_packer.chunk_valid);
    if (open_run >= 4'd14) begin
      assume (mutant.u_packer.chunk == gold.u_packer.chunk);
      assume (mutant.u_packer.chunk_length == gold.u_packer.chunk_length);
      assume (mutant.u_packer.chunk_flush == gold.u_packer.chunk_flush);
    end
  end
`endif

  // one power-up state for both copies
  logic same_start;

`ifdef WORDS
  assign same_start = same_packer_words;
`elsif CORE
  assign same_start = same_packer_held && same_packer_first && same_leaves && same_merge && same_chunk && same_columns;
`elsif PACKER
  assign same_start = same_packer_held && same_packer_words && same_packer_first && same_leaves && same_merge &&
                      same_chunk && same_columns;
`elsif FRONT
  assign same_start = same_held && same_first && same_second && same_third;
`else
  assign same_start = same_held && same_first && same_second && same_third &&
                      same_packer_held && same_packer_words && same_packer_first && same_leaves && same_merge &&
                      same_chunk && same_columns;
`endif

  always_comb begin
    if (!started) assume (same_start && open_run == 4'd15);
  end

`ifndef OUTPUTS_ONLY
  // blocks, timed from their issue by the line store
  logic [5:0] issue_age;
  logic [2:0] phase;

  assign issue_age = gold.u_line_store.issue_age;
  assign phase = gold.u_line_store.phase;

  always_comb begin
    if (started) begin
      if (gold.u_line_store.block_active) begin
        assert (phase >= 3'd1 && phase <= 3'd4);
        assert (issue_age == 6'd33 - 6'(phase));
        assert (open_run >= 4'(phase) - 4'd1);
      end
      if (issue_age != 6'd0) assert (gold.u_line_store.busy);
      if (gold.ls_valid) assert (issue_age >= 6'd28 && open_run >= 4'd4);
      if (gold.blk_valid) assert (issue_age >= 6'd27 && open_run >= 4'd5);
      if (gold.u_flatness.stage_valid || gold.u_transform.delay[0]) assert (issue_age >= 6'd26 && open_run >= 4'd6);
      if (gold.flat_valid || gold.u_transform.delay[1]) assert (issue_age >= 6'd25 && open_run >= 4'd7);
      if (gold.u_transform.delay[2]) assert (issue_age >= 6'd24 && open_run >= 4'd8);
      if (gold.coef_valid) assert (issue_age >= 6'd23 && open_run >= 4'd9);
      if (gold.u_sizer.feeding) begin
        assert (issue_age >= 6'd23 - 6'(gold.u_sizer.quarter_q));
        assert (open_run >= 4'd9 + 4'(gold.u_sizer.quarter_q));
      end
      if (gold.u_sizer.s1_valid) assert (issue_age >= 6'd19 && open_run >= 4'd10);
      if (gold.u_sizer.s2_valid) assert (issue_age >= 6'd18 && open_run >= 4'd11);
      if (gold.u_sizer.s3_done) assert (issue_age >= 6'd17 && open_run >= 4'd12);
      if (gold.sizes_valid) assert (issue_age >= 6'd16 && open_run >= 4'd13);
      if (gold.u_rate_control.in_loop) begin
        assert (issue_age >= 6'd16 - 6'(gold.u_rate_control.step));
        assert (open_run == 4'd15 || 5'(open_run) >= 5'd13 + 5'(gold.u_rate_control.step));
      end
      if (gold.dec_valid) assert (issue_age >= 6'd13 && open_run == 4'd15);
`ifndef FRONT
      if (gold.u_packer.port_waiting) assert (open_run != 4'd0);
      if (gold.u_packer.requant_active || gold.u_packer.generating || gold.u_packer.read_valid ||
          gold.u_packer.merge_valid || gold.u_packer.chunk_valid) begin
        assert (open_run == 4'd15);
      end
`endif
    end
  end

  // equal registers, which the first cycle assumes
  always_comb begin
`ifndef PACKER
    assert (same_held);
    if (open_run >= 4'd1) assert (same_first);
    if (open_run >= 4'd2) assert (same_second);
    if (open_run >= 4'd3) assert (same_third);
`endif
`ifndef FRONT
`ifndef WORDS
    assert (same_packer_held);
    if (open_run >= 4'd1) assert (same_packer_first);
    if (open_run >= 4'd12) assert (same_leaves);
    if (open_run >= 4'd13) assert (same_merge);
    if (open_run >= 4'd14) assert (same_chunk);
    assert (known_columns);
`endif
`ifndef CORE
    assert (same_packer_words);
`endif
`endif
  end
`endif

  // what the units around the data path read from it
  always_comb begin
    if (started) begin
`ifndef PACKER
      assert (mutant.flat_valid == gold.flat_valid);
      if (gold.flat_valid) begin
        assert (mutant.flat_flag == gold.flat_flag);
        assert (mutant.flat_slice_first == gold.flat_slice_first);
      end
      assert (mutant.sizes_valid == gold.sizes_valid);
      assert (mutant.sizes == gold.sizes);
      assert (mutant.sizes_raw == gold.sizes_raw);
      assert (mutant.sizes_start == gold.sizes_start);
      assert (mutant.sizes_slice_first == gold.sizes_slice_first);
      assert (mutant.sizes_last == gold.sizes_last);
`endif
`ifndef FRONT
`ifndef CORE
`ifndef WORDS
      assert (mutant.packer_busy == gold.packer_busy);
`endif
      assert (mutant.word_valid == gold.word_valid);
      assert (mutant.word_data == gold.word_data);
      assert (mutant.word_last == gold.word_last);
`endif
`endif
    end
  end

endmodule
