// Products of the factor module's widths as blackboxes for the uninterpreted functions.
(* techmap_celltype = "$mul" *)
module product_map (A, B, Y);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;

  input  [A_WIDTH-1:0] A;
  input  [B_WIDTH-1:0] B;
  output [Y_WIDTH-1:0] Y;

  generate
    if (A_SIGNED && B_SIGNED && A_WIDTH == 8 && B_WIDTH == 16 && Y_WIDTH == 24) begin : g_factor
      product_8x16 u_product (.A(A), .B(B), .Y(Y));
    end else if (A_SIGNED && B_SIGNED && A_WIDTH == 16 && B_WIDTH == 16 && Y_WIDTH == 32) begin : g_pair
      product_16x16 u_product (.A(A), .B(B), .Y(Y));
    end else begin : g_other
      wire _TECHMAP_FAIL_ = 1'b1;
    end
  endgenerate
endmodule
