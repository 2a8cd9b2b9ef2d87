module rate_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_last,
  output logic        space_ok,

  input  logic        fifo_read,
  output logic        fifo_read_valid,
  output logic [63:0] fifo_read_data,
  output logic        fifo_read_last,
  output logic        fifo_empty,
  output logic        fifo_drained,

  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_checker,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  // free words needed for space_ok
  localparam int MARGIN = 64;
  localparam int DEPTH = 512;
  // three words read ahead keep a retried read from showing at the port
  localparam int QUEUE = 3;
  // slice ends held beside the macros; a short slice can be a few words, so
  // block issue waits while fewer than two entries are free
  localparam int ENDS = 4;

  logic        write_valid;
  logic [63:0] write_data;
  logic        write_last;
  logic [8:0]  write_ptr;
  logic [8:0]  read_ptr;
  logic [8:0]  read_ptr_next_word;
  logic [9:0]  used;
  logic [9:0]  used_next;
  logic [9:0]  stored;

  logic [2:0]  end_count;
  logic [2:0]  end_count_next;
  logic [8:0]  end_addr [ENDS];
  logic        end_push;
  logic [1:0]  end_pops;

  logic        first_macro;
  logic        first_blocked;
  logic        second_blocked;
  logic        issue_first;
  logic        issue_second;
  logic [1:0]  issue_count;
  logic        first_is_end;
  logic        second_is_end;
  logic [1:0]  queue_room;
  logic [2:0]  queue_after;

  logic [1:0]  return_count;
  logic        return_macro;
  logic [1:0]  return_last;
  logic [63:0] return_data [2];

  logic [63:0] queue_data [QUEUE];
  logic        queue_last [QUEUE];
  logic [1:0]  queue_count;
  logic [1:0]  queue_kept;
  logic [63:0] shifted_data [QUEUE];
  logic        shifted_last [QUEUE];
  logic        pop;

  logic [1:0]  macro_ce;
  logic [1:0]  macro_we;
  logic [7:0]  macro_addr [2];
  logic [63:0] macro_rdata [2];

  // write stage
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      write_data <= word_data;
      write_last <= word_last;
    end
  end

  // in-order reads, one per macro, writes first
  assign pop = fifo_read & (queue_count != 2'd0);
  assign queue_after = {1'b0, queue_count} + {1'b0, return_count} - {2'b00, pop};
  assign queue_room = 2'(3'(QUEUE) - queue_after);
  assign first_macro = read_ptr[0];
  assign read_ptr_next_word = read_ptr + 9'd1;
  assign first_blocked = write_valid & (write_ptr[0] == first_macro);
  assign second_blocked = write_valid & (write_ptr[0] != first_macro);

  assign issue_first = ~bist_active & (stored != 10'd0) & (queue_room != 2'd0) & ~first_blocked;
  assign issue_second = issue_first & (stored > 10'd1) & (queue_room > 2'd1) & ~second_blocked;
  assign issue_count = {1'b0, issue_first} + {1'b0, issue_second};

  // macro ports
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_we[m] = write_valid & (write_ptr[0] == m[0]);
      macro_ce[m] = macro_we[m] | (issue_first & (first_macro == m[0])) | (issue_second & (first_macro != m[0]));
      if (macro_we[m]) begin
        macro_addr[m] = write_ptr[8:1];
      end else if (first_macro == m[0]) begin
        macro_addr[m] = read_ptr[8:1];
      end else begin
        macro_addr[m] = read_ptr_next_word[8:1];
      end
    end
  end

  sram_256x64 u_ram0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (macro_ce[0]),
    .we           (macro_we[0]),
    .addr         (macro_addr[0]),
    .wdata        (write_data),
    .rdata        (macro_rdata[0]),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  sram_256x64 u_ram1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (macro_ce[1]),
    .we           (macro_we[1]),
    .addr         (macro_addr[1]),
    .wdata        (write_data),
    .rdata        (macro_rdata[1]),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  // pointers and fill
  assign used_next = used + {9'd0, word_valid} - {8'd0, issue_count};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= 9'd0;
      read_ptr <= 9'd0;
      used <= 10'd0;
      stored <= 10'd0;
      space_ok <= 1'b0;
    end else begin
      write_ptr <= write_ptr + {8'd0, write_valid};
      read_ptr <= read_ptr + {7'd0, issue_count};
      used <= used_next;
      stored <= stored + {9'd0, write_valid} - {8'd0, issue_count};
      space_ok <= used_next <= 10'(DEPTH - MARGIN) && end_count_next <= 3'(ENDS - 2);
    end
  end

  // slice ends, kept beside the macros
  assign first_is_end = end_count != 3'd0 && end_addr[0] == read_ptr;
  assign second_is_end = first_is_end ? end_count > 3'd1 && end_addr[1] == read_ptr_next_word
                                      : end_count != 3'd0 && end_addr[0] == read_ptr_next_word;
  assign end_push = write_valid & write_last;
  assign end_pops = {1'b0, issue_first & first_is_end} + {1'b0, issue_second & second_is_end};
  assign end_count_next = end_count + {2'd0, end_push} - {1'b0, end_pops};

  always_ff @(posedge clk) begin
    if (reset) begin
      end_count <= 3'd0;
    end else begin
      end_count <= end_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENDS; i++) begin
      if (end_push && 3'(i) == end_count - {1'b0, end_pops}) begin
        end_addr[i] <= write_ptr;
      end else if (i + int'(end_pops) < ENDS) begin
        end_addr[i] <= end_addr[i + int'(end_pops)];
      end
    end
  end

  // words returning from the macros
  always_ff @(posedge clk) begin
    if (reset) begin
      return_count <= 2'd0;
    end else begin
      return_count <= issue_count;
    end
  end

  always_ff @(posedge clk) begin
    return_macro <= first_macro;
    return_last <= {issue_second & second_is_end, issue_first & first_is_end};
  end

  assign return_data[0] = return_macro ? macro_rdata[1] : macro_rdata[0];
  assign return_data[1] = return_macro ? macro_rdata[0] : macro_rdata[1];

  // read-ahead queue towards the link
  assign queue_kept = queue_count - {1'b0, pop};
  assign shifted_data[0] = pop ? queue_data[1] : queue_data[0];
  assign shifted_data[1] = pop ? queue_data[2] : queue_data[1];
  assign shifted_data[2] = queue_data[2];
  assign shifted_last[0] = pop ? queue_last[1] : queue_last[0];
  assign shifted_last[1] = pop ? queue_last[2] : queue_last[1];
  assign shifted_last[2] = queue_last[2];

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (2'(i) < queue_kept) begin
        queue_data[i] <= shifted_data[i];
        queue_last[i] <= shifted_last[i];
      end else if (2'(i) == queue_kept) begin
        queue_data[i] <= return_data[0];
        queue_last[i] <= return_last[0];
      end else begin
        queue_data[i] <= return_data[1];
        queue_last[i] <= return_last[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_after[1:0];
    end
  end

  assign fifo_read_valid = pop;
  assign fifo_read_data = queue_data[0];
  assign fifo_read_last = queue_last[0];
  assign fifo_empty = queue_count == 2'd0;
  assign fifo_drained = fifo_empty & (used == 10'd0) & (return_count == 2'd0);

  // packer overrun
  overrun_check: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(word_valid && used == 10'(DEPTH)));
  ends_check: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(end_push && end_count - {1'b0, end_pops} == 3'(ENDS)));

endmodule
