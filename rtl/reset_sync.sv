module reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset,
  output logic reset_pending
);

  logic [1:0] release_stage;
  logic [1:0] assert_stage;

  // release stages
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // assertion stages
  always_ff @(posedge clk) begin
    assert_stage <= {assert_stage[0], ~release_stage[1]};
  end

  assign reset = assert_stage[1];

  // high from the fall of the reset port, through the release stages that it
  // clears at once, until the synchronized reset has ended
  assign reset_pending = ~release_stage[1] | assert_stage[0] | assert_stage[1];

endmodule
