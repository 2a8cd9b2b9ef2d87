// flop cells of the elaboration become census flops of the same function

(* techmap_celltype = "$dff" *)
module register_census_map_dff #(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1'b1,
  parameter _TECHMAP_CELLNAME_ = ""
) (
  input CLK,
  input [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);

  register_census_flop #(
    .NAME(_TECHMAP_CELLNAME_),
    .WIDTH(WIDTH),
    .CLK_POLARITY(CLK_POLARITY)
  ) _TECHMAP_REPLACE_ (
    .CLK(CLK),
    .EN(1'b1),
    .SRST(1'b0),
    .ARST(1'b0),
    .D(D),
    .Q(Q)
  );

endmodule

(* techmap_celltype = "$dffe" *)
module register_census_map_dffe #(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1'b1,
  parameter EN_POLARITY = 1'b1,
  parameter _TECHMAP_CELLNAME_ = ""
) (
  input CLK,
  input EN,
  input [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);

  register_census_flop #(
    .NAME(_TECHMAP_CELLNAME_),
    .WIDTH(WIDTH),
    .CLK_POLARITY(CLK_POLARITY),
    .HAS_ENABLE(1'b1),
    .EN_POLARITY(EN_POLARITY)
  ) _TECHMAP_REPLACE_ (
    .CLK(CLK),
    .EN(EN),
    .SRST(1'b0),
    .ARST(1'b0),
    .D(D),
    .Q(Q)
  );

endmodule

(* techmap_celltype = "$sdff" *)
module register_census_map_sdff #(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1'b1,
  parameter SRST_POLARITY = 1'b1,
  parameter [WIDTH-1:0] SRST_VALUE = 0,
  parameter _TECHMAP_CELLNAME_ = ""
) (
  input CLK,
  input SRST,
  input [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);

  register_census_flop #(
    .NAME(_TECHMAP_CELLNAME_),
    .WIDTH(WIDTH),
    .CLK_POLARITY(CLK_POLARITY),
    .HAS_SYNC_RESET(1'b1),
    .SRST_POLARITY(SRST_POLARITY),
    .SRST_VALUE(SRST_VALUE)
  ) _TECHMAP_REPLACE_ (
    .CLK(CLK),
    .EN(1'b1),
    .SRST(SRST),
    .ARST(1'b0),
    .D(D),
    .Q(Q)
  );

endmodule

(* techmap_celltype = "$sdffe" *)
module register_census_map_sdffe #(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1'b1,
  parameter EN_POLARITY = 1'b1,
  parameter SRST_POLARITY = 1'b1,
  parameter [WIDTH-1:0] SRST_VALUE = 0,
  parameter _TECHMAP_CELLNAME_ = ""
) (
  input CLK,
  input EN,
  input SRST,
  input [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);

  register_census_flop #(
    .NAME(_TECHMAP_CELLNAME_),
    .WIDTH(WIDTH),
    .CLK_POLARITY(CLK_POLARITY),
    .HAS_ENABLE(1'b1),
    .EN_POLARITY(EN_POLARITY),
    .HAS_SYNC_RESET(1'b1),
    .SRST_POLARITY(SRST_POLARITY),
    .SRST_VALUE(SRST_VALUE)
  ) _TECHMAP_REPLACE_ (
    .CLK(CLK),
    .EN(EN),
    .SRST(SRST),
    .ARST(1'b0),
    .D(D),
    .Q(Q)
  );

endmodule

(* techmap_celltype = "$sdffce" *)
module register_census_map_sdffce #(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1'b1,
  parameter EN_POLARITY = 1'b1,
  parameter SRST_POLARITY = 1'b1,
  parameter [WIDTH-1:0] SRST_VALUE = 0,
  parameter _TECHMAP_CELLNAME_ = ""
) (
  input CLK,
  input EN,
  input SRST,
  input [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);

  register_census_flop #(
    .NAME(_TECHMAP_CELLNAME_),
    .WIDTH(WIDTH),
    .CLK_POLARITY(CLK_POLARITY),
    .HAS_ENABLE(1'b1),
    .EN_POLARITY(EN_POLARITY),
    .HAS_SYNC_RESET(1'b1),
    .SRST_POLARITY(SRST_POLARITY),
    .SRST_VALUE(SRST_VALUE),
    .RESET_NEEDS_ENABLE(1'b1)
  ) _TECHMAP_REPLACE_ (
    .CLK(CLK),
    .EN(EN),
    .SRST(SRST),
    .ARST(1'b0),
    .D(D),
    .Q(Q)
  );

endmodule

(* techmap_celltype = "$adff" *)
module register_census_map_adff #(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1'b1,
  parameter ARST_POLARITY = 1'b1,
  parameter [WIDTH-1:0] ARST_VALUE = 0,
  parameter _TECHMAP_CELLNAME_ = ""
) (
  input CLK,
  input ARST,
  input [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);

  register_census_flop #(
    .NAME(_TECHMAP_CELLNAME_),
    .WIDTH(WIDTH),
    .CLK_POLARITY(CLK_POLARITY),
    .HAS_ASYNC_RESET(1'b1),
    .ARST_POLARITY(ARST_POLARITY),
    .ARST_VALUE(ARST_VALUE)
  ) _TECHMAP_REPLACE_ (
    .CLK(CLK),
    .EN(1'b1),
    .SRST(1'b0),
    .ARST(ARST),
    .D(D),
    .Q(Q)
  );

endmodule

(* techmap_celltype = "$adffe" *)
module register_census_map_adffe #(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1'b1,
  parameter EN_POLARITY = 1'b1,
  parameter ARST_POLARITY = 1'b1,
  parameter [WIDTH-1:0] ARST_VALUE = 0,
  parameter _TECHMAP_CELLNAME_ = ""
) (
  input CLK,
  input EN,
  input ARST,
  input [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);

  register_census_flop #(
    .NAME(_TECHMAP_CELLNAME_),
    .WIDTH(WIDTH),
    .CLK_POLARITY(CLK_POLARITY),
    .HAS_ENABLE(1'b1),
    .EN_POLARITY(EN_POLARITY),
    .HAS_ASYNC_RESET(1'b1),
    .ARST_POLARITY(ARST_POLARITY),
    .ARST_VALUE(ARST_VALUE)
  ) _TECHMAP_REPLACE_ (
    .CLK(CLK),
    .EN(EN),
    .SRST(1'b0),
    .ARST(ARST),
    .D(D),
    .Q(Q)
  );

endmodule
