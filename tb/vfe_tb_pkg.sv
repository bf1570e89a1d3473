package vfe_tb_pkg;

  // register map
  localparam logic [7:0] REG_ID                  = 8'h00;
  localparam logic [7:0] REG_WIDTH               = 8'h01;
  localparam logic [7:0] REG_HEIGHT              = 8'h02;
  localparam logic [7:0] REG_THRESHOLD           = 8'h03;
  localparam logic [7:0] REG_HARRIS_K            = 8'h04;
  localparam logic [7:0] REG_STATUS              = 8'h05;
  localparam logic [7:0] REG_KEYPOINT_COUNT      = 8'h06;
  localparam logic [7:0] REG_DROPPED_COUNT       = 8'h07;
  localparam logic [7:0] REG_FRAME_COUNT         = 8'h08;
  localparam logic [7:0] REG_LIST_LEVEL          = 8'h09;
  localparam logic [7:0] REG_SNAP_KEYPOINT_COUNT = 8'h0A;
  localparam logic [7:0] REG_SNAP_DROPPED_COUNT  = 8'h0B;
  localparam logic [7:0] REG_SNAP_FRAME_COUNT    = 8'h0C;

  localparam logic [31:0] ID_VALUE = 32'h5646_4501;

  // operations
  localparam logic [7:0] OP_READ     = 8'h01;
  localparam logic [7:0] OP_WRITE    = 8'h02;
  localparam logic [7:0] OP_FLUSH    = 8'h10;
  localparam logic [7:0] OP_SNAPSHOT = 8'h11;
  localparam logic [7:0] OP_ABORT    = 8'h12;

  // reply status
  localparam logic [7:0] STATUS_OK          = 8'd0;
  localparam logic [7:0] STATUS_BAD_OPCODE  = 8'd1;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'd2;
  localparam logic [7:0] STATUS_READ_ONLY   = 8'd3;
  localparam logic [7:0] STATUS_BAD_VALUE   = 8'd4;

  // handshake models
  typedef enum int {
    GAPS_NONE,
    GAPS_RANDOM,
    GAPS_BURST
  } gap_model_t;

  localparam int PORT_PIXEL    = 0;
  localparam int PORT_KEYPOINT = 1;
  localparam int PORT_COMMAND  = 2;
  localparam int PORT_REPLY    = 3;

  // case storage
  localparam int MAX_GROUPS  = 64;
  localparam int MAX_BEATS   = 32768;
  localparam int MAX_RECORDS = 8192;

  localparam int LATENCY_BOUND = 20;
  localparam int CYCLES_PER_QUEUED_RECORD = 3;

  function automatic string record_fields(logic [63:0] info, logic [255:0] descriptor);
    return $sformatf("X %0d SATURATED %0d Y %0d SCORE %0d FRAME %0d HARRIS %0d descriptor %064h",
                     info[10:0], info[11], info[23:12], info[31:24], info[39:32],
                     $signed(info[63:40]), descriptor);
  endfunction

endpackage
