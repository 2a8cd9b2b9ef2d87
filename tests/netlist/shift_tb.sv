`timescale 1ns/1ps

module shift_tb;

  `include "ports.svh"
  `include "tap.svh"

  localparam int MAX_CYCLES = 1 << 16;
  localparam realtime CLK_HALF = 5ns;

  slice_encoder dut (.*);

  // written by scripts/shift_sim from the chain order file: the output of every
  // chain element, in the file's order
  shift_peek peek ();

  always #(CLK_HALF) clk = ~clk;

  logic [11:0] pattern [0:MAX_CYCLES-1];
  string       pattern_file;
  string       record_file;
  string       peek_file;
  int          cycles;
  int          record;
  int          peek_from;
  int          peeks;
  int          peek_stream;
  logic [31:0] readback;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)
        || !$value$plusargs("record=%s", record_file) || cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "shift_tb needs +cycles=N (1 to %0d), +pattern=FILE and +record=FILE", MAX_CYCLES);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    record = $fopen(record_file, "w");
    if (record == 0) begin
      $fatal(1, "cannot write %s", record_file);
    end
    // optional: the chain elements' outputs after shift edges peek_from to peek_from + peeks - 1
    peeks = 0;
    peek_from = 0;
    if ($value$plusargs("peek=%s", peek_file)) begin
      if (!$value$plusargs("peek_from=%d", peek_from) || !$value$plusargs("peeks=%d", peeks)) begin
        $fatal(1, "+peek=FILE needs +peek_from=N and +peeks=N");
      end
      peek_stream = $fopen(peek_file, "w");
      if (peek_stream == 0) begin
        $fatal(1, "cannot write %s", peek_file);
      end
    end

    // TAP out of reset with tms high
    repeat (4) @(negedge clk);
    tap_trst_n = 1'b1;
    tap_reset();

    // test mode, BIST and AXI4-Lite inhibit, read back
    tap_instruction(IR_SCAN_CFG);
    tap_data(32'b111, 3, readback);
    tap_data(32'b111, 3, readback);
    $display("SCAN_CFG %b", readback[2:0]);
    if (readback[2:0] !== 3'b111) begin
      $error("SCAN_CFG reads %b, expected 111", readback[2:0]);
    end

    // in test mode the raw reset ports act, so both are released for the shift
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // one line per clk edge: scan_out after that many shift edges
    scan_en = 1'b1;
    scan_in = pattern[0];
    $fwrite(record, "%b\n", scan_out);
    for (int k = 1; k <= cycles; k++) begin
      @(negedge clk);
      $fwrite(record, "%b\n", scan_out);
      if (peeks > 0 && k >= peek_from && k < peek_from + peeks) begin
        // 1 ns into the low phase, once the lockup latches have opened
        #1ns;
        peek.write(peek_stream);
      end
      if (k < cycles) begin
        scan_in = pattern[k];
      end
    end
    scan_en = 1'b0;
    $fclose(record);
    if (peeks > 0) begin
      $fclose(peek_stream);
    end
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
