module sizer #(
  parameter int LANES = 5
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                coef_valid,
  input  logic [719:0]        coef_data,
  input  logic                coef_slice_first,
  input  logic                coef_last,
  input  logic [3:0]          win_start,

  output logic                sizes_valid,
  output logic [LANES*10-1:0] sizes,
  output logic [LANES-1:0]    sizes_raw,
  output logic [3:0]          sizes_start,
  output logic                sizes_slice_first,
  output logic                sizes_last
);

  localparam int RAW_SIZE = 485;

  function automatic logic [3:0] bit_length(input logic [14:0] value);
    bit_length = 4'd0;
    for (int b = 0; b < 15; b++) begin
      if (value[b]) begin
        bit_length = 4'(b + 1);
      end
    end
  endfunction

  function automatic logic [14:0] without_leading_one(input logic [14:0] value);
    logic [14:0] smear;
    smear[14] = value[14];
    for (int b = 13; b >= 0; b--) begin
      smear[b] = smear[b+1] | value[b];
    end
    without_leading_one = value & {1'b0, smear[14:1]};
  endfunction

  // block state
  logic       feeding;
  logic [1:0] quarter_q;
  logic [1:0] quarter;
  logic [3:0] start;
  logic       slice_first;
  logic       last;

  assign quarter = coef_valid ? 2'd0 : quarter_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      feeding <= 1'b0;
      quarter_q <= 2'd0;
    end else if (coef_valid) begin
      feeding <= 1'b1;
      quarter_q <= 2'd1;
    end else if (feeding) begin
      feeding <= quarter_q != 2'd3;
      quarter_q <= quarter_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_valid) begin
      start <= win_start;
      slice_first <= coef_slice_first;
      last <= coef_last;
    end
  end

  // stage 1: magnitude and bit lengths of 12 coefficients
  logic [179:0] quarter_data;
  logic         s1_valid;
  logic         s1_first;
  logic         s1_last;
  logic [3:0]   s1_length [12];
  logic [3:0]   s1_rest_length [12];
  logic [11:0]  s1_negative;

  assign quarter_data = coef_data[180*quarter +: 180];

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= coef_valid | feeding;
    end
  end

  always_ff @(posedge clk) begin
    s1_first <= coef_valid;
    s1_last <= quarter == 2'd3;
  end

  for (genvar k = 0; k < 12; k++) begin : g_coef
    logic [14:0] coef;
    logic [14:0] magnitude;

    assign coef = quarter_data[15*k +: 15];
    assign magnitude = coef[14] ? 15'(-coef) : coef;

    always_ff @(posedge clk) begin
      s1_length[k] <= bit_length(magnitude);
      s1_rest_length[k] <= bit_length(without_leading_one(magnitude));
      s1_negative[k] <= coef[14];
    end
  end

  // stage 2: group summary relative to the window start
  logic              s2_valid;
  logic              s2_first;
  logic              s2_last;
  logic signed [4:0] s2_top [3];
  logic signed [4:0] s2_second [3];
  logic signed [4:0] s2_top_rest [3];
  logic [2:0]        s2_all_negative;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_first <= s1_first;
    s2_last <= s1_last;
  end

  for (genvar g = 0; g < 3; g++) begin : g_group
    logic [3:0] high01;
    logic [3:0] low01;
    logic [3:0] high23;
    logic [3:0] low23;
    logic [3:0] second;
    logic [7:0] rest_key [4];
    logic [7:0] rest_high01;
    logic [7:0] rest_high23;
    logic [7:0] rest_top;
    logic [4:0] sign_key [4];
    logic [4:0] sign_high01;
    logic [4:0] sign_high23;
    logic       positive_top;

    assign high01 = s1_length[4*g] > s1_length[4*g+1] ? s1_length[4*g] : s1_length[4*g+1];
    assign low01 = s1_length[4*g] > s1_length[4*g+1] ? s1_length[4*g+1] : s1_length[4*g];
    assign high23 = s1_length[4*g+2] > s1_length[4*g+3] ? s1_length[4*g+2] : s1_length[4*g+3];
    assign low23 = s1_length[4*g+2] > s1_length[4*g+3] ? s1_length[4*g+3] : s1_length[4*g+2];

    always_comb begin
      second = high01 > high23 ? high23 : high01;
      if (low01 > second) begin
        second = low01;
      end
      if (low23 > second) begin
        second = low23;
      end
    end

    // the largest key among the longest coefficients gives their longest tail and
    // whether any of them is positive
    for (genvar k = 0; k < 4; k++) begin : g_key
      assign rest_key[k] = {s1_length[4*g+k], s1_rest_length[4*g+k]};
      assign sign_key[k] = {s1_length[4*g+k], ~s1_negative[4*g+k]};
    end

    assign rest_high01 = rest_key[0] > rest_key[1] ? rest_key[0] : rest_key[1];
    assign rest_high23 = rest_key[2] > rest_key[3] ? rest_key[2] : rest_key[3];
    assign rest_top = rest_high01 > rest_high23 ? rest_high01 : rest_high23;
    assign sign_high01 = sign_key[0] > sign_key[1] ? sign_key[0] : sign_key[1];
    assign sign_high23 = sign_key[2] > sign_key[3] ? sign_key[2] : sign_key[3];
    assign positive_top = sign_high01 > sign_high23 ? sign_high01[0] : sign_high23[0];

    always_ff @(posedge clk) begin
      s2_top[g] <= $signed({1'b0, rest_top[7:4]}) - $signed({1'b0, start});
      s2_second[g] <= $signed({1'b0, second}) - $signed({1'b0, start});
      s2_top_rest[g] <= $signed({1'b0, rest_top[3:0]}) - $signed({1'b0, start});
      s2_all_negative[g] <= ~positive_top;
    end
  end

  // stage 3: group costs per lane, accumulated over the quarters
  logic       s3_done;
  logic [9:0] total [LANES];

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_done <= 1'b0;
    end else begin
      s3_done <= s2_valid & s2_last;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam logic signed [4:0] LANE = 5'(i);

    logic [6:0] cost [3];
    logic [8:0] quarter_cost;

    for (genvar g = 0; g < 3; g++) begin : g_cost
      logic              coded;
      logic              sparse;
      logic              tail_drop;
      logic [3:0]        planes;

      assign coded = s2_top[g] > LANE;
      assign sparse = s2_second[g] <= LANE;
      assign tail_drop = s2_all_negative[g] & (s2_top_rest[g] <= LANE);
      assign planes = 4'(s2_top[g] - LANE + 5'sd1 - $signed({4'd0, tail_drop}));

      always_comb begin
        if (!coded) begin
          cost[g] = 7'd1;
        end else if (sparse) begin
          cost[g] = 7'd8 + 7'(planes);
        end else begin
          cost[g] = 7'd6 + {1'b0, planes, 2'b00};
        end
      end
    end

    assign quarter_cost = 9'(cost[0]) + 9'(cost[1]) + 9'(cost[2]);

    always_ff @(posedge clk) begin
      if (s2_valid) begin
        total[i] <= (s2_first ? 10'd5 : total[i]) + 10'(quarter_cost);
      end
    end
  end

  // lane sizes
  logic clk_sizes;

  always_ff @(posedge clk) begin
    if (reset) begin
      sizes_valid <= 1'b0;
    end else begin
      sizes_valid <= s3_done;
    end
  end

  clock_gate u_sizes_gate (
    .clk         (clk),
    .enable      (s3_done),
    .test_enable (scan_en),
    .gated_clk   (clk_sizes)
  );

  always_ff @(posedge clk_sizes) begin
    for (int i = 0; i < LANES; i++) begin
      sizes_raw[i] <= total[i] > 10'(RAW_SIZE);
      sizes[10*i +: 10] <= total[i] > 10'(RAW_SIZE) ? 10'(RAW_SIZE) : total[i];
    end
    sizes_start <= start;
    sizes_slice_first <= slice_first;
    sizes_last <= last;
  end

endmodule
