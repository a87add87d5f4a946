module murdochite_sgs
  import sgs_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic           clk_core,
  input  logic           hclk,
  input  logic           scan_clk,
  input  logic           core_rst_n,
  input  logic           hresetn,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out,

  input  logic           cmd_valid,
  output logic           cmd_ready,
  input  logic [127:0]   cmd_data,

  output logic [3:0]     m_axi_arid,
  output logic [63:0]    m_axi_araddr,
  output logic [7:0]     m_axi_arlen,
  output logic [2:0]     m_axi_arsize,
  output logic [1:0]     m_axi_arburst,
  output logic           m_axi_arlock,
  output logic [3:0]     m_axi_arcache,
  output logic [2:0]     m_axi_arprot,
  output logic [3:0]     m_axi_arqos,
  output logic           m_axi_arvalid,
  input  logic           m_axi_arready,

  input  logic [3:0]     m_axi_rid,
  input  logic [255:0]   m_axi_rdata,
  input  logic [1:0]     m_axi_rresp,
  input  logic           m_axi_rlast,
  input  logic           m_axi_rvalid,
  output logic           m_axi_rready,

  output logic           ret_valid,
  input  logic           ret_ready,
  output logic [63:0]    ret_data,

  output logic           ch0_sub_valid,
  input  logic           ch0_sub_ready,
  output logic [63:0]    ch0_sub_data,
  input  logic           ch0_cpl_valid,
  output logic           ch0_cpl_ready,
  input  logic [47:0]    ch0_cpl_data,

  output logic           ch1_sub_valid,
  input  logic           ch1_sub_ready,
  output logic [63:0]    ch1_sub_data,
  input  logic           ch1_cpl_valid,
  output logic           ch1_cpl_ready,
  input  logic [47:0]    ch1_cpl_data,

  output logic           ch2_sub_valid,
  input  logic           ch2_sub_ready,
  output logic [63:0]    ch2_sub_data,
  input  logic           ch2_cpl_valid,
  output logic           ch2_cpl_ready,
  input  logic [47:0]    ch2_cpl_data,

  output logic           ch3_sub_valid,
  input  logic           ch3_sub_ready,
  output logic [63:0]    ch3_sub_data,
  input  logic           ch3_cpl_valid,
  output logic           ch3_cpl_ready,
  input  logic [47:0]    ch3_cpl_data,

  output logic           ch4_sub_valid,
  input  logic           ch4_sub_ready,
  output logic [63:0]    ch4_sub_data,
  input  logic           ch4_cpl_valid,
  output logic           ch4_cpl_ready,
  input  logic [47:0]    ch4_cpl_data,

  output logic           ch5_sub_valid,
  input  logic           ch5_sub_ready,
  output logic [63:0]    ch5_sub_data,
  input  logic           ch5_cpl_valid,
  output logic           ch5_cpl_ready,
  input  logic [47:0]    ch5_cpl_data,

  output logic           ch6_sub_valid,
  input  logic           ch6_sub_ready,
  output logic [63:0]    ch6_sub_data,
  input  logic           ch6_cpl_valid,
  output logic           ch6_cpl_ready,
  input  logic [47:0]    ch6_cpl_data,

  output logic           ch7_sub_valid,
  input  logic           ch7_sub_ready,
  output logic [63:0]    ch7_sub_data,
  input  logic           ch7_cpl_valid,
  output logic           ch7_cpl_ready,
  input  logic [47:0]    ch7_cpl_data,

  input  logic           ahb_hsel,
  input  logic [31:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [2:0]     ahb_hburst,
  input  logic [3:0]     ahb_hprot,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,
  output logic [31:0]    ahb_hrdata
);

  logic core_clk;
  logic ahb_clk;
  logic core_rst;
  logic ahb_rst;
  logic ahb_bus_rst;

  logic                         cfg_valid;
  logic [GRANULE_WIDTH-1:0]     cfg_granule;
  logic [FOLD_WIDTH-1:0]        cfg_fold;
  logic [GRANULE_WIDTH-1:0]     granule;
  logic [FOLD_WIDTH-1:0]        fold;
  logic                         cfg_write;
  logic                         cfg_done;
  logic                         snapshot_load;
  logic [31:0]                  snapshot_stray_rbeats;
  logic [31:0]                  snapshot_stray_cpl;
  logic [31:0]                  snapshot_cmd_accepted;
  logic [31:0]                  snapshot_retired;

  logic                         intake_cmd_ready;
  logic                         alloc_valid;
  logic [SLOT_WIDTH-1:0]        alloc_slot;
  logic [REQUESTER_WIDTH-1:0]   alloc_requester;
  logic [SLOTS-1:0]             allocated;
  logic                         ctx_wr_req;
  logic [SLOT_WIDTH-1:0]        ctx_wr_slot;
  logic [CTX_WIDTH-1:0]         ctx_wr_data;
  logic                         ctx_wr_ack;
  logic                         free_valid;
  logic [SLOT_WIDTH-1:0]        free_slot;
  logic                         cmd_accepted;

  logic                         cmd_push_valid;
  logic                         cmd_push_ready;
  logic [SLOT_WIDTH-1:0]        cmd_push_slot;
  logic [63:0]                  cmd_push_list_addr;
  logic [31:0]                  cmd_push_total_len;
  logic                         cmd_push_write;
  logic [GRANULE_WIDTH-1:0]     cmd_push_granule;
  logic [FOLD_WIDTH-1:0]        cmd_push_fold;

  logic                         fetch_cmd_valid;
  logic                         fetch_cmd_space;
  logic [CMD_INDEX_WIDTH-1:0]   fetch_cmd_index;
  logic [63:4]                  fetch_cmd_list_addr;
  logic [31:0]                  fetch_cmd_total_len;
  logic                         class_valid;
  logic                         class_ready;
  logic [CMD_INDEX_WIDTH-1:0]   class_cmd;
  logic [LOCAL_ADDR_WIDTH-1:0]  class_addr;
  logic [31:0]                  class_len;
  logic                         class_end;
  logic [2:0]                   class_status;
  logic                         fetch_arvalid;
  logic                         fetch_rready;
  logic                         stray_rbeat;

  logic [LANES-1:0]                       elem_valid;
  logic [LANES-1:0]                       elem_ready;
  logic [CMD_INDEX_WIDTH-1:0]             elem_cmd;
  logic [SLOT_WIDTH-1:0]                  elem_slot;
  logic                                   elem_write;
  logic [GRANULE_WIDTH-1:0]               elem_granule;
  logic [FOLD_WIDTH-1:0]                  elem_fold;
  logic [LOCAL_ADDR_WIDTH-1:0]            elem_addr;
  logic [31:0]                            elem_len;
  logic                                   elem_cmd_last;
  logic [LANES-1:0]                       elem_done_valid;
  logic [LANES-1:0][CMD_INDEX_WIDTH-1:0]  elem_done_cmd;
  logic [LANES-1:0]                       lane_req_valid;
  logic [LANES-1:0][CHANNELS-1:0]         lane_req_channel;
  logic [LANES-1:0][SUB_WIDTH-1:0]        lane_req_data;
  logic [LANES-1:0]                       lane_grant;

  logic                         issue_done_valid;
  logic [SLOT_WIDTH-1:0]        issue_done_slot;
  logic [STATUS_WIDTH-1:0]      issue_done_status;

  logic [CHANNELS-1:0]                          xsub_valid;
  logic [CHANNELS-1:0][SUB_WIDTH-1:0]           xsub_data;
  logic [CHANNELS-1:0]                          dequeue;
  logic [CHANNELS-1:0]                          withhold;
  logic [CHANNELS-1:0]                          issue_valid;
  logic [CHANNELS-1:0][SLOT_WIDTH-1:0]          issue_slot;
  logic [CHANNELS-1:0][SUB_LEN_M1_WIDTH-1:0]    issue_len_m1;
  logic [CHANNELS-1:0]                          stray_cpl;
  logic [CHANNELS-1:0][1:0]                     update_open;
  logic [CHANNELS-1:0][1:0]                     update_close;
  logic [CHANNELS-1:0][1:0][6:0]                update_index;
  logic [CHANNELS-1:0][1:0][1:0]                update_error;

  logic [CHANNELS-1:0]                sub_valid;
  logic [CHANNELS-1:0]                sub_ready;
  logic [CHANNELS-1:0][SUB_WIDTH-1:0] sub_data;
  logic [CHANNELS-1:0]                cpl_valid;
  logic [CHANNELS-1:0]                cpl_ready;
  logic [CHANNELS-1:0][CPL_WIDTH-1:0] cpl_data;

  logic [SLOTS-1:0]             done;
  logic [SLOT_WIDTH-1:0]        status_slot;
  logic [STATUS_WIDTH-1:0]      status_bits;
  logic                         retire_ret_valid;
  logic                         retired;

  // clocks
  sgs_clock_mux u_core_clock_mux (
    .clk       (clk_core),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  sgs_clock_mux u_ahb_clock_mux (
    .clk       (hclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ahb_clk)
  );

  // resets
  sgs_reset_sync u_core_reset (
    .clk       (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  sgs_reset_sync u_ahb_reset (
    .clk       (ahb_clk),
    .reset_n   (hresetn),
    .test_mode (test_mode),
    .rst       (ahb_rst)
  );

  // This one holds hreadyout high during hresetn. A single stage is enough
  // because hresetn is released on hclk.
  sgs_reset_sync #(
    .STAGES (1)
  ) u_ahb_bus_reset (
    .clk       (ahb_clk),
    .reset_n   (hresetn),
    .test_mode (test_mode),
    .rst       (ahb_bus_rst)
  );

  // scan is inserted after synthesis
  assign scan_out = '0;

  // registers and crossings
  sgs_regs u_regs (
    .hclk                  (ahb_clk),
    .rst                   (ahb_rst),
    .bus_rst               (ahb_bus_rst),
    .hresetn               (hresetn),
    .scan_en               (scan_en),
    .hsel                  (ahb_hsel),
    .haddr                 (ahb_haddr[11:2]),
    .htrans_valid          (ahb_htrans[1]),
    .hwrite                (ahb_hwrite),
    .hwdata                (ahb_hwdata[FOLD_WIDTH-1:0]),
    .hready                (ahb_hready),
    .hreadyout             (ahb_hreadyout),
    .hresp                 (ahb_hresp),
    .hrdata                (ahb_hrdata),
    .granule               (granule),
    .fold                  (fold),
    .cfg_write             (cfg_write),
    .cfg_done              (cfg_done),
    .snapshot_load         (snapshot_load),
    .snapshot_stray_rbeats (snapshot_stray_rbeats),
    .snapshot_stray_cpl    (snapshot_stray_cpl),
    .snapshot_cmd_accepted (snapshot_cmd_accepted),
    .snapshot_retired      (snapshot_retired)
  );

  sgs_cdc u_cdc (
    .hclk                  (ahb_clk),
    .hclk_rst              (ahb_rst),
    .cfg_write             (cfg_write),
    .granule               (granule),
    .fold                  (fold),
    .cfg_done              (cfg_done),
    .snapshot_load         (snapshot_load),
    .snapshot_stray_rbeats (snapshot_stray_rbeats),
    .snapshot_stray_cpl    (snapshot_stray_cpl),
    .snapshot_cmd_accepted (snapshot_cmd_accepted),
    .snapshot_retired      (snapshot_retired),
    .clk                   (core_clk),
    .rst                   (core_rst),
    .cfg_valid             (cfg_valid),
    .cfg_granule           (cfg_granule),
    .cfg_fold              (cfg_fold),
    .stray_rbeat           (stray_rbeat),
    .stray_cpl             (stray_cpl),
    .cmd_accepted          (cmd_accepted),
    .retired               (retired)
  );

  // command intake
  sgs_cmd_intake u_intake (
    .clk                (core_clk),
    .rst                (core_rst),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (intake_cmd_ready),
    .cmd_data           (cmd_data),
    .cfg_valid          (cfg_valid),
    .cfg_granule        (cfg_granule),
    .cfg_fold           (cfg_fold),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .alloc_requester    (alloc_requester),
    .allocated          (allocated),
    .ctx_wr_req         (ctx_wr_req),
    .ctx_wr_slot        (ctx_wr_slot),
    .ctx_wr_data        (ctx_wr_data),
    .ctx_wr_ack         (ctx_wr_ack),
    .cmd_push_valid     (cmd_push_valid),
    .cmd_push_ready     (cmd_push_ready),
    .cmd_push_slot      (cmd_push_slot),
    .cmd_push_list_addr (cmd_push_list_addr),
    .cmd_push_total_len (cmd_push_total_len),
    .cmd_push_write     (cmd_push_write),
    .cmd_push_granule   (cmd_push_granule),
    .cmd_push_fold      (cmd_push_fold),
    .cmd_accepted       (cmd_accepted)
  );

  // list fetch
  sgs_fetch u_fetch (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .fetch_cmd_valid     (fetch_cmd_valid),
    .fetch_cmd_space     (fetch_cmd_space),
    .fetch_cmd_index     (fetch_cmd_index),
    .fetch_cmd_list_addr (fetch_cmd_list_addr),
    .fetch_cmd_total_len (fetch_cmd_total_len),
    .m_axi_arid          (m_axi_arid),
    .m_axi_araddr        (m_axi_araddr),
    .m_axi_arlen         (m_axi_arlen),
    .m_axi_arsize        (m_axi_arsize),
    .m_axi_arburst       (m_axi_arburst),
    .m_axi_arlock        (m_axi_arlock),
    .m_axi_arcache       (m_axi_arcache),
    .m_axi_arprot        (m_axi_arprot),
    .m_axi_arqos         (m_axi_arqos),
    .m_axi_arvalid       (fetch_arvalid),
    .m_axi_arready       (m_axi_arready),
    .m_axi_rid           (m_axi_rid),
    .m_axi_rdata         (m_axi_rdata),
    .m_axi_rresp         (m_axi_rresp),
    .m_axi_rlast         (m_axi_rlast),
    .m_axi_rvalid        (m_axi_rvalid),
    .m_axi_rready        (fetch_rready),
    .class_valid         (class_valid),
    .class_ready         (class_ready),
    .class_cmd           (class_cmd),
    .class_addr          (class_addr),
    .class_len           (class_len),
    .class_end           (class_end),
    .class_status        (class_status),
    .stray_rbeat         (stray_rbeat)
  );

  // dispatcher
  sgs_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .cmd_push_valid      (cmd_push_valid),
    .cmd_push_ready      (cmd_push_ready),
    .cmd_push_slot       (cmd_push_slot),
    .cmd_push_list_addr  (cmd_push_list_addr),
    .cmd_push_total_len  (cmd_push_total_len),
    .cmd_push_write      (cmd_push_write),
    .cmd_push_granule    (cmd_push_granule),
    .cmd_push_fold       (cmd_push_fold),
    .fetch_cmd_valid     (fetch_cmd_valid),
    .fetch_cmd_space     (fetch_cmd_space),
    .fetch_cmd_index     (fetch_cmd_index),
    .fetch_cmd_list_addr (fetch_cmd_list_addr),
    .fetch_cmd_total_len (fetch_cmd_total_len),
    .class_valid         (class_valid),
    .class_ready         (class_ready),
    .class_cmd           (class_cmd),
    .class_addr          (class_addr),
    .class_len           (class_len),
    .class_end           (class_end),
    .class_status        (class_status),
    .elem_valid          (elem_valid),
    .elem_ready          (elem_ready),
    .elem_cmd            (elem_cmd),
    .elem_slot           (elem_slot),
    .elem_write          (elem_write),
    .elem_granule        (elem_granule),
    .elem_fold           (elem_fold),
    .elem_addr           (elem_addr),
    .elem_len            (elem_len),
    .elem_cmd_last       (elem_cmd_last),
    .elem_done_valid     (elem_done_valid),
    .elem_done_cmd       (elem_done_cmd),
    .issue_done_valid    (issue_done_valid),
    .issue_done_slot     (issue_done_slot),
    .issue_done_status   (issue_done_status)
  );

  // splitter lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sgs_lane u_lane (
      .clk             (core_clk),
      .rst             (core_rst),
      .scan_en         (scan_en),
      .elem_valid      (elem_valid[lane]),
      .elem_ready      (elem_ready[lane]),
      .elem_cmd        (elem_cmd),
      .elem_slot       (elem_slot),
      .elem_write      (elem_write),
      .elem_granule    (elem_granule),
      .elem_fold       (elem_fold),
      .elem_addr       (elem_addr),
      .elem_len        (elem_len),
      .elem_cmd_last   (elem_cmd_last),
      .req_valid       (lane_req_valid[lane]),
      .req_channel     (lane_req_channel[lane]),
      .req_data        (lane_req_data[lane]),
      .grant           (lane_grant[lane]),
      .elem_done_valid (elem_done_valid[lane]),
      .elem_done_cmd   (elem_done_cmd[lane])
    );
  end

  // crossbar
  sgs_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk          (core_clk),
    .rst          (core_rst),
    .req_valid    (lane_req_valid),
    .req_channel  (lane_req_channel),
    .req_data     (lane_req_data),
    .grant        (lane_grant),
    .xsub_valid   (xsub_valid),
    .xsub_data    (xsub_data),
    .dequeue      (dequeue),
    .withhold     (withhold),
    .issue_valid  (issue_valid),
    .issue_slot   (issue_slot),
    .issue_len_m1 (issue_len_m1)
  );

  // channel queues and tallies
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    sgs_chan_queue u_queue (
      .clk        (core_clk),
      .rst        (core_rst),
      .scan_en    (scan_en),
      .xsub_valid (xsub_valid[channel]),
      .xsub_data  (xsub_data[channel]),
      .sub_valid  (sub_valid[channel]),
      .sub_ready  (sub_ready[channel]),
      .sub_data   (sub_data[channel]),
      .dequeue    (dequeue[channel])
    );

    sgs_tally u_tally (
      .clk          (core_clk),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .cpl_valid    (cpl_valid[channel]),
      .cpl_ready    (cpl_ready[channel]),
      .cpl_data     (cpl_data[channel]),
      .issue_valid  (issue_valid[channel]),
      .issue_slot   (issue_slot[channel]),
      .issue_len_m1 (issue_len_m1[channel]),
      .alloc_valid  (alloc_valid),
      .alloc_slot   (alloc_slot),
      .allocated    (allocated),
      .withhold     (withhold[channel]),
      .stray_cpl    (stray_cpl[channel]),
      .update_open  (update_open[channel]),
      .update_close (update_close[channel]),
      .update_index (update_index[channel]),
      .update_error (update_error[channel])
    );
  end

  // open channels per slot
  sgs_open_count u_open_count (
    .clk               (core_clk),
    .update_open       (update_open),
    .update_close      (update_close),
    .update_index      (update_index),
    .update_error      (update_error),
    .alloc_valid       (alloc_valid),
    .alloc_slot        (alloc_slot),
    .issue_done_valid  (issue_done_valid),
    .issue_done_slot   (issue_done_slot),
    .issue_done_status (issue_done_status),
    .done              (done),
    .status_slot       (status_slot),
    .status_bits       (status_bits)
  );

  // retire
  sgs_retire u_retire (
    .clk             (core_clk),
    .rst             (core_rst),
    .alloc_valid     (alloc_valid),
    .alloc_slot      (alloc_slot),
    .alloc_requester (alloc_requester),
    .ctx_wr_req      (ctx_wr_req),
    .ctx_wr_slot     (ctx_wr_slot),
    .ctx_wr_data     (ctx_wr_data),
    .ctx_wr_ack      (ctx_wr_ack),
    .done            (done),
    .status_slot     (status_slot),
    .status_bits     (status_bits),
    .ret_valid       (retire_ret_valid),
    .ret_ready       (ret_ready),
    .ret_data        (ret_data),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .retired         (retired)
  );

  // port handshakes
  // Every ready and valid of the core is forced low from the assertion of
  // core_rst_n, ahead of the synchronous reset of the output flops.
  assign cmd_ready = intake_cmd_ready & ~core_rst;
  assign m_axi_arvalid = fetch_arvalid & ~core_rst;
  assign m_axi_rready = fetch_rready & ~core_rst;
  assign ret_valid = retire_ret_valid & ~core_rst;

  // channel ports
  assign ch0_sub_valid = sub_valid[0] & ~core_rst;
  assign sub_ready[0] = ch0_sub_ready;
  assign ch0_sub_data = sub_data[0];
  assign cpl_valid[0] = ch0_cpl_valid;
  assign ch0_cpl_ready = cpl_ready[0] & ~core_rst;
  assign cpl_data[0] = ch0_cpl_data;

  assign ch1_sub_valid = sub_valid[1] & ~core_rst;
  assign sub_ready[1] = ch1_sub_ready;
  assign ch1_sub_data = sub_data[1];
  assign cpl_valid[1] = ch1_cpl_valid;
  assign ch1_cpl_ready = cpl_ready[1] & ~core_rst;
  assign cpl_data[1] = ch1_cpl_data;

  assign ch2_sub_valid = sub_valid[2] & ~core_rst;
  assign sub_ready[2] = ch2_sub_ready;
  assign ch2_sub_data = sub_data[2];
  assign cpl_valid[2] = ch2_cpl_valid;
  assign ch2_cpl_ready = cpl_ready[2] & ~core_rst;
  assign cpl_data[2] = ch2_cpl_data;

  assign ch3_sub_valid = sub_valid[3] & ~core_rst;
  assign sub_ready[3] = ch3_sub_ready;
  assign ch3_sub_data = sub_data[3];
  assign cpl_valid[3] = ch3_cpl_valid;
  assign ch3_cpl_ready = cpl_ready[3] & ~core_rst;
  assign cpl_data[3] = ch3_cpl_data;

  assign ch4_sub_valid = sub_valid[4] & ~core_rst;
  assign sub_ready[4] = ch4_sub_ready;
  assign ch4_sub_data = sub_data[4];
  assign cpl_valid[4] = ch4_cpl_valid;
  assign ch4_cpl_ready = cpl_ready[4] & ~core_rst;
  assign cpl_data[4] = ch4_cpl_data;

  assign ch5_sub_valid = sub_valid[5] & ~core_rst;
  assign sub_ready[5] = ch5_sub_ready;
  assign ch5_sub_data = sub_data[5];
  assign cpl_valid[5] = ch5_cpl_valid;
  assign ch5_cpl_ready = cpl_ready[5] & ~core_rst;
  assign cpl_data[5] = ch5_cpl_data;

  assign ch6_sub_valid = sub_valid[6] & ~core_rst;
  assign sub_ready[6] = ch6_sub_ready;
  assign ch6_sub_data = sub_data[6];
  assign cpl_valid[6] = ch6_cpl_valid;
  assign ch6_cpl_ready = cpl_ready[6] & ~core_rst;
  assign cpl_data[6] = ch6_cpl_data;

  assign ch7_sub_valid = sub_valid[7] & ~core_rst;
  assign sub_ready[7] = ch7_sub_ready;
  assign ch7_sub_data = sub_data[7];
  assign cpl_valid[7] = ch7_cpl_valid;
  assign ch7_cpl_ready = cpl_ready[7] & ~core_rst;
  assign cpl_data[7] = ch7_cpl_data;

endmodule
