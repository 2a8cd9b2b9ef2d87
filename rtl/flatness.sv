module flatness (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [23:0]  pend_flat_thresh,

  input  logic         blk_valid,
  input  logic [511:0] blk_pixels,
  input  logic [255:0] blk_above,
  input  logic         blk_slice_first,
  input  logic         blk_first_row,

  output logic         flat_valid,
  output logic         flat_flag,
  output logic         flat_slice_first
);

  function automatic logic [10:0] larger(input logic [10:0] a, input logic [10:0] b);
    return a > b ? a : b;
  endfunction

  function automatic logic [10:0] smaller(input logic [10:0] a, input logic [10:0] b);
    return a > b ? b : a;
  endfunction

  // unsigned keys, with the sign bit of Co and Cg inverted
  logic [10:0] key [3][24];

  // first stage, down to one block value and one above value
  logic [10:0] pair_high [3][12];
  logic [10:0] pair_low [3][12];
  logic [10:0] quad_high [3][6];
  logic [10:0] quad_low [3][6];
  logic [10:0] octet_high [3][3];
  logic [10:0] octet_low [3][3];
  logic [10:0] block_high [3];
  logic [10:0] block_low [3];
  logic [10:0] above_high [3];
  logic [10:0] above_low [3];
  logic        first_row;

  // second stage
  logic        stage_valid;
  logic [10:0] high [3];
  logic [10:0] low [3];
  logic [10:0] span [3];
  logic [2:0]  component_flat;
  logic [23:0] thresh;
  logic        threshold_enable;
  logic        clk_threshold;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      logic [31:0] pixel;
      pixel = i < 16 ? blk_pixels[32 * i +: 32] : blk_above[32 * (i - 16) +: 32];
      key[0][i] = {1'b0, pixel[31:22]};
      key[1][i] = {~pixel[21], pixel[20:11]};
      key[2][i] = {~pixel[10], pixel[9:0]};
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < 12; i++) begin
        pair_high[c][i] = larger(key[c][2 * i], key[c][2 * i + 1]);
        pair_low[c][i] = smaller(key[c][2 * i], key[c][2 * i + 1]);
      end
      for (int i = 0; i < 6; i++) begin
        quad_high[c][i] = larger(pair_high[c][2 * i], pair_high[c][2 * i + 1]);
        quad_low[c][i] = smaller(pair_low[c][2 * i], pair_low[c][2 * i + 1]);
      end
      for (int i = 0; i < 3; i++) begin
        octet_high[c][i] = larger(quad_high[c][2 * i], quad_high[c][2 * i + 1]);
        octet_low[c][i] = smaller(quad_low[c][2 * i], quad_low[c][2 * i + 1]);
      end
    end
  end

  // the block is held between strobes, so the first stage loads in every
  // cycle, and the flag below changes only when flat_valid rises
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      block_high[c] <= larger(octet_high[c][0], octet_high[c][1]);
      block_low[c] <= smaller(octet_low[c][0], octet_low[c][1]);
      above_high[c] <= octet_high[c][2];
      above_low[c] <= octet_low[c][2];
    end
    first_row <= blk_first_row;
  end

  // thresholds of the slice, taken with its first block
  assign threshold_enable = blk_valid & blk_slice_first;

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_threshold)
  );

  always_ff @(posedge clk_threshold) begin
    thresh <= pend_flat_thresh;
  end

  // second stage, without the line above in the first block row
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      high[c] = first_row ? block_high[c] : larger(block_high[c], above_high[c]);
      low[c] = first_row ? block_low[c] : smaller(block_low[c], above_low[c]);
      span[c] = high[c] - low[c];
      component_flat[c] = span[c] <= {3'b000, thresh[8 * c +: 8]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      flat_valid <= 1'b0;
    end else begin
      stage_valid <= blk_valid;
      flat_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    flat_flag <= &component_flat;
    if (stage_valid) begin
      flat_slice_first <= blk_slice_first;
    end
  end

endmodule
