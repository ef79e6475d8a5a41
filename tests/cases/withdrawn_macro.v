module withdrawn_macro_case (input logic clk);
  fakeregfile_128x64 u_buffer (.clk(clk));
endmodule
