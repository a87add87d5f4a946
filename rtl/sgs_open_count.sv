module sgs_open_count (
  input  logic                 clk,
  input  logic [7:0][1:0]      update_open,
  input  logic [7:0][1:0]      update_close,
  input  logic [7:0][1:0][6:0] update_index,
  input  logic [7:0][1:0][1:0] update_error,
  input  logic                 alloc_valid,
  input  logic [7:0]           alloc_slot,
  input  logic                 issue_done_valid,
  input  logic [7:0]           issue_done_slot,
  input  logic [4:0]           issue_done_status,
  output logic [255:0]         done,
  input  logic [7:0]           status_slot,
  output logic [4:0]           status_bits
);

  logic [255:0][3:0] count;
  logic [255:0]      issue_done;
  logic [255:0][4:0] status;

  // nothing here is reset: allocation clears a slot before any event can reach it, and retire
  // reads a slot only while it is allocated
  for (genvar slot = 0; slot < 256; slot++) begin : g_slot
    localparam int BANK = slot % 2;
    localparam int INDEX = slot / 2;

    logic [7:0] opened;
    logic [7:0] closed;
    logic [1:0] errors;
    logic [3:0] count_next;
    logic       clear;
    logic       finish;
    logic       issue_done_next;

    // events from the bank of each channel that holds this slot
    always_comb begin
      errors = 2'b00;
      for (int channel = 0; channel < 8; channel++) begin
        opened[channel] = update_open[channel][BANK] & (update_index[channel][BANK] == 7'(INDEX));
        closed[channel] = update_close[channel][BANK] & (update_index[channel][BANK] == 7'(INDEX));
        errors          = errors | (update_error[channel][BANK] & {2{update_index[channel][BANK] == 7'(INDEX)}});
      end
    end

    // each closing channel adds 15 and the constant 8 takes back the 8 overflows, so one sum of 17 rows
    // updates the count modulo 16
    always_comb begin
      count_next = count[slot] + 4'd8;
      for (int channel = 0; channel < 8; channel++) begin
        count_next = count_next + 4'(opened[channel]) + 4'(~closed[channel]);
      end
    end

    assign clear           = alloc_valid & (alloc_slot == 8'(slot));
    assign finish          = issue_done_valid & (issue_done_slot == 8'(slot));
    assign issue_done_next = issue_done[slot] | finish;

    // allocation wins over a late event of the previous command in the same cycle
    always_ff @(posedge clk) begin
      if (clear) begin
        count[slot]      <= 4'd0;
        issue_done[slot] <= 1'b0;
        status[slot]     <= 5'd0;
        done[slot]       <= 1'b0;
      end else begin
        count[slot]      <= count_next;
        issue_done[slot] <= issue_done_next;
        status[slot]     <= status[slot] | {3'b000, errors} | ({5{finish}} & issue_done_status);
        done[slot]       <= issue_done_next & (count_next == 4'd0);
      end
    end
  end

  // status read for the retire word, one cycle
  always_ff @(posedge clk) begin
    status_bits <= status[status_slot];
  end

endmodule
