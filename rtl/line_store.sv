module line_store (
  input  logic         clk,
  input  logic         clk_datapath,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         unit_valid,
  output logic         unit_ready,
  input  logic [255:0] unit_data,
  input  logic         unit_slice_start,
  input  logic [10:0]  pend_slice_rows,

  input  logic         space_ok,
  input  logic         issue_hold,
  output logic         ls_valid,
  output logic [255:0] ls_first_unit,
  output logic [255:0] ls_second_unit,
  output logic [255:0] ls_above_unit,
  output logic         ls_slice_first,
  output logic         ls_first_row,
  output logic         ls_last,
  output logic         store_busy,

  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_invert,
  input  logic         bist_checker,
  input  logic         bist_clear,
  output logic [7:0]   bist_fail
);

  // slot of logical index j in row r, rotated right by r mod 9 with the
  // wrapped bits inverted, and all nine bits inverted in rows 9 to 17
  function automatic logic [8:0] slot_of(input logic [4:0] row, input logic [8:0] index);
    logic        invert;
    logic [3:0]  turn;
    logic [8:0]  rotated;
    logic [8:0]  mask;
    invert = row >= 5'd9;
    turn = invert ? 4'(row - 5'd9) : row[3:0];
    rotated = 9'({index, index} >> turn);
    mask = ~(9'h1ff >> turn);
    return rotated ^ mask ^ {9{invert}};
  endfunction

  logic [2:0] phase;

  // holding register
  logic         unit_accept;
  logic         hold_valid;
  logic [255:0] hold_data;

  // write side, counted in phases that begin with a row's second line
  logic [4:0] write_row;
  logic [8:0] write_index;
  logic [9:0] credits;
  logic       write_decide;
  logic [8:0] write_slot;
  logic [4:0] next_row;
  logic [8:0] next_index;
  logic       hold_refill;

  // read side
  logic [4:0]  read_row;
  logic [7:0]  read_block;
  logic        second_ready;
  logic        issue;
  logic        take_from_hold;
  logic        row_start;
  logic        row_update;
  logic [8:0]  first_slot;
  logic [8:0]  above_slot;
  logic [8:0]  second_slot;
  logic [8:0]  above_slot_next;
  logic [8:0]  second_slot_next;

  // slices
  logic        start_pending;
  logic        row_first;
  logic [10:0] rows_left;
  logic        block_slice_first;
  logic        block_first_row;
  logic        block_last;
  logic        row_state_enable;
  logic        clk_row_state;

  // macro access
  logic [1:0]  mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic        read_bank;
  logic [255:0] bank0_rdata;
  logic [255:0] bank1_rdata;
  logic [255:0] read_data;

  // block assembly
  logic         block_active;
  logic         second_from_hold;
  logic [255:0] stage_first;
  logic [255:0] stage_above;
  logic         stage_first_enable;
  logic         stage_above_enable;
  logic         block_output_enable;
  logic         clk_stage_first;
  logic         clk_stage_above;
  logic         clk_block_output;

  // activity
  logic [9:0] units_accepted;
  logic       units_pending;
  logic [5:0] issue_age;
  logic       busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // holding register
  assign unit_accept = unit_valid & unit_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      unit_ready <= 1'b0;
    end else begin
      hold_valid <= unit_accept | (hold_valid & ~mem_we);
      unit_ready <= ~(unit_accept | (hold_valid & ~mem_we)) | write_decide;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_accept) begin
      hold_data <= unit_data;
    end
  end

  // write side
  // after reset the first line of row 0 is written as the second half of the
  // phase before row 0 (row 17, indexes 256 to 511), which lands on slots 2b
  assign write_decide = phase[1:0] == 2'd3 & hold_valid & credits != 10'd0;
  assign write_slot = slot_of(write_row, write_index);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_row <= 5'd17;
      write_index <= 9'd256;
    end else if (mem_we) begin
      write_index <= write_index + 9'd1;
      if (write_index == 9'd511) begin
        write_row <= write_row == 5'd17 ? 5'd0 : write_row + 5'd1;
      end
    end
  end

  // each block read frees two slots, each write takes one
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 10'd256;
    end else begin
      credits <= credits + (issue ? 10'd2 : 10'd0) - 10'(write_decide);
    end
  end

  // unit that enters the holding register while its last one is written
  assign next_index = write_index + 9'd1;
  assign next_row = write_index != 9'd511 ? write_row : write_row == 5'd17 ? 5'd0 : write_row + 5'd1;
  assign hold_refill = mem_we & unit_accept & next_row == read_row & next_index == {1'b0, read_block};

  // block issue
  // A second-line unit that enters the holding register in the issue cycle is
  // taken too. At full rate second-line unit 0 enters in the cycle that writes
  // the last first-line unit, and waiting for it would cost a block period in
  // every row.
  assign second_ready = hold_refill
                      | write_row == read_row
                      & (write_index > {1'b0, read_block} | (write_index == {1'b0, read_block} & hold_valid));
  assign issue = phase == 3'd0 & second_ready & space_ok & ~issue_hold;

  // a unit written in this cycle is read back from its macro
  assign take_from_hold = hold_refill | hold_valid & write_index == {1'b0, read_block} & ~mem_we;

  assign row_start = read_block == 8'd0;
  assign first_slot = slot_of(read_row, {read_block, 1'b0});
  assign above_slot_next = slot_of(read_row, {read_block, 1'b1});
  assign second_slot_next = slot_of(read_row, {1'b0, read_block});

  always_ff @(posedge clk) begin
    if (reset) begin
      read_row <= '0;
      read_block <= '0;
    end else if (issue) begin
      read_block <= read_block + 8'd1;
      if (read_block == 8'd255) begin
        read_row <= read_row == 5'd17 ? 5'd0 : read_row + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      above_slot <= above_slot_next;
      second_slot <= second_slot_next;
      second_from_hold <= take_from_hold;
    end
  end

  // slices
  // the row state follows one cycle after the issue of a row's first block,
  // well before the next issue, to keep it off the issue path
  always_ff @(posedge clk) begin
    if (reset) begin
      row_update <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      row_update <= issue & row_start;
      if (unit_accept && unit_slice_start) begin
        start_pending <= 1'b1;
      end else if (row_update) begin
        start_pending <= 1'b0;
      end
    end
  end

  assign row_state_enable = reset | row_update;

  clock_gate u_row_state_gate (
    .clk         (clk),
    .enable      (row_state_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_row_state)
  );

  always_ff @(posedge clk_row_state) begin
    if (reset) begin
      row_first <= 1'b0;
      rows_left <= '0;
    end else begin
      row_first <= start_pending;
      rows_left <= start_pending ? pend_slice_rows : rows_left - 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      block_slice_first <= row_start & start_pending;
      block_first_row <= row_start ? start_pending : row_first;
      block_last <= read_block == 8'd255 & rows_left == 11'd0;
    end
  end

  // writes in cycles 0 and 4, reads in 1 to 3
  always_ff @(posedge clk) begin
    if (reset) begin
      mem_ce <= '0;
      mem_we <= 1'b0;
    end else begin
      mem_we <= write_decide;
      if (write_decide) begin
        mem_ce <= write_slot[8] ? 2'b10 : 2'b01;
      end else if (issue) begin
        mem_ce <= first_slot[8] ? 2'b10 : 2'b01;
      end else if (block_active && phase == 3'd1) begin
        mem_ce <= above_slot[8] ? 2'b10 : 2'b01;
      end else if (block_active && phase == 3'd2 && !second_from_hold) begin
        mem_ce <= second_slot[8] ? 2'b10 : 2'b01;
      end else begin
        mem_ce <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_decide) begin
      mem_addr <= write_slot[7:0];
    end else if (issue) begin
      mem_addr <= first_slot[7:0];
    end else if (block_active && phase == 3'd1) begin
      mem_addr <= above_slot[7:0];
    end else if (block_active && phase == 3'd2) begin
      mem_addr <= second_slot[7:0];
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= mem_ce[1];
  end

  assign read_data = read_bank ? bank1_rdata : bank0_rdata;

  // block assembly
  always_ff @(posedge clk) begin
    if (reset) begin
      block_active <= 1'b0;
      ls_valid <= 1'b0;
    end else begin
      block_active <= issue | (block_active & phase != 3'd4);
      ls_valid <= block_active & phase == 3'd4;
    end
  end

  // each stage loads in one phase of a block
  assign stage_first_enable = block_active & phase == 3'd2;
  assign stage_above_enable = block_active & phase == 3'd3;
  assign block_output_enable = block_active & phase == 3'd4;

  // The block stages run behind the data path gate, which is open while a
  // block is in the line store (store_busy), so that their hold checks into
  // the block former keep most of the clock tree as a common path.
  clock_gate u_stage_first_gate (
    .clk         (clk_datapath),
    .enable      (stage_first_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_stage_first)
  );

  clock_gate u_stage_above_gate (
    .clk         (clk_datapath),
    .enable      (stage_above_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_stage_above)
  );

  clock_gate u_block_output_gate (
    .clk         (clk_datapath),
    .enable      (block_output_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_block_output)
  );

  always_ff @(posedge clk_stage_first) begin
    stage_first <= read_data;
  end

  always_ff @(posedge clk_stage_above) begin
    stage_above <= read_data;
  end

  always_ff @(posedge clk_block_output) begin
    ls_first_unit <= stage_first;
    ls_above_unit <= stage_above;
    ls_second_unit <= second_from_hold ? hold_data : read_data;
    ls_slice_first <= block_slice_first;
    ls_first_row <= block_first_row;
    ls_last <= block_last;
  end

  // activity
  // units are pending unless the write side is exactly at the start of the
  // first line of the row that the read side waits for
  assign units_accepted = {1'b0, write_index} + 10'(hold_valid);
  assign units_pending = write_row == read_row | units_accepted != 10'd256;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_age <= '0;
      busy <= 1'b0;
    end else begin
      if (issue) begin
        issue_age <= 6'd32;
      end else if (issue_age != 6'd0) begin
        issue_age <= issue_age - 6'd1;
      end
      busy <= units_pending | issue | issue_age != 6'd0;
    end
  end

  assign store_busy = reset | busy;

  // macros
  sram_256x64 u_bank0_ram0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (mem_ce[0]),
    .we           (mem_we),
    .addr         (mem_addr),
    .wdata        (hold_data[63:0]),
    .rdata        (bank0_rdata[63:0]),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  sram_256x64 u_bank0_ram1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (mem_ce[0]),
    .we           (mem_we),
    .addr         (mem_addr),
    .wdata        (hold_data[127:64]),
    .rdata        (bank0_rdata[127:64]),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  sram_256x64 u_bank0_ram2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (mem_ce[0]),
    .we           (mem_we),
    .addr         (mem_addr),
    .wdata        (hold_data[191:128]),
    .rdata        (bank0_rdata[191:128]),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2])
  );

  sram_256x64 u_bank0_ram3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (mem_ce[0]),
    .we           (mem_we),
    .addr         (mem_addr),
    .wdata        (hold_data[255:192]),
    .rdata        (bank0_rdata[255:192]),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[3])
  );

  sram_256x64 u_bank1_ram0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (mem_ce[1]),
    .we           (mem_we),
    .addr         (mem_addr),
    .wdata        (hold_data[63:0]),
    .rdata        (bank1_rdata[63:0]),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[4])
  );

  sram_256x64 u_bank1_ram1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (mem_ce[1]),
    .we           (mem_we),
    .addr         (mem_addr),
    .wdata        (hold_data[127:64]),
    .rdata        (bank1_rdata[127:64]),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[5])
  );

  sram_256x64 u_bank1_ram2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (mem_ce[1]),
    .we           (mem_we),
    .addr         (mem_addr),
    .wdata        (hold_data[191:128]),
    .rdata        (bank1_rdata[191:128]),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[6])
  );

  sram_256x64 u_bank1_ram3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (mem_ce[1]),
    .we           (mem_we),
    .addr         (mem_addr),
    .wdata        (hold_data[255:192]),
    .rdata        (bank1_rdata[255:192]),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[7])
  );

endmodule
