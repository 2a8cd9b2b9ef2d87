module edge_tb;

  localparam realtime CLK_PERIOD = 1ns;
  localparam longint CYCLE_LIMIT = 20000;

  // register map
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CONTROL_ADDR = 12'h004;
  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h01C;
  localparam logic [11:0] DROPPED_PAIRS_ADDR = 12'h02C;
  localparam logic [11:0] PEAK_FULLNESS_ADDR = 12'h030;
  localparam logic [11:0] RATE_TABLE_ADDR = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h534C_0001;
  localparam logic [1:0] OKAY = 2'b00;

  // budget 1023, QP 0 to 15, centre and flat QP 0, so noise raises the fullness at every block
  localparam logic [31:0] TABLE_ENTRY = 32'h0003_C3FF;

  // rst_n is released at this reg_phase before each slice, which puts the
  // recording of every block on a clk_reg edge
  localparam logic RELEASE_PHASE = 1'b1;
  localparam int TARGET_BLOCK = 2;
  localparam logic [63:0] NOISE_SEED = 64'h9E37_79B9_7F4A_7C15;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        reg_rst_n;
  logic        pix_valid;
  logic        pix_ready;
  logic [63:0] pix_data;
  logic        enc_valid;
  logic        enc_ready;
  logic [63:0] enc_data;
  logic        enc_last;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        reg_phase;
  logic        reg_irq;
  logic [11:0] scan_out;
  logic        tap_tdo;
  logic        tap_trst_n;

  slice_encoder dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .enc_valid     (enc_valid),
    .enc_ready     (enc_ready),
    .enc_data      (enc_data),
    .enc_last      (enc_last),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'b000),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'b000),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .reg_phase     (reg_phase),
    .reg_irq       (reg_irq),
    .scan_en       (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out),
    .tap_tck       (1'b0),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       (tap_tdo),
    .tap_trst_n    (tap_trst_n)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // edge counts, read only at falling edges of clk
  longint cycle = 0;
  longint reg_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == CYCLE_LIMIT) begin
      $fatal(1, "FAIL watchdog: no end after %0d cycles", CYCLE_LIMIT);
    end
  end

  always @(posedge dut.clk_reg) begin
    reg_edges <= reg_edges + 1;
  end

  int failures = 0;

  task automatic fail(input string text);
    $error("%s", text);
    failures++;
  endtask

  // block recordings in PEAK_FULLNESS, each with the clk edge that makes it
  typedef struct {
    longint      edge_number;
    logic [14:0] previous;
    logic [14:0] value;
  } recording_t;

  recording_t recordings[$];

  always @(negedge clk) begin
    if (!dut.core_reset && !dut.peak_clear && dut.u_rate_control.step3
        && dut.u_rate_control.loop_fullness > dut.peak_fullness) begin
      recordings.push_back('{cycle + 1, dut.peak_fullness, dut.u_rate_control.loop_fullness});
    end
  end

  // AXI4-Lite master
  // inputs change at falling edges of clk, and a handshake counts only at a
  // clk_reg edge, which reg_phase marks for the rising edge ahead
  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output longint sampled);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (!(s_axi_arready && reg_phase)) @(negedge clk);
    @(negedge clk);
    s_axi_arvalid = 1'b0;

    while (!s_axi_rvalid) @(negedge clk);
    data = s_axi_rdata;
    sampled = cycle;
    if (s_axi_rresp != OKAY) fail($sformatf("FAIL setup: read of 0x%03h answered %b", address, s_axi_rresp));
    while (s_axi_rvalid) @(negedge clk);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    bit address_now;
    bit data_now;

    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    while (!(address_taken && data_taken)) begin
      address_now = s_axi_awvalid && s_axi_awready && reg_phase;
      data_now = s_axi_wvalid && s_axi_wready && reg_phase;
      @(negedge clk);
      if (address_now) begin
        s_axi_awvalid = 1'b0;
        address_taken = 1'b1;
      end
      if (data_now) begin
        s_axi_wvalid = 1'b0;
        data_taken = 1'b1;
      end
    end

    while (!s_axi_bvalid) @(negedge clk);
    if (s_axi_bresp != OKAY) fail($sformatf("FAIL setup: write of 0x%03h answered %b", address, s_axi_bresp));
    while (s_axi_bvalid) @(negedge clk);
  endtask

  // pixel port
  task automatic send_pair(input logic mark, input logic [59:0] pixels);
    pix_data = {3'b000, mark, pixels};
    pix_valid = 1'b1;
    while (!pix_ready) @(negedge clk);
    @(negedge clk);
    pix_valid = 1'b0;
  endtask

  bit feeding;

  task automatic feed_slice();
    logic [63:0] noise;
    bit          first;

    noise = NOISE_SEED;
    first = 1'b1;
    while (feeding) begin
      noise ^= noise << 13;
      noise ^= noise >> 7;
      noise ^= noise << 17;
      send_pair(first, noise[59:0]);
      first = 1'b0;
    end
  endtask

  // core reset alone, released at a chosen reg_phase so that the data path
  // keeps the same timing against clk_reg in every slice
  task automatic restart_core(input logic phase);
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    while (reg_phase != phase) @(negedge clk);
    rst_n = 1'b1;
    while (!pix_ready) @(negedge clk);
  endtask

  // dropped pair, accepted at a clk edge that is or is not a clk_reg edge
  task automatic drop_pair(input logic on_reg_edge, output int count_edge, output int status_edge);
    longint      accept_edges;
    logic [31:0] count_before;
    bit          accepted_on_reg_edge;

    while (!(pix_ready && reg_phase == on_reg_edge)) @(negedge clk);
    count_before = dut.u_reg_block.dropped_pairs;
    if (dut.u_reg_block.irq_status[3]) fail("FAIL setup: pairs_dropped set before the drop");
    accept_edges = reg_edges;
    send_pair(1'b0, 60'h0);
    accepted_on_reg_edge = reg_edges != accept_edges;
    if (accepted_on_reg_edge != on_reg_edge) fail("FAIL setup: acceptance edge in the wrong clk_reg phase");
    accept_edges = reg_edges;

    count_edge = 0;
    status_edge = 0;
    while (reg_edges - accept_edges < 8) begin
      @(negedge clk);
      if (count_edge == 0 && dut.u_reg_block.dropped_pairs != count_before) begin
        count_edge = int'(reg_edges - accept_edges);
        if (dut.u_reg_block.dropped_pairs != count_before + 1) begin
          fail($sformatf("FAIL pairs_dropped: DROPPED_PAIRS went from %0d to %0d", count_before,
                         dut.u_reg_block.dropped_pairs));
        end
      end
      if (status_edge == 0 && dut.u_reg_block.irq_status[3]) begin
        status_edge = int'(reg_edges - accept_edges);
      end
    end
  endtask

  // read of PEAK_FULLNESS sampled on the clk_reg edge that records block
  // TARGET_BLOCK, or a number of clk_reg edges after it
  task automatic read_at_recording(input int later, output logic [31:0] data, output longint sampled,
                                   output recording_t recording);
    int     blocks;
    longint recording_edge;

    restart_core(RELEASE_PHASE);
    recordings.delete();
    feeding = 1'b1;
    fork
      feed_slice();
    join_none

    // the loop records a block 3 clk edges after its lane sizes arrive
    blocks = 0;
    while (blocks <= TARGET_BLOCK) begin
      @(negedge clk);
      if (dut.u_rate_control.sizes_valid) blocks++;
    end
    recording_edge = cycle + 4;
    @(negedge clk);
    repeat (2 * later) @(negedge clk);
    if (!(reg_phase && s_axi_arready)) fail("FAIL setup: the read can't start on the clk_reg edge wanted");
    read_register(PEAK_FULLNESS_ADDR, data, sampled);

    feeding = 1'b0;
    wait fork;

    if (sampled != recording_edge + 2 * later) begin
      fail($sformatf("FAIL setup: read sampled on edge %0d, wanted %0d", sampled, recording_edge + 2 * later));
    end
    recording = '{0, 15'd0, 15'd0};
    foreach (recordings[i]) begin
      if (recordings[i].edge_number == recording_edge) recording = recordings[i];
    end
    if (recording.edge_number == 0) fail($sformatf("FAIL setup: no block recorded on edge %0d", recording_edge));
  endtask

  logic [31:0] data;
  longint      sampled;
  recording_t  on_edge;
  recording_t  replayed;
  logic [31:0] read_on_edge;
  logic [31:0] read_later;
  longint      sampled_on_edge;
  longint      sampled_later;
  int          count_on;
  int          status_on;
  int          count_between;
  int          status_between;
  int          failures_before;

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    pix_valid = 1'b0;
    pix_data = '0;
    enc_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    feeding = 1'b0;

    // both resets, TAP held in reset for functional mode
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    read_register(ID_ADDR, data, sampled);
    if (data != ID_VALUE) fail($sformatf("FAIL setup: ID reads 0x%08h", data));

    for (int i = 0; i < 64; i++) begin
      write_register(RATE_TABLE_ADDR + 12'(4 * i), TABLE_ENTRY);
    end
    write_register(CONTROL_ADDR, 32'h1);

    // pairs_dropped
    failures_before = failures;
    drop_pair(1'b1, count_on, status_on);
    write_register(IRQ_STATUS_ADDR, 32'h8);
    drop_pair(1'b0, count_between, status_between);
    if (count_on != 2 || status_on != 2) begin
      fail($sformatf("FAIL pairs_dropped: pair accepted on a clk_reg edge counted on clk_reg edge %0d and bit set on edge %0d after it, expected 2",
                     count_on, status_on));
    end
    if (count_between != 3 || status_between != 3) begin
      fail($sformatf("FAIL pairs_dropped: pair accepted between clk_reg edges counted on clk_reg edge %0d and bit set on edge %0d after it, expected 3",
                     count_between, status_between));
    end
    read_register(DROPPED_PAIRS_ADDR, data, sampled);
    if (data != 32'd2) fail($sformatf("FAIL pairs_dropped: DROPPED_PAIRS reads %0d, expected 2", data));
    read_register(IRQ_STATUS_ADDR, data, sampled);
    if (data[3] != 1'b1) fail("FAIL pairs_dropped: IRQ_STATUS reads bit 3 as 0");
    if (failures == failures_before) begin
      $display("PASS pairs_dropped: DROPPED_PAIRS and IRQ_STATUS bit 3 change on clk_reg edge 2 after a pair accepted on a clk_reg edge, and on edge 3 after one accepted between clk_reg edges");
    end

    // PEAK_FULLNESS, the same slice twice
    failures_before = failures;
    read_at_recording(0, read_on_edge, sampled_on_edge, on_edge);
    read_at_recording(1, read_later, sampled_later, replayed);
    if (replayed.previous != on_edge.previous || replayed.value != on_edge.value) begin
      fail("FAIL setup: the replayed slice records other values");
    end
    if (on_edge.previous == on_edge.value) fail("FAIL setup: the block does not change PEAK_FULLNESS");
    if (read_on_edge != 32'(on_edge.previous)) begin
      fail($sformatf("FAIL peak_fullness: read sampled on the recording edge %0d returned 0x%04h, expected 0x%04h without the block",
                     sampled_on_edge, read_on_edge, on_edge.previous));
    end
    if (read_later != 32'(replayed.value)) begin
      fail($sformatf("FAIL peak_fullness: read sampled one clk_reg edge after the recording edge returned 0x%04h, expected 0x%04h with the block",
                     read_later, replayed.value));
    end
    if (failures == failures_before) begin
      $display("PASS peak_fullness: block %0d recorded on clk edge %0d, a read sampled on that edge returns 0x%04h without it, and in the same slice again (recorded on edge %0d) a read sampled one clk_reg edge later, on edge %0d, returns 0x%04h",
               TARGET_BLOCK, on_edge.edge_number, read_on_edge, replayed.edge_number, sampled_later, read_later);
    end

    if (failures != 0) $fatal(1, "FAIL edge_tb: %0d failed checks", failures);
    $display("edge_tb: 2 cases passed in %0d cycles", cycle);
    $finish;
  end

endmodule
