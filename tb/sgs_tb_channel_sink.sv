`timescale 1ns/1ps

// bits 40:37 of the channel-local address carry the test's completion markers.
// ports are driven and sampled at the falling edge, so each value set here is
// the one that the block samples at the next rising edge.
module sgs_tb_channel_sink #(
  parameter int CHANNEL = 0
) (
  input  logic          clk,
  input  logic          peer_rst_n,
  input  logic [63:0]   edges,
  input  logic [63:0]   seed,

  input  logic          sub_valid,
  output logic          sub_ready,
  input  logic [63:0]   sub_data,
  output logic          cpl_valid,
  input  logic          cpl_ready,
  output logic [47:0]   cpl_data,

  input  logic [1:0]    ready_mode,
  input  logic [7:0]    ready_percent,
  input  logic          in_order,
  input  logic [15:0]   latency_min,
  input  logic [15:0]   latency_max,
  input  logic [4095:0] released,
  input  logic [31:0]   release_count,
  input  logic [31:0]   inject_count,
  input  logic [47:0]   inject_data,

  output logic          seen_sub,
  output logic [63:0]   seen_sub_data,
  output logic          seen_cpl,
  output logic [47:0]   seen_cpl_data,
  output logic [63:0]   seen_edge,
  output int            held_count,
  output int            pending_count,
  output int            errors
);

  localparam logic [1:0] READY_FULL = 2'd0;
  localparam logic [1:0] READY_RANDOM = 2'd1;

  localparam logic [3:0] MARK_ERROR = 4'h1;
  localparam logic [3:0] MARK_DUPLICATE = 4'h2;
  localparam logic [3:0] MARK_OVERLONG = 4'h3;
  localparam logic [3:0] MARK_HOLD = 4'h4;
  localparam logic [3:0] MARK_HOLD_ERROR = 4'h5;
  localparam logic [3:0] MARK_HOLD_DUPLICATE = 4'h6;
  localparam logic [3:0] MARK_HOLD_OVERLONG = 4'h7;

  typedef struct {
    logic [47:0] data;
    logic [63:0] due;
    logic [11:0] command;
    logic [3:0]  marker;
  } completion_t;

  completion_t pending [$];
  completion_t held [$];

  logic [63:0] random_state = 64'h0;
  logic        seeded = 1'b0;
  logic        presenting = 1'b0;
  logic        stalled = 1'b0;
  logic [63:0] stalled_data = 64'h0;
  logic [63:0] last_due = 64'h0;
  logic [31:0] injected = 32'h0;
  logic [31:0] releases_seen = 32'h0;

  initial begin
    sub_ready = 1'b0;
    cpl_valid = 1'b0;
    cpl_data = 48'h0;
    seen_sub = 1'b0;
    seen_sub_data = 64'h0;
    seen_cpl = 1'b0;
    seen_cpl_data = 48'h0;
    seen_edge = 64'h0;
    held_count = 0;
    pending_count = 0;
    errors = 0;
  end

  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic logic chance(input logic [7:0] percent);
    return (next_random() % 100) < 64'(percent);
  endfunction

  function automatic logic [63:0] latency();
    logic [63:0] span;
    span = 64'(latency_max) - 64'(latency_min) + 1;
    if (latency_max < latency_min) return 64'(latency_min);
    return 64'(latency_min) + next_random() % span;
  endfunction

  function automatic void schedule(input completion_t entry, input logic [63:0] due);
    completion_t item;
    item = entry;
    item.due = due;
    if (in_order && item.due < last_due) item.due = last_due;
    last_due = item.due;
    pending.push_back(item);
  endfunction

  function automatic void accept(input logic [63:0] data);
    completion_t entry;
    logic [40:0] local_address;
    logic [11:0] length_minus_one;
    local_address = data[40:0];
    length_minus_one = data[52:41];
    entry.marker = local_address[40:37];
    entry.command = local_address[36:25];
    entry.due = 64'h0;
    entry.data = {1'b0, length_minus_one, local_address[26:0], data[60:53]};

    // marker actions
    if (entry.marker == MARK_ERROR || entry.marker == MARK_HOLD_ERROR) entry.data[47] = 1'b1;
    if (entry.marker == MARK_OVERLONG || entry.marker == MARK_HOLD_OVERLONG) begin
      entry.data[46:35] = length_minus_one + 12'd256;
    end
    if (entry.marker >= MARK_HOLD && entry.marker <= MARK_HOLD_OVERLONG) begin
      held.push_back(entry);
      return;
    end
    schedule(entry, edges + 1 + latency());
    if (entry.marker == MARK_DUPLICATE) schedule(entry, last_due);
  endfunction

  function automatic void release_held();
    completion_t keep [$];
    foreach (held[index]) begin
      if (released[held[index].command]) begin
        schedule(held[index], edges + 1);
        if (held[index].marker == MARK_HOLD_DUPLICATE) schedule(held[index], edges + 1);
      end else begin
        keep.push_back(held[index]);
      end
    end
    held = keep;
  endfunction

  function automatic int pick();
    int best;
    best = -1;
    foreach (pending[index]) begin
      if (pending[index].due <= edges + 1) begin
        if (best < 0 || pending[index].due < pending[best].due) best = index;
      end
    end
    return best;
  endfunction

  always @(negedge clk) begin
    int choice;
    if (!seeded) begin
      random_state = seed ^ (64'(CHANNEL + 1) * 64'h9E37_79B9_7F4A_7C15);
      if (random_state == 64'h0) random_state = 64'h1;
      seeded = 1'b1;
    end
    seen_sub = 1'b0;
    seen_cpl = 1'b0;
    seen_edge = edges + 1;

    if (!peer_rst_n) begin
      sub_ready = 1'b0;
      cpl_valid = 1'b0;
      presenting = 1'b0;
      stalled = 1'b0;
      pending.delete();
      held.delete();
      last_due = 64'h0;
      injected = inject_count;
    end else begin

      // subrequest port
      if (stalled && (!sub_valid || sub_data != stalled_data)) begin
        errors++;
        $display("ERROR channel %0d: subrequest %h withdrawn or changed while stalled", CHANNEL, stalled_data);
      end
      case (ready_mode)
        READY_FULL: sub_ready = 1'b1;
        READY_RANDOM: sub_ready = chance(ready_percent);
        default: sub_ready = 1'b0;
      endcase
      stalled = sub_valid && !sub_ready;
      stalled_data = sub_data;
      if (sub_valid && sub_ready) begin
        seen_sub = 1'b1;
        seen_sub_data = sub_data;
        accept(sub_data);
      end

      // completions released by the test or injected for free slots
      if (release_count != releases_seen) begin
        release_held();
        releases_seen = release_count;
      end
      if (inject_count != injected) begin
        completion_t entry;
        entry.data = inject_data;
        entry.command = 12'h0;
        entry.marker = 4'h0;
        entry.due = edges + 1;
        pending.push_front(entry);
        injected = inject_count;
      end

      // completion port
      if (!presenting) begin
        choice = in_order ? ((pending.size() > 0 && pending[0].due <= edges + 1) ? 0 : -1) : pick();
        if (choice >= 0 && (ready_mode != READY_RANDOM || chance(ready_percent))) begin
          cpl_data = pending[choice].data;
          pending.delete(choice);
          presenting = 1'b1;
        end
      end
      cpl_valid = presenting;
      if (!presenting) begin
        logic [63:0] noise;
        noise = next_random();
        cpl_data = noise[47:0];
      end
      if (presenting && cpl_ready) begin
        seen_cpl = 1'b1;
        seen_cpl_data = cpl_data;
        presenting = 1'b0;
      end
    end
    held_count = held.size();
    pending_count = pending.size() + (presenting ? 1 : 0);
  end

endmodule
