module sgs_cdc
  import sgs_pkg::*;
(
  input  logic                     hclk,
  input  logic                     hclk_rst,
  input  logic                     cfg_write,
  input  logic [GRANULE_WIDTH-1:0] granule,
  input  logic [FOLD_WIDTH-1:0]    fold,
  output logic                     cfg_done,
  output logic                     snapshot_load,
  output logic [31:0]              snapshot_stray_rbeats,
  output logic [31:0]              snapshot_stray_cpl,
  output logic [31:0]              snapshot_cmd_accepted,
  output logic [31:0]              snapshot_retired,

  input  logic                     clk,
  input  logic                     rst,
  output logic                     cfg_valid,
  output logic [GRANULE_WIDTH-1:0] cfg_granule,
  output logic [FOLD_WIDTH-1:0]    cfg_fold,
  input  logic                     stray_rbeat,
  input  logic [CHANNELS-1:0]      stray_cpl,
  input  logic                     cmd_accepted,
  input  logic                     retired
);

  logic                 cfg_req;
  logic                 cfg_ack;
  logic                 cfg_req_sync;
  logic                 cfg_ack_sync;
  logic                 cfg_valid_sync;
  logic                 cfg_dirty;
  logic                 cfg_idle;
  logic                 cfg_load;
  logic                 cfg_capture;
  logic [CFG_WIDTH-1:0] cfg_source;
  logic                 core_rst_sync;
  logic                 hclk_rst_sync;
  logic                 snap_req;
  logic                 snap_ack;
  logic                 snap_req_sync;
  logic                 snap_ack_sync;
  logic                 snap_capture;

  logic                stray_rbeat_q;
  logic [CHANNELS-1:0] stray_cpl_q;
  logic                cmd_accepted_q;
  logic                retired_q;
  logic [3:0]          stray_cpl_sum;
  logic [3:0]          stray_cpl_sum_q;
  logic [31:0]         stray_rbeats_count;
  logic [31:0]         stray_cpl_count;
  logic [31:0]         cmd_accepted_count;
  logic [31:0]         retired_count;
  logic [32:0]         stray_cpl_total;
  logic                stray_rbeats_full;

  // synchronizers into hclk
  sgs_sync u_cfg_ack_sync (
    .clk      (hclk),
    .data_in  (cfg_ack),
    .data_out (cfg_ack_sync)
  );

  sgs_sync u_cfg_valid_sync (
    .clk      (hclk),
    .data_in  (cfg_valid),
    .data_out (cfg_valid_sync)
  );

  sgs_sync u_core_rst_sync (
    .clk      (hclk),
    .data_in  (rst),
    .data_out (core_rst_sync)
  );

  sgs_sync u_snap_ack_sync (
    .clk      (hclk),
    .data_in  (snap_ack),
    .data_out (snap_ack_sync)
  );

  // synchronizers into the core
  sgs_sync u_cfg_req_sync (
    .clk      (clk),
    .data_in  (cfg_req),
    .data_out (cfg_req_sync)
  );

  sgs_sync u_hclk_rst_sync (
    .clk      (clk),
    .data_in  (hclk_rst),
    .data_out (hclk_rst_sync)
  );

  sgs_sync u_snap_req_sync (
    .clk      (clk),
    .data_in  (snap_req),
    .data_out (snap_req_sync)
  );

  // configuration source, hclk side
  // The whole set is sent again after either reset. An hclk reset marks it
  // dirty, and after a core reset the core's cfg_valid is low.
  assign cfg_idle = ~cfg_req & ~cfg_ack_sync;
  assign cfg_load = cfg_idle & (cfg_dirty | ~cfg_valid_sync) & ~core_rst_sync & ~hclk_rst;
  assign cfg_done = cfg_idle & ~cfg_dirty & cfg_valid_sync & ~core_rst_sync;

  always_ff @(posedge hclk) begin
    if (hclk_rst) begin
      cfg_req <= 1'b0;
    end else if (cfg_load) begin
      cfg_req <= 1'b1;
    end else if (cfg_ack_sync) begin
      cfg_req <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (hclk_rst) begin
      cfg_dirty <= 1'b1;
    end else if (cfg_write) begin
      cfg_dirty <= 1'b1;
    end else if (cfg_load) begin
      cfg_dirty <= 1'b0;
    end
  end

  // no reset, because the core may still be sampling it when hresetn arrives
  always_ff @(posedge hclk) begin
    if (cfg_load) begin
      cfg_source <= {granule, fold};
    end
  end

  // configuration capture, core side
  assign cfg_capture = cfg_req_sync & ~cfg_ack & ~hclk_rst_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
    end else if (cfg_capture) begin
      cfg_ack <= 1'b1;
    end else if (!cfg_req_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
      cfg_granule <= GRANULE_RESET;
      cfg_fold <= FOLD_RESET;
    end else if (cfg_capture) begin
      cfg_valid <= 1'b1;
      cfg_granule <= cfg_source[CFG_WIDTH-1:FOLD_WIDTH];
      cfg_fold <= cfg_source[FOLD_WIDTH-1:0];
    end
  end

  // snapshot request, hclk side
  assign snapshot_load = snap_req & snap_ack_sync;

  always_ff @(posedge hclk) begin
    if (hclk_rst) begin
      snap_req <= 1'b0;
    end else if (snapshot_load) begin
      snap_req <= 1'b0;
    end else if (!snap_ack_sync) begin
      snap_req <= 1'b1;
    end
  end

  // snapshot capture, core side
  assign snap_capture = snap_req_sync & ~snap_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req_sync;
    end
  end

  // The held copy has no reset, so that a core reset cannot change it while
  // the hclk side is loading it.
  always_ff @(posedge clk) begin
    if (snap_capture && !rst) begin
      snapshot_stray_rbeats <= stray_rbeats_count;
      snapshot_stray_cpl <= stray_cpl_count;
      snapshot_cmd_accepted <= cmd_accepted_count;
      snapshot_retired <= retired_count;
    end
  end

  // event registers
  always_ff @(posedge clk) begin
    if (rst) begin
      stray_rbeat_q <= 1'b0;
      stray_cpl_q <= '0;
      cmd_accepted_q <= 1'b0;
      retired_q <= 1'b0;
      stray_cpl_sum_q <= '0;
    end else begin
      stray_rbeat_q <= stray_rbeat;
      stray_cpl_q <= stray_cpl;
      cmd_accepted_q <= cmd_accepted;
      retired_q <= retired;
      stray_cpl_sum_q <= stray_cpl_sum;
    end
  end

  always_comb begin
    stray_cpl_sum = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      stray_cpl_sum = stray_cpl_sum + {3'b000, stray_cpl_q[channel]};
    end
  end

  // counters
  assign stray_rbeats_full = &stray_rbeats_count;
  assign stray_cpl_total = {1'b0, stray_cpl_count} + {29'd0, stray_cpl_sum_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      stray_rbeats_count <= '0;
      stray_cpl_count <= '0;
      cmd_accepted_count <= '0;
      retired_count <= '0;
    end else begin
      stray_rbeats_count <= stray_rbeats_count + {31'd0, stray_rbeat_q & ~stray_rbeats_full};
      stray_cpl_count <= stray_cpl_total[31:0] | {32{stray_cpl_total[32]}};
      cmd_accepted_count <= cmd_accepted_count + {31'd0, cmd_accepted_q};
      retired_count <= retired_count + {31'd0, retired_q};
    end
  end

endmodule
