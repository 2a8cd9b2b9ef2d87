module pixel_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         port_open,

  input  logic         pix_valid,
  output logic         pix_ready,
  // bits 63:61 are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  pix_data,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         cfg_enable,
  input  logic [10:0]  cfg_slice_rows,
  input  logic [14:0]  cfg_init_fullness,
  input  logic [23:0]  cfg_flat_thresh,
  input  logic         input_hold,

  output logic         unit_valid,
  input  logic         unit_ready,
  output logic [255:0] unit_data,
  output logic         unit_slice_start,

  output logic         pend_update,
  output logic [10:0]  pend_slice_rows,
  output logic [14:0]  pend_init_fullness,
  output logic [23:0]  pend_flat_thresh,
  output logic         slice_open,
  output logic [1:0]   event_dropped_pairs,
  output logic         event_start_error
);

  // A unit can wait up to 11 cycles for its line store write slot, depending on
  // how the row starts fall against the block period. Seven pairs hold that
  // wait at full rate without pix_ready falling.
  localparam int DEPTH = 7;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // port registers
  logic        port_valid;
  logic [60:0] port_data;

  // slice framing
  logic        pair_mark;
  logic        pair_start;
  logic        pair_drop;
  logic        pair_error;
  logic        pair_keep;
  logic [21:0] pairs_left;
  logic        slice_open_next;
  logic        last_pair_next;
  logic        dropped_pair;
  logic        start_error;
  logic        pending_enable;
  logic        clk_pending;

  // converted pair
  logic [31:0] pixel_left;
  logic [31:0] pixel_right;

  // pair queue
  logic [63:0] queue_data [DEPTH];
  logic        queue_first [DEPTH];
  logic [POINTER_BITS-1:0] queue_write;
  logic [POINTER_BITS-1:0] queue_read;
  logic [COUNT_BITS-1:0]   queue_count;
  logic [COUNT_BITS-1:0]   queue_count_next;
  logic        queue_pop;
  logic [63:0] head_data;
  logic        head_first;

  // unit assembly
  logic [1:0]   pair_index;
  logic [191:0] assembly;
  logic         assembly_first;
  logic         unit_free;

  logic ready_next;
  logic ready_q;

  // port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= pix_valid & pix_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= pix_data[60:0];
  end

  // slice framing
  assign pair_mark = port_data[60];
  assign pair_start = port_valid & ~slice_open & pair_mark;
  assign pair_drop = port_valid & ~slice_open & ~pair_mark;
  assign pair_error = port_valid & slice_open & pair_mark;
  assign pair_keep = port_valid & (slice_open | pair_mark);

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_open <= 1'b0;
      pairs_left <= '0;
    end else if (pair_start) begin
      slice_open <= 1'b1;
      pairs_left <= {cfg_slice_rows, 11'h7ff};
    end else if (pair_keep) begin
      slice_open <= pairs_left != 22'd1;
      pairs_left <= pairs_left - 22'd1;
    end
  end

  assign slice_open_next = pair_start | (slice_open & ~(pair_keep & pairs_left == 22'd1));
  assign last_pair_next = slice_open & (pair_keep ? pairs_left == 22'd2 : pairs_left == 22'd1);

  // pending configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      pend_update <= 1'b0;
    end else begin
      pend_update <= pair_start;
    end
  end

  assign pending_enable = reset | pair_start;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_pending)
  );

  always_ff @(posedge clk_pending) begin
    if (reset) begin
      pend_slice_rows <= '0;
      pend_init_fullness <= '0;
      pend_flat_thresh <= '0;
    end else begin
      pend_slice_rows <= cfg_slice_rows;
      pend_init_fullness <= cfg_init_fullness;
      pend_flat_thresh <= cfg_flat_thresh;
    end
  end

  // events over two cycles
  // dropped pairs are summed, not merged, because one clk_reg cycle can hold two
  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_pair <= 1'b0;
      start_error <= 1'b0;
      event_dropped_pairs <= 2'd0;
      event_start_error <= 1'b0;
    end else begin
      dropped_pair <= pair_drop;
      start_error <= pair_error;
      event_dropped_pairs <= 2'(pair_drop) + 2'(dropped_pair);
      event_start_error <= pair_error | start_error;
    end
  end

  // colour conversion
  ycocg_converter u_convert_left (
    .rgb   (port_data[29:0]),
    .ycocg (pixel_left)
  );

  ycocg_converter u_convert_right (
    .rgb   (port_data[59:30]),
    .ycocg (pixel_right)
  );

  // pair queue
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (pair_keep) begin
        queue_write <= queue_write == POINTER_BITS'(DEPTH - 1) ? '0 : queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read == POINTER_BITS'(DEPTH - 1) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pair_keep && queue_write == POINTER_BITS'(i)) begin
        queue_data[i] <= {pixel_right, pixel_left};
        queue_first[i] <= pair_start;
      end
    end
  end

  assign queue_count_next = queue_count + COUNT_BITS'(pair_keep) - COUNT_BITS'(queue_pop);

  always_comb begin
    head_data = queue_data[0];
    head_first = queue_first[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (queue_read == POINTER_BITS'(i)) begin
        head_data = queue_data[i];
        head_first = queue_first[i];
      end
    end
  end

  // unit assembly
  assign unit_free = ~unit_valid | unit_ready;
  assign queue_pop = queue_count != '0 & (pair_index != 2'd3 | unit_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_index <= '0;
    end else if (queue_pop) begin
      pair_index <= pair_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      case (pair_index)
        2'd0: begin
          assembly[63:0] <= head_data;
          assembly_first <= head_first;
        end
        2'd1: assembly[127:64] <= head_data;
        2'd2: assembly[191:128] <= head_data;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      unit_valid <= 1'b0;
    end else if (queue_pop && pair_index == 2'd3) begin
      unit_valid <= 1'b1;
    end else if (unit_ready) begin
      unit_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop && pair_index == 2'd3) begin
      unit_data <= {head_data, assembly};
      unit_slice_start <= assembly_first;
    end
  end

  // ready for the next cycle
  // a pair may be accepted in this cycle while the decision is made, so the
  // queue keeps room for two more and the last pair of a slice is counted early
  assign ready_next = ~input_hold
                    & (32'(queue_count_next) + 32'(pix_ready) <= DEPTH - 1)
                    & (cfg_enable | (slice_open_next & ~(last_pair_next & pix_ready)));

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // low from the fall of the reset port, before the reset reaches this unit
  assign pix_ready = ready_q & port_open;

endmodule
