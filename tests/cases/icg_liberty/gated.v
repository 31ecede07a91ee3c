// one register behind a clock gate, for the tests of flow/icg_liberty.py
module gated (input clk, input enable, input scan_enable, input d, output q);
  wire gated_clk;
  ICGx4_ASAP7_75t_SL gate (.CLK(clk), .ENA(enable), .SE(scan_enable), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_SL register (.CLK(gated_clk), .D(d), .QN(q));
endmodule
