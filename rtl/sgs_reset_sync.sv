module sgs_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst
);

  logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      chain <= '0;
    end else begin
      chain <= STAGES'({chain, 1'b1});
    end
  end

  // test mode hands reset to the tester
  assign rst = test_mode ? ~reset_n : ~chain[STAGES-1];

endmodule
