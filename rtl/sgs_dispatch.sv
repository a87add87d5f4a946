module sgs_dispatch
  import sgs_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic                            cmd_push_valid,
  output logic                            cmd_push_ready,
  input  logic [SLOT_WIDTH-1:0]           cmd_push_slot,
  // the list address is 16-byte aligned, so its low bits are not read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]                     cmd_push_list_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]                     cmd_push_total_len,
  input  logic                            cmd_push_write,
  input  logic [GRANULE_WIDTH-1:0]        cmd_push_granule,
  input  logic [FOLD_WIDTH-1:0]           cmd_push_fold,

  output logic                            fetch_cmd_valid,
  input  logic                            fetch_cmd_space,
  output logic [CMD_INDEX_WIDTH-1:0]      fetch_cmd_index,
  output logic [63:4]                     fetch_cmd_list_addr,
  output logic [31:0]                     fetch_cmd_total_len,

  input  logic                            class_valid,
  output logic                            class_ready,
  input  logic [CMD_INDEX_WIDTH-1:0]      class_cmd,
  input  logic [LOCAL_ADDR_WIDTH-1:0]     class_addr,
  input  logic [31:0]                     class_len,
  input  logic                            class_end,
  input  logic [2:0]                      class_status,

  output logic [LANES-1:0]                elem_valid,
  input  logic [LANES-1:0]                elem_ready,
  output logic [CMD_INDEX_WIDTH-1:0]      elem_cmd,
  output logic [SLOT_WIDTH-1:0]           elem_slot,
  output logic                            elem_write,
  output logic [GRANULE_WIDTH-1:0]        elem_granule,
  output logic [FOLD_WIDTH-1:0]           elem_fold,
  output logic [LOCAL_ADDR_WIDTH-1:0]     elem_addr,
  output logic [31:0]                     elem_len,
  output logic                            elem_cmd_last,

  input  logic [LANES-1:0]                elem_done_valid,
  input  logic [LANES-1:0][CMD_INDEX_WIDTH-1:0] elem_done_cmd,

  output logic                            issue_done_valid,
  output logic [SLOT_WIDTH-1:0]           issue_done_slot,
  output logic [STATUS_WIDTH-1:0]         issue_done_status
);

  localparam int COMMANDS = 1 << CMD_INDEX_WIDTH;
  localparam int LANE_WIDTH = (LANES > 1) ? $clog2(LANES) : 1;

  // The last piece of a command is granted in cycle g. Its issue event sits
  // in the crossbar register at g+1 and leaves the tally write stage at g+3,
  // where the open-channel array counts it. The lane's done flag arrives at
  // g+1 and the pick takes a cycle, so issue done reaches the array at
  // g+2+ISSUE_DONE_DELAY, here g+6, three cycles after the last issue event.
  localparam int ISSUE_DONE_DELAY = 4;

  // command table
  logic [COMMANDS-1:0] busy_q;
  logic [COMMANDS-1:0] ended_q;
  logic [COMMANDS-1:0] closing_q;
  logic [COMMANDS-1:0][SLOT_WIDTH-1:0] slot_q;
  logic [COMMANDS-1:0] write_q;
  logic [COMMANDS-1:0][GRANULE_WIDTH-1:0] granule_q;
  logic [COMMANDS-1:0][FOLD_WIDTH-1:0] fold_q;
  logic [COMMANDS-1:0][2:0] status_q;
  logic [COMMANDS-1:0][3:0] count_q;

  // lowest free command index
  logic [CMD_INDEX_WIDTH-1:0] free_index;
  logic any_index_free;

  always_comb begin
    free_index = '0;
    for (int c = COMMANDS - 1; c >= 0; c--) begin
      if (!busy_q[c]) begin
        free_index = CMD_INDEX_WIDTH'(c);
      end
    end
  end

  assign any_index_free = ~&busy_q;
  assign cmd_push_ready = any_index_free && fetch_cmd_space;

  logic push;
  assign push = cmd_push_valid && cmd_push_ready;

  assign fetch_cmd_valid = push;
  assign fetch_cmd_index = free_index;
  assign fetch_cmd_list_addr = cmd_push_list_addr[63:4];
  assign fetch_cmd_total_len = cmd_push_total_len;

  // element register and lane choice
  logic disp_valid_q;
  logic [CMD_INDEX_WIDTH-1:0] disp_cmd_q;
  logic [SLOT_WIDTH-1:0] disp_slot_q;
  logic disp_write_q;
  logic [GRANULE_WIDTH-1:0] disp_granule_q;
  logic [FOLD_WIDTH-1:0] disp_fold_q;
  logic [LOCAL_ADDR_WIDTH-1:0] disp_addr_q;
  logic [31:0] disp_len_q;
  logic disp_last_q;
  logic [LANE_WIDTH-1:0] next_lane_q;

  logic [LANES-1:0] grant;
  logic [LANE_WIDTH-1:0] grant_index;
  logic disp_taken;

  always_comb begin
    grant = '0;
    grant_index = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      int lane;
      lane = int'(next_lane_q) + k;
      if (lane >= LANES) begin
        lane = lane - LANES;
      end
      if (elem_ready[lane]) begin
        grant = '0;
        grant[lane] = 1'b1;
        grant_index = LANE_WIDTH'(lane);
      end
    end
  end

  assign disp_taken = disp_valid_q && |elem_ready;
  assign elem_valid = disp_valid_q ? grant : '0;

  // zero-length elements only mark the end of a command and never wait
  logic class_marker;
  logic class_take;
  logic class_load;

  assign class_marker = class_len == 32'd0;
  assign class_ready = class_marker || !disp_valid_q || disp_taken;
  assign class_take = class_valid && class_ready;
  assign class_load = class_take && !class_marker;

  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid_q <= 1'b0;
      next_lane_q <= '0;
    end else begin
      if (class_load) begin
        disp_valid_q <= 1'b1;
      end else if (disp_taken) begin
        disp_valid_q <= 1'b0;
      end
      if (disp_taken) begin
        next_lane_q <= (int'(grant_index) == LANES - 1) ? '0 : grant_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (class_load) begin
      disp_cmd_q <= class_cmd;
      disp_slot_q <= slot_q[class_cmd];
      disp_write_q <= write_q[class_cmd];
      disp_granule_q <= granule_q[class_cmd];
      disp_fold_q <= fold_q[class_cmd];
      disp_addr_q <= class_addr;
      disp_len_q <= class_len;
      disp_last_q <= class_end;
    end
  end

  assign elem_cmd = disp_cmd_q;
  assign elem_slot = disp_slot_q;
  assign elem_write = disp_write_q;
  assign elem_granule = disp_granule_q;
  assign elem_fold = disp_fold_q;
  assign elem_addr = disp_addr_q;
  assign elem_len = disp_len_q;
  assign elem_cmd_last = disp_last_q;

  // issue-done pick, one command a cycle
  logic [COMMANDS-1:0] finished;
  logic [CMD_INDEX_WIDTH-1:0] pick_index;
  logic pick;

  always_comb begin
    for (int c = 0; c < COMMANDS; c++) begin
      finished[c] = busy_q[c] && ended_q[c] && !closing_q[c] && count_q[c] == 4'd0;
    end
    pick_index = '0;
    for (int c = COMMANDS - 1; c >= 0; c--) begin
      if (finished[c]) begin
        pick_index = CMD_INDEX_WIDTH'(c);
      end
    end
  end

  assign pick = |finished;

  // issue-done delay line
  logic [ISSUE_DONE_DELAY-1:0] delay_valid_q;
  logic [ISSUE_DONE_DELAY-1:0][CMD_INDEX_WIDTH-1:0] delay_cmd_q;
  logic [ISSUE_DONE_DELAY-1:0][SLOT_WIDTH-1:0] delay_slot_q;
  logic [ISSUE_DONE_DELAY-1:0][2:0] delay_status_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid_q <= '0;
    end else begin
      delay_valid_q <= {delay_valid_q[ISSUE_DONE_DELAY-2:0], pick};
    end
  end

  always_ff @(posedge clk) begin
    delay_cmd_q[0] <= pick_index;
    delay_slot_q[0] <= slot_q[pick_index];
    delay_status_q[0] <= status_q[pick_index];
    for (int s = 1; s < ISSUE_DONE_DELAY; s++) begin
      delay_cmd_q[s] <= delay_cmd_q[s-1];
      delay_slot_q[s] <= delay_slot_q[s-1];
      delay_status_q[s] <= delay_status_q[s-1];
    end
  end

  logic release_valid;
  logic [CMD_INDEX_WIDTH-1:0] release_cmd;

  assign release_valid = delay_valid_q[ISSUE_DONE_DELAY-1];
  assign release_cmd = delay_cmd_q[ISSUE_DONE_DELAY-1];

  assign issue_done_valid = release_valid;
  assign issue_done_slot = delay_slot_q[ISSUE_DONE_DELAY-1];
  always_comb begin
    issue_done_status = '0;
    issue_done_status[STATUS_LIST_ERR] = delay_status_q[ISSUE_DONE_DELAY-1][0];
    issue_done_status[STATUS_ADDR_ERR] = delay_status_q[ISSUE_DONE_DELAY-1][1];
    issue_done_status[STATUS_LEN_ERR] = delay_status_q[ISSUE_DONE_DELAY-1][2];
  end

  // elements in flight per command
  logic [COMMANDS-1:0][2:0] done_count;

  always_comb begin
    for (int c = 0; c < COMMANDS; c++) begin
      done_count[c] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (elem_done_valid[l] && elem_done_cmd[l] == CMD_INDEX_WIDTH'(c)) begin
          done_count[c] = done_count[c] + 3'd1;
        end
      end
    end
  end

  // command table update
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= '0;
      ended_q <= '0;
      closing_q <= '0;
      status_q <= '0;
      count_q <= '0;
    end else begin
      for (int c = 0; c < COMMANDS; c++) begin
        count_q[c] <= count_q[c] + {3'd0, class_load && class_cmd == CMD_INDEX_WIDTH'(c)}
                      - {1'b0, done_count[c]};
        if (push && free_index == CMD_INDEX_WIDTH'(c)) begin
          busy_q[c] <= 1'b1;
          ended_q[c] <= 1'b0;
          closing_q[c] <= 1'b0;
          status_q[c] <= '0;
        end else begin
          if (release_valid && release_cmd == CMD_INDEX_WIDTH'(c)) begin
            busy_q[c] <= 1'b0;
          end
          if (pick && pick_index == CMD_INDEX_WIDTH'(c)) begin
            closing_q[c] <= 1'b1;
          end
          if (class_take && class_end && class_cmd == CMD_INDEX_WIDTH'(c)) begin
            ended_q[c] <= 1'b1;
            status_q[c] <= status_q[c] | class_status;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COMMANDS; c++) begin
      if (push && free_index == CMD_INDEX_WIDTH'(c)) begin
        slot_q[c] <= cmd_push_slot;
        write_q[c] <= cmd_push_write;
        granule_q[c] <= cmd_push_granule;
        fold_q[c] <= cmd_push_fold;
      end
    end
  end

endmodule
