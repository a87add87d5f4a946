module sgs_fetch
  import sgs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        fetch_cmd_valid,
  output logic                        fetch_cmd_space,
  input  logic [CMD_INDEX_WIDTH-1:0]  fetch_cmd_index,
  input  logic [63:4]                 fetch_cmd_list_addr,
  input  logic [31:0]                 fetch_cmd_total_len,

  output logic [3:0]                  m_axi_arid,
  output logic [63:0]                 m_axi_araddr,
  output logic [7:0]                  m_axi_arlen,
  output logic [2:0]                  m_axi_arsize,
  output logic [1:0]                  m_axi_arburst,
  output logic                        m_axi_arlock,
  output logic [3:0]                  m_axi_arcache,
  output logic [2:0]                  m_axi_arprot,
  output logic [3:0]                  m_axi_arqos,
  output logic                        m_axi_arvalid,
  input  logic                        m_axi_arready,

  input  logic [3:0]                  m_axi_rid,
  input  logic [255:0]                m_axi_rdata,
  input  logic [1:0]                  m_axi_rresp,
  input  logic                        m_axi_rlast,
  input  logic                        m_axi_rvalid,
  output logic                        m_axi_rready,

  output logic                        class_valid,
  input  logic                        class_ready,
  output logic [CMD_INDEX_WIDTH-1:0]  class_cmd,
  output logic [LOCAL_ADDR_WIDTH-1:0] class_addr,
  output logic [31:0]                 class_len,
  output logic                        class_end,
  output logic [2:0]                  class_status,

  output logic                        stray_rbeat
);

  localparam int COMMAND_DEPTH = 1 << CMD_INDEX_WIDTH;
  localparam int QUEUE_POINTER_WIDTH = CMD_INDEX_WIDTH + 1;
  localparam int BURSTS = 4;
  localparam int BUFFER_DEPTH = 32;
  localparam int CREDIT_WIDTH = $clog2(BUFFER_DEPTH) + 1;
  localparam int ENTRY_WIDTH = QUEUE_POINTER_WIDTH + 2 + 1 + 32 + LOCAL_ADDR_WIDTH;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_LAST = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;
  localparam logic [1:0] KIND_NONE = 2'd3;

  // fetch clock gate
  logic fetch_clk;
  logic gate_enable;
  logic queue_busy;
  logic list_busy;
  logic classify_busy;
  logic buffer_empty;
  logic beat_valid_q;

  assign gate_enable = rst || fetch_cmd_valid || beat_valid_q || queue_busy
                       || list_busy || !buffer_empty || classify_busy;

  sgs_clock_gate u_clock_gate (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (fetch_clk)
  );

  // R port register
  // It runs on the free clock so that a stray beat is counted while the
  // rest of the unit is gated.
  logic rready_q;
  logic [255:0] beat_data_q;
  logic [1:0] beat_resp_q;
  logic beat_last_q;
  logic [3:0] beat_id_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rready_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      rready_q <= 1'b1;
      beat_valid_q <= m_axi_rvalid && rready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_rvalid) begin
      beat_data_q <= m_axi_rdata;
      beat_resp_q <= m_axi_rresp;
      beat_last_q <= m_axi_rlast;
      beat_id_q <= m_axi_rid;
    end
  end

  assign m_axi_rready = rready_q;

  // command queue, read in order by the list reader and the classifier
  // Bursts and buffer entries carry the queue position of their command as a
  // tag rather than the command index. Entries left behind by a command that
  // has ended are dropped at one a cycle, long before the 16 commands that
  // would bring the same tag back can be accepted.
  logic [COMMAND_DEPTH-1:0][CMD_INDEX_WIDTH-1:0] queue_cmd_q;
  logic [COMMAND_DEPTH-1:0][63:4] queue_addr_q;
  logic [COMMAND_DEPTH-1:0][31:0] queue_len_q;
  logic [COMMAND_DEPTH-1:0] queue_zero_q;
  logic [QUEUE_POINTER_WIDTH-1:0] queue_write_q;
  logic [QUEUE_POINTER_WIDTH-1:0] queue_fetch_q;
  logic [QUEUE_POINTER_WIDTH-1:0] queue_class_q;
  logic [QUEUE_POINTER_WIDTH-1:0] fetch_depth;
  logic [QUEUE_POINTER_WIDTH-1:0] class_depth;

  assign fetch_depth = queue_write_q - queue_fetch_q;
  assign class_depth = queue_write_q - queue_class_q;
  assign fetch_cmd_space = fetch_depth != QUEUE_POINTER_WIDTH'(COMMAND_DEPTH)
                           && class_depth != QUEUE_POINTER_WIDTH'(COMMAND_DEPTH);
  assign queue_busy = fetch_depth != '0 || class_depth != '0;

  always_ff @(posedge fetch_clk) begin
    for (int q = 0; q < COMMAND_DEPTH; q++) begin
      if (fetch_cmd_valid && queue_write_q[CMD_INDEX_WIDTH-1:0] == CMD_INDEX_WIDTH'(q)) begin
        queue_cmd_q[q] <= fetch_cmd_index;
        queue_addr_q[q] <= fetch_cmd_list_addr;
        queue_len_q[q] <= fetch_cmd_total_len;
        queue_zero_q[q] <= fetch_cmd_total_len == 32'd0;
      end
    end
  end

  logic [CMD_INDEX_WIDTH-1:0] fetch_entry;
  logic [CMD_INDEX_WIDTH-1:0] class_entry;
  logic fetch_pending;
  logic start_list;
  logic skip_list;
  logic queue_take;

  assign fetch_entry = queue_fetch_q[CMD_INDEX_WIDTH-1:0];
  assign class_entry = queue_class_q[CMD_INDEX_WIDTH-1:0];
  assign fetch_pending = fetch_depth != '0;

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      queue_write_q <= '0;
      queue_fetch_q <= '0;
      queue_class_q <= '0;
    end else begin
      if (fetch_cmd_valid) begin
        queue_write_q <= queue_write_q + 1'b1;
      end
      if (start_list || skip_list) begin
        queue_fetch_q <= queue_fetch_q + 1'b1;
      end
      if (queue_take) begin
        queue_class_q <= queue_class_q + 1'b1;
      end
    end
  end

  // list reader state
  logic cur_valid_q;
  logic [QUEUE_POINTER_WIDTH-1:0] cur_tag_q;
  logic [63:12] cur_page_q;
  logic [11:5] cur_beat_q;
  logic cur_odd_q;
  logic [3:0] link_count_q;
  logic [37:12] page_low_plus_q;
  logic page_low_carry_q;
  logic [63:38] page_high_plus_q;
  logic next_page_fresh_q;

  logic arvalid_q;
  logic [63:5] araddr_q;
  logic [1:0] arlen_q;

  logic [BURSTS-1:0][QUEUE_POINTER_WIDTH-1:0] burst_tag_q;
  logic [BURSTS-1:0][1:0] burst_last_beat_q;
  logic [BURSTS-1:0] burst_skip_q;
  logic [BURSTS-1:0] burst_cancel_q;
  logic [1:0] burst_write_q;
  logic [1:0] burst_read_q;
  logic [2:0] burst_count_q;
  logic [1:0] beat_index_q;
  logic [CREDIT_WIDTH-1:0] credit_q;

  logic end_valid;
  logic [QUEUE_POINTER_WIDTH-1:0] end_tag;
  logic end_current;

  assign end_current = end_valid && cur_valid_q && end_tag == cur_tag_q;
  assign list_busy = cur_valid_q || burst_count_q != '0;

  assign start_list = !cur_valid_q && fetch_pending && !queue_zero_q[fetch_entry];
  assign skip_list = !cur_valid_q && fetch_pending && queue_zero_q[fetch_entry];

  // beat attribution
  // Every read uses ID 0, so the R channel returns bursts in issue order and
  // the oldest accepted burst owns the beat. A beat with another ID or with
  // no accepted burst is dropped and counted.
  logic [2:0] accepted_count;
  logic beat_ours;
  logic first_beat;
  logic final_beat;
  logic beat_live;
  logic read_error;

  assign accepted_count = burst_count_q - {2'b00, arvalid_q};
  assign beat_ours = beat_valid_q && beat_id_q == 4'd0 && accepted_count != '0;
  assign stray_rbeat = beat_valid_q && !beat_ours;
  assign first_beat = beat_index_q == 2'd0;
  assign final_beat = beat_index_q == burst_last_beat_q[burst_read_q];
  assign beat_live = beat_ours && !burst_cancel_q[burst_read_q];
  assign read_error = beat_resp_q != AXI_RESP_OKAY || beat_last_q != final_beat;

  // element decode and address range check
  logic [1:0][63:0] element_addr;
  logic [1:0][31:0] element_len;
  logic [1:0][1:0] element_type;
  logic [1:0] element_addr_error;
  logic [1:0][44:0] last_byte;
  logic [1:0] element_in_list;

  always_comb begin
    for (int k = 0; k < ELEMS_PER_BEAT; k++) begin
      element_addr[k] = beat_data_q[k*ELEM_WIDTH + ELEM_ADDR_LSB +: ELEM_ADDR_WIDTH];
      element_len[k] = beat_data_q[k*ELEM_WIDTH + ELEM_LEN_LSB +: ELEM_LEN_WIDTH];
      element_type[k] = beat_data_q[k*ELEM_WIDTH + ELEM_TYPE_LSB +: ELEM_TYPE_WIDTH];
      last_byte[k] = {1'b0, element_addr[k][43:0]} + {13'd0, element_len[k]} - 45'd1;
      element_addr_error[k] = element_len[k] != 32'd0
                              && (element_addr[k][63:44] != 20'd0 || last_byte[k][44]);
    end
    element_in_list[0] = beat_live && !(first_beat && burst_skip_q[burst_read_q]);
    element_in_list[1] = beat_live;
  end

  // arrival: elements in list order
  // Both elements of a live beat are written, so the buffer write does not
  // wait for the decode. An element outside the list, a link and anything
  // after a link or the end of the list are written as empty entries.
  logic halted;
  logic list_end;
  logic redirect;
  logic [63:4] redirect_addr;
  logic [3:0] link_count;
  logic [1:0][1:0] element_kind;
  logic [1:0][ENTRY_WIDTH-1:0] write_data;

  always_comb begin
    halted = 1'b0;
    list_end = 1'b0;
    redirect = 1'b0;
    redirect_addr = element_addr[0][63:4];
    link_count = link_count_q;
    for (int k = 0; k < ELEMS_PER_BEAT; k++) begin
      element_kind[k] = KIND_NONE;
      if (element_in_list[k] && !halted) begin
        if (read_error || element_type[k] == ELEM_TYPE_RESERVED) begin
          element_kind[k] = KIND_ERROR;
          list_end = 1'b1;
          halted = 1'b1;
        end else if (element_type[k] == ELEM_TYPE_LINK) begin
          if (link_count == 4'(LINK_LIMIT - 1)) begin
            element_kind[k] = KIND_ERROR;
            list_end = 1'b1;
          end else begin
            link_count = link_count + 4'd1;
            redirect = 1'b1;
            redirect_addr = element_addr[k][63:4];
          end
          halted = 1'b1;
        end else if (element_type[k] == ELEM_TYPE_LAST) begin
          element_kind[k] = KIND_LAST;
          list_end = 1'b1;
          halted = 1'b1;
        end else begin
          element_kind[k] = KIND_DATA;
          if (element_len[k] != 32'd0) begin
            link_count = '0;
          end
        end
      end
      write_data[k] = {burst_tag_q[burst_read_q], element_kind[k], element_addr_error[k],
                       element_len[k], element_addr[k][LOCAL_ADDR_WIDTH-1:0]};
    end
  end

  // Links and list ends act on the list reader one cycle later, to keep the
  // element decode off the address registers. A burst issued in the cycle of
  // the event is recorded as cancelled.
  logic event_q;
  logic event_end_q;
  logic [63:4] event_addr_q;
  logic [1:0] freed_q;

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      event_q <= 1'b0;
      event_end_q <= 1'b0;
      freed_q <= '0;
    end else begin
      event_q <= list_end || redirect;
      event_end_q <= list_end;
      freed_q <= (beat_ours && !beat_live) ? 2'd2 : 2'd0;
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (redirect) begin
      event_addr_q <= redirect_addr;
    end
  end

  // burst size: up to four beats, never across 4 KB, space reserved first
  logic [7:0] beats_to_page;
  logic [2:0] burst_beats;
  logic [CREDIT_WIDTH-1:0] burst_credits;
  logic [7:0] beat_after;
  logic issue;

  assign beats_to_page = 8'd128 - {1'b0, cur_beat_q};
  assign burst_beats = beats_to_page >= 8'd4 ? 3'd4 : beats_to_page[2:0];
  assign burst_credits = CREDIT_WIDTH'({burst_beats, 1'b0});
  assign beat_after = {1'b0, cur_beat_q} + {5'd0, burst_beats};
  assign issue = cur_valid_q && !arvalid_q && burst_count_q != 3'(BURSTS)
                 && next_page_fresh_q && credit_q >= burst_credits
                 && !end_current && !event_q;

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      arvalid_q <= 1'b0;
    end else if (issue) begin
      arvalid_q <= 1'b1;
    end else if (m_axi_arready) begin
      arvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (issue) begin
      araddr_q <= {cur_page_q, cur_beat_q};
      arlen_q <= 2'(burst_beats - 3'd1);
    end
  end

  assign m_axi_arid = 4'd0;
  assign m_axi_araddr = {araddr_q, 5'd0};
  assign m_axi_arlen = {6'd0, arlen_q};
  assign m_axi_arsize = AXI_SIZE_32B;
  assign m_axi_arburst = AXI_BURST_INCR;
  assign m_axi_arlock = 1'b0;
  assign m_axi_arcache = AXI_CACHE;
  assign m_axi_arprot = 3'd0;
  assign m_axi_arqos = 4'd0;
  assign m_axi_arvalid = arvalid_q;

  // list reader
  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      cur_valid_q <= 1'b0;
      next_page_fresh_q <= 1'b0;
    end else begin
      next_page_fresh_q <= 1'b1;
      if (start_list) begin
        cur_valid_q <= 1'b1;
        next_page_fresh_q <= 1'b0;
      end else if (end_current || event_end_q) begin
        cur_valid_q <= 1'b0;
      end else if (event_q) begin
        next_page_fresh_q <= 1'b0;
      end else if (issue && beat_after[7]) begin
        next_page_fresh_q <= 1'b0;
      end
    end
  end

  // next 4 KB page, precomputed in two halves to keep the carry chain short
  logic [63:12] next_page;
  assign next_page = {page_low_carry_q ? page_high_plus_q : cur_page_q[63:38], page_low_plus_q};

  always_ff @(posedge fetch_clk) begin
    page_low_plus_q <= cur_page_q[37:12] + 1'b1;
    page_low_carry_q <= &cur_page_q[37:12];
    page_high_plus_q <= cur_page_q[63:38] + 1'b1;
  end

  always_ff @(posedge fetch_clk) begin
    if (start_list) begin
      cur_tag_q <= queue_fetch_q;
      {cur_page_q, cur_beat_q, cur_odd_q} <= queue_addr_q[fetch_entry];
      link_count_q <= '0;
    end else begin
      if (beat_live) begin
        link_count_q <= link_count;
      end
      if (event_q) begin
        {cur_page_q, cur_beat_q, cur_odd_q} <= event_addr_q;
      end else if (issue) begin
        cur_beat_q <= beat_after[6:0];
        cur_odd_q <= 1'b0;
        if (beat_after[7]) begin
          cur_page_q <= next_page;
        end
      end
    end
  end

  // outstanding bursts
  // A link or the end of the list drops every later beat of the list. The
  // classifier's end of a command drops the beats of that command only.
  logic burst_pop;
  assign burst_pop = beat_ours && final_beat;

  always_ff @(posedge fetch_clk) begin
    for (int b = 0; b < BURSTS; b++) begin
      if (issue && burst_write_q == 2'(b)) begin
        burst_tag_q[b] <= cur_tag_q;
        burst_last_beat_q[b] <= 2'(burst_beats - 3'd1);
        burst_skip_q[b] <= cur_odd_q;
        burst_cancel_q[b] <= list_end || redirect;
      end else if (list_end || redirect || (end_valid && burst_tag_q[b] == end_tag)) begin
        burst_cancel_q[b] <= 1'b1;
      end
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      burst_write_q <= '0;
      burst_read_q <= '0;
      burst_count_q <= '0;
      beat_index_q <= '0;
    end else begin
      if (issue) begin
        burst_write_q <= burst_write_q + 1'b1;
      end
      if (burst_pop) begin
        burst_read_q <= burst_read_q + 1'b1;
        beat_index_q <= '0;
      end else if (beat_ours) begin
        beat_index_q <= beat_index_q + 1'b1;
      end
      burst_count_q <= burst_count_q + {2'b00, issue} - {2'b00, burst_pop};
    end
  end

  // buffer space: reserved at issue, returned a cycle after a dropped beat
  // and when an entry leaves the buffer
  logic entry_freed;
  logic [CREDIT_WIDTH-1:0] credit_back;

  assign credit_back = CREDIT_WIDTH'(freed_q) + CREDIT_WIDTH'(entry_freed);

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      credit_q <= CREDIT_WIDTH'(BUFFER_DEPTH);
    end else begin
      credit_q <= credit_q - (issue ? burst_credits : '0) + credit_back;
    end
  end

  // element buffer
  logic head_valid;
  logic [ENTRY_WIDTH-1:0] head_data;
  logic head_pop;

  sgs_fetch_buffer #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (BUFFER_DEPTH)
  ) u_buffer (
    .clk          (fetch_clk),
    .rst          (rst),
    .write_valid  (beat_live),
    .write0_data  (write_data[0]),
    .write1_data  (write_data[1]),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_pop     (head_pop),
    .entry_freed  (entry_freed),
    .empty        (buffer_empty)
  );

  // classifier
  sgs_fetch_classify u_classify (
    .clk             (fetch_clk),
    .rst             (rst),
    .queue_valid     (class_depth != '0),
    .queue_tag       (queue_class_q),
    .queue_end       (queue_write_q),
    .queue_cmd       (queue_cmd_q[class_entry]),
    .queue_total_len (queue_len_q[class_entry]),
    .queue_zero      (queue_zero_q[class_entry]),
    .queue_take      (queue_take),
    .head_valid      (head_valid),
    .head_tag        (head_data[ENTRY_WIDTH-1 -: QUEUE_POINTER_WIDTH]),
    .head_kind       (head_data[ENTRY_WIDTH-QUEUE_POINTER_WIDTH-1 -: 2]),
    .head_addr_error (head_data[32 + LOCAL_ADDR_WIDTH]),
    .head_addr       (head_data[LOCAL_ADDR_WIDTH-1:0]),
    .head_len        (head_data[LOCAL_ADDR_WIDTH +: 32]),
    .head_pop        (head_pop),
    .class_valid     (class_valid),
    .class_ready     (class_ready),
    .class_cmd       (class_cmd),
    .class_addr      (class_addr),
    .class_len       (class_len),
    .class_end       (class_end),
    .class_status    (class_status),
    .end_valid       (end_valid),
    .end_tag         (end_tag),
    .busy            (classify_busy)
  );

endmodule
