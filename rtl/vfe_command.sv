module vfe_command (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [63:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  output logic [63:0] rsp_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [11:0] width_setting,
  output logic [11:0] height_setting,
  output logic [7:0]  threshold_setting,
  output logic [7:0]  harris_k_setting,
  input  logic        row_length_error,
  input  logic        frame_error,
  input  logic        frame_started,
  input  logic        keypoint_stored,
  input  logic        keypoint_dropped,
  input  logic [8:0]  list_level,
  output logic        flush_request,
  output logic        abort_request
);

  localparam logic [7:0] OPCODE_READ = 8'h01;
  localparam logic [7:0] OPCODE_WRITE = 8'h02;
  localparam logic [7:0] OPCODE_FLUSH = 8'h10;
  localparam logic [7:0] OPCODE_SNAPSHOT = 8'h11;
  localparam logic [7:0] OPCODE_ABORT = 8'h12;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_WIDTH = 8'h01;
  localparam logic [7:0] ADDRESS_HEIGHT = 8'h02;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDRESS_HARRIS_K = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h05;
  localparam logic [7:0] ADDRESS_KEYPOINT_COUNT = 8'h06;
  localparam logic [7:0] ADDRESS_DROPPED_COUNT = 8'h07;
  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h08;
  localparam logic [7:0] ADDRESS_LIST_LEVEL = 8'h09;
  localparam logic [7:0] ADDRESS_SNAP_KEYPOINT_COUNT = 8'h0A;
  localparam logic [7:0] ADDRESS_SNAP_DROPPED_COUNT = 8'h0B;
  localparam logic [7:0] ADDRESS_SNAP_FRAME_COUNT = 8'h0C;

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_BAD_OPCODE = 3'd1;
  localparam logic [2:0] STATUS_BAD_ADDRESS = 3'd2;
  localparam logic [2:0] STATUS_READ_ONLY = 3'd3;
  localparam logic [2:0] STATUS_BAD_VALUE = 3'd4;

  localparam logic [31:0] UNIT_ID = 32'h5646_4501;

  // handshake
  logic ready_register;
  logic reply_valid_register;
  logic command_pending;
  logic command_accepted;
  logic reply_taken;

  assign cmd_ready = ready_register & ~reset;
  assign rsp_valid = reply_valid_register & ~reset;
  assign command_accepted = cmd_valid & cmd_ready;
  assign reply_taken = rsp_valid & rsp_ready;

  // flush and abort are decoded at the port so that their pulses leave a register
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_register <= 1'b1;
      command_pending <= 1'b0;
      reply_valid_register <= 1'b0;
      flush_request <= 1'b0;
      abort_request <= 1'b0;
    end else begin
      ready_register <= (ready_register & ~command_accepted) | reply_taken;
      command_pending <= command_accepted;
      reply_valid_register <= command_pending | (reply_valid_register & ~reply_taken);
      flush_request <= command_accepted & (cmd_data[63:56] == OPCODE_FLUSH);
      abort_request <= command_accepted & (cmd_data[63:56] == OPCODE_ABORT);
    end
  end

  // command register
  logic        command_clock;
  logic [7:0]  command_opcode;
  logic [7:0]  command_tag;
  logic [7:0]  command_address;
  logic [31:0] command_value;

  vfe_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_accepted),
    .test_enable (scan_en),
    .gated_clock (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_opcode <= cmd_data[63:56];
    command_tag <= cmd_data[55:48];
    command_address <= cmd_data[39:32];
    command_value <= cmd_data[31:0];
  end

  // decode
  logic is_read;
  logic is_write;
  logic is_flush;
  logic is_snapshot;
  logic is_abort;
  logic known_address;
  logic writable_address;
  logic width_in_range;
  logic height_in_range;
  logic value_in_range;

  assign is_read = command_opcode == OPCODE_READ;
  assign is_write = command_opcode == OPCODE_WRITE;
  assign is_flush = command_opcode == OPCODE_FLUSH;
  assign is_snapshot = command_opcode == OPCODE_SNAPSHOT;
  assign is_abort = command_opcode == OPCODE_ABORT;
  assign known_address = command_address <= ADDRESS_SNAP_FRAME_COUNT;
  assign writable_address = (command_address >= ADDRESS_WIDTH) & (command_address <= ADDRESS_STATUS);
  assign width_in_range = (command_value >= 32'd64) & (command_value <= 32'd2048) & (command_value[2:0] == 3'd0);
  assign height_in_range = (command_value >= 32'd16) & (command_value <= 32'd4095);

  always_comb begin
    value_in_range = 1'b1;
    if (command_address == ADDRESS_WIDTH) begin
      value_in_range = width_in_range;
    end
    if (command_address == ADDRESS_HEIGHT) begin
      value_in_range = height_in_range;
    end
  end

  logic [2:0] reply_status;

  always_comb begin
    reply_status = STATUS_OK;
    if (~(is_read | is_write | is_flush | is_snapshot | is_abort)) begin
      reply_status = STATUS_BAD_OPCODE;
    end else if ((is_read | is_write) & ~known_address) begin
      reply_status = STATUS_BAD_ADDRESS;
    end else if (is_write & ~writable_address) begin
      reply_status = STATUS_READ_ONLY;
    end else if (is_write & ~value_in_range) begin
      reply_status = STATUS_BAD_VALUE;
    end
  end

  // write strobes
  logic register_write;
  logic width_write;
  logic height_write;
  logic threshold_write;
  logic harris_k_write;
  logic snapshot_load;

  assign register_write = command_pending & is_write;
  assign width_write = register_write & (command_address == ADDRESS_WIDTH) & width_in_range;
  assign height_write = register_write & (command_address == ADDRESS_HEIGHT) & height_in_range;
  assign threshold_write = register_write & (command_address == ADDRESS_THRESHOLD);
  assign harris_k_write = register_write & (command_address == ADDRESS_HARRIS_K);
  assign snapshot_load = command_pending & is_snapshot;

  // pending settings
  always_ff @(posedge clk) begin
    if (reset) begin
      width_setting <= 12'd2048;
      height_setting <= 12'd4095;
      threshold_setting <= 8'd20;
      harris_k_setting <= 8'd10;
    end else begin
      if (width_write) begin
        width_setting <= command_value[11:0];
      end
      if (height_write) begin
        height_setting <= command_value[11:0];
      end
      if (threshold_write) begin
        threshold_setting <= command_value[7:0];
      end
      if (harris_k_write) begin
        harris_k_setting <= command_value[7:0];
      end
    end
  end

  // status register
  logic        row_length_flag;
  logic        frame_flag;
  logic        status_write;
  logic [31:0] status_value;

  assign status_write = register_write & (command_address == ADDRESS_STATUS);

  // bit 2 reserved, reads 0
  assign status_value = {29'd0, 1'b0, frame_flag, row_length_flag};

  // an event in the cycle of a clear wins
  always_ff @(posedge clk) begin
    if (reset) begin
      row_length_flag <= 1'b0;
      frame_flag <= 1'b0;
    end else begin
      row_length_flag <= row_length_error | (row_length_flag & ~(status_write & command_value[0]));
      frame_flag <= frame_error | (frame_flag & ~(status_write & command_value[1]));
    end
  end

  // event counters
  logic        keypoint_count_clock;
  logic        dropped_count_clock;
  logic        frame_count_clock;
  logic [31:0] keypoint_count;
  logic [31:0] dropped_count;
  logic [31:0] frame_count;

  vfe_clock_gate u_keypoint_count_gate (
    .clk         (clk),
    .enable      (keypoint_stored | reset),
    .test_enable (scan_en),
    .gated_clock (keypoint_count_clock)
  );

  vfe_clock_gate u_dropped_count_gate (
    .clk         (clk),
    .enable      (keypoint_dropped | reset),
    .test_enable (scan_en),
    .gated_clock (dropped_count_clock)
  );

  vfe_clock_gate u_frame_count_gate (
    .clk         (clk),
    .enable      (frame_started | reset),
    .test_enable (scan_en),
    .gated_clock (frame_count_clock)
  );

  always_ff @(posedge keypoint_count_clock) begin
    if (reset) begin
      keypoint_count <= '0;
    end else begin
      keypoint_count <= keypoint_count + 32'd1;
    end
  end

  always_ff @(posedge dropped_count_clock) begin
    if (reset) begin
      dropped_count <= '0;
    end else begin
      dropped_count <= dropped_count + 32'd1;
    end
  end

  always_ff @(posedge frame_count_clock) begin
    if (reset) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // counter snapshot
  logic        snapshot_clock;
  logic [31:0] snap_keypoint_count;
  logic [31:0] snap_dropped_count;
  logic [31:0] snap_frame_count;

  vfe_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load | reset),
    .test_enable (scan_en),
    .gated_clock (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    if (reset) begin
      snap_keypoint_count <= '0;
      snap_dropped_count <= '0;
      snap_frame_count <= '0;
    end else begin
      snap_keypoint_count <= keypoint_count;
      snap_dropped_count <= dropped_count;
      snap_frame_count <= frame_count;
    end
  end

  // read mux
  logic [31:0] register_value;
  logic [31:0] reply_value;

  always_comb begin
    case (command_address)
      ADDRESS_ID:                  register_value = UNIT_ID;
      ADDRESS_WIDTH:               register_value = {20'd0, width_setting};
      ADDRESS_HEIGHT:              register_value = {20'd0, height_setting};
      ADDRESS_THRESHOLD:           register_value = {24'd0, threshold_setting};
      ADDRESS_HARRIS_K:            register_value = {24'd0, harris_k_setting};
      ADDRESS_STATUS:              register_value = status_value;
      ADDRESS_KEYPOINT_COUNT:      register_value = keypoint_count;
      ADDRESS_DROPPED_COUNT:       register_value = dropped_count;
      ADDRESS_FRAME_COUNT:         register_value = frame_count;
      ADDRESS_LIST_LEVEL:          register_value = {23'd0, list_level};
      ADDRESS_SNAP_KEYPOINT_COUNT: register_value = snap_keypoint_count;
      ADDRESS_SNAP_DROPPED_COUNT:  register_value = snap_dropped_count;
      ADDRESS_SNAP_FRAME_COUNT:    register_value = snap_frame_count;
      default:                     register_value = '0;
    endcase
  end

  always_comb begin
    reply_value = '0;
    if (is_read) begin
      reply_value = register_value;
    end
    if (is_flush) begin
      reply_value = {23'd0, list_level};
    end
  end

  // reply register
  logic        reply_clock;
  logic [31:0] reply_data;
  logic [2:0]  reply_status_register;

  vfe_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (command_pending),
    .test_enable (scan_en),
    .gated_clock (reply_clock)
  );

  always_ff @(posedge reply_clock) begin
    reply_data <= reply_value;
    reply_status_register <= reply_status;
  end

  // the command register holds still until the reply is taken
  assign rsp_data = {command_opcode, command_tag, 5'd0, reply_status_register, command_address, reply_data};

endmodule
