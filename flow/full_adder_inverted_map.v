// Full adder moved onto inverted inputs
// A full adder is self-dual, so inverting all three inputs and both outputs keeps its function. FAx1 then takes
// the inverted inputs and gives the true carry and sum, and the inverters cancel against those of its neighbors.
(* techmap_celltype = "$fa" *)
module _full_adder_inverted (A, B, C, X, Y);
  parameter WIDTH = 1;
  input [WIDTH-1:0] A, B, C;
  output [WIDTH-1:0] X, Y;

  wire [WIDTH-1:0] carry_n;
  wire [WIDTH-1:0] sum_n;
  \$fa #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.A(~A), .B(~B), .C(~C), .X(carry_n), .Y(sum_n));
  assign X = ~carry_n;
  assign Y = ~sum_n;
endmodule
