module sgs_cmd_intake
  import sgs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       cmd_valid,
  output logic                       cmd_ready,
  input  logic [CMD_WIDTH-1:0]       cmd_data,

  input  logic                       cfg_valid,
  input  logic [GRANULE_WIDTH-1:0]   cfg_granule,
  input  logic [FOLD_WIDTH-1:0]      cfg_fold,

  input  logic                       free_valid,
  input  logic [SLOT_WIDTH-1:0]      free_slot,

  output logic                       alloc_valid,
  output logic [SLOT_WIDTH-1:0]      alloc_slot,
  output logic [REQUESTER_WIDTH-1:0] alloc_requester,
  output logic [SLOTS-1:0]           allocated,

  output logic                       ctx_wr_req,
  output logic [SLOT_WIDTH-1:0]      ctx_wr_slot,
  output logic [CTX_WIDTH-1:0]       ctx_wr_data,
  input  logic                       ctx_wr_ack,

  output logic                       cmd_push_valid,
  input  logic                       cmd_push_ready,
  output logic [SLOT_WIDTH-1:0]      cmd_push_slot,
  output logic [63:0]                cmd_push_list_addr,
  output logic [31:0]                cmd_push_total_len,
  output logic                       cmd_push_write,
  output logic [GRANULE_WIDTH-1:0]   cmd_push_granule,
  output logic [FOLD_WIDTH-1:0]      cmd_push_fold,

  output logic                       cmd_accepted
);

  logic ready_q;
  logic hold_valid_q;
  logic [63:4] hold_list_addr_q;
  logic [31:0] hold_total_len_q;
  logic [15:0] hold_tag_q;
  logic [REQUESTER_WIDTH-1:0] hold_requester_q;
  logic hold_write_q;
  logic [GRANULE_WIDTH-1:0] hold_granule_q;
  logic [FOLD_WIDTH-1:0] hold_fold_q;
  logic [1:0] gap_q;
  logic [SLOT_WIDTH-1:0] slot_q;
  logic alloc_valid_q;
  logic ctx_wr_req_q;
  logic push_valid_q;

  logic accept;
  assign accept = cmd_valid && ready_q;

  // slot allocator
  logic any_free;
  logic [SLOT_WIDTH-1:0] next_slot;

  sgs_slot_alloc u_slot_alloc (
    .clk        (clk),
    .rst        (rst),
    .take       (hold_valid_q),
    .free_valid (free_valid),
    .free_slot  (free_slot),
    .allocated  (allocated),
    .any_free   (any_free),
    .next_slot  (next_slot)
  );

  // port register
  // The hold register loads on every ready cycle, so the input valid never
  // reaches a wide enable. The fields stay stable until the next acceptance,
  // which waits for the context write and the push of this command.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      hold_list_addr_q <= cmd_data[CMD_LIST_ADDR_LSB + 4 +: CMD_LIST_ADDR_WIDTH - 4];
      hold_total_len_q <= cmd_data[CMD_TOTAL_LEN_LSB +: CMD_TOTAL_LEN_WIDTH];
      hold_tag_q <= cmd_data[CMD_TAG_LSB +: CMD_TAG_WIDTH];
      hold_requester_q <= cmd_data[CMD_REQUESTER_LSB +: CMD_REQUESTER_WIDTH];
      hold_write_q <= cmd_data[CMD_WRITE_BIT];
      hold_granule_q <= cfg_granule;
      hold_fold_q <= cfg_fold;
    end
  end

  // acceptance rate and readiness
  // One command is taken at most every four cycles. Readiness also waits
  // until the previous context write is acknowledged and the previous push
  // has left, so the hold register is never overwritten while still in use.
  logic ctx_pending;
  logic ready_next;

  assign ctx_pending = ctx_wr_req_q && !ctx_wr_ack;
  assign ready_next = cfg_valid && any_free && !accept && gap_q == 2'd0
                      && !ctx_pending && !push_valid_q && cmd_push_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      hold_valid_q <= 1'b0;
      gap_q <= '0;
    end else begin
      ready_q <= ready_next;
      hold_valid_q <= accept;
      if (accept) begin
        gap_q <= 2'd2;
      end else if (gap_q != 2'd0) begin
        gap_q <= gap_q - 2'd1;
      end
    end
  end

  // allocation, context write and push
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q <= '0;
      alloc_valid_q <= 1'b0;
      ctx_wr_req_q <= 1'b0;
      push_valid_q <= 1'b0;
    end else begin
      alloc_valid_q <= hold_valid_q;
      if (hold_valid_q) begin
        slot_q <= next_slot;
      end
      if (hold_valid_q) begin
        ctx_wr_req_q <= 1'b1;
      end else if (ctx_wr_ack) begin
        ctx_wr_req_q <= 1'b0;
      end
      if (hold_valid_q) begin
        push_valid_q <= 1'b1;
      end else if (cmd_push_ready) begin
        push_valid_q <= 1'b0;
      end
    end
  end

  assign cmd_ready = ready_q;

  assign alloc_valid = alloc_valid_q;
  assign alloc_slot = slot_q;
  assign alloc_requester = hold_requester_q;

  assign ctx_wr_req = ctx_wr_req_q;
  assign ctx_wr_slot = slot_q;

  always_comb begin
    ctx_wr_data = '0;
    ctx_wr_data[CTX_TAG_LSB +: CTX_TAG_WIDTH] = hold_tag_q;
    ctx_wr_data[CTX_TOTAL_LEN_LSB +: CTX_TOTAL_LEN_WIDTH] = hold_total_len_q;
    ctx_wr_data[CTX_LIST_PTR_LSB +: CTX_LIST_PTR_WIDTH] = {hold_list_addr_q, 4'b0000};
  end

  assign cmd_push_valid = push_valid_q;
  assign cmd_push_slot = slot_q;
  assign cmd_push_list_addr = {hold_list_addr_q, 4'b0000};
  assign cmd_push_total_len = hold_total_len_q;
  assign cmd_push_write = hold_write_q;
  assign cmd_push_granule = hold_granule_q;
  assign cmd_push_fold = hold_fold_q;

  assign cmd_accepted = alloc_valid_q;

endmodule
