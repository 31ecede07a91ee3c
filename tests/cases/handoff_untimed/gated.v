// a register behind the kit's clock gate and one beside it, both on the scan enable
module gated (input core_clk, input mem_clk, input scan_en, input enable, input scan_in, input d, output q, output p);
  wire gated_clk;
  wire select;
  BUFx2_ASAP7_75t_R buffer (.A(scan_en), .Y(select));
  ICGx4_ASAP7_75t_SL gate (.CLK(core_clk), .ENA(enable), .SE(select), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L behind (.CLK(gated_clk), .D(d), .SE(select), .SI(scan_in), .QN(q));
  SDFHx1_ASAP7_75t_L beside (.CLK(core_clk), .D(d), .SE(select), .SI(scan_in), .QN(p));
endmodule
