module sgs_chan_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        xsub_valid,
  input  logic [63:0] xsub_data,
  output logic        sub_valid,
  input  logic        sub_ready,
  output logic [63:0] sub_data,
  output logic        dequeue
);

  logic [6:0]       write_pointer;
  logic [6:0]       read_pointer;
  logic [7:0]       stored;
  logic             read_enable;
  logic             read_pending;
  logic [63:0]      read_data;

  logic             gated_clk;
  logic             clock_enable;
  logic [2:0]       buffer_valid;
  logic [2:0][63:0] buffer_data;
  logic [2:0]       shifted_valid;
  logic [2:0][63:0] shifted_data;
  logic [2:0]       fill;
  logic             pop;

  // queue memory
  sgs_ram_1r1w_128x64 u_ram (
    .clk       (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_pointer),
    .rdata_out (read_data),
    .wen_in    (xsub_valid),
    .waddr_in  (write_pointer),
    .wdata_in  (xsub_data)
  );

  // the credit limit keeps a write from ever meeting a full memory
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 7'd0;
    end else if (xsub_valid) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // prefetch while the buffer has room for the word in flight
  assign read_enable = (stored != 8'd0) & (read_pending ? ~buffer_valid[1] : ~buffer_valid[2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 7'd0;
      stored       <= 8'd0;
      read_pending <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {6'd0, read_enable};
      stored       <= stored + {7'd0, xsub_valid} - {7'd0, read_enable};
      read_pending <= read_enable;
    end
  end

  // output buffer clock gate
  assign pop = buffer_valid[0] & sub_ready;
  assign clock_enable = rst | read_pending | pop;

  sgs_clock_gate u_clock_gate (
    .CLK  (clk),
    .ENA  (clock_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

  // output buffer, entry 0 drives the port
  always_comb begin
    if (pop) begin
      shifted_valid = {1'b0, buffer_valid[2:1]};
      shifted_data  = {buffer_data[2], buffer_data[2:1]};
    end else begin
      shifted_valid = buffer_valid;
      shifted_data  = buffer_data;
    end
  end

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      if (entry == 0) begin
        fill[entry] = read_pending & ~shifted_valid[entry];
      end else begin
        fill[entry] = read_pending & ~shifted_valid[entry] & shifted_valid[entry - 1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      buffer_valid <= 3'd0;
    end else begin
      buffer_valid <= shifted_valid | fill;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      buffer_data[entry] <= fill[entry] ? read_data : shifted_data[entry];
    end
  end

  assign sub_valid = buffer_valid[0];
  assign sub_data = buffer_data[0];

  // dequeue returns a credit one cycle after the transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      dequeue <= 1'b0;
    end else begin
      dequeue <= pop;
    end
  end

endmodule
