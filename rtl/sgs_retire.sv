module sgs_retire (
  input  logic         clk,
  input  logic         rst,
  input  logic         alloc_valid,
  input  logic [7:0]   alloc_slot,
  input  logic [3:0]   alloc_requester,
  input  logic         ctx_wr_req,
  input  logic [7:0]   ctx_wr_slot,
  input  logic [127:0] ctx_wr_data,
  output logic         ctx_wr_ack,
  input  logic [255:0] done,
  output logic [7:0]   status_slot,
  input  logic [4:0]   status_bits,
  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [63:0]  ret_data,
  output logic         free_valid,
  output logic [7:0]   free_slot,
  output logic         retired
);

  logic [15:0][7:0] head;
  logic [15:0][7:0] tail;
  logic [15:0]      nonempty;

  logic       link_pending;
  logic [7:0] link_from;
  logic [7:0] link_to;

  logic       port_enable;
  logic       port_write;
  logic [7:0] port_address;
  logic       port_retire;
  logic       port_link_read;
  logic       port_link_write;
  logic       port_intake;
  logic [3:0] read_requester;

  logic       answer_valid;
  logic [3:0] answer_requester;
  logic [7:0] answer_slot;
  logic       answer_next_valid;
  logic [7:0] answer_next_slot;

  logic [3:0]       out_valid;
  logic [3:0][59:0] out_word;

  logic [3:0] turn;

  logic [127:0] read_word;
  logic [127:0] write_word;

  logic [15:0] eligible;
  logic [15:0] later;
  logic [15:0] contest;
  logic [15:0] grant;
  logic [3:0]  grant_requester;
  logic [7:0]  grant_slot;
  logic        space;
  logic        pick;

  logic consume;
  logic link_open;
  logic link_read_next;
  logic link_write_next;
  logic intake_next;

  logic       follows_read;
  logic       follows_answer;
  logic       link_create;
  logic       answer_last;
  logic [7:0] answer_successor;
  logic [59:0] answer_word;

  logic        pop;
  logic [3:0]       shift_valid;
  logic [3:0][59:0] shift_word;
  logic [3:0]  load;

  sgs_ram_1p_256x128 u_context (
    .clk     (clk),
    .ce_in   (port_enable),
    .we_in   (port_write),
    .addr_in (port_address),
    .wd_in   (write_word),
    .rd_out  (read_word)
  );

  // the link write completes a read-modify-write started in the previous cycle
  assign write_word = port_link_write ? {link_to, read_word[119:0]} : ctx_wr_data;
  assign ctx_wr_ack = port_intake;

  // requesters ready to retire
  always_comb begin
    for (int requester = 0; requester < 16; requester++) begin
      eligible[requester] = nonempty[requester]
                          & done[head[requester]]
                          & ~(ctx_wr_req & (ctx_wr_slot == head[requester]))
                          & ~(port_retire & (read_requester == 4'(requester)))
                          & ~(answer_valid & (answer_requester == 4'(requester)));
    end
  end

  // output space is reserved for every context read in flight
  assign space = ~(out_valid[3]
                 | (out_valid[2] & (port_retire | answer_valid))
                 | (out_valid[1] & port_retire & answer_valid));

  // round robin, starting after the last requester served
  always_comb begin
    for (int requester = 0; requester < 16; requester++) begin
      later[requester] = 4'(requester) > turn;
    end
    contest = (|(eligible & later)) ? (eligible & later) : eligible;
    for (int requester = 0; requester < 16; requester++) begin
      grant[requester] = contest[requester] & ~(|(contest & ((16'd1 << requester) - 16'd1)));
    end
    grant_requester = 4'd0;
    grant_slot      = 8'd0;
    for (int requester = 0; requester < 16; requester++) begin
      grant_requester = grant_requester | ({4{grant[requester]}} & 4'(requester));
      grant_slot      = grant_slot | ({8{grant[requester]}} & head[requester]);
    end
  end

  assign pick = space & ~port_link_read & (|eligible);

  // port schedule for the next cycle: link write, retire read, link read, intake write
  assign consume         = port_retire & link_pending & (link_from == port_address);
  assign link_open       = link_pending & ~consume & ~port_link_write;
  assign link_write_next = port_link_read;
  assign link_read_next  = link_open & ~port_link_read & ~pick;
  assign intake_next     = ctx_wr_req & ~port_intake & ~port_link_read & ~pick & ~link_open & ~link_create;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_enable     <= 1'b0;
      port_write      <= 1'b0;
      port_retire     <= 1'b0;
      port_link_read  <= 1'b0;
      port_link_write <= 1'b0;
      port_intake     <= 1'b0;
      turn            <= 4'd0;
    end else begin
      port_enable     <= link_write_next | pick | link_read_next | intake_next;
      port_write      <= link_write_next | intake_next;
      port_retire     <= pick;
      port_link_read  <= link_read_next;
      port_link_write <= link_write_next;
      port_intake     <= intake_next;
      if (pick) begin
        turn <= grant_requester;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_write_next || link_read_next) begin
      port_address <= link_from;
    end else if (pick) begin
      port_address <= grant_slot;
    end else begin
      port_address <= ctx_wr_slot;
    end
    read_requester <= grant_requester;
  end

  assign status_slot = port_address;

  // a new command whose requester is retiring its tail becomes that retire's successor directly
  assign follows_read   = alloc_valid & port_retire
                        & (alloc_requester == read_requester)
                        & (tail[read_requester] == port_address);
  assign follows_answer = alloc_valid & answer_valid & ~answer_next_valid
                        & (alloc_requester == answer_requester)
                        & (tail[answer_requester] == answer_slot);
  assign link_create    = alloc_valid & nonempty[alloc_requester] & ~follows_read & ~follows_answer;

  // context read returning
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= port_retire;
    end
  end

  always_ff @(posedge clk) begin
    answer_requester  <= read_requester;
    answer_slot       <= port_address;
    answer_next_valid <= consume | follows_read;
    answer_next_slot  <= consume ? link_to : alloc_slot;
  end

  always_comb begin
    if (answer_next_valid) begin
      answer_successor = answer_next_slot;
    end else if (follows_answer) begin
      answer_successor = alloc_slot;
    end else begin
      answer_successor = read_word[127:120];
    end
  end

  assign answer_last = ~answer_next_valid & ~follows_answer & (tail[answer_requester] == answer_slot);
  assign answer_word = {answer_requester, read_word[15:0], read_word[119:112] | {3'b000, status_bits}, read_word[47:16]};

  // order lists
  always_ff @(posedge clk) begin
    if (rst) begin
      nonempty <= '0;
    end else begin
      for (int requester = 0; requester < 16; requester++) begin
        if (answer_valid && answer_requester == 4'(requester) && answer_last) begin
          nonempty[requester] <= 1'b0;
        end
        if (alloc_valid && alloc_requester == 4'(requester)) begin
          nonempty[requester] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int requester = 0; requester < 16; requester++) begin
      if (answer_valid && answer_requester == 4'(requester) && !answer_last) begin
        head[requester] <= answer_successor;
      end
      if (alloc_valid && alloc_requester == 4'(requester)) begin
        tail[requester] <= alloc_slot;
        if (!nonempty[requester]) begin
          head[requester] <= alloc_slot;
        end
      end
    end
  end

  // one link waits at a time: the intake write of a command is taken only after the link that its
  // allocation made has been written or dropped, and intake takes no new command before that write
  always_ff @(posedge clk) begin
    if (rst) begin
      link_pending <= 1'b0;
    end else if (link_create) begin
      link_pending <= 1'b1;
    end else if (consume || port_link_write) begin
      link_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (link_create) begin
      link_from <= tail[alloc_requester];
      link_to   <= alloc_slot;
    end
  end

  // output queue, head entry drives the port
  assign pop = out_valid[0] & ret_ready;

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      shift_valid[entry] = pop ? out_valid[entry + 1] : out_valid[entry];
      shift_word[entry]  = pop ? out_word[entry + 1] : out_word[entry];
    end
    shift_valid[3] = out_valid[3] & ~pop;
    shift_word[3]  = out_word[3];
    load[0] = answer_valid & ~shift_valid[0];
    for (int entry = 1; entry < 4; entry++) begin
      load[entry] = answer_valid & ~shift_valid[entry] & shift_valid[entry - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 4'd0;
      free_valid <= 1'b0;
      retired    <= 1'b0;
    end else begin
      out_valid  <= shift_valid | load;
      free_valid <= answer_valid;
      retired    <= pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      out_word[entry] <= load[entry] ? answer_word : shift_word[entry];
    end
    free_slot <= answer_slot;
  end

  assign ret_valid = out_valid[0];
  assign ret_data  = {4'd0, out_word[0]};

endmodule
