module sgs_regs
  import sgs_pkg::*;
(
  input  logic                     hclk,
  input  logic                     rst,
  input  logic                     bus_rst,
  input  logic                     hresetn,
  input  logic                     scan_en,

  input  logic                     hsel,
  input  logic [11:2]              haddr,
  input  logic                     htrans_valid,
  input  logic                     hwrite,
  input  logic [FOLD_WIDTH-1:0]    hwdata,
  input  logic                     hready,
  output logic                     hreadyout,
  output logic                     hresp,
  output logic [31:0]              hrdata,

  output logic [GRANULE_WIDTH-1:0] granule,
  output logic [FOLD_WIDTH-1:0]    fold,
  output logic                     cfg_write,
  input  logic                     cfg_done,
  input  logic                     snapshot_load,
  input  logic [31:0]              snapshot_stray_rbeats,
  input  logic [31:0]              snapshot_stray_cpl,
  input  logic [31:0]              snapshot_cmd_accepted,
  input  logic [31:0]              snapshot_retired
);

  logic                     transfer;
  logic                     read_start;
  logic                     pending;
  logic                     pending_write;
  logic [9:0]               pending_word;
  logic                     write_now;
  logic                     granule_write;
  logic                     fold_write;
  logic [GRANULE_WIDTH-1:0] granule_written;
  logic [GRANULE_WIDTH-1:0] granule_next;
  logic [FOLD_WIDTH-1:0]    fold_next;
  logic [31:0]              read_value;
  logic                     config_enable;
  logic                     config_clk;
  logic                     counter_enable;
  logic                     counter_clk;
  logic [31:0]              stray_rbeats;
  logic [31:0]              stray_cpl;
  logic [31:0]              cmd_accepted;
  logic [31:0]              cmd_retired;

  // address phase
  // These flops take hresetn itself, so that a transfer in the first cycle
  // after its release is held rather than lost while rst is still high.
  assign transfer = hsel & htrans_valid & hready;
  assign read_start = transfer & ~hwrite;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pending <= 1'b0;
      pending_write <= 1'b0;
      pending_word <= '0;
    end else if (hready) begin
      pending <= transfer;
      pending_write <= hwrite;
      pending_word <= haddr[11:2];
    end
  end

  // read data register
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (read_start) begin
      hrdata <= read_value;
    end
  end

  // data phase
  // The slave stalls a data phase until its own reset has ended. bus_rst
  // drives hreadyout high from the assertion of hresetn to the first edge
  // after its release.
  assign hreadyout = bus_rst | ~(pending & rst);
  assign hresp = 1'b0;
  assign write_now = pending & pending_write & hready & ~rst;
  assign granule_write = write_now & (pending_word == 10'(REG_GRANULE >> 2));
  assign fold_write = write_now & (pending_word == 10'(REG_FOLD >> 2));
  assign cfg_write = granule_write | fold_write;

  // configuration registers
  assign granule_written = (hwdata[2:0] > GRANULE_MAX) ? GRANULE_MAX : hwdata[2:0];
  assign granule_next = granule_write ? granule_written : granule;
  assign fold_next = fold_write ? hwdata[FOLD_WIDTH-1:0] : fold;
  assign config_enable = cfg_write | rst;

  sgs_clock_gate u_config_gate (
    .CLK  (hclk),
    .ENA  (config_enable),
    .SE   (scan_en),
    .GCLK (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      granule <= GRANULE_RESET;
      fold <= FOLD_RESET;
    end else begin
      granule <= granule_next;
      fold <= fold_next;
    end
  end

  // counter snapshots
  assign counter_enable = snapshot_load | rst;

  sgs_clock_gate u_counter_gate (
    .CLK  (hclk),
    .ENA  (counter_enable),
    .SE   (scan_en),
    .GCLK (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (rst) begin
      stray_rbeats <= '0;
      stray_cpl <= '0;
      cmd_accepted <= '0;
      cmd_retired <= '0;
    end else begin
      stray_rbeats <= snapshot_stray_rbeats;
      stray_cpl <= snapshot_stray_cpl;
      cmd_accepted <= snapshot_cmd_accepted;
      cmd_retired <= snapshot_retired;
    end
  end

  // read multiplexer
  // Read data is taken in the address phase, so a write that completes in the
  // same cycle is forwarded.
  always_comb begin
    case (haddr[11:2])
      10'(REG_ID >> 2): read_value = ID_VALUE;
      10'(REG_GRANULE >> 2): read_value = {29'd0, granule_next};
      10'(REG_FOLD >> 2): read_value = {21'd0, fold_next};
      10'(REG_CFG_STATUS >> 2): read_value = {31'd0, cfg_done & ~cfg_write};
      10'(REG_STRAY_RBEATS >> 2): read_value = stray_rbeats;
      10'(REG_STRAY_CPL >> 2): read_value = stray_cpl;
      10'(REG_CMD_ACCEPTED >> 2): read_value = cmd_accepted;
      10'(REG_CMD_RETIRED >> 2): read_value = cmd_retired;
      default: read_value = '0;
    endcase
  end

endmodule
