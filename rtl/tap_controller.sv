module tap_controller #(
  parameter logic [3:0]  VERSION      = 4'h1,
  parameter logic [15:0] PART         = 16'h5345,
  parameter logic [10:0] MANUFACTURER = 11'h000
) (
  input  logic        tap_tck,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        tap_trst_n,
  input  logic        clk,
  output logic        test_mode,
  output logic        bist_inhibit,
  output logic        axi_inhibit,
  output logic        bist_request,
  output logic        bist_again,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [10:0] bist_fail_map
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  localparam logic [3:0] IDCODE      = 4'b0001;
  localparam logic [3:0] SCAN_CFG    = 4'b0010;
  localparam logic [3:0] BIST_RUN    = 4'b0011;
  localparam logic [3:0] BIST_STATUS = 4'b0100;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] dr_shifted;
  logic [31:0] dr_capture;
  logic [4:0]  dr_top;
  logic [2:0]  scan_cfg;
  logic        run_request;
  logic        run_again;
  logic        again_sync;
  logic        inhibit_sync;
  logic        done_sync;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      ir_shift <= 4'b0001;
      instruction <= IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tap_tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // data register capture and length
  always_comb begin
    dr_capture = '0;
    case (instruction)
      IDCODE: begin
        dr_capture = {VERSION, PART, MANUFACTURER, 1'b1};
        dr_top = 5'd31;
      end
      SCAN_CFG: begin
        dr_capture[2:0] = scan_cfg;
        dr_top = 5'd2;
      end
      BIST_RUN: begin
        dr_capture[0] = run_request;
        dr_top = 5'd0;
      end
      BIST_STATUS: begin
        dr_capture[0] = done_sync;
        dr_capture[1] = done_sync & bist_pass;
        dr_capture[12:2] = done_sync ? bist_fail_map : 11'd0;
        dr_top = 5'd12;
      end
      default: begin
        dr_top = 5'd0;
      end
    endcase
  end

  always_comb begin
    dr_shifted = {1'b0, dr_shift[31:1]};
    dr_shifted[dr_top] = tap_tdi;
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // test configuration
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      scan_cfg <= 3'b000;
    end else if (state == TEST_LOGIC_RESET) begin
      scan_cfg <= 3'b000;
    end else if (state == UPDATE_DR && instruction == SCAN_CFG) begin
      scan_cfg <= dr_shift[2:0];
    end
  end

  // run request
  // run_request rises at the first request and falls at a TAP reset, and
  // run_again toggles at each request while run_request is high. Each request
  // or reset thus changes one of them at the Update-DR edge itself, and the
  // BIST controller sees it without a later tck edge.
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      run_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      run_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == BIST_RUN && dr_shift[0]) begin
      run_request <= 1'b1;
    end
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      run_again <= 1'b0;
    end else if (state == UPDATE_DR && instruction == BIST_RUN && dr_shift[0] && run_request) begin
      run_again <= ~run_again;
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tap_tdo <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tap_tdo <= ir_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

  BUFx2_ASAP7_75t_R u_test_mode_buf (
    .A (scan_cfg[0]),
    .Y (test_mode)
  );

  // SCAN_CFG bit 2 is synchronized into clk_reg by the register block
  assign axi_inhibit = scan_cfg[2];

  // crossings to and from clk
  // A TAP reset clears run_request and SCAN_CFG bit 1 at once, and may also
  // toggle run_again. The request passes two stages and the other two three,
  // so the controller sees the request withdrawn no later than the inhibit
  // released or a toggle, and starts no run from a withdrawn request.
  synchronizer u_request_synchronizer (
    .clk (clk),
    .d   (run_request),
    .q   (bist_request)
  );

  synchronizer u_again_synchronizer (
    .clk (clk),
    .d   (run_again),
    .q   (again_sync)
  );

  synchronizer u_inhibit_synchronizer (
    .clk (clk),
    .d   (scan_cfg[1]),
    .q   (inhibit_sync)
  );

  always_ff @(posedge clk) begin
    bist_again <= again_sync;
    bist_inhibit <= inhibit_sync;
  end

  synchronizer u_done_synchronizer (
    .clk (tap_tck),
    .d   (bist_done),
    .q   (done_sync)
  );

endmodule
