module rate_control #(
  parameter int LANES = 5
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                pend_update,
  input  logic [14:0]         pend_init_fullness,

  input  logic                flat_valid,
  input  logic                flat_flag,
  input  logic                flat_slice_first,
  output logic [3:0]          win_start,

  input  logic                sizes_valid,
  input  logic [LANES*10-1:0] sizes,
  input  logic [LANES-1:0]    sizes_raw,
  input  logic [3:0]          sizes_start,
  input  logic                sizes_slice_first,
  input  logic                sizes_last,

  output logic                dec_valid,
  output logic [3:0]          dec_qp,
  output logic [2:0]          dec_lane,
  output logic                dec_raw,
  output logic                dec_flat,
  output logic [6:0]          dec_stuff,
  output logic                dec_last,
  output logic                loop_idle,

  input  logic                table_hold,
  input  logic                table_req,
  input  logic                table_we,
  input  logic [5:0]          table_addr,
  input  logic [27:0]         table_wdata,
  output logic                table_ack,
  output logic [27:0]         table_rdata,
  output logic                table_port_ready,

  output logic                event_raw_block,
  output logic                event_flat_block,
  output logic [14:0]         peak_fullness,
  input  logic                peak_clear,

  input  logic                bist_active,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [5:0]          bist_addr,
  input  logic                bist_invert,
  input  logic                bist_checker,
  input  logic                bist_clear,
  output logic                bist_fail
);

  localparam int HIGH_MARK = 31696;
  localparam logic [3:0] TOP_START = 4'(16 - LANES);
  localparam logic signed [5:0] HALF_WINDOW = 6'(LANES / 2);
  localparam logic signed [5:0] WINDOW_SPAN = 6'(LANES - 1);

  // loop steps 1 to 7 after the sizes arrive
  logic       in_loop;
  logic [2:0] step;
  logic       step1;
  logic       step2;
  logic       step3;
  logic       step4;
  logic       step5;
  logic       spare_step;

  assign step1 = in_loop & step == 3'd1;
  assign step2 = in_loop & step == 3'd2;
  assign step3 = in_loop & step == 3'd3;
  assign step4 = in_loop & step == 3'd4;
  assign step5 = in_loop & step == 3'd5;
  assign spare_step = in_loop ? step[2] & step[1] : ~sizes_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_loop <= 1'b0;
      step <= 3'd0;
    end else if (sizes_valid) begin
      in_loop <= 1'b1;
      step <= 3'd1;
    end else if (in_loop) begin
      in_loop <= step != 3'd7;
      step <= step + 3'd1;
    end
  end

  // flat flags of blocks waiting for their entry
  logic [1:0] queued;
  logic [1:0] queue_flat;
  logic [1:0] queue_first;
  logic       queue_slot;
  logic       head_in_loop;

  assign queue_slot = 1'(queued - 2'(step5));

  assign head_in_loop = in_loop & ~step[2] | step4 | step5;

  always_ff @(posedge clk) begin
    if (reset) begin
      queued <= 2'd0;
    end else begin
      queued <= queued + 2'(flat_valid) - 2'(step5);
    end
  end

  always_ff @(posedge clk) begin
    if (step5) begin
      queue_flat[0] <= queue_flat[1];
      queue_first[0] <= queue_first[1];
    end
    if (flat_valid) begin
      queue_flat[queue_slot] <= flat_flag;
      queue_first[queue_slot] <= flat_slice_first;
    end
  end

  assign loop_idle = ~in_loop & queued == 2'd0;

  // rate-table macro
  logic        init_wanted;
  logic        init_read;
  logic        init_return;
  logic        register_read;
  logic        access_wait;
  logic        table_ce;
  logic        table_write;
  logic [5:0]  table_address;
  logic [27:0] entry;
  logic [14:0] loop_fullness;
  logic        clk_table_read;

  assign init_read = init_wanted & ~step4;
  // no new access once the core reset is on its way, so a request that the
  // register block answers with SLVERR never reaches the table
  assign register_read = table_req & ~table_ack & ~table_hold & ~access_wait & table_port_ready & spare_step & ~init_read;
  assign table_ce = step4 | init_read | register_read;
  assign table_write = register_read & table_we;

  always_comb begin
    if (step4) begin
      table_address = loop_fullness[14:9];
    end else if (init_read) begin
      table_address = pend_init_fullness[14:9];
    end else begin
      table_address = table_addr;
    end
  end

  sram_64x28 u_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (table_ce),
    .we           (table_write),
    .addr         (table_address),
    .wdata        (table_wdata),
    .rdata        (entry),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      init_wanted <= 1'b0;
      init_return <= 1'b0;
      access_wait <= 1'b0;
      table_ack <= 1'b0;
      table_port_ready <= 1'b0;
    end else begin
      init_wanted <= pend_update | init_wanted & ~init_read;
      init_return <= init_read;
      access_wait <= register_read;
      if (access_wait) begin
        table_ack <= 1'b1;
      end else if (!table_req) begin
        table_ack <= 1'b0;
      end
      table_port_ready <= 1'b1;
    end
  end

  clock_gate u_table_read_gate (
    .clk         (clk),
    .enable      (access_wait),
    .test_enable (scan_en),
    .gated_clk   (clk_table_read)
  );

  always_ff @(posedge clk_table_read) begin
    table_rdata <= entry;
  end

  // entry decode: budget and both window starts
  logic [14:0]       decode_fullness;
  logic              above_mark;
  logic [9:0]        entry_budget;
  logic [3:0]        entry_flat_start;
  logic [3:0]        entry_coded_start;
  logic signed [5:0] coded_start;
  logic signed [5:0] span_limit;

  assign decode_fullness = init_return ? pend_init_fullness : loop_fullness;
  assign above_mark = decode_fullness > 15'(HIGH_MARK);
  assign span_limit = $signed({2'b00, entry[17:14]}) - WINDOW_SPAN;

  always_comb begin
    coded_start = $signed({2'b00, entry[25:22]}) - HALF_WINDOW;
    if (coded_start > span_limit) begin
      coded_start = span_limit;
    end
    if (coded_start < $signed({2'b00, entry[13:10]})) begin
      coded_start = $signed({2'b00, entry[13:10]});
    end
    if (coded_start < 6'sd0) begin
      coded_start = 6'sd0;
    end
    if (coded_start > $signed({2'b00, TOP_START})) begin
      coded_start = $signed({2'b00, TOP_START});
    end
  end

  always_comb begin
    if (above_mark) begin
      entry_budget = entry[9:0] > 10'd128 ? 10'd128 : entry[9:0];
      entry_flat_start = TOP_START;
      entry_coded_start = TOP_START;
    end else begin
      entry_budget = entry[9:0];
      entry_flat_start = entry[21:18] > TOP_START ? TOP_START : entry[21:18];
      entry_coded_start = coded_start[3:0];
    end
  end

  // state after the last two blocks and at the slice start
  logic [14:0] history_fullness;
  logic [9:0]  history_budget;
  logic [3:0]  history_flat_start [2];
  logic [3:0]  history_coded_start [2];
  logic [14:0] init_fullness;
  logic [9:0]  init_budget;
  logic [3:0]  init_flat_start;
  logic [3:0]  init_coded_start;
  logic        slice_start;
  logic        history_enable;
  logic        clk_init;
  logic        clk_history;

  clock_gate u_init_gate (
    .clk         (clk),
    .enable      (init_return),
    .test_enable (scan_en),
    .gated_clk   (clk_init)
  );

  always_ff @(posedge clk_init) begin
    init_fullness <= pend_init_fullness;
    init_budget <= entry_budget;
    init_flat_start <= entry_flat_start;
    init_coded_start <= entry_coded_start;
  end

  assign slice_start = sizes_valid & sizes_slice_first;
  assign history_enable = slice_start | step5;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_history)
  );

  always_ff @(posedge clk_history) begin
    if (slice_start) begin
      history_fullness <= init_fullness;
      history_budget <= init_budget;
    end else begin
      history_fullness <= loop_fullness;
      history_budget <= entry_budget;
    end
  end

  // the window starts keep their load enables: the older pair loads on a
  // condition of its own, and an array stays on one clock
  always_ff @(posedge clk) begin
    if (slice_start) begin
      history_flat_start[0] <= init_flat_start;
      history_coded_start[0] <= init_coded_start;
    end else if (step5) begin
      history_flat_start[0] <= entry_flat_start;
      history_coded_start[0] <= entry_coded_start;
      history_flat_start[1] <= history_flat_start[0];
      history_coded_start[1] <= history_coded_start[0];
    end
  end

  // window of the arriving block from the state two blocks older
  logic use_init;
  logic use_older;

  assign use_init = flat_slice_first | queued == 2'd1 & queue_first[0] & ~head_in_loop;
  assign use_older = queued == 2'd0;

  always_ff @(posedge clk) begin
    if (flat_valid) begin
      if (use_init) begin
        win_start <= flat_flag ? init_flat_start : init_coded_start;
      end else if (use_older) begin
        win_start <= flat_flag ? history_flat_start[1] : history_coded_start[1];
      end else begin
        win_start <= flat_flag ? history_flat_start[0] : history_coded_start[0];
      end
    end
  end

  // step 0: compare every lane with the budget
  logic [9:0]       budget;
  logic [LANES-1:0] lane_fits;

  assign budget = sizes_slice_first ? init_budget : history_budget;

  always_ff @(posedge clk) begin
    if (sizes_valid) begin
      for (int i = 0; i < LANES; i++) begin
        lane_fits[i] <= sizes[10*i +: 10] <= budget;
      end
    end
  end

  // step 1: lane choice
  logic [2:0] lane;
  logic [7:0] raw_flags;
  logic [2:0] chosen_lane;
  logic [9:0] chosen_size;
  logic       chosen_raw;
  logic       clk_chosen;

  always_comb begin
    lane = 3'(LANES - 1);
    for (int i = LANES - 2; i >= 0; i--) begin
      if (lane_fits[i]) begin
        lane = 3'(i);
      end
    end
  end

  assign raw_flags = 8'(sizes_raw);

  clock_gate u_chosen_gate (
    .clk         (clk),
    .enable      (step1),
    .test_enable (scan_en),
    .gated_clk   (clk_chosen)
  );

  always_ff @(posedge clk_chosen) begin
    chosen_lane <= lane;
    chosen_size <= sizes[10*lane +: 10];
    chosen_raw <= raw_flags[lane];
  end

  // step 2: fullness, stuffing and the decision
  logic signed [16:0] balance;
  logic [14:0]        next_fullness;
  logic               clk_decision;

  assign balance = $signed({2'b00, history_fullness}) + $signed({7'd0, chosen_size}) - 17'sd128;

  always_comb begin
    if (balance < 17'sd0) begin
      next_fullness = 15'd0;
    end else if (balance > 17'sd32767) begin
      next_fullness = 15'h7fff;
    end else begin
      next_fullness = balance[14:0];
    end
  end

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (step2),
    .test_enable (scan_en),
    .gated_clk   (clk_decision)
  );

  always_ff @(posedge clk_decision) begin
    loop_fullness <= next_fullness;
    dec_qp <= sizes_start + 4'(chosen_lane);
    dec_lane <= chosen_lane;
    dec_raw <= chosen_raw;
    dec_flat <= queue_flat[0];
    dec_stuff <= balance < 17'sd0 ? 7'(-balance) : 7'd0;
    dec_last <= sizes_last;
  end

  // decision strobe and statistics
  logic raw_second;
  logic flat_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
      raw_second <= 1'b0;
      flat_second <= 1'b0;
      event_raw_block <= 1'b0;
      event_flat_block <= 1'b0;
      peak_fullness <= 15'd0;
    end else begin
      dec_valid <= step2;
      raw_second <= step2 & chosen_raw;
      flat_second <= step2 & queue_flat[0];
      event_raw_block <= step2 & chosen_raw | raw_second;
      event_flat_block <= step2 & queue_flat[0] | flat_second;
      // the clear comes from clk_reg and is seen at both clk edges of its cycle,
      // so it wins over an update in either of them
      if (peak_clear) begin
        peak_fullness <= 15'd0;
      end else if (step3 && loop_fullness > peak_fullness) begin
        peak_fullness <= loop_fullness;
      end
    end
  end

endmodule
