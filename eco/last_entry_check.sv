// the bench of the 1.2 copy with a watch on the fetch buffer's slot release
// The 1.2 buffer frees a slot as its eighth entry is loaded into the head register, so that load must
// find the slot closed by the final beat of its burst and holding all eight entries.
module last_entry_check;

  sgs_tb bench ();

  int loads = 0;
  int misses = 0;
  bit inverted;

  initial inverted = $test$plusargs("break_last_entry");

  always @(posedge bench.clk_core) begin
    int   slot;
    logic open;
    int   fill;
    if (bench.core_rst_n && bench.dut.u_fetch.u_buffer.load) begin
      slot = int'(bench.dut.u_fetch.u_buffer.oldest_slot);
      open = bench.dut.u_fetch.u_buffer.open_q[slot];
      fill = int'(bench.dut.u_fetch.u_buffer.fill_q[slot]);
      if (bench.dut.u_fetch.u_buffer.read_q[slot][2:0] == 3'd7) begin
        loads++;
        if ((open || fill != 8) != inverted) begin
          misses++;
          if (misses <= 5) begin
            $display("LAST ENTRY ERROR slot %0d: last entry loaded with open_q %0d and fill_q %0d, expected 0 and 8",
                     slot, open, fill);
          end
        end
      end
    end
  end

  final begin
    if (misses == 0 && loads > 0) begin
      $display("LAST ENTRY PASS: %0d loads of a last entry", loads);
    end else begin
      $display("LAST ENTRY FAIL: %0d of %0d loads of a last entry", misses, loads);
    end
  end

endmodule
