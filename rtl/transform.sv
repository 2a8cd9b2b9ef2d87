module transform (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         blk_valid,
  input  logic [511:0] blk_pixels,
  input  logic         blk_slice_first,
  input  logic         blk_last,

  output logic         coef_valid,
  output logic [719:0] coef_data,
  output logic [511:0] coef_pixels,
  output logic         coef_slice_first,
  output logic         coef_last
);

  // lifting butterfly with s = floor((a + b) / 2), the same value as b + ((a - b) >>> 1)
  function automatic logic signed [14:0] half_sum(input logic signed [14:0] a, input logic signed [14:0] b);
    return 15'((16'(a) + 16'(b)) >>> 1);
  endfunction

  function automatic logic signed [14:0] difference(input logic signed [14:0] a, input logic signed [14:0] b);
    return a - b;
  endfunction

  // per component and block row, each stage one bit wider than its input
  logic signed [10:0] row_in [3][2][8];
  logic signed [11:0] row_one [3][2][8];
  logic signed [12:0] row_two [3][2][8];
  logic signed [10:0] row_two_narrow [3][2][2];
  logic signed [11:0] row_two_middle [3][2][4];
  logic signed [12:0] row_two_wide [3][2][2];
  logic signed [14:0] row_two_q [3][2][8];
  logic signed [13:0] row_three [3][2][8];
  logic signed [14:0] column [3][16];

  logic [2:0] delay;
  logic       clk_row_two;
  logic       clk_coef_pixels;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 8; k++) begin
        logic [31:0] pixel;
        pixel = blk_pixels[32 * (8 * r + k) +: 32];
        row_in[0][r][k] = {1'b0, pixel[31:22]};
        row_in[1][r][k] = pixel[21:11];
        row_in[2][r][k] = pixel[10:0];
      end
    end
  end

  // row stages one and two
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int r = 0; r < 2; r++) begin
        for (int i = 0; i < 4; i++) begin
          row_one[c][r][i] = 12'(half_sum(15'(row_in[c][r][2 * i]), 15'(row_in[c][r][2 * i + 1])));
          row_one[c][r][4 + i] = 12'(difference(15'(row_in[c][r][2 * i]), 15'(row_in[c][r][2 * i + 1])));
        end
        for (int i = 0; i < 4; i++) begin
          row_two[c][r][i] = 13'(half_sum(15'(row_one[c][r][2 * i]), 15'(row_one[c][r][2 * i + 1])));
          row_two[c][r][4 + i] = 13'(difference(15'(row_one[c][r][2 * i]), 15'(row_one[c][r][2 * i + 1])));
        end
      end
    end
  end

  // loaded one cycle before the coefficients, which then need no enable,
  // and each value kept at the width that its range needs
  clock_gate u_row_two_gate (
    .clk         (clk),
    .enable      (delay[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_row_two)
  );

  always_ff @(posedge clk_row_two) begin
    for (int c = 0; c < 3; c++) begin
      for (int r = 0; r < 2; r++) begin
        row_two_narrow[c][r][0] <= 11'(row_two[c][r][0]);
        row_two_narrow[c][r][1] <= 11'(row_two[c][r][1]);
        for (int i = 0; i < 4; i++) begin
          row_two_middle[c][r][i] <= 12'(row_two[c][r][2 + i]);
        end
        row_two_wide[c][r][0] <= row_two[c][r][6];
        row_two_wide[c][r][1] <= row_two[c][r][7];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int r = 0; r < 2; r++) begin
        row_two_q[c][r][0] = 15'(row_two_narrow[c][r][0]);
        row_two_q[c][r][1] = 15'(row_two_narrow[c][r][1]);
        for (int i = 0; i < 4; i++) begin
          row_two_q[c][r][2 + i] = 15'(row_two_middle[c][r][i]);
        end
        row_two_q[c][r][6] = 15'(row_two_wide[c][r][0]);
        row_two_q[c][r][7] = 15'(row_two_wide[c][r][1]);
      end
    end
  end

  // row stage three and the column step
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int r = 0; r < 2; r++) begin
        for (int i = 0; i < 4; i++) begin
          row_three[c][r][i] = 14'(half_sum(row_two_q[c][r][2 * i], row_two_q[c][r][2 * i + 1]));
          row_three[c][r][4 + i] = 14'(difference(row_two_q[c][r][2 * i], row_two_q[c][r][2 * i + 1]));
        end
      end
      for (int k = 0; k < 8; k++) begin
        column[c][k] = half_sum(15'(row_three[c][0][k]), 15'(row_three[c][1][k]));
        column[c][8 + k] = difference(15'(row_three[c][0][k]), 15'(row_three[c][1][k]));
      end
    end
  end

  // coefficients four cycles after the block
  always_ff @(posedge clk) begin
    if (reset) begin
      delay <= '0;
      coef_valid <= 1'b0;
    end else begin
      delay <= {delay[1:0], blk_valid};
      coef_valid <= delay[2];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 16; k++) begin
        coef_data[15 * (16 * c + k) +: 15] <= column[c][k];
      end
    end
  end

  clock_gate u_coef_pixels_gate (
    .clk         (clk),
    .enable      (delay[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_coef_pixels)
  );

  always_ff @(posedge clk_coef_pixels) begin
    coef_pixels <= blk_pixels;
    coef_slice_first <= blk_slice_first;
    coef_last <= blk_last;
  end

endmodule
