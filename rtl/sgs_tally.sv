module sgs_tally (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            cpl_valid,
  output logic            cpl_ready,
  input  logic [47:0]     cpl_data,
  input  logic            issue_valid,
  input  logic [7:0]      issue_slot,
  input  logic [11:0]     issue_len_m1,
  input  logic            alloc_valid,
  input  logic [7:0]      alloc_slot,
  input  logic [255:0]    allocated,
  output logic            withhold,
  output logic            stray_cpl,
  output logic [1:0]      update_open,
  output logic [1:0]      update_close,
  output logic [1:0][6:0] update_index,
  output logic [1:0][1:0] update_error
);

  logic        port_valid;
  logic [7:0]  port_slot;
  logic [11:0] port_len_m1;
  logic        port_error;

  logic [1:0]       entry_valid;
  logic [1:0][7:0]  entry_slot;
  logic [1:0][12:0] entry_bytes;
  logic [1:0]       entry_error;
  logic [1:0][1:0]  entry_wait;

  logic [1:0]       entry_stale;
  logic [1:0][1:0]  entry_fits;
  logic [1:0][1:0]  take;
  logic [1:0]       taken;
  logic [1:0]       keep;
  logic [1:0]       expired;

  logic [1:0]       issue_hit;
  logic [1:0]       event_valid;
  logic [1:0][6:0]  event_index;
  logic [1:0][12:0] event_issued;
  logic [1:0][12:0] event_completed;
  logic [1:0]       event_error;
  logic [1:0]       clear_valid;

  logic        port_live;
  logic        port_push;
  logic        port_drop;
  logic        port_hold;
  logic        port_load;

  logic [1:0]       next_valid;
  logic [1:0][7:0]  next_slot;
  logic [1:0][12:0] next_bytes;
  logic [1:0]       next_error;
  logic [1:0][1:0]  next_wait;
  logic             port_valid_next;

  // byte offset is for the peer only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0] cpl_offset;
  /* verilator lint_on UNUSEDSIGNAL */
  assign cpl_offset = cpl_data[34:8];

  // completion port register
  assign port_load = cpl_valid & cpl_ready;

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_slot   <= cpl_data[7:0];
      port_len_m1 <= cpl_data[46:35];
      port_error  <= cpl_data[47];
    end
  end

  // bank selection: issue first, then the older buffered completion
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      issue_hit[bank] = issue_valid & (issue_slot[0] == bank[0]);
      for (int entry = 0; entry < 2; entry++) begin
        entry_fits[bank][entry] = entry_valid[entry]
                                & (entry_slot[entry][0] == bank[0])
                                & (~issue_hit[bank] | (issue_slot == entry_slot[entry]));
      end
      take[bank][0] = entry_fits[bank][0];
      take[bank][1] = entry_fits[bank][1] & ~entry_fits[bank][0];

      event_valid[bank] = issue_hit[bank] | take[bank][0] | take[bank][1];
      if (issue_hit[bank]) begin
        event_index[bank] = issue_slot[7:1];
      end else if (take[bank][0]) begin
        event_index[bank] = entry_slot[0][7:1];
      end else begin
        event_index[bank] = entry_slot[1][7:1];
      end
      event_issued[bank]    = issue_hit[bank] ? 13'(issue_len_m1) + 13'd1 : 13'd0;
      event_completed[bank] = ({13{take[bank][0]}} & entry_bytes[0]) | ({13{take[bank][1]}} & entry_bytes[1]);
      event_error[bank]     = (take[bank][0] & entry_error[0]) | (take[bank][1] & entry_error[1]);
      clear_valid[bank]     = alloc_valid & (alloc_slot[0] == bank[0]);
    end

    // stale entries still reach a bank in this cycle, which cancels them one stage later
    for (int entry = 0; entry < 2; entry++) begin
      entry_stale[entry] = alloc_valid & (alloc_slot == entry_slot[entry]);
      taken[entry]       = take[0][entry] | take[1][entry];
      keep[entry]        = entry_valid[entry] & ~taken[entry] & ~entry_stale[entry];
      expired[entry]     = keep[entry] & (entry_wait[entry] == 2'd3);
    end
  end

  // a completion to a slot that is not allocated, or that is allocated again in this cycle, is dropped
  assign port_live = port_valid & ~(alloc_valid & (alloc_slot == port_slot)) & allocated[port_slot];
  assign port_push = port_live & ~(keep[0] & keep[1]);
  assign port_drop = port_valid & ~port_live;
  assign port_hold = port_live & ~port_push;
  assign port_valid_next = port_hold | port_load;

  // completion buffer, oldest entry first
  always_comb begin
    next_valid = 2'b00;
    next_slot  = entry_slot;
    next_bytes = entry_bytes;
    next_error = entry_error;
    next_wait  = '0;

    if (keep[0]) begin
      next_valid[0] = 1'b1;
      next_wait[0]  = entry_wait[0] + 2'd1;
    end else if (keep[1]) begin
      next_valid[0] = 1'b1;
      next_slot[0]  = entry_slot[1];
      next_bytes[0] = entry_bytes[1];
      next_error[0] = entry_error[1];
      next_wait[0]  = entry_wait[1] + 2'd1;
    end else if (port_push) begin
      next_valid[0] = 1'b1;
      next_slot[0]  = port_slot;
      next_bytes[0] = 13'(port_len_m1) + 13'd1;
      next_error[0] = port_error;
    end

    if (keep[0] && keep[1]) begin
      next_valid[1] = 1'b1;
      next_wait[1]  = entry_wait[1] + 2'd1;
    end else if ((keep[0] || keep[1]) && port_push) begin
      next_valid[1] = 1'b1;
      next_slot[1]  = port_slot;
      next_bytes[1] = 13'(port_len_m1) + 13'd1;
      next_error[1] = port_error;
    end
  end

  always_ff @(posedge clk) begin
    entry_slot  <= next_slot;
    entry_bytes <= next_bytes;
    entry_error <= next_error;
    entry_wait  <= next_wait;
  end

  // ready looks one cycle ahead and falls while both entries and the port register are taken; a
  // completion about to be dropped still counts, which keeps the allocated lookup out of this path
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid  <= 1'b0;
      entry_valid <= 2'b00;
      cpl_ready   <= 1'b0;
      withhold    <= 1'b0;
      stray_cpl   <= 1'b0;
    end else begin
      port_valid  <= port_valid_next;
      entry_valid <= next_valid;
      cpl_ready   <= (3'(keep[0]) + 3'(keep[1]) + 3'(port_valid) + 3'(port_load)) <= 3'd2;
      withhold    <= |expired;
      stray_cpl   <= port_drop;
    end
  end

  // even and odd slot banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sgs_tally_bank u_bank (
      .clk                   (clk),
      .rst                   (rst),
      .scan_en               (scan_en),
      .event_valid           (event_valid[bank]),
      .event_index           (event_index[bank]),
      .event_issued          (event_issued[bank]),
      .event_completed       (event_completed[bank]),
      .event_error           (event_error[bank]),
      .clear_valid           (clear_valid[bank]),
      .clear_index           (alloc_slot[7:1]),
      .update_open           (update_open[bank]),
      .update_close          (update_close[bank]),
      .update_index          (update_index[bank]),
      .update_error          (update_error[bank])
    );
  end

endmodule
