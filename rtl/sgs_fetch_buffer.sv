module sgs_fetch_buffer #(
  parameter int WIDTH = 82,
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             write_valid,
  input  logic [WIDTH-1:0] write0_data,
  input  logic [WIDTH-1:0] write1_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop,

  output logic             entry_freed,
  output logic             empty
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [POINTER_WIDTH-2:0] write_pair_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [POINTER_WIDTH:0] count_q;
  logic head_valid_q;
  logic [WIDTH-1:0] head_data_q;

  // two entries a write, at an even pointer
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e += 2) begin
      if (write_valid && write_pair_q == (POINTER_WIDTH - 1)'(e / 2)) begin
        entry_q[e] <= write0_data;
        entry_q[e + 1] <= write1_data;
      end
    end
  end

  // head register
  logic load;
  assign load = (!head_valid_q || head_pop) && count_q != '0;

  always_ff @(posedge clk) begin
    if (load) begin
      head_data_q <= entry_q[read_pointer_q];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pair_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      head_valid_q <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pair_q <= write_pair_q + 1'b1;
      end
      if (load) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      count_q <= count_q + (POINTER_WIDTH + 1)'({write_valid, 1'b0}) - (POINTER_WIDTH + 1)'(load);
      if (load) begin
        head_valid_q <= 1'b1;
      end else if (head_pop) begin
        head_valid_q <= 1'b0;
      end
    end
  end

  assign head_valid = head_valid_q;
  assign head_data = head_data_q;
  assign entry_freed = load;
  assign empty = count_q == '0 && !head_valid_q;

endmodule
