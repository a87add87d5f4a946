module sgs_fetch_classify
  import sgs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        queue_valid,
  input  logic [3:0]                  queue_tag,
  input  logic [CMD_INDEX_WIDTH-1:0]  queue_cmd,
  input  logic [31:0]                 queue_total_len,
  input  logic                        queue_zero,
  output logic                        queue_take,

  input  logic                        head_valid,
  input  logic [3:0]                  head_tag,
  input  logic [1:0]                  head_kind,
  input  logic                        head_addr_error,
  input  logic [LOCAL_ADDR_WIDTH-1:0] head_addr,
  input  logic [31:0]                 head_len,
  output logic                        head_pop,

  output logic                        class_valid,
  input  logic                        class_ready,
  output logic [CMD_INDEX_WIDTH-1:0]  class_cmd,
  output logic [LOCAL_ADDR_WIDTH-1:0] class_addr,
  output logic [31:0]                 class_len,
  output logic                        class_end,
  output logic [2:0]                  class_status,

  output logic                        active,
  output logic [3:0]                  active_tag,
  output logic                        end_valid,
  output logic [3:0]                  end_tag,
  output logic                        busy
);

  localparam logic [1:0] KIND_LAST = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;
  localparam logic [1:0] KIND_NONE = 2'd3;

  localparam logic [2:0] CLASS_LIST_ERR = 3'b001;
  localparam logic [2:0] CLASS_ADDR_ERR = 3'b010;
  localparam logic [2:0] CLASS_LEN_ERR = 3'b100;

  logic active_q;
  logic [3:0] tag_q;
  logic [CMD_INDEX_WIDTH-1:0] cmd_q;
  logic [31:0] remain_q;
  logic out_valid_q;
  logic [CMD_INDEX_WIDTH-1:0] out_cmd_q;
  logic [LOCAL_ADDR_WIDTH-1:0] out_addr_q;
  logic [31:0] out_len_q;
  logic out_end_q;
  logic [2:0] out_status_q;
  logic end_valid_q;
  logic [3:0] end_tag_q;

  logic out_free;
  assign out_free = !out_valid_q || class_ready;

  // head element against the remaining length
  logic head_match;
  logic head_stale;
  logic is_last;
  logic is_error;
  logic zero_len;
  logic [32:0] difference;
  logic shorter;
  logic exact;

  // the buffer loads the head only from slots of the active command, so an
  // entry left in it when the command ends is dropped here
  assign head_match = head_valid && active_q && head_tag == tag_q && head_kind != KIND_NONE;
  assign head_stale = head_valid && !head_match;
  assign is_last = head_kind == KIND_LAST;
  assign is_error = head_kind == KIND_ERROR;
  assign zero_len = head_len == 32'd0;
  assign difference = {1'b0, remain_q} - {1'b0, head_len};
  assign shorter = difference[32];
  assign exact = head_len == remain_q;

  logic skip;
  logic emit;
  logic finish;
  logic [31:0] emit_len;
  logic [2:0] emit_status;

  always_comb begin
    skip = 1'b0;
    finish = 1'b1;
    emit_len = head_len;
    emit_status = '0;
    if (is_error) begin
      emit_len = '0;
      emit_status = CLASS_LIST_ERR;
    end else if (head_addr_error) begin
      emit_len = '0;
      emit_status = CLASS_ADDR_ERR;
    end else if (zero_len) begin
      skip = !is_last;
      finish = is_last;
      emit_status = CLASS_LEN_ERR;
    end else if (shorter) begin
      emit_len = remain_q;
      emit_status = CLASS_LEN_ERR;
    end else if (exact) begin
      emit_status = is_last ? 3'b000 : CLASS_LEN_ERR;
    end else begin
      finish = is_last;
      emit_status = is_last ? CLASS_LEN_ERR : 3'b000;
    end
  end

  assign emit = head_match && !skip && out_free;
  assign head_pop = head_stale || (head_match && (skip || out_free));

  // command start; a zero total length ends at once without a list
  logic start;
  logic start_marker;

  assign start = !active_q && queue_valid && (!queue_zero || out_free);
  assign start_marker = start && queue_zero;
  assign queue_take = start;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      end_valid_q <= 1'b0;
    end else begin
      end_valid_q <= emit && finish;
      if (start) begin
        active_q <= !queue_zero;
      end else if (emit && finish) begin
        active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tag_q <= queue_tag;
      cmd_q <= queue_cmd;
      remain_q <= queue_total_len;
    end else if (emit) begin
      remain_q <= difference[31:0];
    end
    if (emit) begin
      end_tag_q <= tag_q;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else if (emit || start_marker) begin
      out_valid_q <= 1'b1;
    end else if (class_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_marker) begin
      out_cmd_q <= queue_cmd;
      out_addr_q <= head_addr;
      out_len_q <= '0;
      out_end_q <= 1'b1;
      out_status_q <= CLASS_LEN_ERR;
    end else if (emit) begin
      out_cmd_q <= cmd_q;
      out_addr_q <= head_addr;
      out_len_q <= emit_len;
      out_end_q <= finish;
      out_status_q <= emit_status;
    end
  end

  assign class_valid = out_valid_q;
  assign class_cmd = out_cmd_q;
  assign class_addr = out_addr_q;
  assign class_len = out_len_q;
  assign class_end = out_end_q;
  assign class_status = out_status_q;

  assign active = active_q;
  assign active_tag = tag_q;
  assign end_valid = end_valid_q;
  assign end_tag = end_tag_q;
  assign busy = active_q || out_valid_q || end_valid_q;

endmodule
