module sgs_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst
);

  logic [STAGES-1:0] chain;
  logic              functional_mode;
  logic              release_n;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      chain <= '0;
    end else begin
      chain <= STAGES'({chain, 1'b1});
    end
  end

  // Test mode hands reset to the tester. The bypass is built from fixed kit
  // cells, because synthesis otherwise adds a consensus term on the raw reset
  // that case analysis of test_mode cannot cut.
  INVx2_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (chain[STAGES-1]),
    .A2 (functional_mode),
    .B1 (reset_n),
    .B2 (test_mode),
    .Y  (release_n)
  );

  INVx2_ASAP7_75t_R u_invert (
    .A (release_n),
    .Y (rst)
  );

endmodule
