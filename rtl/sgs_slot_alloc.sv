module sgs_slot_alloc
  import sgs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  take,
  input  logic                  free_valid,
  input  logic [SLOT_WIDTH-1:0] free_slot,
  output logic [SLOTS-1:0]      allocated,
  output logic                  any_free,
  output logic [SLOT_WIDTH-1:0] next_slot
);

  localparam int GROUPS = 16;
  localparam int GROUP_SIZE = SLOTS / GROUPS;

  logic [SLOTS-1:0] allocated_q;
  logic [GROUPS-1:0] group_free_q;
  logic [GROUPS-1:0][3:0] group_first_q;
  logic [SLOT_WIDTH-1:0] next_slot_q;

  // allocation mask
  always_ff @(posedge clk) begin
    if (rst) begin
      allocated_q <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (free_valid && free_slot == SLOT_WIDTH'(i)) begin
          allocated_q[i] <= 1'b0;
        end else if (take && next_slot_q == SLOT_WIDTH'(i)) begin
          allocated_q[i] <= 1'b1;
        end
      end
    end
  end

  // first free slot of each group
  logic [GROUPS-1:0] group_free;
  logic [GROUPS-1:0][3:0] group_first;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g] = ~&allocated_q[g*GROUP_SIZE +: GROUP_SIZE];
      group_first[g] = '0;
      for (int b = GROUP_SIZE - 1; b >= 0; b--) begin
        if (!allocated_q[g*GROUP_SIZE + b]) begin
          group_first[g] = 4'(b);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_free_q <= '0;
      group_first_q <= '0;
    end else begin
      group_free_q <= group_free;
      group_first_q <= group_first;
    end
  end

  // first group with a free slot
  logic [3:0] first_group;

  always_comb begin
    first_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_free_q[g]) begin
        first_group = 4'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_slot_q <= '0;
    end else begin
      next_slot_q <= {first_group, group_first_q[first_group]};
    end
  end

  assign allocated = allocated_q;
  assign any_free = |group_free_q;
  assign next_slot = next_slot_q;

endmodule
