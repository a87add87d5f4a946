module murdochite_sgs(clk_core, cmd_valid, cmd_ready);
  input clk_core;
  input cmd_valid;
  output cmd_ready;
  wire _000001_;
  wire _000002_;
  DFFHQNx1_ASAP7_75t_R \u_intake.valid_q$_DFF_P_  (
    .CLK(clk_core),
    .D(_000001_),
    .QN(_000002_)
  );
  INVx1_ASAP7_75t_R _000003_ (
    .A(cmd_valid),
    .Y(_000001_)
  );
  NAND9x1_ASAP7_75t_R _000004_ (
    .A(_000002_),
    .B(cmd_valid),
    .Y(cmd_ready)
  );
endmodule
