module packer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         coef_valid,
  input  logic [719:0] coef_data,
  input  logic [511:0] coef_pixels,

  input  logic         dec_valid,
  input  logic [3:0]   dec_qp,
  input  logic [2:0]   dec_lane,
  input  logic         dec_raw,
  input  logic         dec_flat,
  input  logic [6:0]   dec_stuff,
  input  logic         dec_last,

  output logic         word_valid,
  output logic [63:0]  word_data,
  output logic         word_last,
  output logic         packer_busy
);

  localparam int FIFO_DEPTH = 8;

  function automatic logic [3:0] bit_length(input logic [14:0] value);
    bit_length = 4'd0;
    for (int b = 0; b < 15; b++) begin
      if (value[b]) begin
        bit_length = 4'(b + 1);
      end
    end
  endfunction

  function automatic logic [14:0] requantize(input logic [14:0] coef, input logic [3:0] qp);
    logic signed [15:0] biased;
    logic signed [14:0] level;
    biased = $signed({coef[14], coef}) + (coef[14] ? $signed((16'd1 << qp) - 16'd1) : 16'sd0);
    level = 15'(biased >>> qp);
    requantize = level[14] ? {~level[13:0], 1'b1} : {level[13:0], 1'b0};
  endfunction

  function automatic logic [29:0] to_rgb(input logic [31:0] pixel);
    logic signed [12:0] luma;
    logic signed [12:0] orange;
    logic signed [12:0] green;
    logic signed [12:0] base;
    logic [9:0]         g_value;
    logic signed [12:0] b_value;
    logic [9:0]         r_value;
    luma = $signed({3'b000, pixel[31:22]});
    orange = $signed({{2{pixel[21]}}, pixel[21:11]});
    green = $signed({{2{pixel[10]}}, pixel[10:0]});
    base = luma - (green >>> 1);
    g_value = 10'(green + base);
    b_value = base - (orange >>> 1);
    r_value = 10'(b_value + orange);
    to_rgb = {r_value, g_value, b_value[9:0]};
  endfunction

  function automatic logic [7:0] merge_4(input logic [3:0] a, input logic [2:0] a_length, input logic [3:0] b);
    merge_4 = {a, 4'd0} | ({b, 4'd0} >> a_length);
  endfunction

  function automatic logic [15:0] merge_8(input logic [7:0] a, input logic [3:0] a_length, input logic [7:0] b);
    merge_8 = {a, 8'd0} | ({b, 8'd0} >> a_length);
  endfunction

  function automatic logic [31:0] merge_16(input logic [15:0] a, input logic [4:0] a_length, input logic [15:0] b);
    merge_16 = {a, 16'd0} | ({b, 16'd0} >> a_length);
  endfunction

  function automatic logic [63:0] merge_32(input logic [31:0] a, input logic [5:0] a_length, input logic [31:0] b);
    merge_32 = {a, 32'd0} | ({b, 32'd0} >> a_length);
  endfunction

  // block slot, filled from the port once the previous block has been requantized
  logic         port_waiting;
  logic         slot_full;
  logic         slot_release;
  logic         capture;
  logic [719:0] slot_coef;
  logic [511:0] slot_pixels;
  logic         clk_slot_pixels;

  assign capture = (coef_valid | port_waiting) & (~slot_full | slot_release);

  always_ff @(posedge clk) begin
    if (reset) begin
      port_waiting <= 1'b0;
      slot_full <= 1'b0;
    end else begin
      port_waiting <= (coef_valid | port_waiting) & ~capture;
      slot_full <= capture | slot_full & ~slot_release;
    end
  end

  // the coefficients move down a quarter for each requantization cycle
  always_ff @(posedge clk) begin
    if (capture) begin
      slot_coef <= coef_data;
    end else if (requant_on) begin
      slot_coef <= {180'd0, slot_coef[719:180]};
    end
  end

  clock_gate u_slot_pixels_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (clk_slot_pixels)
  );

  always_ff @(posedge clk_slot_pixels) begin
    slot_pixels <= coef_pixels;
  end

  // requantization, 12 coefficients a cycle
  logic         requant_active;
  logic [1:0]   requant_next;
  logic [1:0]   quarter;
  logic         requant_on;
  logic [14:0]  level [12];

  assign quarter = dec_valid ? 2'd0 : requant_next;
  assign requant_on = dec_valid | requant_active;
  assign slot_release = requant_on & quarter == 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      requant_active <= 1'b0;
      requant_next <= 2'd0;
    end else if (dec_valid) begin
      requant_active <= 1'b1;
      requant_next <= 2'd1;
    end else if (requant_active) begin
      requant_active <= requant_next != 2'd3;
      requant_next <= requant_next + 2'd1;
    end
  end

  for (genvar k = 0; k < 12; k++) begin : g_requant
    assign level[k] = requantize(slot_coef[15*k +: 15], dec_qp);
  end

  // group codes of the quarter
  logic [3:0] fresh_planes [3];
  logic [2:0] fresh_sparse;
  logic [1:0] fresh_index [3];

  for (genvar g = 0; g < 3; g++) begin : g_group
    logic [3:0] nonzero;

    for (genvar k = 0; k < 4; k++) begin : g_nonzero
      assign nonzero[k] = level[4*g+k] != 15'd0;
    end

    assign fresh_planes[g] = bit_length(level[4*g] | level[4*g+1] | level[4*g+2] | level[4*g+3]);
    assign fresh_sparse[g] = nonzero == 4'b0001 || nonzero == 4'b0010 || nonzero == 4'b0100 || nonzero == 4'b1000;
    assign fresh_index[g] = {nonzero[2] | nonzero[3], nonzero[1] | nonzero[3]};
  end

  logic [3:0]  early_planes [9];
  logic [8:0]  early_sparse;
  logic [1:0]  early_index [9];
  logic [3:0]  group_planes [12];
  logic [11:0] group_sparse;
  logic [1:0]  group_index [12];
  logic [4:0]  block_header;
  logic [6:0]  block_stuff;
  logic        block_raw;
  logic        block_last;
  logic        clk_group_codes;

  // codes of the first three quarters, one gate for each
  for (genvar j = 0; j < 3; j++) begin : g_early
    logic       early_enable;
    logic       clk_early;
    logic [3:0] planes [3];
    logic [2:0] sparse;
    logic [1:0] index [3];

    assign early_enable = requant_on & quarter == 2'(j);

    clock_gate u_early_gate (
      .clk         (clk),
      .enable      (early_enable),
      .test_enable (scan_en),
      .gated_clk   (clk_early)
    );

    always_ff @(posedge clk_early) begin
      planes <= fresh_planes;
      sparse <= fresh_sparse;
      index <= fresh_index;
    end

    for (genvar g = 0; g < 3; g++) begin : g_code
      assign early_planes[3*j+g] = planes[g];
      assign early_sparse[3*j+g] = sparse[g];
      assign early_index[3*j+g] = index[g];
    end
  end

  clock_gate u_group_codes_gate (
    .clk         (clk),
    .enable      (slot_release),
    .test_enable (scan_en),
    .gated_clk   (clk_group_codes)
  );

  always_ff @(posedge clk_group_codes) begin
    for (int g = 0; g < 9; g++) begin
      group_planes[g] <= early_planes[g];
      group_sparse[g] <= early_sparse[g];
      group_index[g] <= early_index[g];
    end
    for (int g = 0; g < 3; g++) begin
      group_planes[9+g] <= fresh_planes[g];
      group_sparse[9+g] <= fresh_sparse[g];
      group_index[9+g] <= fresh_index[g];
    end
    block_header <= {dec_raw, dec_flat, dec_lane};
    block_stuff <= dec_stuff;
    block_raw <= dec_raw;
    block_last <= dec_last;
  end

  // plane conveyor: each column moves up two rows a cycle, so that a block written
  // in quarter j at row 2(3-j) reaches rows 0 and 1 when its first window is read
  logic [47:0] row_a;
  logic [47:0] row_b;

  for (genvar c = 0; c < 48; c++) begin : g_column
    localparam int GROUP = c / 12;
    localparam int DEPTH = 2 * (3 - GROUP);
    localparam int HEIGHT = 16 + DEPTH;

    logic [HEIGHT-1:0] column;
    logic [15:0]       frame;

    // frame rows: planes of the coded value, or the raw window layout
    always_comb begin
      for (int f = 0; f < 16; f++) begin
        int window_bit;
        int slot;
        int pixel;
        int pixel_bit;
        window_bit = f % 2 == 0 ? 95 - c : 47 - c;
        slot = (95 - window_bit) / 32;
        pixel = 3 * (f / 2) + slot;
        pixel_bit = window_bit - 64 + 32 * slot;
        if (dec_raw) begin
          frame[f] = pixel < 16 ? slot_pixels[32*(pixel%16)+pixel_bit] : 1'b0;
        end else begin
          frame[f] = f == 0 ? 1'b0 : level[c%12][(30-f)%15];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int r = 0; r < HEIGHT; r++) begin
        if (requant_on && quarter == 2'(GROUP) && r >= DEPTH) begin
          column[r] <= frame[(r-DEPTH)%16];
        end else if (r + 2 < HEIGHT) begin
          column[r] <= column[(r+2)%HEIGHT];
        end else begin
          column[r] <= 1'b0;
        end
      end
    end

    assign row_a[47-c] = column[0];
    assign row_b[47-c] = column[1];
  end

  // window read: leaves of the two compaction trees
  logic       generating;
  logic [2:0] window;

  always_ff @(posedge clk) begin
    if (reset) begin
      generating <= 1'b0;
      window <= 3'd0;
    end else if (slot_release) begin
      generating <= 1'b1;
      window <= 3'd0;
    end else if (generating) begin
      generating <= window != 3'd7;
      window <= window + 3'd1;
    end
  end

  logic [3:0] plane_a;
  logic [3:0] plane_b;
  logic [7:0] leaf_a [13];
  logic [3:0] width_a [13];
  logic [3:0] leaf_b [12];
  logic [2:0] width_b [12];

  assign plane_a = 4'd15 - {window, 1'b0};
  assign plane_b = 4'd14 - {window, 1'b0};

  always_comb begin
    leaf_a[0] = window == 3'd0 ? {block_header, 3'b000} : 8'h00;
    width_a[0] = window == 3'd0 ? 4'd5 : 4'd0;
    for (int g = 0; g < 12; g++) begin
      if (window == 3'd0) begin
        if (group_planes[g] == 4'd0) begin
          leaf_a[g+1] = 8'h00;
          width_a[g+1] = 4'd1;
        end else if (group_sparse[g]) begin
          leaf_a[g+1] = {2'b11, group_planes[g] - 4'd1, group_index[g]};
          width_a[g+1] = 4'd8;
        end else begin
          leaf_a[g+1] = {2'b10, group_planes[g] - 4'd1, 2'b00};
          width_a[g+1] = 4'd6;
        end
      end else if (group_planes[g] <= plane_a) begin
        leaf_a[g+1] = 8'h00;
        width_a[g+1] = 4'd0;
      end else if (group_sparse[g]) begin
        leaf_a[g+1] = {row_a[47-4*g-int'(group_index[g])], 7'd0};
        width_a[g+1] = 4'd1;
      end else begin
        leaf_a[g+1] = {row_a[47-4*g -: 4], 4'd0};
        width_a[g+1] = 4'd4;
      end
      if (group_planes[g] <= plane_b) begin
        leaf_b[g] = 4'h0;
        width_b[g] = 3'd0;
      end else if (group_sparse[g]) begin
        leaf_b[g] = {row_b[47-4*g-int'(group_index[g])], 3'd0};
        width_b[g] = 3'd1;
      end else begin
        leaf_b[g] = row_b[47-4*g -: 4];
        width_b[g] = 3'd4;
      end
    end
  end

  logic         read_valid;
  logic [2:0]   read_window;
  logic         read_raw;
  logic [4:0]   read_header;
  logic [6:0]   read_stuff;
  logic         read_last;
  logic [103:0] read_leaves;
  logic [3:0]   read_width_a [13];
  logic [3:0]   read_leaf_b [12];
  logic [2:0]   read_width_b [12];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= generating;
    end
  end

  always_ff @(posedge clk) begin
    read_window <= window;
    read_raw <= block_raw;
    read_header <= block_header;
    read_stuff <= block_stuff;
    read_last <= block_last;
    if (block_raw) begin
      read_leaves <= {row_a, row_b, 8'd0};
    end else begin
      for (int i = 0; i < 13; i++) begin
        read_leaves[103-8*i -: 8] <= leaf_a[i];
      end
    end
    read_width_a <= width_a;
    read_leaf_b <= leaf_b;
    read_width_b <= width_b;
  end

  // compaction of the two windows, or colour conversion of a raw window
  logic [15:0] node_a1 [7];
  logic [4:0]  length_a1 [7];
  logic [31:0] node_a2 [4];
  logic [5:0]  length_a2 [4];
  logic [63:0] node_a3 [2];
  logic [6:0]  length_a3 [2];
  logic [7:0]  node_b1 [6];
  logic [3:0]  length_b1 [6];
  logic [15:0] node_b2 [3];
  logic [4:0]  length_b2 [3];
  logic [31:0] node_b3;
  logic [5:0]  length_b3;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      node_a1[i] = merge_8(read_leaves[103-16*i -: 8], read_width_a[2*i], read_leaves[95-16*i -: 8]);
      length_a1[i] = 5'(read_width_a[2*i]) + 5'(read_width_a[2*i+1]);
      node_b1[i] = merge_4(read_leaf_b[2*i], read_width_b[2*i], read_leaf_b[2*i+1]);
      length_b1[i] = 4'(read_width_b[2*i]) + 4'(read_width_b[2*i+1]);
    end
    node_a1[6] = {read_leaves[7:0], 8'd0};
    length_a1[6] = 5'(read_width_a[12]);
    for (int i = 0; i < 3; i++) begin
      node_a2[i] = merge_16(node_a1[2*i], length_a1[2*i], node_a1[2*i+1]);
      length_a2[i] = 6'(length_a1[2*i]) + 6'(length_a1[2*i+1]);
      node_b2[i] = merge_8(node_b1[2*i], length_b1[2*i], node_b1[2*i+1]);
      length_b2[i] = 5'(length_b1[2*i]) + 5'(length_b1[2*i+1]);
    end
    node_a2[3] = {node_a1[6], 16'd0};
    length_a2[3] = 6'(length_a1[6]);
    for (int i = 0; i < 2; i++) begin
      node_a3[i] = merge_32(node_a2[2*i], length_a2[2*i], node_a2[2*i+1]);
      length_a3[i] = 7'(length_a2[2*i]) + 7'(length_a2[2*i+1]);
    end
    node_b3 = merge_16(node_b2[0], length_b2[0], node_b2[1]);
    length_b3 = 6'(length_b2[0]) + 6'(length_b2[1]);
  end

  logic [89:0] raw_bits;
  logic [1:0]  raw_pixels;

  always_comb begin
    if (read_window <= 3'd4) begin
      raw_pixels = 2'd3;
    end else if (read_window == 3'd5) begin
      raw_pixels = 2'd1;
    end else begin
      raw_pixels = 2'd0;
    end
    for (int i = 0; i < 3; i++) begin
      raw_bits[89-30*i -: 30] = 2'(i) < raw_pixels ? to_rgb(read_leaves[103-32*i -: 32]) : 30'd0;
    end
  end

  logic         merge_valid;
  logic [2:0]   merge_window;
  logic [6:0]   merge_stuff;
  logic         merge_last;
  logic [103:0] segment_a;
  logic [6:0]   length_a;
  logic [47:0]  segment_b;
  logic [5:0]   length_b;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_window <= read_window;
    merge_stuff <= read_stuff;
    merge_last <= read_last;
    if (read_raw) begin
      if (read_window == 3'd0) begin
        segment_a <= {read_header, raw_bits, 9'd0};
        length_a <= 7'd95;
      end else begin
        segment_a <= {raw_bits, 14'd0};
        length_a <= 7'd30 * 7'(raw_pixels);
      end
      segment_b <= 48'd0;
      length_b <= 6'd0;
    end else begin
      segment_a <= {node_a3[0], 40'd0} | ({node_a3[1][63:24], 64'd0} >> length_a3[0]);
      length_a <= length_a3[0] + length_a3[1];
      segment_b <= {node_b3, 16'd0} | ({node_b2[2], 32'd0} >> length_b3);
      length_b <= length_b3 + 6'(length_b2[2]);
    end
  end

  // chunk of the window, with the stuffing after the last one
  logic         chunk_valid;
  logic [127:0] chunk;
  logic [7:0]   chunk_length;
  logic         chunk_flush;

  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    chunk <= {segment_a, 24'd0} | ({segment_b, 80'd0} >> length_a);
    chunk_length <= 8'(length_a) + 8'(length_b) + (merge_window == 3'd7 ? 8'(merge_stuff) : 8'd0);
    chunk_flush <= merge_window == 3'd7 & merge_last;
  end

  // word assembly: the pending bits always keep at least one bit back, so the
  // slice's last word can be flagged when it leaves
  logic [63:0]  pending;
  logic [6:0]   pending_length;
  logic         flush;
  logic [6:0]   base;
  logic [7:0]   append_length;
  logic [191:0] joined;
  logic [7:0]   joined_length;
  logic [1:0]   new_words;

  assign base = flush ? 7'd64 : pending_length;
  assign append_length = chunk_valid ? chunk_length : 8'd0;
  assign joined = {pending, 128'd0} | ({chunk_valid ? chunk : 128'd0, 64'd0} >> base);
  assign joined_length = 8'(base) + append_length;

  always_comb begin
    if (joined_length > 8'd128) begin
      new_words = 2'd2;
    end else if (joined_length > 8'd64 || flush) begin
      new_words = 2'd1;
    end else begin
      new_words = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 64'd0;
      pending_length <= 7'd0;
      flush <= 1'b0;
    end else begin
      case (new_words)
        2'd0: pending <= joined[191:128];
        2'd1: pending <= joined[127:64];
        default: pending <= joined[63:0];
      endcase
      pending_length <= 7'(joined_length - {new_words, 6'd0});
      flush <= chunk_valid & chunk_flush;
    end
  end

  // word queue towards the rate buffer
  logic [63:0] queue_data [FIFO_DEPTH];
  logic        queue_last [FIFO_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  queue_count;
  logic        queue_read;

  assign queue_read = queue_count != 4'd0;

  always_ff @(posedge clk) begin
    if (new_words != 2'd0) begin
      queue_data[write_pointer] <= joined[191:128];
      queue_last[write_pointer] <= flush;
    end
    if (new_words == 2'd2) begin
      queue_data[write_pointer+3'd1] <= joined[127:64];
      queue_last[write_pointer+3'd1] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queue_count <= 4'd0;
      word_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(new_words);
      read_pointer <= read_pointer + 3'(queue_read);
      queue_count <= queue_count + 4'(new_words) - 4'(queue_read);
      word_valid <= queue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_read) begin
      word_data <= queue_data[read_pointer];
      word_last <= queue_last[read_pointer];
    end
  end

  assign packer_busy = coef_valid | port_waiting | slot_full | requant_active | generating | read_valid
                     | merge_valid | chunk_valid | pending_length != 7'd0 | flush | queue_read | word_valid;

endmodule
