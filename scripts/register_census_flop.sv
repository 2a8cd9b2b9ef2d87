// counters shared by the census flops, where a group counts a cycle once
// however many of its flops load in it
package register_census_counts;

  bit     counting;
  longint window_cycles;
  longint group_loads [int];
  longint group_changes [int];
  longint load_time [int];
  longint change_time [int];

  function automatic void count_load(int group);
    if (!load_time.exists(group) || load_time[group] != $time) begin
      load_time[group] = $time;
      group_loads[group] = group_loads.exists(group) ? group_loads[group] + 1 : 1;
    end
  endfunction

  function automatic void count_change(int group);
    if (!change_time.exists(group) || change_time[group] != $time) begin
      change_time[group] = $time;
      group_changes[group] = group_changes.exists(group) ? group_changes[group] + 1 : 1;
    end
  endfunction

endpackage

// one flop cell of the elaboration, with its edges, loads and value changes
module register_census_flop #(
  parameter string      NAME = "",
  parameter int         WIDTH = 1,
  parameter bit         CLK_POLARITY = 1'b1,
  parameter bit         HAS_ENABLE = 1'b0,
  parameter bit         EN_POLARITY = 1'b1,
  parameter bit         HAS_SYNC_RESET = 1'b0,
  parameter bit         SRST_POLARITY = 1'b1,
  parameter [WIDTH-1:0] SRST_VALUE = '0,
  parameter bit         RESET_NEEDS_ENABLE = 1'b0,
  parameter bit         HAS_ASYNC_RESET = 1'b0,
  parameter bit         ARST_POLARITY = 1'b1,
  parameter [WIDTH-1:0] ARST_VALUE = '0
) (
  input  logic             CLK,
  input  logic             EN,
  input  logic             SRST,
  input  logic             ARST,
  input  logic [WIDTH-1:0] D,
  output logic [WIDTH-1:0] Q
);

  logic   clock;
  logic   async_reset;
  int     group;
  longint edges;
  longint loads;
  longint changes;

  assign clock = CLK_POLARITY ? CLK : ~CLK;
  assign async_reset = HAS_ASYNC_RESET && ARST === ARST_POLARITY;

  initial begin
    group = register_census_groups::group_of.exists(NAME) ? register_census_groups::group_of[NAME] : -1;
  end

  always @(posedge clock or posedge async_reset) begin
    logic             reset_on;
    logic             enable_on;
    logic             load;
    logic [WIDTH-1:0] next;
    if (async_reset) begin
      Q <= ARST_VALUE;
    end else begin
      reset_on = HAS_SYNC_RESET && SRST === SRST_POLARITY;
      enable_on = !HAS_ENABLE || EN === EN_POLARITY;
      load = RESET_NEEDS_ENABLE ? enable_on : reset_on || enable_on;
      next = reset_on ? SRST_VALUE : D;
      if (load) begin
        Q <= next;
      end
      if (register_census_counts::counting) begin
        edges++;
        if (load) begin
          loads++;
          register_census_counts::count_load(group);
          if (next !== Q) begin
            changes++;
            register_census_counts::count_change(group);
          end
        end
      end
    end
  end

  final begin
    $display("CENSUS cell %s %0d %0d %0d %0d", NAME, group, edges, loads, changes);
  end

endmodule

// counting starts once both resets have been released for 32 clk cycles,
// which covers the synchronizers and the core's delay, and stops at either
module register_census_window (
  input logic clk,
  input logic rst_n,
  input logic reg_rst_n
);

  localparam int SETTLE = 32;

  int settled;

  always @(posedge clk) begin
    if (!rst_n || !reg_rst_n) begin
      settled <= 0;
    end else if (settled < SETTLE) begin
      settled <= settled + 1;
    end
    if (register_census_counts::counting) begin
      register_census_counts::window_cycles++;
    end
  end

  // the flag changes between rising edges, so every flop sees it alike
  always @(negedge clk) begin
    register_census_counts::counting = rst_n && reg_rst_n && settled == SETTLE;
  end

  final begin
    $display("CENSUS window %0d", register_census_counts::window_cycles);
    foreach (register_census_counts::group_loads[group]) begin
      $display("CENSUS group %0d %0d %0d", group, register_census_counts::group_loads[group],
               register_census_counts::group_changes.exists(group) ? register_census_counts::group_changes[group] : 0);
    end
  end

endmodule
