module rule_check (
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

  // outputs stay inside, so that only the logic behind the rules is kept
  logic        pix_ready;
  logic        enc_valid;
  logic [63:0] enc_data;
  logic        enc_last;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        reg_phase;
  logic        reg_irq;
  logic [11:0] scan_out;
  logic        tap_tdo;

  slice_encoder dut (.*);

  // strobes at the rate control
  logic reset;
  logic flat_valid;
  logic sizes_valid;
  logic pend_update;

  assign reset = dut.core_reset;
  assign flat_valid = dut.flat_valid;
  assign sizes_valid = dut.sizes_valid;
  assign pend_update = dut.pend_update;

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

`ifdef FLAT_SPACING
  logic [2:0] flat_gap;

  always_ff @(posedge clk) begin
    if (reset) begin
      flat_gap <= 3'd7;
    end else if (flat_valid) begin
      flat_gap <= 3'd0;
    end else if (flat_gap != 3'd7) begin
      flat_gap <= flat_gap + 3'd1;
    end
  end

  always_comb begin
    if (!reset && flat_valid) begin
      assert (flat_gap == 3'd7);
    end
  end
`endif

`ifdef SIZES_DELAY
  logic [`SIZES_DELAY-1:0] flat_history;

  always_ff @(posedge clk) begin
    flat_history <= reset ? '0 : {flat_history[`SIZES_DELAY-2:0], flat_valid};
  end

  always_comb begin
    if (!reset) begin
      assert (sizes_valid == flat_history[`SIZES_DELAY-1]);
    end
  end
`endif

`ifdef SLICE_START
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
      assert (!flat_valid && !sizes_valid);
    end
  end
`endif

`ifdef STORE_BUSY
  // the line store's block stages sit behind the data path gate, and each loads
  // only while store_busy, which is part of that gate's enable, is high
  always_comb begin
    if (dut.u_line_store.stage_first_enable || dut.u_line_store.stage_above_enable
        || dut.u_line_store.block_output_enable) begin
      assert (dut.store_busy);
    end
  end
`endif

`ifdef BIST_IDLE
  always_comb begin
    if (started) begin
      assert (!(dut.bist_active && dut.u_line_store.block_active));
    end
  end
`endif

endmodule
