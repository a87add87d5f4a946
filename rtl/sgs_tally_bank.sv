module sgs_tally_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        event_valid,
  input  logic [6:0]  event_index,
  input  logic [12:0] event_issued,
  input  logic [12:0] event_completed,
  input  logic        event_error,
  input  logic        clear_valid,
  input  logic [6:0]  clear_index,
  output logic        update_open,
  output logic        update_close,
  output logic [6:0]  update_index,
  output logic [1:0]  update_error
);

  logic        pipe_clk;
  logic        mask_clk;
  logic        pipe_enable;
  logic        mask_enable;

  logic        lookup_valid;
  logic [6:0]  lookup_index;
  logic        lookup_cancel;
  logic [12:0] lookup_issued;
  logic [12:0] lookup_completed;
  logic        lookup_error;
  logic        lookup_written;
  logic        lookup_from_store;
  logic        lookup_from_stored;

  logic        store_valid;
  logic [6:0]  store_index;
  logic [31:0] store_issued;
  logic [31:0] store_completed;
  logic        store_over;
  logic [63:0] store_word;

  logic [63:0] stored_word;

  logic [127:0] written;
  logic [63:0]  read_word;

  logic        lookup_keep;
  logic [13:0] net_bytes;
  logic [63:0] current_word;
  logic [31:0] issued;
  logic [31:0] completed;
  logic [31:0] issued_next;
  logic [31:0] completed_plus;
  logic [33:0] balance_sum;
  logic [33:0] balance_carry;
  // only the sign of the balance is read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] balance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        balance_zero;
  logic        over;
  logic        open_before;
  logic        open_after;

  // gated clocks, forced on in reset
  assign pipe_enable = rst | event_valid | lookup_valid | store_valid;
  assign mask_enable = rst | clear_valid | store_valid;

  sgs_clock_gate u_pipe_gate (
    .CLK  (clk),
    .ENA  (pipe_enable),
    .SE   (scan_en),
    .GCLK (pipe_clk)
  );

  sgs_clock_gate u_mask_gate (
    .CLK  (clk),
    .ENA  (mask_enable),
    .SE   (scan_en),
    .GCLK (mask_clk)
  );

  sgs_ram_1r1w_128x64 u_bank (
    .clk       (clk),
    .ren_in    (event_valid),
    .raddr_in  (event_index),
    .rdata_out (read_word),
    .wen_in    (store_valid),
    .waddr_in  (store_index),
    .wdata_in  (store_word)
  );

  // address stage
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= event_valid;
    end
  end

  // the two writes still ahead of the memory are forwarded, so a read never meets a write to its own word
  always_ff @(posedge pipe_clk) begin
    lookup_index           <= event_index;
    lookup_cancel          <= clear_valid & (clear_index == event_index);
    lookup_issued          <= event_issued;
    lookup_completed       <= event_completed;
    lookup_error           <= event_error;
    lookup_written         <= written[event_index];
    lookup_from_store      <= lookup_keep & (lookup_index == event_index);
    lookup_from_stored     <= store_valid & (store_index == event_index);
  end

  // data stage
  // an event taken in the cycle its slot is allocated again belongs to the previous command
  assign lookup_keep = lookup_valid & ~lookup_cancel & ~(clear_valid & (clear_index == lookup_index));

  assign net_bytes = {1'b0, lookup_issued} - {1'b0, lookup_completed};

  always_comb begin
    if (lookup_from_store) begin
      current_word = store_word;
    end else if (lookup_from_stored) begin
      current_word = stored_word;
    end else begin
      current_word = read_word & {64{lookup_written}};
    end
  end

  assign issued         = current_word[31:0];
  assign completed      = current_word[63:32];
  assign issued_next    = issued + 32'(lookup_issued);
  assign completed_plus = completed + 32'(lookup_completed);
  // balance = issued - completed + net, as a carry-save pair and its sum
  always_comb begin
    for (int bit_index = 0; bit_index < 34; bit_index++) begin
      logic x;
      logic y;
      logic z;
      x = (bit_index < 32) ? issued[bit_index % 32] : 1'b0;
      y = (bit_index < 32) ? ~completed[bit_index % 32] : 1'b1;
      z = net_bytes[(bit_index < 13) ? bit_index : 13];
      balance_sum[bit_index] = x ^ y ^ z;
      if (bit_index < 33) begin
        balance_carry[bit_index + 1] = (x & y) | (x & z) | (y & z);
      end
    end
    balance_carry[0] = 1'b1;
  end

  assign balance = balance_sum + balance_carry;

  // zero test on the pair itself, so it does not wait for the carry chain
  assign balance_zero = (balance_sum ^ balance_carry) == {balance_sum[32:0] | balance_carry[32:0], 1'b0};

  // completed never passes issued, so a negative balance is an over-completion
  assign over           = balance[33];
  assign open_before    = issued != completed;
  assign open_after     = ~over & ~balance_zero;

  // write stage
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      store_valid  <= 1'b0;
      update_open  <= 1'b0;
      update_close <= 1'b0;
      update_error <= 2'b00;
    end else begin
      store_valid  <= lookup_keep;
      update_open  <= lookup_keep & open_after & ~open_before;
      update_close <= lookup_keep & open_before & ~open_after;
      update_error <= {2{lookup_keep}} & {over, lookup_error};
    end
  end

  always_ff @(posedge pipe_clk) begin
    store_index     <= lookup_index;
    store_issued    <= issued_next;
    store_completed <= completed_plus;
    store_over      <= over;
  end

  // an over-completion stops at the issued count; the choice is made here to keep it off the adder
  assign store_word = {store_over ? store_issued : store_completed, store_issued};

  assign update_index = store_index;

  // last write, held one more cycle for forwarding
  always_ff @(posedge pipe_clk) begin
    stored_word <= store_word;
  end

  // written mask, cleared at allocation
  always_ff @(posedge mask_clk) begin
    for (int index = 0; index < 128; index++) begin
      if (clear_valid && clear_index == 7'(index)) begin
        written[index] <= 1'b0;
      end else if (store_valid && store_index == 7'(index)) begin
        written[index] <= 1'b1;
      end
    end
  end

endmodule
