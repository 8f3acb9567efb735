(* techmap_celltype = "$dff" *)
module step_enable (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  wire edge_now = CLK_POLARITY ? CLK : ~CLK;
  $ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(edge_now ? D : Q), .Q(Q));
endmodule
