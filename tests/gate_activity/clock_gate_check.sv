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

  // A gate behind another one, such as the line store's block stages behind the
  // data path gate, sees an edge of its own clock only where the first gate
  // passes one. An enable that is high at an edge of the core clock where this
  // gate's own clock had none asks for a load that is lost.
  logic        own_enable = 1'bx; // the enable alone, as the latch holds it
  logic        asked = 1'bx;      // that at the last edge of the core clock
  logic        own_edge = 1'b0;   // the gate's own clock rose since that edge
  int unsigned lost = 0;

  always @(clk or enable)
    if (clk === 1'b0) own_enable = enable;

  always @(posedge slice_encoder_tb.clk) asked = own_enable;

  always @(posedge clk) own_edge = 1'b1;

  always @(negedge slice_encoder_tb.clk) begin
    if (asked === 1'b1 && !own_edge) begin
      lost++;
      if (lost <= 3)
        $error("gate check: %m enable high at an edge of the core clock that its own clock did not have");
    end
    own_edge = 1'b0;
  end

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

  final $display("gate check: %m edges %0d passed %0d stopped %0d wrong %0d lost %0d",
                 checked, passed, stopped, wrong, lost);

endmodule

bind clock_gate clock_gate_check u_gate_check (
  .clk       (clk),
  .enable    (enable),
  .gated_clk (gated_clk)
);
