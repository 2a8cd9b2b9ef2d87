module rate_control_miter #(
  parameter int LANES = slice_encoder_pkg::QP_CANDIDATES
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                pend_update,
  input  logic [14:0]         pend_init_fullness,
  input  logic                flat_valid,
  input  logic                flat_flag,
  input  logic                flat_slice_first,
  input  logic                sizes_valid,
  input  logic [LANES*10-1:0] sizes,
  input  logic [LANES-1:0]    sizes_raw,
  input  logic [3:0]          sizes_start,
  input  logic                sizes_slice_first,
  input  logic                sizes_last,
  input  logic                table_hold,
  input  logic                table_req,
  input  logic                table_we,
  input  logic [5:0]          table_addr,
  input  logic [27:0]         table_wdata,
  input  logic                bist_active,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [5:0]          bist_addr,
  input  logic                bist_invert,
  input  logic                bist_checker,
  input  logic                bist_clear,
  input  logic [3:0]          sizes_delay,
  input  logic [27:0]         table_entry,
  input  logic                table_fail,
  input  logic                peak_clear
);

  localparam int OUTPUTS = 4 + 1 + 4 + 3 + 1 + 1 + 7 + 1 + 1 + 1 + 28 + 1 + 1 + 1 + 15 + 1;

  logic [OUTPUTS-1:0] gold_outputs;
  logic [OUTPUTS-1:0] mutant_outputs;

  rate_control #(
    .LANES (LANES)
  ) gold (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .pend_update        (pend_update),
    .pend_init_fullness (pend_init_fullness),
    .flat_valid         (flat_valid),
    .flat_flag          (flat_flag),
    .flat_slice_first   (flat_slice_first),
    .win_start          (gold_outputs[3:0]),
    .sizes_valid        (sizes_valid),
    .sizes              (sizes),
    .sizes_raw          (sizes_raw),
    .sizes_start        (sizes_start),
    .sizes_slice_first  (sizes_slice_first),
    .sizes_last         (sizes_last),
    .dec_valid          (gold_outputs[4]),
    .dec_qp             (gold_outputs[8:5]),
    .dec_lane           (gold_outputs[11:9]),
    .dec_raw            (gold_outputs[12]),
    .dec_flat           (gold_outputs[13]),
    .dec_stuff          (gold_outputs[20:14]),
    .dec_last           (gold_outputs[21]),
    .loop_idle          (gold_outputs[22]),
    .table_hold         (table_hold),
    .table_req          (table_req),
    .table_we           (table_we),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .table_ack          (gold_outputs[23]),
    .table_rdata        (gold_outputs[51:24]),
    .table_port_ready   (gold_outputs[52]),
    .event_raw_block    (gold_outputs[53]),
    .event_flat_block   (gold_outputs[54]),
    .peak_fullness      (gold_outputs[69:55]),
    .peak_clear         (peak_clear),
    .bist_active        (bist_active),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_invert        (bist_invert),
    .bist_checker       (bist_checker),
    .bist_clear         (bist_clear),
    .bist_fail          (gold_outputs[70])
  );

  rate_control_mutant #(
    .LANES (LANES)
  ) mutant (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .pend_update        (pend_update),
    .pend_init_fullness (pend_init_fullness),
    .flat_valid         (flat_valid),
    .flat_flag          (flat_flag),
    .flat_slice_first   (flat_slice_first),
    .win_start          (mutant_outputs[3:0]),
    .sizes_valid        (sizes_valid),
    .sizes              (sizes),
    .sizes_raw          (sizes_raw),
    .sizes_start        (sizes_start),
    .sizes_slice_first  (sizes_slice_first),
    .sizes_last         (sizes_last),
    .dec_valid          (mutant_outputs[4]),
    .dec_qp             (mutant_outputs[8:5]),
    .dec_lane           (mutant_outputs[11:9]),
    .dec_raw            (mutant_outputs[12]),
    .dec_flat           (mutant_outputs[13]),
    .dec_stuff          (mutant_outputs[20:14]),
    .dec_last           (mutant_outputs[21]),
    .loop_idle          (mutant_outputs[22]),
    .table_hold         (table_hold),
    .table_req          (table_req),
    .table_we           (table_we),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .table_ack          (mutant_outputs[23]),
    .table_rdata        (mutant_outputs[51:24]),
    .table_port_ready   (mutant_outputs[52]),
    .event_raw_block    (mutant_outputs[53]),
    .event_flat_block   (mutant_outputs[54]),
    .peak_fullness      (mutant_outputs[69:55]),
    .peak_clear         (peak_clear),
    .bist_active        (bist_active),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_invert        (bist_invert),
    .bist_checker       (bist_checker),
    .bist_clear         (bist_clear),
    .bist_fail          (mutant_outputs[70])
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // one power-up state for both copies, then reset
  always_comb begin
    if (!started) begin
      assume (reset);
      assume (gold.in_loop == mutant.in_loop && gold.step == mutant.step);
      assume (gold.queued == mutant.queued && gold.queue_flat == mutant.queue_flat);
      assume (gold.queue_first == mutant.queue_first);
      assume (gold.init_wanted == mutant.init_wanted && gold.init_return == mutant.init_return);
      assume (gold.access_wait == mutant.access_wait && gold.table_ack == mutant.table_ack);
      assume (gold.table_port_ready == mutant.table_port_ready && gold.table_rdata == mutant.table_rdata);
      assume (gold.init_fullness == mutant.init_fullness && gold.init_budget == mutant.init_budget);
      assume (gold.init_flat_start == mutant.init_flat_start);
      assume (gold.init_coded_start == mutant.init_coded_start);
      assume (gold.history_fullness == mutant.history_fullness);
      assume (gold.history_budget == mutant.history_budget);
      assume (gold.history_flat_start[0] == mutant.history_flat_start[0]);
      assume (gold.history_flat_start[1] == mutant.history_flat_start[1]);
      assume (gold.history_coded_start[0] == mutant.history_coded_start[0]);
      assume (gold.history_coded_start[1] == mutant.history_coded_start[1]);
      assume (gold.win_start == mutant.win_start && gold.lane_fits == mutant.lane_fits);
      assume (gold.chosen_lane == mutant.chosen_lane && gold.chosen_size == mutant.chosen_size);
      assume (gold.chosen_raw == mutant.chosen_raw && gold.loop_fullness == mutant.loop_fullness);
      assume (gold.dec_qp == mutant.dec_qp && gold.dec_lane == mutant.dec_lane);
      assume (gold.dec_raw == mutant.dec_raw && gold.dec_flat == mutant.dec_flat);
      assume (gold.dec_stuff == mutant.dec_stuff && gold.dec_last == mutant.dec_last);
      assume (gold.dec_valid == mutant.dec_valid && gold.raw_second == mutant.raw_second);
      assume (gold.flat_second == mutant.flat_second);
      assume (gold.event_raw_block == mutant.event_raw_block);
      assume (gold.event_flat_block == mutant.event_flat_block);
      assume (gold.peak_fullness == mutant.peak_fullness);
    end
  end

  // the table wrapper is a box that gives both copies the same free word and
  // fail flag; that holds for the real wrapper, whose outputs are registered,
  // as long as both copies drive it alike
  always_comb begin
    assert (gold.table_ce == mutant.table_ce);
    assert (gold.table_write == mutant.table_write);
    assert (gold.table_address == mutant.table_address);
  end

`ifndef SCAN_FREE
  // The unit's own clock gates pass every edge while scan_en is high, where the
  // RTL has no scan path and the flops shift scan data instead, so the proofs
  // hold scan_en low.
  always_comb begin
    assume (!scan_en);
  end
`endif

`ifdef BLOCK_TIMING
  // block strobes: at most one flat flag in 8 cycles, and the lane sizes of
  // each block a fixed number of cycles after its flat flag
  logic [3:0]  delay_held;
  logic [15:0] flat_history;
  logic [2:0]  flat_gap;

  always_ff @(posedge clk) begin
    delay_held <= sizes_delay;
    flat_history <= reset ? 16'd0 : {flat_history[14:0], flat_valid};
    if (reset) begin
      flat_gap <= 3'd7;
    end else if (flat_valid) begin
      flat_gap <= 3'd0;
    end else if (flat_gap != 3'd7) begin
      flat_gap <= flat_gap + 3'd1;
    end
  end

  always_comb begin
    assume (sizes_delay >= 4'd3 && sizes_delay <= 4'd9);
    if (started) begin
      assume (sizes_delay == delay_held);
    end
    if (!reset) begin
      assume (!flat_valid || flat_gap == 3'd7);
      assume (sizes_valid == flat_history[sizes_delay - 4'd1]);
    end
  end
`endif

`ifdef SLICE_START
  // after a reset no block reaches the loop before the entry at the pending
  // initial fullness has been read
  logic [1:0] start_phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_phase <= 2'd0;
    end else if (start_phase == 2'd0) begin
      start_phase <= pend_update ? 2'd1 : 2'd0;
    end else if (start_phase != 2'd3) begin
      start_phase <= start_phase + 2'd1;
    end
  end

  always_comb begin
    if (started && start_phase != 2'd3) begin
      assume (!flat_valid && !sizes_valid);
    end
  end
`endif

  always_comb begin
    if (started) begin
      assert (gold_outputs == mutant_outputs);
    end
  end

endmodule
