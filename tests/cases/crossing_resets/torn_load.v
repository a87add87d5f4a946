module murdochite_sgs(clk_core, hclk, scan_clk, core_rst_n, hresetn, test_mode, scan_en, data_in, data_out);
  input clk_core;
  input hclk;
  input scan_clk;
  input core_rst_n;
  input hresetn;
  input test_mode;
  input scan_en;
  input data_in;
  output data_out;
  wire high;
  wire ahb_rst;
  wire ahb_run;
  wire source_d;
  wire source_qn;

  TIEHIx1_ASAP7_75t_R tie (.H(high));
  DFFASRHQNx1_ASAP7_75t_R \u_ahb_reset.chain  (.CLK(hclk), .D(high), .RESETN(hresetn), .SETN(high), .QN(ahb_rst));
  INVx1_ASAP7_75t_R run (.A(ahb_rst), .Y(ahb_run));
  AND2x2_ASAP7_75t_R load (.A(data_in), .B(ahb_run), .Y(source_d));
  DFFHQNx1_ASAP7_75t_R \u_cdc.cfg_source  (.CLK(hclk), .D(source_d), .QN(source_qn));
  DFFHQNx1_ASAP7_75t_R \u_cdc.cfg_granule  (.CLK(clk_core), .D(source_qn), .QN(data_out));
endmodule
