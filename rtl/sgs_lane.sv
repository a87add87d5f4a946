module sgs_lane
  import sgs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        elem_valid,
  output logic        elem_ready,
  input  logic [2:0]  elem_cmd,
  input  logic [7:0]  elem_slot,
  input  logic        elem_write,
  input  logic [2:0]  elem_granule,
  input  logic [10:0] elem_fold,
  input  logic [43:0] elem_addr,
  input  logic [31:0] elem_len,
  input  logic        elem_cmd_last,
  output logic        req_valid,
  output logic [7:0]  req_channel,
  output logic [63:0] req_data,
  input  logic        grant,
  output logic        elem_done_valid,
  output logic [2:0]  elem_done_cmd
);

  logic        gated_clk;
  logic        clock_enable;

  logic        next_valid;
  logic [2:0]  next_cmd;
  logic [7:0]  next_slot;
  logic        next_write;
  logic [2:0]  next_granule;
  logic [10:0] next_fold;
  logic [43:0] next_start;
  logic [31:0] next_len;
  logic [43:0] next_end;
  logic        next_cmd_last;
  logic        next_load;

  logic [35:0] next_block;
  logic [11:0] next_offset;
  logic [35:0] next_end_block;
  logic [11:0] next_end_offset;

  logic        cut_valid;
  logic [2:0]  cut_cmd;
  logic [7:0]  cut_slot;
  logic        cut_write;
  logic [2:0]  cut_granule;
  logic [10:0] cut_fold;
  logic [35:0] cut_block;
  logic [11:0] cut_offset;
  logic [35:0] cut_end_block;
  logic [11:0] cut_end_offset;
  logic        cut_cmd_last;
  logic        cut_last;
  logic        cut_step;
  logic        cut_step_held;
  logic        cut_free;
  logic        cut_free_granted;
  logic        cut_free_held;
  logic        cut_load;

  logic [11:0] granule_mask;
  logic [11:0] piece_end;
  logic [11:0] piece_len_m1;
  logic [2:0]  piece_channel;
  logic [40:0] piece_address;
  logic [63:0] piece_data;

  logic        following_valid;
  logic [7:0]  following_channel;
  logic [63:0] following_data;
  logic [2:0]  following_cmd;
  logic        following_held;
  logic        following_take;

  logic [2:0]  present_cmd;
  logic        present_take;

  // lane clock gate
  assign clock_enable = rst
                      | next_load
                      | grant
                      | elem_done_valid
                      | (following_valid & ~req_valid)
                      | (cut_valid & ~following_valid)
                      | (next_valid & ~cut_valid);

  sgs_clock_gate u_clock_gate (
    .CLK  (clk),
    .ENA  (clock_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

  // advance terms are formed from registers for both grant values, so the late grant only selects
  assign elem_ready = ~next_valid;
  assign next_load = elem_valid & ~next_valid;
  assign present_take = grant | ~req_valid;
  assign following_held = ~req_valid | ~following_valid;
  assign following_take = grant | following_held;
  assign cut_step_held = cut_valid & following_held;
  assign cut_step = grant ? cut_valid : cut_step_held;
  assign cut_free_granted = ~cut_valid | cut_last;
  assign cut_free_held = ~cut_valid | (cut_step_held & cut_last);
  assign cut_free = grant ? cut_free_granted : cut_free_held;
  assign cut_load = grant ? (cut_free_granted & next_valid) : (cut_free_held & next_valid);

  // next element
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else if (next_load) begin
      next_valid <= 1'b1;
    end else if (cut_load) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (next_load) begin
      next_cmd      <= elem_cmd;
      next_slot     <= elem_slot;
      next_write    <= elem_write;
      next_granule  <= elem_granule;
      next_fold     <= elem_fold;
      next_start    <= elem_addr;
      next_len      <= elem_len;
      next_cmd_last <= elem_cmd_last;
    end
  end

  // split at the granule
  assign next_end = next_start + {12'd0, next_len} - 44'd1;

  always_comb begin
    case (next_granule)
      3'd0: begin
        next_block      = next_start[43:8];
        next_offset     = {4'd0, next_start[7:0]};
        next_end_block  = next_end[43:8];
        next_end_offset = {4'd0, next_end[7:0]};
      end
      3'd1: begin
        next_block      = {1'd0, next_start[43:9]};
        next_offset     = {3'd0, next_start[8:0]};
        next_end_block  = {1'd0, next_end[43:9]};
        next_end_offset = {3'd0, next_end[8:0]};
      end
      3'd2: begin
        next_block      = {2'd0, next_start[43:10]};
        next_offset     = {2'd0, next_start[9:0]};
        next_end_block  = {2'd0, next_end[43:10]};
        next_end_offset = {2'd0, next_end[9:0]};
      end
      3'd3: begin
        next_block      = {3'd0, next_start[43:11]};
        next_offset     = {1'd0, next_start[10:0]};
        next_end_block  = {3'd0, next_end[43:11]};
        next_end_offset = {1'd0, next_end[10:0]};
      end
      default: begin
        next_block      = {4'd0, next_start[43:12]};
        next_offset     = next_start[11:0];
        next_end_block  = {4'd0, next_end[43:12]};
        next_end_offset = next_end[11:0];
      end
    endcase
  end

  // element being cut
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cut_valid <= 1'b0;
    end else if (cut_free) begin
      cut_valid <= next_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (cut_load) begin
      cut_cmd        <= next_cmd;
      cut_slot       <= next_slot;
      cut_write      <= next_write;
      cut_granule    <= next_granule;
      cut_fold       <= next_fold;
      cut_block      <= next_block;
      cut_offset     <= next_offset;
      cut_end_block  <= next_end_block;
      cut_end_offset <= next_end_offset;
      cut_cmd_last   <= next_cmd_last;
    end else if (cut_step) begin
      cut_block  <= cut_block + 36'd1;
      cut_offset <= 12'd0;
    end
  end

  // piece at the cut point
  always_comb begin
    case (cut_granule)
      3'd0: begin
        granule_mask  = 12'h0ff;
        piece_address = {cut_block[35:3], cut_offset[7:0]};
      end
      3'd1: begin
        granule_mask  = 12'h1ff;
        piece_address = {cut_block[34:3], cut_offset[8:0]};
      end
      3'd2: begin
        granule_mask  = 12'h3ff;
        piece_address = {cut_block[33:3], cut_offset[9:0]};
      end
      3'd3: begin
        granule_mask  = 12'h7ff;
        piece_address = {cut_block[32:3], cut_offset[10:0]};
      end
      default: begin
        granule_mask  = 12'hfff;
        piece_address = {cut_block[31:3], cut_offset[11:0]};
      end
    endcase
  end

  assign cut_last = cut_block == cut_end_block;
  assign piece_end = cut_last ? cut_end_offset : granule_mask;
  assign piece_len_m1 = piece_end - cut_offset;

  // channel fold
  always_comb begin
    piece_channel = cut_block[2:0];
    for (int group = 1; group < 12; group++) begin
      piece_channel = piece_channel ^ (cut_block[3 * group +: 3] & {3{cut_fold[group - 1]}});
    end
  end

  always_comb begin
    piece_data = '0;
    piece_data[SUB_ADDR_LSB +: SUB_ADDR_WIDTH] = piece_address;
    piece_data[SUB_LEN_M1_LSB +: SUB_LEN_M1_WIDTH] = piece_len_m1;
    piece_data[SUB_SLOT_LSB +: SUB_SLOT_WIDTH] = cut_slot;
    piece_data[SUB_WRITE_BIT] = cut_write;
    piece_data[SUB_ELEM_LAST_BIT] = cut_last;
    piece_data[SUB_CMD_LAST_BIT] = cut_last & cut_cmd_last;
  end

  // following subrequest
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      following_valid <= 1'b0;
    end else if (following_take) begin
      following_valid <= cut_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (following_take) begin
      following_channel <= 8'd1 << piece_channel;
      following_data    <= piece_data;
      following_cmd     <= cut_cmd;
    end
  end

  // presented subrequest
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else if (present_take) begin
      req_valid <= following_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (present_take) begin
      req_channel <= following_channel;
      req_data    <= following_data;
      present_cmd <= following_cmd;
    end
  end

  // element done, one cycle after the grant
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      elem_done_valid <= 1'b0;
    end else begin
      elem_done_valid <= grant & req_data[SUB_ELEM_LAST_BIT];
    end
  end

  always_ff @(posedge gated_clk) begin
    elem_done_cmd <= present_cmd;
  end

endmodule
