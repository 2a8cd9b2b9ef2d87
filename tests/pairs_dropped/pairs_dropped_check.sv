module pairs_dropped_check (
  input  logic        clk_reg,
  input  logic        reg_reset,
  input  logic        core_reset_reg,
  input  logic        reg_port_open,
  input  logic        core_port_open,
  input  logic        core_reg_port_open,
  input  logic        axi_inhibit,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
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
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        reg_irq,
  output logic        cfg_enable,
  output logic [10:0] cfg_slice_rows,
  output logic [14:0] cfg_init_fullness,
  output logic [23:0] cfg_flat_thresh,
  input  logic        core_stopped,
  input  logic        slice_open,
  input  logic        bist_active,
  input  logic        table_port_ready,
  output logic        table_req,
  output logic        table_we,
  output logic [5:0]  table_addr,
  output logic [27:0] table_wdata,
  input  logic        table_ack,
  input  logic [27:0] table_rdata,
  input  logic        event_slice_done,
  input  logic        event_start_error,
  input  logic [1:0]  event_dropped_pairs,
  input  logic        event_raw_block,
  input  logic        event_flat_block,
  input  logic [14:0] peak_fullness,
  output logic        peak_clear
);

  localparam logic [9:0] IRQ_ENABLE_WORD = 10'h006;
  localparam logic [9:0] IRQ_STATUS_WORD = 10'h007;

  reg_block u_reg_block (.*);

  logic        past_valid = 1'b0;
  logic [31:0] dropped_pairs_last;

  always_ff @(posedge clk_reg) begin
    past_valid <= 1'b1;
    dropped_pairs_last <= u_reg_block.dropped_pairs;
  end

  // register writes as the block decodes them
  logic status_write;
  logic status_clear;
  logic enable_write;
  logic counted;

  assign status_write = u_reg_block.write_here && u_reg_block.aw_word == IRQ_STATUS_WORD;
  assign status_clear = status_write && u_reg_block.w_strb[0] && u_reg_block.w_data[3];
  assign enable_write = u_reg_block.write_here && u_reg_block.aw_word == IRQ_ENABLE_WORD && u_reg_block.w_strb[0];
  assign counted = u_reg_block.dropped_pairs != dropped_pairs_last;

  always_ff @(posedge clk_reg) begin
    if (past_valid) begin
      // set
      if (!$past(reg_reset) && counted) begin
        set_wins: assert (u_reg_block.irq_status[3]);
      end
      if (!$past(u_reg_block.irq_status[3]) && u_reg_block.irq_status[3]) begin
        set_only_on_count: assert (!$past(reg_reset) && counted);
      end

      // clear
      if ($past(status_clear) && !counted) begin
        clear_on_write: assert (!u_reg_block.irq_status[3]);
      end
      if (!$past(reg_reset) && $past(status_write) && !$past(status_clear) && !counted) begin
        kept_on_write: assert (u_reg_block.irq_status[3] == $past(u_reg_block.irq_status[3]));
      end

      // reset and enable
      if ($past(reg_reset)) begin
        status_reset: assert (!u_reg_block.irq_status[3]);
        enable_reset: assert (!u_reg_block.irq_enable[3]);
      end
      if (u_reg_block.irq_enable[3] != $past(u_reg_block.irq_enable[3])) begin
        enable_only_on_write: assert ($past(reg_reset) || $past(enable_write));
      end
      if (!$past(reg_reset) && $past(enable_write)) begin
        enable_loaded: assert (u_reg_block.irq_enable[3] == $past(u_reg_block.w_data[3]));
      end

      // interrupt output
      if (!$past(reg_reset)) begin
        irq_output: assert (reg_irq == (reg_port_open && |$past(u_reg_block.irq_status[3:0] & u_reg_block.irq_enable[3:0])));
      end
    end
  end

endmodule
