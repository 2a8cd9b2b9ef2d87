module link_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_open,

  output logic        fifo_read,
  input  logic        fifo_read_valid,
  input  logic [63:0] fifo_read_data,
  input  logic        fifo_read_last,
  input  logic        fifo_empty,

  output logic        enc_valid,
  output logic        word_held,
  input  logic        enc_ready,
  output logic [63:0] enc_data,
  output logic        enc_last,

  output logic        event_slice_done
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        port_free;
  logic        slice_end;
  logic        slice_end_prev;

  // The port register's word is offered while the port is open, which it is
  // not from the fall of the reset port until the reset reaches this unit.
  assign enc_valid = word_held & port_open;

  // read unless the port and the skid word are both full
  assign fifo_read = ~fifo_empty & ~(word_held & skid_valid);
  assign port_free = ~word_held | (enc_valid & enc_ready);

  // port register and skid word
  always_ff @(posedge clk) begin
    if (reset) begin
      word_held <= 1'b0;
      skid_valid <= 1'b0;
    end else if (port_free) begin
      word_held <= skid_valid | fifo_read_valid;
      skid_valid <= skid_valid & fifo_read_valid;
    end else begin
      skid_valid <= skid_valid | fifo_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      enc_last <= 1'b0;
    end else if (port_free && skid_valid) begin
      enc_last <= skid_last;
    end else if (port_free && fifo_read_valid) begin
      enc_last <= fifo_read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free && skid_valid) begin
      enc_data <= skid_data;
    end else if (port_free && fifo_read_valid) begin
      enc_data <= fifo_read_data;
    end
    if (fifo_read_valid && (skid_valid || !port_free)) begin
      skid_data <= fifo_read_data;
      skid_last <= fifo_read_last;
    end
  end

  // slice end: a pulse two clk cycles wide for the register domain
  assign slice_end = enc_valid & enc_ready & enc_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_end_prev <= 1'b0;
      event_slice_done <= 1'b0;
    end else begin
      slice_end_prev <= slice_end;
      event_slice_done <= slice_end | slice_end_prev;
    end
  end

endmodule
