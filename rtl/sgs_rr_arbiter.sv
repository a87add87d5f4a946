module sgs_rr_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  input  logic             enable,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] pick_masked;
  logic [WIDTH-1:0] pick_any;
  logic [WIDTH-1:0] after_grant;

  // lowest request above the last grant, else the lowest request
  assign masked = request & after_last;

  always_comb begin
    pick_masked = '0;
    pick_any = '0;
    for (int index = WIDTH - 1; index >= 0; index--) begin
      if (masked[index]) begin
        pick_masked = '0;
        pick_masked[index] = 1'b1;
      end
      if (request[index]) begin
        pick_any = '0;
        pick_any[index] = 1'b1;
      end
    end
  end

  assign grant = ((|masked) ? pick_masked : pick_any) & {WIDTH{enable}};

  // priority moves past the granted requester
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int index = 0; index < WIDTH; index++) begin
      after_grant[index] = seen;
      seen = seen | grant[index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '1;
    end else if (|grant) begin
      after_last <= after_grant;
    end
  end

endmodule
