package sgs_pkg;

  // command word
  localparam int CMD_WIDTH = 128;
  localparam int CMD_LIST_ADDR_LSB = 0;
  localparam int CMD_LIST_ADDR_WIDTH = 64;
  localparam int CMD_TOTAL_LEN_LSB = 64;
  localparam int CMD_TOTAL_LEN_WIDTH = 32;
  localparam int CMD_TAG_LSB = 96;
  localparam int CMD_TAG_WIDTH = 16;
  localparam int CMD_REQUESTER_LSB = 112;
  localparam int CMD_REQUESTER_WIDTH = 4;
  localparam int CMD_WRITE_BIT = 116;

  // list element
  localparam int ELEM_WIDTH = 128;
  localparam int ELEM_ADDR_LSB = 0;
  localparam int ELEM_ADDR_WIDTH = 64;
  localparam int ELEM_LEN_LSB = 64;
  localparam int ELEM_LEN_WIDTH = 32;
  localparam int ELEM_TYPE_LSB = 96;
  localparam int ELEM_TYPE_WIDTH = 2;
  localparam logic [1:0] ELEM_TYPE_DATA = 2'd0;
  localparam logic [1:0] ELEM_TYPE_LINK = 2'd1;
  localparam logic [1:0] ELEM_TYPE_LAST = 2'd2;
  localparam logic [1:0] ELEM_TYPE_RESERVED = 2'd3;
  localparam int ELEMS_PER_BEAT = 2;
  localparam int LINK_LIMIT = 16;

  // subrequest word
  localparam int SUB_WIDTH = 64;
  localparam int SUB_ADDR_LSB = 0;
  localparam int SUB_ADDR_WIDTH = 41;
  localparam int SUB_LEN_M1_LSB = 41;
  localparam int SUB_LEN_M1_WIDTH = 12;
  localparam int SUB_SLOT_LSB = 53;
  localparam int SUB_SLOT_WIDTH = 8;
  localparam int SUB_WRITE_BIT = 61;
  localparam int SUB_ELEM_LAST_BIT = 62;
  localparam int SUB_CMD_LAST_BIT = 63;

  // completion word
  localparam int CPL_WIDTH = 48;
  localparam int CPL_SLOT_LSB = 0;
  localparam int CPL_SLOT_WIDTH = 8;
  localparam int CPL_OFFSET_LSB = 8;
  localparam int CPL_OFFSET_WIDTH = 27;
  localparam int CPL_LEN_M1_LSB = 35;
  localparam int CPL_LEN_M1_WIDTH = 12;
  localparam int CPL_ERROR_BIT = 47;

  // retire word
  localparam int RET_WIDTH = 64;
  localparam int RET_BYTES_LSB = 0;
  localparam int RET_BYTES_WIDTH = 32;
  localparam int RET_STATUS_LSB = 32;
  localparam int RET_STATUS_WIDTH = 8;
  localparam int RET_TAG_LSB = 40;
  localparam int RET_TAG_WIDTH = 16;
  localparam int RET_REQUESTER_LSB = 56;
  localparam int RET_REQUESTER_WIDTH = 4;

  // status bits
  localparam int STATUS_WIDTH = 5;
  localparam int STATUS_CPL_ERR = 0;
  localparam int STATUS_OVER = 1;
  localparam int STATUS_LIST_ERR = 2;
  localparam int STATUS_ADDR_ERR = 3;
  localparam int STATUS_LEN_ERR = 4;

  // context word
  localparam int CTX_WIDTH = 128;
  localparam int CTX_TAG_LSB = 0;
  localparam int CTX_TAG_WIDTH = 16;
  localparam int CTX_TOTAL_LEN_LSB = 16;
  localparam int CTX_TOTAL_LEN_WIDTH = 32;
  localparam int CTX_LIST_PTR_LSB = 48;
  localparam int CTX_LIST_PTR_WIDTH = 64;
  localparam int CTX_STATUS_LSB = 112;
  localparam int CTX_STATUS_WIDTH = 8;
  localparam int CTX_LINK_LSB = 120;
  localparam int CTX_LINK_WIDTH = 8;

  // sizes
  localparam int CHANNELS = 8;
  localparam int SLOTS = 256;
  localparam int SLOT_WIDTH = 8;
  localparam int REQUESTERS = 16;
  localparam int REQUESTER_WIDTH = 4;
  localparam int CMD_INDEX_WIDTH = 3;
  localparam int QUEUE_DEPTH = 128;
  localparam int LOCAL_ADDR_WIDTH = 44;
  localparam int MAX_PIECE = 4096;

  // configuration
  localparam int GRANULE_WIDTH = 3;
  localparam int FOLD_WIDTH = 11;
  localparam int CFG_WIDTH = GRANULE_WIDTH + FOLD_WIDTH;
  localparam logic [2:0] GRANULE_MAX = 3'd4;
  localparam logic [2:0] GRANULE_RESET = 3'd0;
  localparam logic [10:0] FOLD_RESET = 11'h7ff;

  // register offsets
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_GRANULE = 8'h04;
  localparam logic [7:0] REG_FOLD = 8'h08;
  localparam logic [7:0] REG_CFG_STATUS = 8'h0c;
  localparam logic [7:0] REG_STRAY_RBEATS = 8'h10;
  localparam logic [7:0] REG_STRAY_CPL = 8'h14;
  localparam logic [7:0] REG_CMD_ACCEPTED = 8'h18;
  localparam logic [7:0] REG_CMD_RETIRED = 8'h1c;
  localparam logic [31:0] ID_VALUE = 32'h5347_5301;

  // axi read attributes
  localparam logic [2:0] AXI_SIZE_32B = 3'b101;
  localparam logic [1:0] AXI_BURST_INCR = 2'b01;
  localparam logic [3:0] AXI_CACHE = 4'b0011;
  localparam logic [1:0] AXI_RESP_OKAY = 2'b00;

endpackage
