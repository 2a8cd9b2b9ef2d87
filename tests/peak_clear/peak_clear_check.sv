module peak_clear_check #(
  parameter int LANES = slice_encoder_pkg::QP_CANDIDATES
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                pend_update,
  input  logic [14:0]         pend_init_fullness,
  input  logic                flat_valid,
  input  logic                flat_flag,
  input  logic                flat_slice_first,
  output logic [3:0]          win_start,
  input  logic                sizes_valid,
  input  logic [LANES*10-1:0] sizes,
  input  logic [LANES-1:0]    sizes_raw,
  input  logic [3:0]          sizes_start,
  input  logic                sizes_slice_first,
  input  logic                sizes_last,
  output logic                dec_valid,
  output logic [3:0]          dec_qp,
  output logic [2:0]          dec_lane,
  output logic                dec_raw,
  output logic                dec_flat,
  output logic [6:0]          dec_stuff,
  output logic                dec_last,
  output logic                loop_idle,
  input  logic                table_hold,
  input  logic                table_req,
  input  logic                table_we,
  input  logic [5:0]          table_addr,
  input  logic [27:0]         table_wdata,
  output logic                table_ack,
  output logic [27:0]         table_rdata,
  output logic                table_port_ready,
  output logic                event_raw_block,
  output logic                event_flat_block,
  output logic [14:0]         peak_fullness,
  input  logic                peak_clear,
  input  logic                bist_active,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [5:0]          bist_addr,
  input  logic                bist_invert,
  input  logic                bist_checker,
  input  logic                bist_clear,
  output logic                bist_fail
);

  rate_control #(
    .LANES (LANES)
  ) u_rate_control (.*);

  logic past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  // a clear seen at an edge leaves 0, whatever update the loop had for that edge
  always_ff @(posedge clk) begin
    if (past_valid && $past(peak_clear) && !$past(reset)) begin
      assert (peak_fullness == 15'd0);
    end
  end

endmodule
