module sgs_fetch_buffer #(
  parameter int WIDTH = 79,
  parameter int SLOTS = 4,
  parameter int SLOT_ENTRIES = 8,
  parameter int TAG_WIDTH = 4
) (
  input  logic                                clk,
  input  logic                                rst,

  output logic                                free_valid,
  output logic [$clog2(SLOTS)-1:0]            free_slot,
  input  logic                                alloc_valid,
  input  logic [TAG_WIDTH-1:0]                alloc_tag,
  input  logic                                alloc_closed,

  input  logic                                write_valid,
  input  logic [$clog2(SLOTS)-1:0]            write_slot,
  input  logic [$clog2(SLOT_ENTRIES)-2:0]     write_pair,
  input  logic                                write_final,
  input  logic [WIDTH-1:0]                    write0_data,
  input  logic [WIDTH-1:0]                    write1_data,

  input  logic                                close_valid,
  input  logic [TAG_WIDTH-1:0]                close_tag,
  input  logic                                drop_valid,
  input  logic [TAG_WIDTH-1:0]                drop_tag,

  input  logic                                read_active,
  input  logic [TAG_WIDTH-1:0]                read_tag,
  output logic                                head_valid,
  output logic [WIDTH-1:0]                    head_data,
  output logic [TAG_WIDTH-1:0]                head_tag,
  input  logic                                head_pop,

  output logic [SLOTS-1:0]                    slot_busy,
  output logic [SLOTS-1:0][TAG_WIDTH-1:0]     slot_tag,
  output logic                                empty
);

  localparam int SLOT_WIDTH = $clog2(SLOTS);
  localparam int INDEX_WIDTH = $clog2(SLOT_ENTRIES);
  localparam int COUNT_WIDTH = INDEX_WIDTH + 1;
  localparam int DEPTH = SLOTS * SLOT_ENTRIES;

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [SLOTS-1:0] busy_q;
  logic [SLOTS-1:0] open_q;
  logic [SLOTS-1:0][TAG_WIDTH-1:0] tag_q;
  logic [SLOTS-1:0][COUNT_WIDTH-1:0] fill_q;
  logic [SLOTS-1:0][COUNT_WIDTH-1:0] read_q;
  logic [SLOTS-1:0][SLOTS-1:0] older_q;

  // lowest free slot
  always_comb begin
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!busy_q[s]) begin
        free_slot = SLOT_WIDTH'(s);
      end
    end
  end

  assign free_valid = ~&busy_q;

  // two entries a beat
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int p = 0; p < SLOT_ENTRIES / 2; p++) begin
        if (write_valid && write_slot == SLOT_WIDTH'(s) && write_pair == (INDEX_WIDTH - 1)'(p)) begin
          entry_q[s * SLOT_ENTRIES + 2 * p] <= write0_data;
          entry_q[s * SLOT_ENTRIES + 2 * p + 1] <= write1_data;
        end
      end
    end
  end

  // oldest slot of the command being classified
  // Slots of one command are allocated in list order, so the oldest one holds
  // the next element even while its burst is still arriving.
  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] oldest;
  logic [SLOT_WIDTH-1:0] oldest_slot;
  logic oldest_ready;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      match[s] = read_active && busy_q[s] && tag_q[s] == read_tag;
    end
    for (int s = 0; s < SLOTS; s++) begin
      oldest[s] = match[s];
      for (int t = 0; t < SLOTS; t++) begin
        if (t != s && match[t] && older_q[t][s]) begin
          oldest[s] = 1'b0;
        end
      end
    end
    oldest_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (oldest[s]) begin
        oldest_slot = SLOT_WIDTH'(s);
      end
    end
    oldest_ready = |oldest && read_q[oldest_slot] != fill_q[oldest_slot];
  end

  // head register
  logic head_valid_q;
  logic [WIDTH-1:0] head_data_q;
  logic [TAG_WIDTH-1:0] head_tag_q;
  logic load;

  assign load = (!head_valid_q || head_pop) && oldest_ready;

  always_ff @(posedge clk) begin
    if (load) begin
      head_data_q <= entry_q[{oldest_slot, read_q[oldest_slot][INDEX_WIDTH-1:0]}];
      head_tag_q <= read_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
    end else if (load) begin
      head_valid_q <= 1'b1;
    end else if (head_pop) begin
      head_valid_q <= 1'b0;
    end
  end

  // slot state
  // A slot is released when its command ends, or once it is closed (burst
  // complete or cancelled) and every entry written to it has been read.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= '0;
      open_q <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (alloc_valid && free_slot == SLOT_WIDTH'(s)) begin
          busy_q[s] <= 1'b1;
          open_q[s] <= !alloc_closed;
        end else begin
          if ((drop_valid && tag_q[s] == drop_tag) || (!open_q[s] && read_q[s] == fill_q[s])) begin
            busy_q[s] <= 1'b0;
          end
          if ((write_valid && write_final && write_slot == SLOT_WIDTH'(s))
              || (close_valid && tag_q[s] == close_tag)) begin
            open_q[s] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (alloc_valid && free_slot == SLOT_WIDTH'(s)) begin
        tag_q[s] <= alloc_tag;
        fill_q[s] <= '0;
        read_q[s] <= '0;
        for (int t = 0; t < SLOTS; t++) begin
          older_q[s][t] <= 1'b0;
          older_q[t][s] <= 1'b1;
        end
      end else begin
        if (write_valid && write_slot == SLOT_WIDTH'(s)) begin
          fill_q[s] <= fill_q[s] + COUNT_WIDTH'(2);
        end
        if (load && oldest_slot == SLOT_WIDTH'(s)) begin
          read_q[s] <= read_q[s] + 1'b1;
        end
      end
    end
  end

  assign head_valid = head_valid_q;
  assign head_data = head_data_q;
  assign head_tag = head_tag_q;
  assign slot_busy = busy_q;
  assign slot_tag = tag_q;
  assign empty = busy_q == '0 && !head_valid_q;

endmodule
