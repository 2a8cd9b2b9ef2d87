// The proofs step every flop on one clock. A flop behind one of the RTL's clock
// gates is clocked by a net that the gate's cycle model drives with ENA | SE, so
// it becomes a flop of the proof's clock that loads only while that net is high,
// exactly on the edges that the gate passes.
module \$dff (CLK, D, Q);

  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;

  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire [WIDTH-1:0] next = CLK ? D : Q;

  \$ff #(
    .WIDTH (WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D (next),
    .Q (Q)
  );

endmodule
