module sgs_xbar
  import sgs_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic [LANES-1:0]             req_valid,
  input  logic [LANES-1:0][7:0]        req_channel,
  input  logic [LANES-1:0][63:0]       req_data,
  output logic [LANES-1:0]             grant,
  output logic [CHANNELS-1:0]          xsub_valid,
  output logic [CHANNELS-1:0][63:0]    xsub_data,
  input  logic [CHANNELS-1:0]          dequeue,
  input  logic [CHANNELS-1:0]          withhold,
  output logic [CHANNELS-1:0]          issue_valid,
  output logic [CHANNELS-1:0][7:0]     issue_slot,
  output logic [CHANNELS-1:0][11:0]    issue_len_m1
);

  logic [CHANNELS-1:0][LANES-1:0] channel_grant;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic [LANES-1:0] request;
    logic             credit_ok;
    logic             granted;
    logic [7:0]       outstanding;
    logic [7:0]       outstanding_next;
    logic [63:0]      selected;
    logic             sub_valid;
    logic [63:0]      sub_data;

    // arbitration
    for (genvar lane = 0; lane < LANES; lane++) begin : g_request
      assign request[lane] = req_valid[lane] & req_channel[lane][channel];
    end

    sgs_rr_arbiter #(
      .WIDTH (LANES)
    ) u_arbiter (
      .clk     (clk),
      .rst     (rst),
      .request (request),
      .enable  (credit_ok),
      .grant   (channel_grant[channel])
    );

    assign granted = |channel_grant[channel];

    // credits
    assign outstanding_next = outstanding + {7'd0, granted} - {7'd0, dequeue[channel]};

    always_ff @(posedge clk) begin
      if (rst) begin
        outstanding <= 8'd0;
        credit_ok   <= 1'b0;
      end else begin
        outstanding <= outstanding_next;
        credit_ok   <= (outstanding_next < 8'(QUEUE_DEPTH)) & ~withhold[channel];
      end
    end

    // granted subrequest
    always_comb begin
      selected = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        selected = selected | (req_data[lane] & {64{channel_grant[channel][lane]}});
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        sub_valid <= 1'b0;
      end else begin
        sub_valid <= granted;
      end
    end

    always_ff @(posedge clk) begin
      if (granted) begin
        sub_data <= selected;
      end
    end

    assign xsub_valid[channel] = sub_valid;
    assign xsub_data[channel] = sub_data;
    assign issue_valid[channel] = sub_valid;
    assign issue_slot[channel] = sub_data[SUB_SLOT_LSB +: SUB_SLOT_WIDTH];
    assign issue_len_m1[channel] = sub_data[SUB_LEN_M1_LSB +: SUB_LEN_M1_WIDTH];
  end

  // grant back to the lanes
  always_comb begin
    grant = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      grant = grant | channel_grant[channel];
    end
  end

endmodule
