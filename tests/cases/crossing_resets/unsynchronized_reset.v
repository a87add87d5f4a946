module murdochite_sgs(clk_core, hclk, scan_clk, core_rst_n, hresetn, test_mode, scan_en, data_out);
  input clk_core;
  input hclk;
  input scan_clk;
  input core_rst_n;
  input hresetn;
  input test_mode;
  input scan_en;
  output [1:0] data_out;
  wire high;
  wire ahb_rst;
  wire seen_qn;

  TIEHIx1_ASAP7_75t_R tie (.H(high));
  DFFASRHQNx1_ASAP7_75t_R \u_ahb_reset.chain  (.CLK(hclk), .D(high), .RESETN(hresetn), .SETN(high), .QN(ahb_rst));
  DFFHQNx1_ASAP7_75t_R \u_cdc.ahb_rst_seen  (.CLK(clk_core), .D(ahb_rst), .QN(seen_qn));
  DFFHQNx1_ASAP7_75t_R \u_fetch.stop[0]  (.CLK(clk_core), .D(seen_qn), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_R \u_fetch.stop[1]  (.CLK(clk_core), .D(seen_qn), .QN(data_out[1]));
endmodule
