`timescale 1ns/1ps

// bursts return whole, in order per ID, and may overtake bursts of other IDs.
// bit 256 of a memory word makes its beat answer SLVERR, and beats outside the
// image answer DECERR.
module sgs_tb_list_memory #(
  parameter int WORDS = 16384
) (
  input  logic         clk,
  input  logic         peer_rst_n,
  input  logic [63:0]  edges,
  input  logic [63:0]  seed,

  input  logic [3:0]   arid,
  input  logic [63:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  input  logic [15:0]  latency_min,
  input  logic [15:0]  latency_max,
  input  logic [7:0]   arready_percent,
  input  logic [7:0]   rvalid_percent,
  input  logic [31:0]  stray_count,
  input  logic [3:0]   stray_id,

  output int           outstanding,
  output int           stray_sent,
  output int           bursts,
  output int           beats,
  output int           errors,
  output logic         seen_activity
);

  localparam int OUTSTANDING_LIMIT = 4;

  typedef struct {
    logic [3:0]  id;
    logic [63:0] address;
    logic [7:0]  length;
    logic [63:0] due;
  } burst_t;

  logic [256:0] memory [0:WORDS-1];
  burst_t       queue [$];
  logic [63:0]  random_state = 64'h0;
  logic         seeded = 1'b0;
  logic         active = 1'b0;
  logic         stray_active = 1'b0;
  burst_t       current;
  logic [7:0]   beat = 8'h0;
  logic         presenting = 1'b0;
  logic         ar_stalled = 1'b0;
  logic [79:0]  ar_stalled_request = 80'h0;
  logic [31:0]  strays_done = 32'h0;
  logic [63:0]  last_due [16];
  string        test_name;
  string        cases = "tests/cases";

  initial begin
    int handle;
    arready = 1'b0;
    rid = 4'h0;
    rdata = 256'h0;
    rresp = 2'b00;
    rlast = 1'b0;
    rvalid = 1'b0;
    outstanding = 0;
    stray_sent = 0;
    bursts = 0;
    beats = 0;
    errors = 0;
    seen_activity = 1'b0;
    current = '{id: 4'h0, address: 64'h0, length: 8'h0, due: 64'h0};
    for (int index = 0; index < 16; index++) last_due[index] = 64'h0;
    for (int index = 0; index < WORDS; index++) memory[index] = 257'h0;
    void'($value$plusargs("cases=%s", cases));
    if ($value$plusargs("test=%s", test_name)) begin
      handle = $fopen({cases, "/", test_name, "/memory.hex"}, "r");
      if (handle != 0) begin
        $fclose(handle);
        $readmemh({cases, "/", test_name, "/memory.hex"}, memory);
      end
    end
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

  function automatic void check_request();
    logic [63:0] last_beat;
    if (arsize != 3'b101 || arburst != 2'b01 || arlock || arcache != 4'b0011 || arprot != 3'b000 || arqos != 4'h0) begin
      errors++;
      $display("ERROR AR %h: size %0d burst %0d lock %0d cache %h prot %0d qos %0d", araddr, arsize, arburst,
               arlock, arcache, arprot, arqos);
    end
    if (arlen > 8'd3) begin
      errors++;
      $display("ERROR AR %h: %0d beats, more than 4", araddr, arlen + 1);
    end
    if (araddr[4:0] != 5'h0) begin
      errors++;
      $display("ERROR AR %h: not 32-byte aligned", araddr);
    end
    last_beat = {araddr[63:5], 5'h0} + 64'(arlen) * 32;
    if (last_beat[63:12] != araddr[63:12]) begin
      errors++;
      $display("ERROR AR %h: %0d beats cross a 4 KB boundary", araddr, arlen + 1);
    end
  endfunction

  function automatic int pick();
    int best;
    best = -1;
    foreach (queue[index]) begin
      if (queue[index].due <= edges + 1 && (best < 0 || queue[index].due < queue[best].due)) best = index;
    end
    return best;
  endfunction

  always @(negedge clk) begin
    logic [63:0] address;
    logic [63:0] index;
    logic [63:0] span;
    logic [63:0] noise;
    int choice;
    if (!seeded) begin
      random_state = seed ^ 64'hA076_1D64_78BD_642F;
      if (random_state == 64'h0) random_state = 64'h1;
      seeded = 1'b1;
    end
    seen_activity = 1'b0;

    if (!peer_rst_n) begin
      arready = 1'b0;
      rvalid = 1'b0;
      rlast = 1'b0;
      queue.delete();
      active = 1'b0;
      stray_active = 1'b0;
      presenting = 1'b0;
      ar_stalled = 1'b0;
      outstanding = 0;
      strays_done = stray_count;
      for (int slot = 0; slot < 16; slot++) last_due[slot] = 64'h0;
    end else begin

      // read address channel
      if (ar_stalled && (!arvalid || {arid, araddr, arlen, 4'h0} != ar_stalled_request)) begin
        errors++;
        $display("ERROR AR %h withdrawn or changed while stalled", ar_stalled_request[75:12]);
      end
      arready = chance(arready_percent);
      ar_stalled = arvalid && !arready;
      ar_stalled_request = {arid, araddr, arlen, 4'h0};
      if (arvalid && arready) begin
        burst_t request;
        check_request();
        span = 64'(latency_max) - 64'(latency_min) + 1;
        request.id = arid;
        request.address = araddr;
        request.length = arlen;
        request.due = edges + 1 + 64'(latency_min) + ((latency_max > latency_min) ? next_random() % span : 64'h0);
        if (request.due <= last_due[arid]) request.due = last_due[arid] + 1;
        last_due[arid] = request.due;
        queue.push_back(request);
        outstanding = queue.size() + (active ? 1 : 0);
        bursts++;
        beats += int'(arlen) + 1;
        seen_activity = 1'b1;
        if (outstanding > OUTSTANDING_LIMIT) begin
          errors++;
          $display("ERROR AR %h: %0d reads outstanding, more than %0d", araddr, outstanding, OUTSTANDING_LIMIT);
        end
      end

      // read data channel
      if ((presenting || queue.size() > 0 || active) && !rready) begin
        errors++;
        $display("ERROR rready low with a list read outstanding");
      end
      if (!presenting) begin
        if (!active && !stray_active && queue.size() == 0 && stray_count != strays_done) begin
          stray_active = 1'b1;
        end else if (!active && !stray_active) begin
          choice = pick();
          if (choice >= 0) begin
            current = queue[choice];
            queue.delete(choice);
            active = 1'b1;
            beat = 8'h0;
          end
        end
        if (stray_active) begin
          noise = next_random();
          rid = stray_id;
          rdata = {4{noise}};
          rresp = 2'b00;
          rlast = 1'b1;
          presenting = 1'b1;
        end else if (active && chance(rvalid_percent)) begin
          address = {current.address[63:5], 5'h0} + 64'(beat) * 32;
          index = address >> 5;
          rid = current.id;
          if (index < 64'(WORDS)) begin
            rdata = memory[index[31:0]][255:0];
            rresp = memory[index[31:0]][256] ? 2'b10 : 2'b00;
          end else begin
            rdata = 256'h0;
            rresp = 2'b11;
          end
          rlast = (beat == current.length);
          presenting = 1'b1;
        end
      end
      rvalid = presenting;
      if (!presenting) begin
        noise = next_random();
        rdata = {4{noise}};
      end
      if (presenting && rready) begin
        presenting = 1'b0;
        seen_activity = 1'b1;
        if (stray_active) begin
          stray_active = 1'b0;
          strays_done++;
          stray_sent++;
        end else if (rlast) begin
          active = 1'b0;
        end else begin
          beat++;
        end
      end
      outstanding = queue.size() + (active ? 1 : 0);
    end
  end

endmodule
