module reg_block (
  input  logic        clk_reg,
  input  logic        reg_reset,
  input  logic        core_reset_reg,
  input  logic        reg_port_open,
  input  logic        core_port_open,
  input  logic        core_reg_port_open,
  input  logic        axi_inhibit,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  // byte offsets and data bits above the widest register are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axi_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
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

  typedef enum logic [1:0] {
    ACCEPT      = 2'd0,
    TABLE       = 2'd1,
    READ_RESP   = 2'd2,
    WRITE_RESP  = 2'd3
  } state_t;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // word addresses
  localparam logic [9:0] ID_WORD            = 10'h000;
  localparam logic [9:0] CONTROL_WORD       = 10'h001;
  localparam logic [9:0] STATUS_WORD        = 10'h002;
  localparam logic [9:0] SLICE_ROWS_WORD    = 10'h003;
  localparam logic [9:0] INIT_FULLNESS_WORD = 10'h004;
  localparam logic [9:0] FLAT_THRESH_WORD   = 10'h005;
  localparam logic [9:0] IRQ_ENABLE_WORD    = 10'h006;
  localparam logic [9:0] IRQ_STATUS_WORD    = 10'h007;
  localparam logic [9:0] SLICE_COUNT_WORD   = 10'h008;
  localparam logic [9:0] RAW_BLOCKS_WORD    = 10'h009;
  localparam logic [9:0] FLAT_BLOCKS_WORD   = 10'h00A;
  localparam logic [9:0] DROPPED_PAIRS_WORD = 10'h00B;
  localparam logic [9:0] PEAK_WORD          = 10'h00C;

  localparam logic [31:0] ID_VALUE = 32'h534C_0001;

  state_t      state;
  state_t      state_next;

  logic        ar_full;
  logic [9:0]  ar_word;
  logic        aw_full;
  logic [9:0]  aw_word;
  logic        w_full;
  logic [27:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full_next;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ready_allowed;
  logic        axi_inhibit_sync;
  logic        core_open_seen;
  logic        ready_open;
  logic        arready_q;
  logic        awready_q;
  logic        wready_q;
  logic        rvalid_q;
  logic        bvalid_q;
  logic        irq_q;
  logic        read_done;
  logic        write_done;

  logic        event_slice_done_q;
  logic        event_start_error_q;
  logic [1:0]  event_dropped_pairs_q;
  logic        event_raw_block_q;
  logic        event_flat_block_q;

  logic [3:0]  irq_enable;
  logic [3:0]  irq_status;
  logic [31:0] slice_count;
  logic [31:0] raw_blocks;
  logic [31:0] flat_blocks;
  logic [31:0] dropped_pairs;

  logic        read_table;
  logic        table_blocked;
  logic        bist_active_status;
  logic        write_table;
  logic        read_known;
  logic [31:0] read_value;
  logic        write_known;
  logic        write_here;
  logic        table_write_allowed;
  logic        table_write_refused;
  logic        table_write_dropped;
  logic [3:0]  irq_clear;
  logic [3:0]  irq_set;

  // decode
  assign read_table = ar_word[9:6] == 4'h1;
  assign write_table = aw_word[9:6] == 4'h1;

  always_comb begin
    read_known = 1'b1;
    read_value = 32'd0;
    case (ar_word)
      ID_WORD:            read_value = ID_VALUE;
      CONTROL_WORD:       read_value[0] = cfg_enable;
      STATUS_WORD:        read_value[3:0] = {table_port_ready, bist_active_status, slice_open, core_stopped};
      SLICE_ROWS_WORD:    read_value[10:0] = cfg_slice_rows;
      INIT_FULLNESS_WORD: read_value[14:0] = cfg_init_fullness;
      FLAT_THRESH_WORD:   read_value[23:0] = cfg_flat_thresh;
      IRQ_ENABLE_WORD:    read_value[3:0] = irq_enable;
      IRQ_STATUS_WORD:    read_value[3:0] = irq_status;
      SLICE_COUNT_WORD:   read_value = slice_count;
      RAW_BLOCKS_WORD:    read_value = raw_blocks;
      FLAT_BLOCKS_WORD:   read_value = flat_blocks;
      DROPPED_PAIRS_WORD: read_value = dropped_pairs;
      PEAK_WORD:          read_value[14:0] = peak_fullness;
      default:            read_known = 1'b0;
    endcase
  end

  always_comb begin
    case (aw_word)
      ID_WORD, CONTROL_WORD, STATUS_WORD, SLICE_ROWS_WORD, INIT_FULLNESS_WORD, FLAT_THRESH_WORD, IRQ_ENABLE_WORD, IRQ_STATUS_WORD: write_known = 1'b1;
      SLICE_COUNT_WORD, RAW_BLOCKS_WORD, FLAT_BLOCKS_WORD, DROPPED_PAIRS_WORD, PEAK_WORD: write_known = 1'b1;
      default: write_known = 1'b0;
    endcase
  end

  // transaction order, read first
  assign read_done = s_axi_rvalid & s_axi_rready;
  assign write_done = s_axi_bvalid & s_axi_bready;
  assign write_here = state == ACCEPT && !ar_full && aw_full && w_full;
  // the table belongs to the memory test while it runs
  assign table_blocked = core_reset_reg | bist_active;
  assign table_write_allowed = core_stopped && w_strb == 4'hF && !table_blocked;
  assign table_write_refused = write_here && write_table && !table_write_allowed;
  assign table_write_dropped = state == TABLE && table_we && core_reset_reg && !(table_req && table_ack);

  always_comb begin
    state_next = state;
    case (state)
      ACCEPT: begin
        if (ar_full) begin
          state_next = (read_table && !table_blocked) ? TABLE : READ_RESP;
        end else if (aw_full && w_full) begin
          state_next = (write_table && table_write_allowed) ? TABLE : WRITE_RESP;
        end
      end
      TABLE: begin
        if (core_reset_reg || (table_req && table_ack)) begin
          state_next = table_we ? WRITE_RESP : READ_RESP;
        end
      end
      READ_RESP: begin
        if (read_done) begin
          state_next = ACCEPT;
        end
      end
      default: begin
        if (write_done) begin
          state_next = ACCEPT;
        end
      end
    endcase
  end

  assign ar_full_next = (ar_full & ~(state == READ_RESP && read_done)) | (s_axi_arvalid & s_axi_arready);
  assign aw_full_next = (aw_full & ~(state == WRITE_RESP && write_done)) | (s_axi_awvalid & s_axi_awready);
  assign w_full_next = (w_full & ~(state == WRITE_RESP && write_done)) | (s_axi_wvalid & s_axi_wready);
  assign ready_allowed = ~reg_reset & ~core_reset_reg & ~axi_inhibit_sync & table_port_ready & state_next == ACCEPT & ~ar_full_next;

  // SCAN_CFG bit 2 comes from the TAP
  synchronizer u_inhibit_synchronizer (
    .clk (clk_reg),
    .d   (axi_inhibit),
    .q   (axi_inhibit_sync)
  );

  // The ready and valid outputs are low from the fall of a reset port until
  // its reset has ended here: the ready outputs for either reset, since the
  // core's reset also closes the register port, and the valid outputs and the
  // interrupt for the register domain's reset. The core's own qualifier
  // changes on clk edges, so the ready outputs take it through a clk_reg flop
  // and open only on a clk_reg edge. core_reg_port_open closes them at the
  // fall of rst_n, before that flop has seen the reset.
  always_ff @(posedge clk_reg) begin
    core_open_seen <= core_port_open;
  end

  assign ready_open = reg_port_open & core_reg_port_open & core_open_seen;
  assign s_axi_arready = arready_q & ready_open;
  assign s_axi_awready = awready_q & ready_open;
  assign s_axi_wready = wready_q & ready_open;
  assign s_axi_rvalid = rvalid_q & reg_port_open;
  assign s_axi_bvalid = bvalid_q & reg_port_open;
  assign reg_irq = irq_q & reg_port_open;

  // the BIST controller sits at the far edge of the block, and its state
  // reaches the read data through a flop so the path fits one clk period in
  // capture mode
  always_ff @(posedge clk_reg) begin
    bist_active_status <= bist_active;
  end

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      state <= ACCEPT;
      ar_full <= 1'b0;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      arready_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
    end else begin
      state <= state_next;
      ar_full <= ar_full_next;
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      arready_q <= ready_allowed & ~aw_full_next & ~w_full_next;
      awready_q <= ready_allowed & ~aw_full_next;
      wready_q <= ready_allowed & ~w_full_next;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (s_axi_arvalid && s_axi_arready) begin
      ar_word <= s_axi_araddr[11:2];
    end
    if (s_axi_awvalid && s_axi_awready) begin
      aw_word <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_data <= s_axi_wdata[27:0];
      w_strb <= s_axi_wstrb;
    end
  end

  // responses
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      rvalid_q <= 1'b0;
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= OKAY;
      bvalid_q <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      if (read_done) begin
        rvalid_q <= 1'b0;
      end else if (state == ACCEPT && ar_full && !(read_table && !table_blocked)) begin
        rvalid_q <= 1'b1;
        s_axi_rdata <= read_value;
        s_axi_rresp <= read_known ? OKAY : SLVERR;
      end else if (state == TABLE && !table_we && table_req && table_ack) begin
        rvalid_q <= 1'b1;
        s_axi_rdata <= {4'd0, table_rdata};
        s_axi_rresp <= OKAY;
      end else if (state == TABLE && !table_we && core_reset_reg) begin
        rvalid_q <= 1'b1;
        s_axi_rdata <= 32'd0;
        s_axi_rresp <= SLVERR;
      end

      if (write_done) begin
        bvalid_q <= 1'b0;
      end else if (write_here && !(write_table && table_write_allowed)) begin
        bvalid_q <= 1'b1;
        s_axi_bresp <= write_known ? OKAY : SLVERR;
      end else if (state == TABLE && table_we && (core_reset_reg || (table_req && table_ack))) begin
        bvalid_q <= 1'b1;
        // an access that the core has done answers OKAY even if its reset follows
        s_axi_bresp <= (table_req && table_ack) ? OKAY : SLVERR;
      end
    end
  end

  // table port, four-phase
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      table_req <= 1'b0;
    end else if (state == TABLE && (core_reset_reg || table_ack)) begin
      table_req <= 1'b0;
    end else if (state == TABLE && !table_ack) begin
      table_req <= 1'b1;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (state == ACCEPT && ar_full) begin
      table_we <= 1'b0;
      table_addr <= ar_word[5:0];
    end else if (write_here) begin
      table_we <= 1'b1;
      table_addr <= aw_word[5:0];
      table_wdata <= w_data;
    end
  end

  // configuration
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      cfg_enable <= 1'b0;
      cfg_slice_rows <= 11'h7FF;
      cfg_init_fullness <= 15'h2000;
      cfg_flat_thresh <= 24'h020202;
      irq_enable <= 4'd0;
    end else if (write_here) begin
      case (aw_word)
        CONTROL_WORD: begin
          if (w_strb[0]) cfg_enable <= w_data[0];
        end
        SLICE_ROWS_WORD: begin
          if (w_strb[0]) cfg_slice_rows[7:0] <= w_data[7:0];
          if (w_strb[1]) cfg_slice_rows[10:8] <= w_data[10:8];
        end
        INIT_FULLNESS_WORD: begin
          if (w_strb[0]) cfg_init_fullness[7:0] <= w_data[7:0];
          if (w_strb[1]) cfg_init_fullness[14:8] <= w_data[14:8];
        end
        FLAT_THRESH_WORD: begin
          if (w_strb[0]) cfg_flat_thresh[7:0] <= w_data[7:0];
          if (w_strb[1]) cfg_flat_thresh[15:8] <= w_data[15:8];
          if (w_strb[2]) cfg_flat_thresh[23:16] <= w_data[23:16];
        end
        IRQ_ENABLE_WORD: begin
          if (w_strb[0]) irq_enable <= w_data[3:0];
        end
        default: ;
      endcase
    end
  end

  // Events are two clk cycles wide and are sampled here once each. The dropped
  // pairs come as a count over those two cycles.
  always_ff @(posedge clk_reg) begin
    event_slice_done_q <= event_slice_done;
    event_start_error_q <= event_start_error;
    event_dropped_pairs_q <= event_dropped_pairs;
    event_raw_block_q <= event_raw_block;
    event_flat_block_q <= event_flat_block;
  end

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      slice_count <= 32'd0;
      raw_blocks <= 32'd0;
      flat_blocks <= 32'd0;
      dropped_pairs <= 32'd0;
    end else begin
      slice_count <= slice_count + {31'd0, event_slice_done_q};
      raw_blocks <= raw_blocks + {31'd0, event_raw_block_q};
      flat_blocks <= flat_blocks + {31'd0, event_flat_block_q};
      dropped_pairs <= dropped_pairs + 32'(event_dropped_pairs_q);
    end
  end

  // any write to PEAK_FULLNESS clears it, whatever its data and strobes
  assign peak_clear = write_here && aw_word == PEAK_WORD;

  // interrupt status, set wins over clear
  assign irq_clear = (write_here && aw_word == IRQ_STATUS_WORD && w_strb[0]) ? w_data[3:0] : 4'd0;
  assign irq_set = {event_dropped_pairs_q != 2'd0, table_write_refused | table_write_dropped, event_start_error_q,
                    event_slice_done_q};

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      irq_status <= 4'd0;
      irq_q <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_q <= |(irq_status & irq_enable);
    end
  end

endmodule
