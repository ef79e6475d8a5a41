module verdict_cone_bad (hclk, rst_n, scan_en, ahb_hsel, ahb_hwrite);
  input hclk;
  input rst_n;
  input scan_en;
  input ahb_hsel;
  input ahb_hwrite;
  wire tie_high;
  wire tie_low;
  wire dsp_rst_hclk_n;
  wire address_error;
  wire early_error_n;

  // CONSTANTS
  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H(tie_high)
  );
  TIELOx1_ASAP7_75t_R u_tie_low (
    .L(tie_low)
  );

  // RESET SYNCHRONIZER OUTPUT
  DFFASRHQNx1_ASAP7_75t_R \u_dsp_reset_hclk_sync.rst_n_out$_DFF_PN0_  (
    .CLK(hclk),
    .D(tie_low),
    .RESETN(rst_n),
    .SETN(tie_high),
    .QN(dsp_rst_hclk_n)
  );

  // VERDICT
  NAND2xp5_ASAP7_75t_R u_verdict_gate (
    .A(ahb_hsel),
    .B(dsp_rst_hclk_n),
    .Y(address_error)
  );
  SDFHx1_ASAP7_75t_R \u_reg_slave.early_error$_DFF_P_  (
    .CLK(hclk),
    .D(address_error),
    .SE(scan_en),
    .SI(ahb_hwrite),
    .QN(early_error_n)
  );
endmodule
