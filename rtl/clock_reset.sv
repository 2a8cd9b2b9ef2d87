module clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic clk_reg,
  output logic core_reset,
  output logic core_reset_early,
  output logic core_reset_reg,
  output logic reg_reset,
  output logic reg_phase,
  output logic core_port_open,
  output logic core_reg_port_open,
  output logic reg_port_open
);

  // The core reset lags its register-domain copy by four cycles, so the AXI4-Lite
  // ready outputs are already low when the core stops.
  localparam int CORE_RESET_DELAY = 4;

  logic                        both_resets_n;
  logic                        divider_hold;
  logic                        divider_clear_prev;
  logic                        divider_clear_done;
  logic                        divider_clear;
  logic                        divider_clear_next;
  logic                        divider_q;
  logic                        divider_next;
  logic                        clk_divided;
  logic [CORE_RESET_DELAY-1:0] core_reset_delay;
  logic                        core_reset_reg_q;
  logic                        reg_reset_n_held;
  logic                        reg_reset_sync;
  logic                        core_reset_pending;
  // the divider needs only its reset
  /* verilator lint_off UNUSEDSIGNAL */
  logic                        divider_reset_pending;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                        reg_reset_pending;
  logic                        core_reg_reset_pending;
  // the register-domain copy of the core reset serves only its qualifier
  /* verilator lint_off UNUSEDSIGNAL */
  logic                        core_reg_reset_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  // divider clearing chain
  assign both_resets_n = rst_n | reg_rst_n;

  reset_sync u_divider_reset_sync (
    .clk           (clk),
    .async_reset_n (both_resets_n),
    .reset         (divider_hold),
    .reset_pending (divider_reset_pending)
  );

  always_ff @(posedge clk) begin
    divider_clear_prev <= ~divider_hold;
    divider_clear_done <= divider_clear_prev;
  end

  assign divider_clear = divider_clear_prev & ~divider_clear_done;
  assign divider_clear_next = ~divider_hold & ~divider_clear_prev;

  // divider: divider_next is high in the clk cycle that ends with a rising
  // clk_reg edge
  assign divider_next = ~divider_clear & ~divider_q;

  always_ff @(posedge clk) begin
    divider_q <= divider_next;
  end

  // The divided clock is clk passed by a clock gate on every other cycle, so
  // that its edges are clk edges: a clk_reg register samples what the clk
  // registers held before the edge, in simulation as in the timed layout.
  // Its test input stays low, so that the gate never stands open under case
  // analysis; in test mode the mux passes clk itself.
  clock_gate u_reg_clock_gate (
    .clk         (clk),
    .enable      (divider_next),
    .test_enable (1'b0),
    .gated_clk   (clk_divided)
  );

  clock_mux u_clock_mux (
    .clk_func    (clk_divided),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (clk_reg)
  );

  // high in the clk cycle that ends with a rising clk_reg edge
  always_ff @(posedge clk) begin
    reg_phase <= ~test_mode & ~divider_next & ~divider_clear_next;
  end

  // core reset
  reset_sync u_core_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .reset         (core_reset_early),
    .reset_pending (core_reset_pending)
  );

  always_ff @(posedge clk) begin
    core_reset_delay <= {core_reset_delay[CORE_RESET_DELAY-2:0], core_reset_early};
  end

  always_ff @(posedge clk_reg) begin
    core_reset_reg_q <= core_reset_early;
  end

  // register reset, held until the divider is cleared
  assign reg_reset_n_held = reg_rst_n & divider_clear_done;

  reset_sync u_reg_reset_sync (
    .clk           (clk_reg),
    .async_reset_n (reg_reset_n_held),
    .reset         (reg_reset_sync),
    .reset_pending (reg_reset_pending)
  );

  // rst_n once more on clk_reg, for the register port's qualifier
  reset_sync u_core_reg_reset_sync (
    .clk           (clk_reg),
    .async_reset_n (rst_n),
    .reset         (core_reg_reset_unused),
    .reset_pending (core_reg_reset_pending)
  );

  // Port qualifiers: low from the fall of a reset port until the reset that
  // it starts has ended in the logic behind the port. The ready and valid
  // outputs are ANDed with them, so that no port takes a transfer between the
  // fall of its reset port and the synchronized reset, also after a pulse
  // shorter than a clock cycle. core_reg_port_open covers only the start of
  // a core reset on clk_reg, and the register block holds its ports closed
  // after it until it has seen core_port_open on a clk_reg edge.
  assign core_port_open = ~core_reset_pending & ~|core_reset_delay;
  assign core_reg_port_open = ~core_reg_reset_pending;
  assign reg_port_open = ~reg_reset_pending;

  // raw resets in test mode
  reset_mux u_core_reset_mux (
    .reset_port  (~rst_n),
    .reset_sync  (core_reset_delay[CORE_RESET_DELAY-1]),
    .select_test (test_mode),
    .reset_out   (core_reset)
  );

  reset_mux u_core_reset_reg_mux (
    .reset_port  (~rst_n),
    .reset_sync  (core_reset_reg_q),
    .select_test (test_mode),
    .reset_out   (core_reset_reg)
  );

  reset_mux u_reg_reset_mux (
    .reset_port  (~reg_rst_n),
    .reset_sync  (reg_reset_sync),
    .select_test (test_mode),
    .reset_out   (reg_reset)
  );

endmodule
