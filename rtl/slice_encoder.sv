module slice_encoder #(
  parameter int QP_CANDIDATES = slice_encoder_pkg::QP_CANDIDATES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,

  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [63:0] pix_data,

  output logic        enc_valid,
  input  logic        enc_ready,
  output logic [63:0] enc_data,
  output logic        enc_last,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        reg_phase,
  output logic        reg_irq,

  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,

  input  logic        tap_tck,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        tap_trst_n
);

  localparam int LANES = QP_CANDIDATES;

  // clocks and resets
  logic clk_reg;
  logic clk_datapath;
  logic clk_bist;
  logic core_reset;
  logic core_reset_early;
  logic core_reset_reg;
  logic reg_reset;
  logic core_port_open;
  logic core_reg_port_open;
  logic reg_port_open;
  logic test_mode;
  logic datapath_enable;
  logic bist_clock_enable;

  // configuration from the register block
  logic        cfg_enable;
  logic [10:0] cfg_slice_rows;
  logic [14:0] cfg_init_fullness;
  logic [23:0] cfg_flat_thresh;
  logic        axi_inhibit;

  // pending configuration of the next slice
  logic        pend_update;
  logic [10:0] pend_slice_rows;
  logic [14:0] pend_init_fullness;
  logic [23:0] pend_flat_thresh;

  // pixel units
  logic         unit_valid;
  logic         unit_ready;
  logic [255:0] unit_data;
  logic         unit_slice_start;
  logic         slice_open;
  logic         input_hold;
  logic [1:0]   event_dropped_pairs;
  logic         event_start_error;

  // blocks from the line store
  logic         ls_valid;
  logic [255:0] ls_first_unit;
  logic [255:0] ls_second_unit;
  logic [255:0] ls_above_unit;
  logic         ls_slice_first;
  logic         ls_first_row;
  logic         ls_last;
  logic         store_busy;
  logic         space_ok;

  // formed block
  logic         blk_valid;
  logic [511:0] blk_pixels;
  logic [255:0] blk_above;
  logic         blk_slice_first;
  logic         blk_first_row;
  logic         blk_last;

  // flat flag
  logic         flat_valid;
  logic         flat_flag;
  logic         flat_slice_first;

  // coefficients
  logic         coef_valid;
  logic [719:0] coef_data;
  logic [511:0] coef_pixels;
  logic         coef_slice_first;
  logic         coef_last;

  // window and lane sizes
  logic [3:0]          win_start;
  logic                sizes_valid;
  logic [LANES*10-1:0] sizes;
  logic [LANES-1:0]    sizes_raw;
  logic [3:0]          sizes_start;
  logic                sizes_slice_first;
  logic                sizes_last;

  // decision for the packer
  logic        dec_valid;
  logic [3:0]  dec_qp;
  logic [2:0]  dec_lane;
  logic        dec_raw;
  logic        dec_flat;
  logic [6:0]  dec_stuff;
  logic        dec_last;
  logic        loop_idle;

  // packed words
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;
  logic        packer_busy;

  // rate buffer to link output
  logic        fifo_read;
  logic        fifo_read_valid;
  logic [63:0] fifo_read_data;
  logic        fifo_read_last;
  logic        fifo_empty;
  logic        fifo_drained;
  logic        event_slice_done;

  // rate-table access from the register block
  logic        table_req;
  logic        table_we;
  logic [5:0]  table_addr;
  logic [27:0] table_wdata;
  logic        table_ack;
  logic [27:0] table_rdata;
  logic        table_port_ready;

  // statistics
  logic        event_raw_block;
  logic        event_flat_block;
  logic [14:0] peak_fullness;
  logic        peak_clear;

  // test
  logic        bist_active;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_table_ce;
  logic [5:0]  bist_table_addr;
  logic        bist_invert;
  logic        bist_checker;
  logic        bist_clear;
  logic [10:0] bist_fail;
  logic        bist_request;
  logic        bist_again;
  logic        bist_inhibit;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_pass;
  logic [10:0] bist_fail_map;
  logic        core_stopped;
  logic        enc_word_held;

  // stopped only once every word of the last slice has left the port
  assign core_stopped = ~cfg_enable & ~slice_open & ~store_busy & loop_idle & ~packer_busy & fifo_drained & ~enc_word_held;
  assign input_hold = bist_active;

  // clock gates of the data path and the test controller
  assign datapath_enable = slice_open | store_busy | packer_busy | core_reset;
  assign bist_clock_enable = bist_busy | core_reset;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_datapath)
  );

  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_bist)
  );

  clock_reset u_clock_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .clk_reg        (clk_reg),
    .core_reset     (core_reset),
    .core_reset_early (core_reset_early),
    .core_reset_reg (core_reset_reg),
    .reg_reset      (reg_reset),
    .reg_phase      (reg_phase),
    .core_port_open (core_port_open),
    .core_reg_port_open (core_reg_port_open),
    .reg_port_open  (reg_port_open)
  );

  pixel_input u_pixel_input (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .port_open          (core_port_open),
    .pix_valid          (pix_valid),
    .pix_ready          (pix_ready),
    .pix_data           (pix_data),
    .cfg_enable         (cfg_enable),
    .cfg_slice_rows     (cfg_slice_rows),
    .cfg_init_fullness  (cfg_init_fullness),
    .cfg_flat_thresh    (cfg_flat_thresh),
    .input_hold         (input_hold),
    .unit_valid         (unit_valid),
    .unit_ready         (unit_ready),
    .unit_data          (unit_data),
    .unit_slice_start   (unit_slice_start),
    .pend_update        (pend_update),
    .pend_slice_rows    (pend_slice_rows),
    .pend_init_fullness (pend_init_fullness),
    .pend_flat_thresh   (pend_flat_thresh),
    .slice_open         (slice_open),
    .event_dropped_pairs(event_dropped_pairs),
    .event_start_error  (event_start_error)
  );

  line_store u_line_store (
    .clk             (clk),
    .clk_datapath    (clk_datapath),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .unit_valid      (unit_valid),
    .unit_ready      (unit_ready),
    .unit_data       (unit_data),
    .unit_slice_start(unit_slice_start),
    .pend_slice_rows (pend_slice_rows),
    .space_ok        (space_ok),
    .issue_hold      (bist_active),
    .ls_valid        (ls_valid),
    .ls_first_unit   (ls_first_unit),
    .ls_second_unit  (ls_second_unit),
    .ls_above_unit   (ls_above_unit),
    .ls_slice_first  (ls_slice_first),
    .ls_first_row    (ls_first_row),
    .ls_last         (ls_last),
    .store_busy      (store_busy),
    .bist_active     (bist_active),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_invert     (bist_invert),
    .bist_checker    (bist_checker),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[7:0])
  );

  block_former u_block_former (
    .clk             (clk_datapath),
    .reset           (core_reset),
    .ls_valid        (ls_valid),
    .ls_first_unit   (ls_first_unit),
    .ls_second_unit  (ls_second_unit),
    .ls_above_unit   (ls_above_unit),
    .ls_slice_first  (ls_slice_first),
    .ls_first_row    (ls_first_row),
    .ls_last         (ls_last),
    .blk_valid       (blk_valid),
    .blk_pixels      (blk_pixels),
    .blk_above       (blk_above),
    .blk_slice_first (blk_slice_first),
    .blk_first_row   (blk_first_row),
    .blk_last        (blk_last)
  );

  flatness u_flatness (
    .clk              (clk_datapath),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .pend_flat_thresh (pend_flat_thresh),
    .blk_valid        (blk_valid),
    .blk_pixels       (blk_pixels),
    .blk_above        (blk_above),
    .blk_slice_first  (blk_slice_first),
    .blk_first_row    (blk_first_row),
    .flat_valid       (flat_valid),
    .flat_flag        (flat_flag),
    .flat_slice_first (flat_slice_first)
  );

  transform u_transform (
    .clk              (clk_datapath),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .blk_valid        (blk_valid),
    .blk_pixels       (blk_pixels),
    .blk_slice_first  (blk_slice_first),
    .blk_last         (blk_last),
    .coef_valid       (coef_valid),
    .coef_data        (coef_data),
    .coef_pixels      (coef_pixels),
    .coef_slice_first (coef_slice_first),
    .coef_last        (coef_last)
  );

  sizer #(
    .LANES (LANES)
  ) u_sizer (
    .clk               (clk_datapath),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .coef_valid        (coef_valid),
    .coef_data         (coef_data),
    .coef_slice_first  (coef_slice_first),
    .coef_last         (coef_last),
    .win_start         (win_start),
    .sizes_valid       (sizes_valid),
    .sizes             (sizes),
    .sizes_raw         (sizes_raw),
    .sizes_start       (sizes_start),
    .sizes_slice_first (sizes_slice_first),
    .sizes_last        (sizes_last)
  );

  rate_control #(
    .LANES (LANES)
  ) u_rate_control (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .pend_update        (pend_update),
    .pend_init_fullness (pend_init_fullness),
    .flat_valid         (flat_valid),
    .flat_flag          (flat_flag),
    .flat_slice_first   (flat_slice_first),
    .win_start          (win_start),
    .sizes_valid        (sizes_valid),
    .sizes              (sizes),
    .sizes_raw          (sizes_raw),
    .sizes_start        (sizes_start),
    .sizes_slice_first  (sizes_slice_first),
    .sizes_last         (sizes_last),
    .dec_valid          (dec_valid),
    .dec_qp             (dec_qp),
    .dec_lane           (dec_lane),
    .dec_raw            (dec_raw),
    .dec_flat           (dec_flat),
    .dec_stuff          (dec_stuff),
    .dec_last           (dec_last),
    .loop_idle          (loop_idle),
    .table_hold         (core_reset_early),
    .table_req          (table_req),
    .table_we           (table_we),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .table_ack          (table_ack),
    .table_rdata        (table_rdata),
    .table_port_ready   (table_port_ready),
    .event_raw_block    (event_raw_block),
    .event_flat_block   (event_flat_block),
    .peak_fullness      (peak_fullness),
    .peak_clear         (peak_clear),
    .bist_active        (bist_active),
    .bist_ce            (bist_table_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_table_addr),
    .bist_invert        (bist_invert),
    .bist_checker       (bist_checker),
    .bist_clear         (bist_clear),
    .bist_fail          (bist_fail[10])
  );

  packer u_packer (
    .clk         (clk_datapath),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .coef_valid  (coef_valid),
    .coef_data   (coef_data),
    .coef_pixels (coef_pixels),
    .dec_valid   (dec_valid),
    .dec_qp      (dec_qp),
    .dec_lane    (dec_lane),
    .dec_raw     (dec_raw),
    .dec_flat    (dec_flat),
    .dec_stuff   (dec_stuff),
    .dec_last    (dec_last),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_last   (word_last),
    .packer_busy (packer_busy)
  );

  rate_buffer u_rate_buffer (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_last       (word_last),
    .space_ok        (space_ok),
    .fifo_read       (fifo_read),
    .fifo_read_valid (fifo_read_valid),
    .fifo_read_data  (fifo_read_data),
    .fifo_read_last  (fifo_read_last),
    .fifo_empty      (fifo_empty),
    .fifo_drained    (fifo_drained),
    .bist_active     (bist_active),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_invert     (bist_invert),
    .bist_checker    (bist_checker),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[9:8])
  );

  link_output u_link_output (
    .clk              (clk),
    .reset            (core_reset),
    .port_open        (core_port_open),
    .fifo_read        (fifo_read),
    .fifo_read_valid  (fifo_read_valid),
    .fifo_read_data   (fifo_read_data),
    .fifo_read_last   (fifo_read_last),
    .fifo_empty       (fifo_empty),
    .enc_valid        (enc_valid),
    .word_held        (enc_word_held),
    .enc_ready        (enc_ready),
    .enc_data         (enc_data),
    .enc_last         (enc_last),
    .event_slice_done (event_slice_done)
  );

  reg_block u_reg_block (
    .clk_reg            (clk_reg),
    .reg_reset          (reg_reset),
    .core_reset_reg     (core_reset_reg),
    .reg_port_open      (reg_port_open),
    .core_port_open     (core_port_open),
    .core_reg_port_open (core_reg_port_open),
    .axi_inhibit        (axi_inhibit),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .reg_irq            (reg_irq),
    .cfg_enable         (cfg_enable),
    .cfg_slice_rows     (cfg_slice_rows),
    .cfg_init_fullness  (cfg_init_fullness),
    .cfg_flat_thresh    (cfg_flat_thresh),
    .core_stopped       (core_stopped),
    .slice_open         (slice_open),
    .bist_active        (bist_active),
    .table_port_ready   (table_port_ready),
    .table_req          (table_req),
    .table_we           (table_we),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .table_ack          (table_ack),
    .table_rdata        (table_rdata),
    .event_slice_done   (event_slice_done),
    .event_start_error  (event_start_error),
    .event_dropped_pairs(event_dropped_pairs),
    .event_raw_block    (event_raw_block),
    .event_flat_block   (event_flat_block),
    .peak_fullness      (peak_fullness),
    .peak_clear         (peak_clear)
  );

  tap_controller u_tap_controller (
    .tap_tck       (tap_tck),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .tap_trst_n    (tap_trst_n),
    .clk           (clk),
    .test_mode     (test_mode),
    .bist_inhibit  (bist_inhibit),
    .axi_inhibit   (axi_inhibit),
    .bist_request  (bist_request),
    .bist_again    (bist_again),
    .bist_done     (bist_done),
    .bist_pass     (bist_pass),
    .bist_fail_map (bist_fail_map)
  );

  mbist u_mbist (
    .clk             (clk_bist),
    .reset           (core_reset),
    .bist_request    (bist_request),
    .bist_again      (bist_again),
    .bist_inhibit    (bist_inhibit),
    .core_stopped    (core_stopped),
    .bist_busy       (bist_busy),
    .bist_active     (bist_active),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_table_ce   (bist_table_ce),
    .bist_table_addr (bist_table_addr),
    .bist_invert     (bist_invert),
    .bist_checker    (bist_checker),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail_map   (bist_fail_map)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
