`timescale 1ns/1ps

module sgs_tb;

  localparam int IDS = 4096;
  localparam int ALTERNATIVES = 3;
  localparam int REQUESTERS = 16;
  localparam int CHANNELS = 8;
  localparam int PROGRAM_WORDS = 4096;
  localparam int LATENCY_LIMIT = 9;
  // 7 cycles, 4 waiting for the bank, and 2 until the grant that the completion stops
  localparam int BUSY_BANK_LATENCY = 13;
  localparam int LANES = 4;
  // A lane holds up to four one-piece elements (next, cut, precomputed, presented), and while it
  // waits, each other lane is granted once per grant of its own.
  localparam int LANE_ELEMENTS = 4;
  localparam int OVERTAKE_LIMIT = (LANES - 1) * LANE_ELEMENTS;
  // clk_core cycles from the later reset release to cmd_ready, at a 2.5 ns hclk
  localparam int CFG_READY_BOUND = 14;
  localparam int WAIT_LIMIT = 40000;
  localparam int ERROR_LIMIT = 20;

  // program word: operation 159:152, argument 151:128, data 127:0
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_CMD = 8'h01;
  localparam logic [7:0] OP_WAIT = 8'h02;
  localparam logic [7:0] OP_WAIT_ACCEPTED = 8'h03;
  localparam logic [7:0] OP_WAIT_SUBS = 8'h04;
  localparam logic [7:0] OP_WAIT_RETIRED = 8'h05;
  localparam logic [7:0] OP_DRAIN = 8'h06;
  localparam logic [7:0] OP_RELEASE = 8'h07;
  localparam logic [7:0] OP_CONFIG = 8'h08;
  localparam logic [7:0] OP_AHB_WRITE = 8'h09;
  localparam logic [7:0] OP_AHB_CHECK = 8'h0A;
  localparam logic [7:0] OP_RESET_CORE = 8'h0B;
  localparam logic [7:0] OP_RESET_AHB = 8'h0C;
  localparam logic [7:0] OP_RESET_BOTH = 8'h0D;
  localparam logic [7:0] OP_SINK_MODE = 8'h0E;
  localparam logic [7:0] OP_RETIRE_MODE = 8'h0F;
  localparam logic [7:0] OP_MEMORY_MODE = 8'h10;
  localparam logic [7:0] OP_STRAY_RBEAT = 8'h11;
  localparam logic [7:0] OP_STRAY_CPL = 8'h12;
  localparam logic [7:0] OP_EXPECT_STREAM = 8'h13;
  localparam logic [7:0] OP_CHECK_COUNTERS = 8'h14;
  localparam logic [7:0] OP_MEASURE_START = 8'h15;
  localparam logic [7:0] OP_MEASURE_STOP = 8'h16;
  localparam logic [7:0] OP_CASE = 8'h17;
  localparam logic [7:0] OP_LIMIT = 8'h18;
  localparam logic [7:0] OP_EXPECT_WAITING = 8'h19;
  localparam logic [7:0] OP_WAIT_COUNT = 8'h1A;

  // registers
  localparam logic [31:0] REG_GRANULE = 32'h04;
  localparam logic [31:0] REG_FOLD = 32'h08;
  localparam logic [31:0] REG_CFG_STATUS = 32'h0C;
  localparam logic [31:0] REG_STRAY_RBEATS = 32'h10;
  localparam logic [31:0] REG_STRAY_CPL = 32'h14;
  localparam logic [31:0] REG_CMD_ACCEPTED = 32'h18;
  localparam logic [31:0] REG_CMD_RETIRED = 32'h1C;

  // command states
  localparam logic [2:0] UNUSED = 3'd0;
  localparam logic [2:0] QUEUED = 3'd1;
  localparam logic [2:0] ACCEPTED = 3'd2;
  localparam logic [2:0] RETIRED = 3'd3;
  localparam logic [2:0] DROPPED = 3'd4;

  // clocks and resets
  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [63:0] edges = 64'h0;
  logic [63:0] ahb_edges = 64'h0;
  real         core_period = 0.952;
  real         ahb_period = 2.5;
  real         ahb_reset_start = 0.0;

  // block ports
  logic          cmd_valid;
  logic          cmd_ready;
  logic [127:0]  cmd_data;
  logic [3:0]    m_axi_arid;
  logic [63:0]   m_axi_araddr;
  logic [7:0]    m_axi_arlen;
  logic [2:0]    m_axi_arsize;
  logic [1:0]    m_axi_arburst;
  logic          m_axi_arlock;
  logic [3:0]    m_axi_arcache;
  logic [2:0]    m_axi_arprot;
  logic [3:0]    m_axi_arqos;
  logic          m_axi_arvalid;
  logic          m_axi_arready;
  logic [3:0]    m_axi_rid;
  logic [255:0]  m_axi_rdata;
  logic [1:0]    m_axi_rresp;
  logic          m_axi_rlast;
  logic          m_axi_rvalid;
  logic          m_axi_rready;
  logic          ret_valid;
  logic          ret_ready;
  logic [63:0]   ret_data;
  logic          sub_valid [CHANNELS];
  logic          sub_ready [CHANNELS];
  logic [63:0]   sub_data [CHANNELS];
  logic          cpl_valid [CHANNELS];
  logic          cpl_ready [CHANNELS];
  logic [47:0]   cpl_data [CHANNELS];
  logic          ahb_hsel;
  logic [31:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic [15:0]   scan_out;

  // test inputs; +break=NAME makes one check expect the wrong thing, to show that it can fail
  string         test_name;
  string         cases = "tests/cases";
  string         break_check = "";
  int            latency_limit = LATENCY_LIMIT;
  int            busy_bank_latency = BUSY_BANK_LATENCY;
  int            overtake_limit = OVERTAKE_LIMIT;
  int            ready_bound = CFG_READY_BOUND;
  logic          trace = 1'b0;
  logic [63:0]   seed = 64'd1;
  logic [159:0]  program_words [0:PROGRAM_WORDS-1];
  // expected line: retire word 63:0, subrequest hash 127:64, count 159:128, bytes 191:160,
  // granule code 194:192, no order check 195, write 196, overtaking check 197, alternation check 198,
  // present 255:252
  logic [255:0]  expected [0:ALTERNATIVES*IDS-1];

  // scoreboard
  logic [2:0]    command_state [IDS];
  logic [127:0]  command_word [IDS];
  int            command_gap [IDS];
  logic [7:0]    slot_of [IDS];
  logic          has_slot [IDS];
  logic          timed [IDS];
  logic          bank_busy [IDS];
  int            seen_count [IDS];
  longint        seen_bytes [IDS];
  logic [63:0]   seen_hash [IDS];
  longint        issued_bytes [IDS][CHANNELS];
  longint        completed_bytes [IDS][CHANNELS];
  logic [63:0]   last_completion_edge [IDS];
  int            slot_owner [256];
  int            requester_queue [REQUESTERS][$];
  logic [40:0]   last_local [longint unsigned];
  logic [4095:0] released = '0;
  logic [31:0]   release_count = 32'h0;
  int            live = 0;
  int            errors = 0;
  int            accepted_since_reset = 0;
  int            retired_since_reset = 0;
  int            stray_rbeats_since_reset = 0;
  int            stray_completions_since_reset = 0;
  longint        subrequests_total = 0;
  longint        retired_total = 0;
  int            latency_worst = -1;
  int            alternative_seen [ALTERNATIVES];
  int            latency_samples = 0;
  int            busy_latency_worst = -1;
  logic [255:0]  elements_seen [int];
  int            previous_element [int];
  int            overtake_worst = -1;
  logic          ready_after_reset = 1'b1;
  logic          ready_pending = 1'b0;
  longint        ready_start = 0;
  int            ready_worst = -1;
  int            ready_samples = 0;
  longint        cycle_limit = 200000;
  longint        last_progress = 0;
  string         current_case = "start";
  logic          finishing = 1'b0;

  // command source
  int            source_queue [$];
  int            source_current = -1;
  int            source_idle = 0;
  logic          command_event = 1'b0;
  int            command_event_id = 0;
  logic [63:0]   source_noise = 64'h1234_5678_9ABC_DEF1;

  // retire sink
  logic [1:0]    retire_ready_mode = 2'd0;
  logic [7:0]    retire_ready_percent = 8'd100;
  logic          retire_shown = 1'b0;
  logic [63:0]   retire_shown_data = 64'h0;
  logic [63:0]   retire_first_edge = 64'h0;
  logic          retire_event = 1'b0;
  logic [63:0]   retire_event_data = 64'h0;
  logic [63:0]   retire_event_edge = 64'h0;
  logic [63:0]   retire_noise = 64'h0F1E_2D3C_4B5A_6978;

  // channel sinks
  logic [1:0]    sink_ready_mode [CHANNELS];
  logic [7:0]    sink_ready_percent [CHANNELS];
  logic          sink_in_order [CHANNELS];
  logic [15:0]   sink_latency_min [CHANNELS];
  logic [15:0]   sink_latency_max [CHANNELS];
  logic [31:0]   sink_inject_count [CHANNELS];
  logic [47:0]   sink_inject_data [CHANNELS];
  logic          sink_seen_sub [CHANNELS];
  logic [63:0]   sink_seen_sub_data [CHANNELS];
  logic          sink_seen_cpl [CHANNELS];
  logic [47:0]   sink_seen_cpl_data [CHANNELS];
  logic [63:0]   sink_seen_edge [CHANNELS];
  int            sink_held [CHANNELS];
  int            sink_pending [CHANNELS];
  int            sink_errors [CHANNELS];

  // stream check on one channel
  int            stream_channel = -1;
  int            stream_needed = 0;
  int            stream_count = 0;

  // throughput window
  longint        measure_subrequests = 0;
  longint        measure_edges = 0;
  longint        measure_reads = 0;
  logic          measuring = 1'b0;

  // list memory
  logic [15:0]   memory_latency_min = 16'd1;
  logic [15:0]   memory_latency_max = 16'd8;
  logic [7:0]    memory_arready_percent = 8'd100;
  logic [7:0]    memory_rvalid_percent = 8'd100;
  logic [31:0]   memory_stray_count = 32'h0;
  logic [3:0]    memory_stray_id = 4'h0;
  int            memory_outstanding;
  int            memory_stray_sent;
  int            memory_bursts;
  int            memory_beats;
  int            memory_errors;
  logic          memory_activity;

  // AHB-Lite master
  logic [31:0]   ahb_request_count = 32'h0;
  logic          ahb_request_write = 1'b0;
  logic [31:0]   ahb_request_address = 32'h0;
  logic [31:0]   ahb_request_data = 32'h0;
  logic          ahb_request_in_reset = 1'b0;
  logic [31:0]   ahb_done_count;
  logic [31:0]   ahb_read_data;
  logic          ahb_aborted;
  int            ahb_errors;

  // clocks
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) core_period = value;
    forever begin
      #(core_period / 2.0);
      clk_core = 1'b1;
      edges = edges + 1;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(ahb_period / 2.0);
      hclk = 1'b1;
      ahb_edges = ahb_edges + 1;
      #(ahb_period / 2.0);
      hclk = 1'b0;
    end
  end

  murdochite_sgs dut (
    .clk_core        (clk_core),
    .hclk            (hclk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .hresetn         (hresetn),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0),
    .scan_out        (scan_out),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arlock    (m_axi_arlock),
    .m_axi_arcache   (m_axi_arcache),
    .m_axi_arprot    (m_axi_arprot),
    .m_axi_arqos     (m_axi_arqos),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .ret_valid       (ret_valid),
    .ret_ready       (ret_ready),
    .ret_data        (ret_data),
    .ch0_sub_valid   (sub_valid[0]),
    .ch0_sub_ready   (sub_ready[0]),
    .ch0_sub_data    (sub_data[0]),
    .ch0_cpl_valid   (cpl_valid[0]),
    .ch0_cpl_ready   (cpl_ready[0]),
    .ch0_cpl_data    (cpl_data[0]),
    .ch1_sub_valid   (sub_valid[1]),
    .ch1_sub_ready   (sub_ready[1]),
    .ch1_sub_data    (sub_data[1]),
    .ch1_cpl_valid   (cpl_valid[1]),
    .ch1_cpl_ready   (cpl_ready[1]),
    .ch1_cpl_data    (cpl_data[1]),
    .ch2_sub_valid   (sub_valid[2]),
    .ch2_sub_ready   (sub_ready[2]),
    .ch2_sub_data    (sub_data[2]),
    .ch2_cpl_valid   (cpl_valid[2]),
    .ch2_cpl_ready   (cpl_ready[2]),
    .ch2_cpl_data    (cpl_data[2]),
    .ch3_sub_valid   (sub_valid[3]),
    .ch3_sub_ready   (sub_ready[3]),
    .ch3_sub_data    (sub_data[3]),
    .ch3_cpl_valid   (cpl_valid[3]),
    .ch3_cpl_ready   (cpl_ready[3]),
    .ch3_cpl_data    (cpl_data[3]),
    .ch4_sub_valid   (sub_valid[4]),
    .ch4_sub_ready   (sub_ready[4]),
    .ch4_sub_data    (sub_data[4]),
    .ch4_cpl_valid   (cpl_valid[4]),
    .ch4_cpl_ready   (cpl_ready[4]),
    .ch4_cpl_data    (cpl_data[4]),
    .ch5_sub_valid   (sub_valid[5]),
    .ch5_sub_ready   (sub_ready[5]),
    .ch5_sub_data    (sub_data[5]),
    .ch5_cpl_valid   (cpl_valid[5]),
    .ch5_cpl_ready   (cpl_ready[5]),
    .ch5_cpl_data    (cpl_data[5]),
    .ch6_sub_valid   (sub_valid[6]),
    .ch6_sub_ready   (sub_ready[6]),
    .ch6_sub_data    (sub_data[6]),
    .ch6_cpl_valid   (cpl_valid[6]),
    .ch6_cpl_ready   (cpl_ready[6]),
    .ch6_cpl_data    (cpl_data[6]),
    .ch7_sub_valid   (sub_valid[7]),
    .ch7_sub_ready   (sub_ready[7]),
    .ch7_sub_data    (sub_data[7]),
    .ch7_cpl_valid   (cpl_valid[7]),
    .ch7_cpl_ready   (cpl_ready[7]),
    .ch7_cpl_data    (cpl_data[7]),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata)
  );

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_sink
    sgs_tb_channel_sink #(
      .CHANNEL (channel)
    ) u_sink (
      .clk             (clk_core),
      .peer_rst_n      (core_rst_n),
      .edges           (edges),
      .seed            (seed),
      .sub_valid       (sub_valid[channel]),
      .sub_ready       (sub_ready[channel]),
      .sub_data        (sub_data[channel]),
      .cpl_valid       (cpl_valid[channel]),
      .cpl_ready       (cpl_ready[channel]),
      .cpl_data        (cpl_data[channel]),
      .ready_mode      (sink_ready_mode[channel]),
      .ready_percent   (sink_ready_percent[channel]),
      .in_order        (sink_in_order[channel]),
      .latency_min     (sink_latency_min[channel]),
      .latency_max     (sink_latency_max[channel]),
      .released        (released),
      .release_count   (release_count),
      .inject_count    (sink_inject_count[channel]),
      .inject_data     (sink_inject_data[channel]),
      .seen_sub        (sink_seen_sub[channel]),
      .seen_sub_data   (sink_seen_sub_data[channel]),
      .seen_cpl        (sink_seen_cpl[channel]),
      .seen_cpl_data   (sink_seen_cpl_data[channel]),
      .seen_edge       (sink_seen_edge[channel]),
      .held_count      (sink_held[channel]),
      .pending_count   (sink_pending[channel]),
      .errors          (sink_errors[channel])
    );
  end

  sgs_tb_list_memory u_memory (
    .clk             (clk_core),
    .peer_rst_n      (core_rst_n),
    .edges           (edges),
    .seed            (seed),
    .arid            (m_axi_arid),
    .araddr          (m_axi_araddr),
    .arlen           (m_axi_arlen),
    .arsize          (m_axi_arsize),
    .arburst         (m_axi_arburst),
    .arlock          (m_axi_arlock),
    .arcache         (m_axi_arcache),
    .arprot          (m_axi_arprot),
    .arqos           (m_axi_arqos),
    .arvalid         (m_axi_arvalid),
    .arready         (m_axi_arready),
    .rid             (m_axi_rid),
    .rdata           (m_axi_rdata),
    .rresp           (m_axi_rresp),
    .rlast           (m_axi_rlast),
    .rvalid          (m_axi_rvalid),
    .rready          (m_axi_rready),
    .latency_min     (memory_latency_min),
    .latency_max     (memory_latency_max),
    .arready_percent (memory_arready_percent),
    .rvalid_percent  (memory_rvalid_percent),
    .stray_count     (memory_stray_count),
    .stray_id        (memory_stray_id),
    .outstanding     (memory_outstanding),
    .stray_sent      (memory_stray_sent),
    .bursts          (memory_bursts),
    .beats           (memory_beats),
    .errors          (memory_errors),
    .seen_activity   (memory_activity)
  );

  sgs_tb_ahb_master u_ahb (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .seed             (seed),
    .hsel             (ahb_hsel),
    .haddr            (ahb_haddr),
    .htrans           (ahb_htrans),
    .hwrite           (ahb_hwrite),
    .hsize            (ahb_hsize),
    .hburst           (ahb_hburst),
    .hprot            (ahb_hprot),
    .hwdata           (ahb_hwdata),
    .hreadyout        (ahb_hreadyout),
    .hresp            (ahb_hresp),
    .hrdata           (ahb_hrdata),
    .request_count    (ahb_request_count),
    .request_write    (ahb_request_write),
    .request_address  (ahb_request_address),
    .request_data     (ahb_request_data),
    .request_in_reset (ahb_request_in_reset),
    .done_count       (ahb_done_count),
    .read_data        (ahb_read_data),
    .aborted          (ahb_aborted),
    .errors           (ahb_errors)
  );

  // reporting
  function automatic int total_errors();
    int sum;
    sum = errors + memory_errors + ahb_errors;
    for (int channel = 0; channel < CHANNELS; channel++) sum += sink_errors[channel];
    return sum;
  endfunction

  // the verdict waits a moment, so that every process of this time step has reported
  task automatic finish_run();
    if (finishing) begin
      #(core_period * 100.0);
      return;
    end
    finishing = 1'b1;
    #(core_period * 0.1);
    $display("FIGURE cycles %0d", edges);
    if (latency_samples > 0) $display("FIGURE completion_to_retire_cycles %0d", latency_worst);
    if (busy_latency_worst >= 0) $display("FIGURE busy_bank_completion_to_retire_cycles %0d", busy_latency_worst);
    if (ready_samples > 0) $display("FIGURE cmd_ready_after_reset_cycles %0d", ready_worst);
    if (overtake_worst >= 0) $display("most later elements granted ahead of one element: %0d", overtake_worst);
    if (alternative_seen[0] + alternative_seen[1] + alternative_seen[2] > 0) begin
      $display("commands cut while the configuration changed: %0d with the setting before, %0d with the written one, %0d with the reset values",
               alternative_seen[0], alternative_seen[1], alternative_seen[2]);
    end
    $display("SUMMARY %s: %0d subrequests, %0d retire words, %0d list bursts of %0d beats, %0d errors", test_name,
             subrequests_total, retired_total, memory_bursts, memory_beats, total_errors());
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
    #(core_period * 100.0);
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0d [%s]: %s", edges, current_case, message);
  endfunction

  always @(posedge clk_core) begin
    if (total_errors() >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", total_errors());
      finish_run();
    end
    if (edges > 64'(cycle_limit)) begin
      fail($sformatf("watchdog: cycle limit %0d reached", cycle_limit));
      finish_run();
    end
  end

  function automatic logic [63:0] mix(input int channel, input logic [63:0] word);
    logic [63:0] value;
    value = word;
    value[60:53] = 8'(channel);
    value = value + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  // a command sent while the configuration may change has up to three expectations
  function automatic logic present(input int id, input int alternative);
    return expected[alternative * IDS + id][255:252] == 4'hA;
  endfunction

  function automatic int count_limit(input int id);
    int limit;
    limit = 0;
    for (int alternative = 0; alternative < ALTERNATIVES; alternative++) begin
      if (present(id, alternative) && int'(expected[alternative * IDS + id][159:128]) > limit) begin
        limit = int'(expected[alternative * IDS + id][159:128]);
      end
    end
    return limit;
  endfunction

  function automatic int granule_limit(input int id);
    int limit;
    limit = 0;
    for (int alternative = 0; alternative < ALTERNATIVES; alternative++) begin
      if (present(id, alternative) && int'(expected[alternative * IDS + id][194:192]) > limit) begin
        limit = int'(expected[alternative * IDS + id][194:192]);
      end
    end
    return limit;
  endfunction

  function automatic int matching_alternative(input int id, input logic counts_only);
    logic [255:0] line;
    for (int alternative = 0; alternative < ALTERNATIVES; alternative++) begin
      line = expected[alternative * IDS + id];
      if (present(id, alternative) && seen_count[id] == int'(line[159:128]) &&
          (counts_only || (seen_bytes[id] == longint'(line[191:160]) && seen_hash[id] == line[127:64]))) begin
        return alternative;
      end
    end
    return -1;
  endfunction

  function automatic logic fingerprint_matches(input int id, input logic counts_only);
    return matching_alternative(id, counts_only) >= 0;
  endfunction

  function automatic logic done_with(input int id);
    if (!fingerprint_matches(id, 1'b1)) return 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (completed_bytes[id][channel] < issued_bytes[id][channel]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // scoreboard: events seen at the falling edge, for the rising edge that follows
  function automatic void accept_command(input int id);
    logic [3:0] requester;
    if (command_state[id] != QUEUED) begin
      fail($sformatf("command %0d accepted in state %0d", id, command_state[id]));
      return;
    end
    requester = command_word[id][115:112];
    command_state[id] = ACCEPTED;
    requester_queue[requester].push_back(id);
    live++;
    accepted_since_reset++;
  endfunction

  function automatic void observe_subrequest(input int channel, input logic [63:0] word);
    logic [40:0]  local_address;
    int           id;
    int           owner;
    int           length;
    int           granule_bits;
    logic [7:0]   slot;
    longint unsigned key;
    local_address = word[40:0];
    id = int'(local_address[36:25]);
    slot = word[60:53];
    length = int'(word[52:41]) + 1;
    subrequests_total++;
    if (command_state[id] != ACCEPTED) begin
      fail($sformatf("channel %0d subrequest %h for command %0d in state %0d", channel, word, id,
                     command_state[id]));
      return;
    end
    if (!has_slot[id]) begin
      owner = slot_owner[slot];
      if (owner != 0 && owner != id && command_state[owner] == ACCEPTED && !done_with(owner)) begin
        fail($sformatf("slot %0d of command %0d given to command %0d before its bytes completed", slot, owner,
                       id));
      end
      slot_owner[slot] = id;
      slot_of[id] = slot + ((break_check == "slot") ? 8'd1 : 8'd0);
      has_slot[id] = 1'b1;
    end else if (slot != slot_of[id]) begin
      fail($sformatf("command %0d moved from slot %0d to slot %0d", id, slot_of[id], slot));
    end
    if (word[61] != expected[id][196]) begin
      fail($sformatf("channel %0d subrequest %h: write flag differs from command %0d", channel, word, id));
    end
    granule_bits = 8 + granule_limit(id);
    if ((local_address & ((41'd1 << granule_bits) - 1)) + 41'(length) > (41'd1 << granule_bits)) begin
      fail($sformatf("channel %0d subrequest %h crosses a %0d B granule", channel, word, 1 << granule_bits));
    end
    if (!expected[id][195]) begin
      key = {41'h0, 3'(channel), local_address[36:17]};
      if (last_local.exists(key) && last_local[key] >= local_address) begin
        fail($sformatf("channel %0d subrequest %h after %h of the same element", channel, word, last_local[key]));
      end
      last_local[key] = local_address;
    end
    if (expected[id][197]) check_overtaking(channel, id, int'(local_address[24:17]));
    if (expected[id][198]) check_alternation(channel, id, int'(local_address[24:17]));
    seen_count[id]++;
    seen_bytes[id] += length;
    seen_hash[id] += mix(channel, word);
    issued_bytes[id][channel] += length;
    if (seen_count[id] > count_limit(id)) begin
      fail($sformatf("channel %0d subrequest %h: command %0d expects only %0d", channel, word, id, count_limit(id)));
    end
  endfunction

  // One-piece elements of one command that all wait for one channel: round-robin grants bound
  // how many later elements can leave the channel ahead of an element.
  function automatic void check_overtaking(input int channel, input int id, input int element);
    int overtaken;
    if (!elements_seen.exists(id)) elements_seen[id] = '0;
    overtaken = 0;
    for (int later = element + 1; later < 256; later++) begin
      if (elements_seen[id][later]) overtaken++;
    end
    if (overtaken > overtake_worst) overtake_worst = overtaken;
    if (overtaken > overtake_limit) begin
      fail($sformatf("channel %0d: element %0d of command %0d granted after %0d later elements", channel, element,
                     id, overtaken));
    end
    elements_seen[id][element] = 1'b1;
  endfunction

  // Elements of two pieces that wait in different lanes for one channel take turns there, one
  // piece each. The last marked piece on each channel is kept as command * 256 + element.
  function automatic void check_alternation(input int channel, input int id, input int element);
    int piece;
    piece = id * 256 + element;
    if (previous_element.exists(channel) && (previous_element[channel] == piece) != (break_check == "alternation")) begin
      fail($sformatf("channel %0d: two pieces of element %0d of command %0d in a row while another element waited",
                     channel, element, id));
    end
    previous_element[channel] = piece;
  endfunction

  function automatic void observe_completion(input int channel, input logic [47:0] word, input logic [63:0] edge_number);
    int owner;
    owner = slot_owner[word[7:0]];
    if (owner != 0 && command_state[owner] == ACCEPTED) begin
      completed_bytes[owner][channel] += longint'(word[46:35]) + 1;
      last_completion_edge[owner] = edge_number;
    end
  endfunction

  function automatic void observe_retire(input logic [63:0] word, input logic [63:0] first_edge);
    int          id;
    int          latency;
    logic [3:0]  requester;
    logic [63:0] want;
    requester = word[59:56];
    retired_total++;
    retired_since_reset++;
    if (requester_queue[requester].size() == 0) begin
      fail($sformatf("retire word %h: requester %0d has no command outstanding", word, requester));
      return;
    end
    id = requester_queue[requester].pop_front();
    want = expected[id][63:0];
    if (word != want) begin
      fail($sformatf("retire word %h, expected %h (command %0d: requester %0d tag %h status %h bytes %0d)", word,
                     want, id, want[59:56], want[55:40], want[39:32], want[31:0]));
    end
    if (present(id, 1) && fingerprint_matches(id, 1'b0)) alternative_seen[matching_alternative(id, 1'b0)]++;
    if (!fingerprint_matches(id, 1'b0)) begin
      fail($sformatf("command %0d retired after %0d subrequests of %0d bytes, expected %0d of %0d bytes%s", id,
                     seen_count[id], seen_bytes[id], expected[id][159:128], expected[id][191:160],
                     fingerprint_matches(id, 1'b1) ? " (contents differ)" : ""));
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (completed_bytes[id][channel] < issued_bytes[id][channel] + ((break_check == "completion") ? 1 : 0)) begin
        fail($sformatf("command %0d retired with %0d of %0d bytes completed on channel %0d", id,
                       completed_bytes[id][channel], issued_bytes[id][channel], channel));
      end
    end
    if (timed[id]) begin
      latency = int'(first_edge - last_completion_edge[id]);
      $display("latency command %0d: completion at %0d, retire register at %0d, %0d cycles%s", id,
               last_completion_edge[id], first_edge, latency, bank_busy[id] ? " (bank busy)" : "");
      if (bank_busy[id]) begin
        if (latency > busy_latency_worst) busy_latency_worst = latency;
        assert (latency == busy_bank_latency)
        else fail($sformatf("completion-to-retire latency of command %0d is %0d cycles with its bank busy, expected %0d",
                            id, latency, busy_bank_latency));
      end else begin
        latency_samples++;
        if (latency > latency_worst) latency_worst = latency;
        assert (latency <= latency_limit)
        else fail($sformatf("completion-to-retire latency of command %0d is %0d cycles", id, latency));
      end
    end
    command_state[id] = RETIRED;
    live--;
    if (has_slot[id] && slot_owner[slot_of[id]] == id) slot_owner[slot_of[id]] = 0;
  endfunction

  always @(posedge clk_core) begin
    logic any;
    any = 1'b0;
    if (trace) begin
      if (command_event) $display("%0d command %0d", edges, command_event_id);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (sink_seen_sub[channel]) $display("%0d channel %0d subrequest %h", edges, channel, sink_seen_sub_data[channel]);
        if (sink_seen_cpl[channel]) $display("%0d channel %0d completion %h", edges, channel, sink_seen_cpl_data[channel]);
      end
      if (retire_event) $display("%0d retire %h", edges, retire_event_data);
    end
    if (command_event) begin
      accept_command(command_event_id);
      any = 1'b1;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (sink_seen_sub[channel]) begin
        observe_subrequest(channel, sink_seen_sub_data[channel]);
        any = 1'b1;
      end
      if (sink_seen_cpl[channel]) begin
        observe_completion(channel, sink_seen_cpl_data[channel], sink_seen_edge[channel]);
        any = 1'b1;
      end
    end
    if (retire_event) begin
      observe_retire(retire_event_data, retire_event_edge);
      any = 1'b1;
    end
    if (stream_channel >= 0) begin
      if (sink_seen_sub[stream_channel]) begin
        stream_count++;
        if (stream_count >= stream_needed) begin
          $display("channel %0d: %0d transfers in consecutive cycles", stream_channel, stream_count);
          stream_channel = -1;
        end
      end else if (stream_count > 0) begin
        fail($sformatf("channel %0d: gap after %0d consecutive transfers, expected %0d", stream_channel,
                       stream_count, stream_needed));
        stream_channel = -1;
      end
    end
    if (any || memory_activity || live == 0) last_progress = longint'(edges);
    if (measuring) measure_reads += memory_outstanding;
  end

  // command source
  always @(negedge clk_core) begin
    command_event = 1'b0;
    source_noise = source_noise ^ (source_noise << 13);
    source_noise = source_noise ^ (source_noise >> 7);
    source_noise = source_noise ^ (source_noise << 17);
    if (!core_rst_n) begin
      cmd_valid = 1'b0;
      source_current = -1;
      source_idle = 0;
    end else begin
      if (source_current < 0 && source_queue.size() > 0 && source_idle >= command_gap[source_queue[0]]) begin
        source_current = source_queue.pop_front();
      end
      if (source_current >= 0) begin
        cmd_valid = 1'b1;
        cmd_data = command_word[source_current];
        if (cmd_ready) begin
          command_event = 1'b1;
          command_event_id = source_current;
          source_current = -1;
          source_idle = 0;
        end
      end else begin
        cmd_valid = 1'b0;
        cmd_data = {source_noise, ~source_noise};
        source_idle++;
      end
    end
  end

  // retire sink
  always @(negedge clk_core) begin
    retire_event = 1'b0;
    retire_noise = retire_noise ^ (retire_noise << 13);
    retire_noise = retire_noise ^ (retire_noise >> 7);
    retire_noise = retire_noise ^ (retire_noise << 17);
    if (!core_rst_n) begin
      ret_ready = 1'b0;
      retire_shown = 1'b0;
    end else begin
      if (ret_valid) begin
        if (!retire_shown) begin
          retire_shown = 1'b1;
          retire_shown_data = ret_data;
          retire_first_edge = edges;
        end else if (ret_data != retire_shown_data) begin
          fail($sformatf("retire word changed from %h to %h while stalled", retire_shown_data, ret_data));
        end
      end else if (retire_shown) begin
        fail($sformatf("retire word %h withdrawn before it was taken", retire_shown_data));
        retire_shown = 1'b0;
      end
      case (retire_ready_mode)
        2'd0: ret_ready = 1'b1;
        2'd1: ret_ready = (retire_noise % 100) < 64'(retire_ready_percent);
        default: ret_ready = 1'b0;
      endcase
      if (ret_valid && ret_ready) begin
        retire_event = 1'b1;
        retire_event_data = ret_data;
        retire_event_edge = retire_first_edge;
        retire_shown = 1'b0;
      end
    end
  end

  // no port takes a transfer while the core is in reset
  function automatic void check_quiet(input string when);
    logic busy;
    busy = cmd_ready || m_axi_arvalid || m_axi_rready || ret_valid;
    for (int channel = 0; channel < CHANNELS; channel++) busy = busy || sub_valid[channel] || cpl_ready[channel];
    if (busy != (break_check == "quiet")) begin
      fail($sformatf("%s: cmd_ready %0d arvalid %0d rready %0d ret_valid %0d, a channel valid or ready high", when,
                     cmd_ready, m_axi_arvalid, m_axi_rready, ret_valid));
    end
  endfunction

  always @(negedge clk_core) begin
    if (!core_rst_n && edges >= 2) check_quiet("core reset");
  end

  // cmd_ready after a core reset, counted from the later of the two releases
  always @(negedge core_rst_n) begin
    ready_after_reset = 1'b1;
    ready_pending = 1'b0;
  end

  always @(posedge core_rst_n or posedge hresetn) begin
    if (core_rst_n && hresetn && ready_after_reset) begin
      ready_start = longint'(edges);
      ready_pending = 1'b1;
    end
  end

  always @(negedge clk_core) begin
    longint cycles;
    if (ready_pending && core_rst_n && hresetn) begin
      cycles = longint'(edges) - ready_start;
      if (cmd_ready) begin
        $display("cmd_ready %0d cycles after the reset", cycles);
        ready_samples++;
        if (int'(cycles) > ready_worst) ready_worst = int'(cycles);
        ready_pending = 1'b0;
        ready_after_reset = 1'b0;
      end else if (cycles >= longint'(ready_bound)) begin
        fail($sformatf("cmd_ready still low %0d cycles after the reset", cycles));
        ready_pending = 1'b0;
        ready_after_reset = 1'b0;
      end
    end
  end

  // hreadyout rises with the assertion of hresetn, before the next hclk edge
  always @(negedge hresetn) begin
    #0.01;
    if (ahb_edges > 0 && ahb_hreadyout == (break_check == "hreadyout")) begin
      fail($sformatf("hreadyout %0d just after hresetn was asserted", ahb_hreadyout));
    end
  end

  // the sequencer acts just after each rising edge, once the scoreboard has
  // taken the transfers of that edge.
  task automatic tick();
    @(posedge clk_core);
    #(core_period * 0.05);
  endtask

  // AHB-Lite requests from the sequencer
  task automatic ahb_access(input logic write, input logic [31:0] address, input logic [31:0] value,
                            output logic [31:0] data);
    int waited;
    ahb_request_write = write;
    ahb_request_address = address;
    ahb_request_data = value;
    ahb_request_count = ahb_request_count + 1;
    waited = 0;
    while (ahb_done_count != ahb_request_count) begin
      tick();
      waited++;
      if (waited > 4000) begin
        fail($sformatf("AHB %s of %h did not end", write ? "write" : "read", address));
        finish_run();
      end
    end
    data = ahb_read_data;
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] value);
    logic [31:0] unused;
    ahb_access(1'b1, address, value, unused);
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] data);
    ahb_access(1'b0, address, 32'h0, data);
  endtask

  // counters and snapshots cross from the core, so a read may lag by some transfers
  task automatic ahb_expect(input logic [31:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    for (int attempt = 0; attempt < 60; attempt++) begin
      ahb_read(address, data);
      if ((data & mask) == (value & mask)) return;
      repeat (8) tick();
    end
    fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
  endtask

  task automatic wait_configured();
    ahb_expect(REG_CFG_STATUS, 32'h1, 32'h1);
  endtask

  // sequencer waits
  task automatic wait_until_accepted();
    int waited;
    waited = 0;
    while (source_queue.size() > 0 || source_current >= 0) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("commands not taken after %0d cycles, cmd_ready %0d", waited, cmd_ready));
        finish_run();
      end
    end
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    wait_until_accepted();
    waited = 0;
    while (live > 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        report_live();
        fail($sformatf("%0d commands still outstanding after %0d cycles", live, waited));
        finish_run();
      end
    end
  endtask

  function automatic void report_live();
    int shown;
    shown = 0;
    for (int id = 0; id < IDS; id++) begin
      if (command_state[id] == ACCEPTED && shown < 8) begin
        $display("outstanding command %0d: slot %0d, %0d of %0d subrequests", id,
                 has_slot[id] ? int'(slot_of[id]) : -1, seen_count[id], expected[id][159:128]);
        shown++;
      end
    end
  endfunction

  // resets
  function automatic void drop_outstanding();
    int queued;
    int accepted;
    queued = 0;
    accepted = 0;
    for (int id = 0; id < IDS; id++) begin
      if (command_state[id] == QUEUED) queued++;
      if (command_state[id] == ACCEPTED) accepted++;
      if (command_state[id] == QUEUED || command_state[id] == ACCEPTED) command_state[id] = DROPPED;
    end
    $display("core reset at cycle %0d drops %0d accepted and %0d waiting commands", edges, accepted, queued);
    source_queue.delete();
    source_current = -1;
    for (int requester = 0; requester < REQUESTERS; requester++) requester_queue[requester].delete();
    for (int slot = 0; slot < 256; slot++) slot_owner[slot] = 0;
    last_local.delete();
    live = 0;
    accepted_since_reset = 0;
    retired_since_reset = 0;
    stray_rbeats_since_reset = 0;
    stray_completions_since_reset = 0;
    stream_channel = -1;
  endfunction

  task automatic assert_core_reset();
    @(posedge clk_core);
    #(core_period * 0.15);
    core_rst_n = 1'b0;
    drop_outstanding();
    #0.001;
    check_quiet("core_rst_n just asserted");
  endtask

  task automatic release_core_reset(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(core_period * 0.25);
    core_rst_n = 1'b1;
  endtask

  // hresetn is asserted on the core clock grid, so that a sweep in core cycles
  // moves it by one core cycle at a time, and released just after an hclk edge
  // once it has been low for the given number of hclk periods
  task automatic assert_ahb_reset();
    @(posedge clk_core);
    #(core_period * 0.15);
    hresetn = 1'b0;
    ahb_reset_start = $realtime;
    $display("hresetn at cycle %0d with %0d commands in the core", edges, live);
  endtask

  task automatic release_ahb_reset(input int cycles);
    do begin
      @(posedge hclk);
    end while ($realtime + ahb_period * 0.25 < ahb_reset_start + ahb_period * cycles);
    #(ahb_period * 0.25);
    hresetn = 1'b1;
  endtask

  // in a window run, commands keep flowing across the reset and the configuration resend
  task automatic reset_ahb(input int cycles, input logic [127:0] data);
    logic [31:0] unused;
    if (!data[2]) wait_until_accepted();
    assert_ahb_reset();
    fork
      release_ahb_reset(cycles);
      begin
        // a transfer during reset must be ignored, with hreadyout high
        if (data[1]) begin
          repeat (int'(data[47:40])) @(posedge hclk);
          ahb_request_in_reset = 1'b1;
          ahb_access(1'b1, 32'(data[23:16]), data[95:64], unused);
          ahb_request_in_reset = 1'b0;
        end
      end
    join
    if (data[3]) begin
      ahb_request_write = 1'b1;
      ahb_request_address = 32'(data[15:8]);
      ahb_request_data = data[63:32];
      ahb_request_count = ahb_request_count + 1;

      // the first edge after the release takes the address phase, and the data phase waits
      @(posedge hclk);
      #(ahb_period * 0.3);
      if (ahb_hreadyout) fail("no stalled data phase after hresetn");
      hresetn = 1'b0;
      ahb_reset_start = $realtime;
      while (ahb_done_count != ahb_request_count) @(posedge hclk);
      release_ahb_reset(cycles);
    end
    if (data[0]) begin
      ahb_write(32'(data[15:8]), data[63:32]);
    end
    if (!data[2]) wait_configured();
  endtask

  // program
  task automatic run_program();
    logic [159:0] word;
    logic [7:0]   op;
    logic [23:0]  argument;
    logic [127:0] data;
    logic [31:0]  value;
    int           id;
    int           waited;
    int           limit;
    for (int pc = 0; pc < PROGRAM_WORDS; pc++) begin
      word = program_words[pc];
      op = word[159:152];
      argument = word[151:128];
      data = word[127:0];
      id = int'(argument[11:0]);
      case (op)
        OP_END: return;

        OP_LIMIT: cycle_limit = longint'(data[31:0]);

        OP_EXPECT_WAITING: begin
          if (command_state[id] != QUEUED) fail($sformatf("command %0d was taken while no slot was free", id));
        end

        OP_CASE: begin
          current_case = $sformatf("%s", data);
          while (current_case.len() > 0 && current_case.getc(0) == " ") current_case = current_case.substr(1, current_case.len() - 1);
          $display("CASE %s at cycle %0d", current_case, edges);
        end

        OP_CMD: begin
          id = int'(data[107:96]);
          if (expected[id][255:252] != 4'hA) fail($sformatf("command %0d has no expected line", id));
          if (command_state[id] != UNUSED) fail($sformatf("command %0d pushed twice", id));
          command_word[id] = data;
          command_gap[id] = int'(argument);
          command_state[id] = QUEUED;
          source_queue.push_back(id);
        end

        OP_WAIT: repeat (int'(argument)) tick();

        OP_WAIT_ACCEPTED: wait_until_accepted();

        OP_WAIT_SUBS: begin
          limit = (data[31:0] != 0) ? int'(data[31:0]) : WAIT_LIMIT;
          waited = 0;
          while (command_state[id] == QUEUED || (command_state[id] == ACCEPTED && seen_count[id] < count_limit(id))) begin
            tick();
            waited++;
            if (waited > limit) begin
              fail($sformatf("command %0d: %0d of %0d subrequests after %0d cycles", id, seen_count[id],
                             expected[id][159:128], waited));
              break;
            end
          end
        end

        // until a command has issued the given number of subrequests
        OP_WAIT_COUNT: begin
          limit = (data[63:32] != 0) ? int'(data[63:32]) : WAIT_LIMIT;
          waited = 0;
          while (command_state[id] == QUEUED || (command_state[id] == ACCEPTED && seen_count[id] < int'(data[31:0]))) begin
            tick();
            waited++;
            if (waited > limit) begin
              fail($sformatf("command %0d: %0d of %0d subrequests after %0d cycles", id, seen_count[id], data[31:0],
                             waited));
              break;
            end
          end
          if (command_state[id] != ACCEPTED) fail($sformatf("command %0d ended before %0d subrequests", id, data[31:0]));
        end

        OP_WAIT_RETIRED: begin
          waited = 0;
          while (command_state[id] == QUEUED || command_state[id] == ACCEPTED) begin
            tick();
            waited++;
            if (waited > WAIT_LIMIT) begin
              fail($sformatf("command %0d not retired after %0d cycles", id, waited));
              finish_run();
            end
          end
        end

        OP_DRAIN: wait_drained(WAIT_LIMIT);

        OP_RELEASE: begin
          released[id] = 1'b1;
          release_count = release_count + 1;
          timed[id] = data[0];
          bank_busy[id] = data[1];
        end

        OP_CONFIG: begin
          wait_until_accepted();
          ahb_write(REG_GRANULE, 32'(data[2:0]));
          ahb_write(REG_FOLD, 32'(data[26:16]));
          wait_configured();
          ahb_expect(REG_GRANULE, (data[2:0] > 3'd4) ? 32'd4 : 32'(data[2:0]), 32'hFFFF_FFFF);
          ahb_expect(REG_FOLD, 32'(data[26:16]), 32'hFFFF_FFFF);
        end

        OP_AHB_WRITE: ahb_write(32'(argument), data[31:0]);

        OP_AHB_CHECK: ahb_expect(32'(argument), data[31:0], data[63:32]);

        OP_RESET_CORE: begin
          assert_core_reset();
          release_core_reset(int'(argument));
        end

        OP_RESET_AHB: reset_ahb(int'(argument), data);

        OP_RESET_BOTH: begin
          assert_core_reset();
          hresetn = 1'b0;
          ahb_reset_start = $realtime;
          fork
            release_core_reset(int'(argument));
            begin
              release_ahb_reset(int'(data[23:0]));
              if (data[24]) ahb_write(32'(data[39:32]), data[95:64]);
            end
          join
          wait_configured();
        end

        OP_SINK_MODE: begin
          for (int channel = 0; channel < CHANNELS; channel++) begin
            if (argument[channel]) begin
              sink_ready_mode[channel] = data[1:0];
              sink_ready_percent[channel] = data[15:8];
              sink_in_order[channel] = data[16];
              sink_latency_min[channel] = data[47:32];
              sink_latency_max[channel] = data[63:48];
            end
          end
        end

        OP_RETIRE_MODE: begin
          retire_ready_mode = data[1:0];
          retire_ready_percent = data[15:8];
        end

        OP_MEMORY_MODE: begin
          memory_latency_min = data[15:0];
          memory_latency_max = data[31:16];
          memory_arready_percent = data[39:32];
          memory_rvalid_percent = data[47:40];
        end

        OP_STRAY_RBEAT: begin
          value = 32'(memory_stray_sent);
          memory_stray_id = argument[3:0];
          memory_stray_count = memory_stray_count + 1;
          stray_rbeats_since_reset++;
          waited = 0;
          while (32'(memory_stray_sent) == value) begin
            tick();
            waited++;
            if (waited > WAIT_LIMIT) begin
              fail("stray R beat not taken");
              finish_run();
            end
          end
        end

        OP_STRAY_CPL: begin
          logic [7:0] slot;
          int         channel;
          channel = int'(argument[2:0]);
          slot = data[8] ? slot_of[int'(data[27:16])] : data[7:0];
          if (slot_owner[slot] != 0) fail($sformatf("stray completion for slot %0d, which is in use", slot));
          sink_inject_data[channel] = {1'b0, 12'd255, 27'h0, slot};
          sink_inject_count[channel] = sink_inject_count[channel] + 1;
          stray_completions_since_reset++;
          repeat (4) tick();
        end

        OP_EXPECT_STREAM: begin
          stream_channel = int'(argument[2:0]);
          stream_needed = int'(data[31:0]);
          stream_count = 0;
        end

        OP_CHECK_COUNTERS: begin
          if (break_check == "counters") accepted_since_reset++;
          ahb_expect(REG_CMD_ACCEPTED, 32'(accepted_since_reset), 32'hFFFF_FFFF);
          ahb_expect(REG_CMD_RETIRED, 32'(retired_since_reset), 32'hFFFF_FFFF);
          ahb_expect(REG_STRAY_RBEATS, 32'(stray_rbeats_since_reset), 32'hFFFF_FFFF);
          ahb_expect(REG_STRAY_CPL, 32'(stray_completions_since_reset), 32'hFFFF_FFFF);
        end

        OP_MEASURE_START: begin
          measure_subrequests = subrequests_total;
          measure_edges = longint'(edges);
          measure_reads = 0;
          measuring = 1'b1;
        end

        OP_MEASURE_STOP: begin
          longint rate;
          longint span;
          span = longint'(edges) - measure_edges;
          rate = (span > 0) ? ((subrequests_total - measure_subrequests) * 1000) / span : 0;
          case (argument)
            24'd0: $display("FIGURE subrequests_per_kcycle %0d", rate);
            24'd1: $display("FIGURE aligned_subrequests_per_kcycle %0d", rate);
            24'd2: $display("FIGURE single_list_subrequests_per_kcycle_256 %0d", rate);
            24'd3: $display("FIGURE single_list_subrequests_per_kcycle_4k %0d", rate);
            default: $display("FIGURE single_list_subrequests_per_kcycle_256_queued %0d", rate);
          endcase
          measuring = 1'b0;
          $display("%0d subrequests in %0d cycles, %0.2f list reads outstanding on average",
                   subrequests_total - measure_subrequests, span, real'(measure_reads) / real'(span));
          if (data[31:0] != 0 && rate < longint'(data[31:0])) begin
            fail($sformatf("%0d subrequests per 1000 cycles, expected at least %0d", rate, data[31:0]));
          end
        end

        default: begin
          fail($sformatf("program word %0d: unknown operation %h", pc, op));
          return;
        end
      endcase
    end
    fail("program has no end");
  endtask

  // progress watchdog
  always @(posedge clk_core) begin
    if (live > 0 && longint'(edges) - last_progress > 20000) begin
      report_live();
      fail("watchdog: no transfer on any port for 20000 cycles");
      finish_run();
    end
  end

  // main sequence
  string input_files [3] = '{"program.hex", "expected.hex", "memory.hex"};

  initial begin
    int handle;
    logic missing;
    missing = 1'b0;
    for (int id = 0; id < IDS; id++) begin
      command_state[id] = UNUSED;
      command_word[id] = 128'h0;
      command_gap[id] = 0;
      slot_of[id] = 8'h0;
      has_slot[id] = 1'b0;
      timed[id] = 1'b0;
      bank_busy[id] = 1'b0;
      seen_count[id] = 0;
      seen_bytes[id] = 0;
      seen_hash[id] = 64'h0;
      last_completion_edge[id] = 64'h0;
      for (int alternative = 0; alternative < ALTERNATIVES; alternative++) expected[alternative * IDS + id] = 256'h0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        issued_bytes[id][channel] = 0;
        completed_bytes[id][channel] = 0;
      end
    end
    for (int slot = 0; slot < 256; slot++) slot_owner[slot] = 0;
    for (int alternative = 0; alternative < ALTERNATIVES; alternative++) alternative_seen[alternative] = 0;
    for (int index = 0; index < PROGRAM_WORDS; index++) program_words[index] = {OP_END, 152'h0};
    for (int channel = 0; channel < CHANNELS; channel++) begin
      sink_ready_mode[channel] = 2'd0;
      sink_ready_percent[channel] = 8'd100;
      sink_in_order[channel] = 1'b0;
      sink_latency_min[channel] = 16'd4;
      sink_latency_max[channel] = 16'd20;
      sink_inject_count[channel] = 32'h0;
      sink_inject_data[channel] = 48'h0;
    end
    cmd_valid = 1'b0;
    cmd_data = 128'h0;
    ret_ready = 1'b0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test= given");
      missing = 1'b1;
    end
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("break=%s", break_check));
    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($value$plusargs("busy_bank_latency=%d", busy_bank_latency));
    void'($value$plusargs("overtake_limit=%d", overtake_limit));
    void'($value$plusargs("ready_bound=%d", ready_bound));
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) seed = seed * 64'h2545_F491_4F6C_DD1D + 1;
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);
    foreach (input_files[index]) begin
      handle = $fopen({cases, "/", test_name, "/", input_files[index]}, "r");
      if (handle == 0) begin
        $display("cannot read %s/%s/%s", cases, test_name, input_files[index]);
        missing = 1'b1;
      end else begin
        $fclose(handle);
      end
    end
    if (missing) begin
      $display("BENCH FAIL");
      $finish;
    end else begin
      $readmemh({cases, "/", test_name, "/program.hex"}, program_words);
      $readmemh({cases, "/", test_name, "/expected.hex"}, expected);
      main_sequence();
    end
  end

  task automatic main_sequence();

    // both resets at their minimum length from whatever state the block starts in
    fork
      release_core_reset(8);
      release_ahb_reset(8);
    join
    wait_configured();

    run_program();
    wait_drained(WAIT_LIMIT);
    repeat (100) tick();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (sink_held[channel] != 0 || sink_pending[channel] != 0) begin
        fail($sformatf("channel %0d: %0d completions held and %0d pending at the end", channel, sink_held[channel],
                       sink_pending[channel]));
      end
    end
    if (memory_outstanding != 0) fail($sformatf("%0d list reads outstanding at the end", memory_outstanding));
    finish_run();
  endtask

endmodule
