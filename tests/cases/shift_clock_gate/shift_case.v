// One clock gate with its test enable on scan_en, driving one scan flop.
module shift_case (
  input  clk,
  input  scan_en,
  input  enable,
  input  d,
  input  si,
  output q
);

  wire gated_clk;

  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L u_flop (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(si), .QN(q));

endmodule
