// Uninterpreted products, declared in product.tpl, for the formal model.
(* blackbox, smtlib2_module *)
module product_8x16 (
  input  [7:0]  A,
  input  [15:0] B,
  (* smtlib2_comb_expr = "(function_8x16 A B)" *)
  output [23:0] Y
);
endmodule

(* blackbox, smtlib2_module *)
module product_16x16 (
  input  [15:0] A,
  input  [15:0] B,
  (* smtlib2_comb_expr = "(function_16x16 A B)" *)
  output [31:0] Y
);
endmodule
