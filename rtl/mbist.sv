module mbist (
  input  logic        clk,
  input  logic        reset,
  input  logic        bist_request,
  input  logic        bist_again,
  input  logic        bist_inhibit,
  input  logic        core_stopped,
  output logic        bist_busy,
  output logic        bist_active,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_table_ce,
  output logic [5:0]  bist_table_addr,
  output logic        bist_invert,
  output logic        bist_checker,
  output logic        bist_clear,
  input  logic [10:0] bist_fail,
  output logic        bist_done,
  output logic        bist_pass,
  output logic [10:0] bist_fail_map
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    RUN   = 2'd1,
    DRAIN = 2'd2,
    REST  = 2'd3
  } phase_t;

  // cycles from the last read to settled fail bits
  localparam logic [1:0] DRAIN_CYCLES = 2'd2;

  phase_t     phase;
  logic       active_q;
  logic       background;
  logic [2:0] element;
  logic [7:0] count;
  logic       step;
  logic [1:0] drain_count;
  logic       two_steps;
  logic       down;
  logic       last_step;
  logic       last_count;
  logic       last_element;
  logic       request_seen;
  logic       again_seen;
  logic       request_rise;
  logic       request_again;
  logic       request_new;
  logic       request_fall;
  logic       pending;
  logic       start;
  logic       step_we;
  logic       step_invert;
  logic [7:0] step_addr;

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign two_steps = element != 3'd0 && element != 3'd5;
  assign down = element == 3'd3 || element == 3'd4;
  assign last_step = ~two_steps | step;
  assign last_count = count == 8'd255;
  assign last_element = element == 3'd5;

  assign step_we = element == 3'd0 || (two_steps && step);
  assign step_invert = (element == 3'd1 || element == 3'd3) ? step : (element == 3'd2 || element == 3'd4) ? ~step : 1'b0;
  assign step_addr = down ? ~count : count;

  // requests
  // The rise of the request, or a change of bist_again while it is high, asks
  // for a run, which waits until the encoder is stopped and the inhibit is
  // clear; a request during a run stops it and starts it again. The fall of
  // the request (TAP reset) withdraws a waiting request and stops a run.
  assign request_rise = bist_request & ~request_seen;
  assign request_again = bist_request & request_seen & (bist_again ^ again_seen);
  assign request_new = request_rise | request_again;
  assign request_fall = ~bist_request & request_seen;
  assign start = phase == IDLE && pending && !request_fall && core_stopped && !bist_inhibit;

  // the gated clock must run while a change is unseen or a run is due
  assign bist_busy = (bist_request ^ request_seen) | (bist_again ^ again_seen) | pending | phase != IDLE;

  // the request that is up at reset is taken as seen, so reset starts no run
  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen <= bist_request;
      again_seen <= bist_again;
      pending <= 1'b0;
    end else begin
      request_seen <= bist_request;
      again_seen <= bist_again;
      // a run that starts now also answers a request of the same cycle
      if (start || request_fall) begin
        pending <= 1'b0;
      end else if (request_new) begin
        pending <= 1'b1;
      end
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      active_q <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      count <= 8'd0;
      step <= 1'b0;
      drain_count <= 2'd0;
    end else if (phase != IDLE && phase != REST && (request_fall || request_new)) begin
      phase <= IDLE;
      active_q <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= RUN;
            active_q <= 1'b1;
            background <= 1'b0;
            element <= 3'd0;
            count <= 8'd0;
            step <= 1'b0;
          end
        end
        RUN: begin
          if (!last_step) begin
            step <= 1'b1;
          end else begin
            step <= 1'b0;
            count <= count + 8'd1;
            if (last_count) begin
              if (!last_element) begin
                element <= element + 3'd1;
              end else if (!background) begin
                element <= 3'd0;
                background <= 1'b1;
              end else begin
                phase <= DRAIN;
                drain_count <= 2'd0;
              end
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == DRAIN_CYCLES) begin
            phase <= REST;
            active_q <= 1'b0;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // macro commands, registered
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 8'd0;
      bist_table_ce <= 1'b0;
      bist_table_addr <= 6'd0;
      bist_invert <= 1'b0;
      bist_checker <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_ce <= phase == RUN && !request_fall && !request_new;
      bist_we <= step_we;
      bist_addr <= step_addr;
      bist_table_ce <= phase == RUN && !request_fall && !request_new && count[7:6] == 2'b00;
      bist_table_addr <= step_addr[5:0];
      bist_invert <= step_invert;
      bist_checker <= background;
      bist_clear <= start;
    end
  end

  // result, held until the next request
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_fail_map <= 11'd0;
    end else if (request_new || start) begin
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_fail_map <= 11'd0;
    end else if (phase == DRAIN && drain_count == DRAIN_CYCLES && !request_fall && !request_new) begin
      bist_done <= 1'b1;
      bist_pass <= ~|bist_fail;
      bist_fail_map <= bist_fail;
    end
  end

  BUFx2_ASAP7_75t_R u_bist_active_buf (
    .A (active_q),
    .Y (bist_active)
  );

endmodule
