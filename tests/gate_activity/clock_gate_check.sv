// Activity of every clock gate of the RTL under a bench run. Bound into each
// instance of clock_gate, it models the gate as the specification gives it: the
// gated clock passes a rising edge of its clock when the gate's enable, or the
// top's scan_en, was high while the clock was low. It compares the gate's output
// with that at every edge, so a gate whose test enable is not the top's scan_en,
// or that passes or stops an edge by itself, is reported.
module clock_gate_check (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  logic        latched = 1'bx;  // enable or scan_en, as the gate's latch holds it
  logic        expected = 1'bx; // the latch at the last rising edge
  logic        rose = 1'b0;     // the gated clock rose since that edge
  int unsigned checked = 0;
  int unsigned passed = 0;
  int unsigned stopped = 0;
  int unsigned wrong = 0;

  always @(clk or enable or slice_encoder_tb.scan_en)
    if (clk === 1'b0) latched = enable | slice_encoder_tb.scan_en;

  always @(posedge clk) expected = latched;

  always @(posedge gated_clk) rose = 1'b1;

  // judged at the end of the high phase, when the gated clock has settled
  always @(negedge clk) begin
    if (expected === 1'b0 || expected === 1'b1) begin
      checked++;
      if (expected) passed++; else stopped++;
      if (rose !== expected) begin
        wrong++;
        if (wrong <= 3)
          $error("gate check: %m gated clock %s at an edge where enable or scan_en was %b",
                 rose ? "rose" : "did not rise", expected);
      end
    end
    rose = 1'b0;
  end

  final $display("gate check: %m edges %0d passed %0d stopped %0d wrong %0d", checked, passed, stopped, wrong);

endmodule

bind clock_gate clock_gate_check u_gate_check (
  .clk       (clk),
  .enable    (enable),
  .gated_clk (gated_clk)
);
