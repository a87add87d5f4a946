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
  localparam int READERS = 2;
  localparam int BURSTS = 4;
  localparam int BUFFER_SLOTS = 4;
  localparam int BUFFER_SLOT_WIDTH = $clog2(BUFFER_SLOTS);
  localparam int ENTRY_WIDTH = 2 + 1 + 32 + LOCAL_ADDR_WIDTH;

  // The next command's list may hold at most NEXT_SLOTS buffer slots while an
  // older list is still being read, so the older list always keeps the others
  // and the classifier can never wait on a list that has no room.
  localparam int NEXT_SLOTS = 2;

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

  // command queue, read in order by the list readers and the classifier
  // Bursts and buffer slots carry the queue position of their command as a
  // tag rather than the command index, so that a tag stays unique while the
  // command index is reused.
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

  // list readers
  // Two readers take lists in queue order. The older one is the current
  // list and the younger one reads ahead into the next command's list.
  logic [READERS-1:0] reader_valid_q;
  logic [READERS-1:0][QUEUE_POINTER_WIDTH-1:0] reader_tag_q;
  logic [READERS-1:0][63:12] reader_page_q;
  logic [READERS-1:0][11:5] reader_beat_q;
  logic [READERS-1:0] reader_odd_q;
  logic [READERS-1:0][3:0] reader_run_q;
  logic [READERS-1:0] reader_fresh_q;
  logic [READERS-1:0][37:12] page_low_plus_q;
  logic [READERS-1:0] page_low_carry_q;
  logic [READERS-1:0][63:38] page_high_plus_q;
  logic older_q;

  logic arvalid_q;
  logic [63:5] araddr_q;
  logic [1:0] arlen_q;

  logic [BURSTS-1:0][QUEUE_POINTER_WIDTH-1:0] burst_tag_q;
  logic [BURSTS-1:0] burst_reader_q;
  logic [BURSTS-1:0][BUFFER_SLOT_WIDTH-1:0] burst_slot_q;
  logic [BURSTS-1:0][1:0] burst_last_beat_q;
  logic [BURSTS-1:0] burst_skip_q;
  logic [BURSTS-1:0] burst_cancel_q;
  logic [1:0] burst_write_q;
  logic [1:0] burst_read_q;
  logic [2:0] burst_count_q;
  logic [1:0] beat_index_q;

  logic end_valid;
  logic [QUEUE_POINTER_WIDTH-1:0] end_tag;

  assign list_busy = |reader_valid_q || burst_count_q != '0;

  logic current;
  logic next;
  logic both_valid;

  assign both_valid = &reader_valid_q;
  assign current = both_valid ? older_q : reader_valid_q[1];
  assign next = !current;

  assign start_list = !both_valid && fetch_pending && !queue_zero_q[fetch_entry];
  assign skip_list = fetch_pending && queue_zero_q[fetch_entry];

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
  logic beat_reader;
  logic [QUEUE_POINTER_WIDTH-1:0] beat_tag;

  assign accepted_count = burst_count_q - {2'b00, arvalid_q};
  assign beat_ours = beat_valid_q && beat_id_q == 4'd0 && accepted_count != '0;
  assign stray_rbeat = beat_valid_q && !beat_ours;
  assign first_beat = beat_index_q == 2'd0;
  assign final_beat = beat_index_q == burst_last_beat_q[burst_read_q];
  assign beat_live = beat_ours && !burst_cancel_q[burst_read_q];
  assign beat_reader = burst_reader_q[burst_read_q];
  assign beat_tag = burst_tag_q[burst_read_q];
  assign read_error = beat_resp_q != AXI_RESP_OKAY || beat_last_q != final_beat;

  // element decode and address range check
  logic [1:0][63:0] element_addr;
  logic [1:0][31:0] element_len;
  logic [1:0][1:0] element_type;
  logic [1:0] element_empty;
  logic [1:0] element_addr_error;
  logic [1:0][44:0] last_byte;
  logic [1:0] element_in_list;

  always_comb begin
    for (int k = 0; k < ELEMS_PER_BEAT; k++) begin
      element_addr[k] = beat_data_q[k*ELEM_WIDTH + ELEM_ADDR_LSB +: ELEM_ADDR_WIDTH];
      element_len[k] = beat_data_q[k*ELEM_WIDTH + ELEM_LEN_LSB +: ELEM_LEN_WIDTH];
      element_type[k] = beat_data_q[k*ELEM_WIDTH + ELEM_TYPE_LSB +: ELEM_TYPE_WIDTH];
      element_empty[k] = element_type[k] == ELEM_TYPE_LINK || element_len[k] == 32'd0;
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
  // after a link or the end of the list are written as empty entries. The
  // run counts elements without bytes (links and zero-length data) for the
  // loop guard.
  logic halted;
  logic list_end;
  logic redirect;
  logic [63:4] redirect_addr;
  logic [3:0] empty_run;
  logic [1:0][1:0] element_kind;
  logic [1:0][ENTRY_WIDTH-1:0] write_data;

  always_comb begin
    halted = 1'b0;
    list_end = 1'b0;
    redirect = 1'b0;
    redirect_addr = element_addr[0][63:4];
    empty_run = reader_run_q[beat_reader];
    for (int k = 0; k < ELEMS_PER_BEAT; k++) begin
      element_kind[k] = KIND_NONE;
      if (element_in_list[k] && !halted) begin
        if (read_error || element_type[k] == ELEM_TYPE_RESERVED
            || (element_empty[k] && element_type[k] != ELEM_TYPE_LAST
                && empty_run == 4'(LINK_LIMIT - 1))) begin
          element_kind[k] = KIND_ERROR;
          list_end = 1'b1;
          halted = 1'b1;
        end else if (element_type[k] == ELEM_TYPE_LINK) begin
          empty_run = empty_run + 4'd1;
          redirect = 1'b1;
          redirect_addr = element_addr[k][63:4];
          halted = 1'b1;
        end else if (element_type[k] == ELEM_TYPE_LAST) begin
          element_kind[k] = KIND_LAST;
          list_end = 1'b1;
          halted = 1'b1;
        end else begin
          element_kind[k] = KIND_DATA;
          empty_run = element_empty[k] ? empty_run + 4'd1 : 4'd0;
        end
      end
      write_data[k] = {element_kind[k], element_addr_error[k], element_len[k],
                       element_addr[k][LOCAL_ADDR_WIDTH-1:0]};
    end
  end

  // Links and list ends act on their reader one cycle later, to keep the
  // element decode off the address registers. A burst of the same list
  // issued in the cycle of the event is recorded as cancelled.
  logic list_event;
  logic event_q;
  logic event_end_q;
  logic event_reader_q;
  logic [63:4] event_addr_q;

  assign list_event = list_end || redirect;

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      event_q <= 1'b0;
      event_end_q <= 1'b0;
    end else begin
      event_q <= list_event;
      event_end_q <= list_end;
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (list_event) begin
      event_reader_q <= beat_reader;
    end
    if (redirect) begin
      event_addr_q <= redirect_addr;
    end
  end

  // slots held by lists younger than the current one
  logic [BUFFER_SLOTS-1:0] slot_busy;
  logic [BUFFER_SLOTS-1:0][QUEUE_POINTER_WIDTH-1:0] slot_tag;
  logic [BUFFER_SLOTS-1:0] slot_ahead;
  logic [2:0] ahead_count;

  always_comb begin
    ahead_count = '0;
    for (int s = 0; s < BUFFER_SLOTS; s++) begin
      logic [QUEUE_POINTER_WIDTH-1:0] distance;
      distance = slot_tag[s] - reader_tag_q[current];
      slot_ahead[s] = slot_busy[s] && distance != '0 && !distance[QUEUE_POINTER_WIDTH-1];
      ahead_count = ahead_count + {2'b00, slot_ahead[s]};
    end
  end

  // burst size: up to four beats, never across 4 KB, a free slot first
  logic [READERS-1:0][7:0] beats_to_page;
  logic [READERS-1:0][2:0] burst_beats;
  logic [READERS-1:0][7:0] beat_after;
  logic [READERS-1:0] reader_end;
  logic [READERS-1:0] reader_ready;
  logic slot_free;
  logic [BUFFER_SLOT_WIDTH-1:0] free_slot;
  logic room;
  logic next_first;
  logic issue_reader;
  logic issue;

  always_comb begin
    for (int r = 0; r < READERS; r++) begin
      beats_to_page[r] = 8'd128 - {1'b0, reader_beat_q[r]};
      burst_beats[r] = beats_to_page[r] >= 8'd4 ? 3'd4 : beats_to_page[r][2:0];
      beat_after[r] = {1'b0, reader_beat_q[r]} + {5'd0, burst_beats[r]};
      reader_end[r] = end_valid && reader_valid_q[r] && end_tag == reader_tag_q[r];
      reader_ready[r] = reader_valid_q[r] && reader_fresh_q[r] && !reader_end[r]
                        && !(event_q && event_reader_q == 1'(r));
    end
  end

  assign room = !arvalid_q && burst_count_q != 3'(BURSTS) && slot_free;
  assign next_first = both_valid && reader_ready[next] && ahead_count < 3'(NEXT_SLOTS);
  assign issue_reader = next_first ? next : current;
  assign issue = room && (next_first || reader_ready[current]);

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
      araddr_q <= {reader_page_q[issue_reader], reader_beat_q[issue_reader]};
      arlen_q <= 2'(burst_beats[issue_reader] - 3'd1);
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

  // reader state
  logic start_reader;
  assign start_reader = reader_valid_q[0];

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      reader_valid_q <= '0;
      reader_fresh_q <= '0;
      older_q <= 1'b0;
    end else begin
      for (int r = 0; r < READERS; r++) begin
        reader_fresh_q[r] <= 1'b1;
        if (start_list && start_reader == 1'(r)) begin
          reader_valid_q[r] <= 1'b1;
          reader_fresh_q[r] <= 1'b0;
        end else if (reader_end[r] || (event_q && event_end_q && event_reader_q == 1'(r))) begin
          reader_valid_q[r] <= 1'b0;
        end else if (event_q && event_reader_q == 1'(r)) begin
          reader_fresh_q[r] <= 1'b0;
        end else if (issue && issue_reader == 1'(r) && beat_after[r][7]) begin
          reader_fresh_q[r] <= 1'b0;
        end
      end
      if (start_list) begin
        older_q <= (reader_valid_q[!start_reader] && !reader_end[!start_reader]
                    && !(event_q && event_end_q && event_reader_q == !start_reader))
                   ? !start_reader : start_reader;
      end
    end
  end

  // next 4 KB page, precomputed in two halves to keep the carry chain short
  logic [READERS-1:0][63:12] next_page;

  always_comb begin
    for (int r = 0; r < READERS; r++) begin
      next_page[r] = {page_low_carry_q[r] ? page_high_plus_q[r] : reader_page_q[r][63:38],
                      page_low_plus_q[r]};
    end
  end

  always_ff @(posedge fetch_clk) begin
    for (int r = 0; r < READERS; r++) begin
      page_low_plus_q[r] <= reader_page_q[r][37:12] + 1'b1;
      page_low_carry_q[r] <= &reader_page_q[r][37:12];
      page_high_plus_q[r] <= reader_page_q[r][63:38] + 1'b1;
    end
  end

  always_ff @(posedge fetch_clk) begin
    for (int r = 0; r < READERS; r++) begin
      if (start_list && start_reader == 1'(r)) begin
        reader_tag_q[r] <= queue_fetch_q;
        {reader_page_q[r], reader_beat_q[r], reader_odd_q[r]} <= queue_addr_q[fetch_entry];
        reader_run_q[r] <= '0;
      end else begin
        if (beat_live && beat_reader == 1'(r)) begin
          reader_run_q[r] <= empty_run;
        end
        if (event_q && event_reader_q == 1'(r)) begin
          {reader_page_q[r], reader_beat_q[r], reader_odd_q[r]} <= event_addr_q;
        end else if (issue && issue_reader == 1'(r)) begin
          reader_beat_q[r] <= beat_after[r][6:0];
          reader_odd_q[r] <= 1'b0;
          if (beat_after[r][7]) begin
            reader_page_q[r] <= next_page[r];
          end
        end
      end
    end
  end

  // outstanding bursts
  // A link or the end of a list drops every later beat of that list, and the
  // classifier's end of a command drops the beats of that command.
  logic burst_pop;
  logic issue_cancelled;

  assign burst_pop = beat_ours && final_beat;
  assign issue_cancelled = list_event && beat_reader == issue_reader;

  always_ff @(posedge fetch_clk) begin
    for (int b = 0; b < BURSTS; b++) begin
      if (issue && burst_write_q == 2'(b)) begin
        burst_tag_q[b] <= reader_tag_q[issue_reader];
        burst_reader_q[b] <= issue_reader;
        burst_slot_q[b] <= free_slot;
        burst_last_beat_q[b] <= 2'(burst_beats[issue_reader] - 3'd1);
        burst_skip_q[b] <= reader_odd_q[issue_reader];
        burst_cancel_q[b] <= issue_cancelled;
      end else if ((list_event && burst_tag_q[b] == beat_tag)
                   || (end_valid && burst_tag_q[b] == end_tag)) begin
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

  // element buffer: one slot of eight entries a burst
  logic class_active;
  logic [QUEUE_POINTER_WIDTH-1:0] class_tag;
  logic head_valid;
  logic [ENTRY_WIDTH-1:0] head_data;
  logic [QUEUE_POINTER_WIDTH-1:0] head_tag;
  logic head_pop;

  sgs_fetch_buffer #(
    .WIDTH        (ENTRY_WIDTH),
    .SLOTS        (BUFFER_SLOTS),
    .SLOT_ENTRIES (2 * BURSTS),
    .TAG_WIDTH    (QUEUE_POINTER_WIDTH)
  ) u_buffer (
    .clk          (fetch_clk),
    .rst          (rst),
    .free_valid   (slot_free),
    .free_slot    (free_slot),
    .alloc_valid  (issue),
    .alloc_tag    (reader_tag_q[issue_reader]),
    .alloc_closed (issue_cancelled),
    .write_valid  (beat_live),
    .write_slot   (burst_slot_q[burst_read_q]),
    .write_pair   (beat_index_q),
    .write_final  (final_beat),
    .write0_data  (write_data[0]),
    .write1_data  (write_data[1]),
    .close_valid  (list_event),
    .close_tag    (beat_tag),
    .drop_valid   (end_valid),
    .drop_tag     (end_tag),
    .read_active  (class_active),
    .read_tag     (class_tag),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_tag     (head_tag),
    .head_pop     (head_pop),
    .slot_busy    (slot_busy),
    .slot_tag     (slot_tag),
    .empty        (buffer_empty)
  );

  // classifier
  sgs_fetch_classify u_classify (
    .clk             (fetch_clk),
    .rst             (rst),
    .queue_valid     (class_depth != '0),
    .queue_tag       (queue_class_q),
    .queue_cmd       (queue_cmd_q[class_entry]),
    .queue_total_len (queue_len_q[class_entry]),
    .queue_zero      (queue_zero_q[class_entry]),
    .queue_take      (queue_take),
    .head_valid      (head_valid),
    .head_tag        (head_tag),
    .head_kind       (head_data[ENTRY_WIDTH-1 -: 2]),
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
    .active          (class_active),
    .active_tag      (class_tag),
    .end_valid       (end_valid),
    .end_tag         (end_tag),
    .busy            (classify_busy)
  );

endmodule
