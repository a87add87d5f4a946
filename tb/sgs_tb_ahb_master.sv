`timescale 1ns/1ps

// with request_in_reset set, the transfer is driven while hresetn is low, to
// show that the slave ignores it.
module sgs_tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic [63:0] seed,

  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,

  input  logic [31:0] request_count,
  input  logic        request_write,
  input  logic [31:0] request_address,
  input  logic [31:0] request_data,
  input  logic        request_in_reset,
  output logic [31:0] done_count,
  output logic [31:0] read_data,
  output logic        aborted,
  output int          errors
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ADDRESS,
    STATE_DATA
  } state_t;

  state_t      state = STATE_IDLE;
  logic [63:0] random_state = 64'h0;
  logic        seeded = 1'b0;
  logic        clocked = 1'b0;
  int          wait_states = 0;
  logic        data_write = 1'b0;
  logic [31:0] data_value = 32'h0;

  initial begin
    hsel = 1'b0;
    haddr = 32'h0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hwdata = 32'h0;
    done_count = 32'h0;
    read_data = 32'h0;
    aborted = 1'b0;
    errors = 0;
  end

  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  // before the first edge the slave's bus reset flop may still be unknown
  always @(posedge hclk) begin
    clocked <= 1'b1;
  end

  always @(negedge hclk) begin
    logic [63:0] noise;
    logic        driving;
    if (!seeded) begin
      random_state = seed ^ 64'hE703_7ED1_A0B4_28DB;
      if (random_state == 64'h0) random_state = 64'h1;
      seeded = 1'b1;
    end
    driving = hresetn || request_in_reset;
    if (!hresetn && clocked && !hreadyout) begin
      errors++;
      $display("ERROR AHB: hreadyout low during hresetn");
    end
    if (hresp) begin
      errors++;
      $display("ERROR AHB: hresp is not OKAY");
    end

    if (!driving) begin
      if (state != STATE_IDLE) begin
        aborted = 1'b1;
        done_count = request_count;
      end
      state = STATE_IDLE;
      hsel = 1'b0;
      htrans = IDLE;
      noise = next_random();
      hwdata = noise[63:32];
    end else begin

      // an address phase taken at the last edge starts its data phase
      if (state == STATE_ADDRESS) begin
        state = STATE_DATA;
        hsel = 1'b0;
        htrans = IDLE;
        noise = next_random();
        hwdata = data_write ? data_value : noise[63:32];
      end

      // the data phase ends at the next edge when hreadyout is high now
      // only the first transfer after hresetn may wait, for at most 2 cycles
      if (state == STATE_DATA) begin
        if (hreadyout) begin
          read_data = hrdata;
          done_count = request_count;
          state = STATE_IDLE;
          wait_states = 0;
        end else begin
          wait_states++;
          if (wait_states > 2) begin
            errors++;
            $display("ERROR AHB: data phase of %h held for %0d cycles", haddr, wait_states);
          end
        end
      end else begin
        noise = next_random();
        hwdata = noise[63:32];
        hsel = 1'b0;
        htrans = IDLE;
        if (request_count != done_count && hreadyout) begin
          state = STATE_ADDRESS;
          aborted = 1'b0;
          hsel = 1'b1;
          haddr = request_address;
          htrans = NONSEQ;
          hwrite = request_write;
          data_write = request_write;
          data_value = request_data;
        end
      end
    end
    if (htrans == IDLE) begin
      noise = next_random();
      haddr = noise[31:0];
      hwrite = noise[32];
    end
  end

endmodule
