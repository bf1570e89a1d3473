module vfe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vfe_tb_pkg::*;

  logic         clk;
  logic         rst_n;
  logic [15:0]  scan_out;
  logic [63:0]  s_axis_pix_tdata;
  logic         s_axis_pix_tvalid;
  logic         s_axis_pix_tready;
  logic         s_axis_pix_tlast;
  logic         s_axis_pix_tuser;
  logic [63:0]  cmd_data;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  rsp_data;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [127:0] m_axis_kp_tdata;
  logic         m_axis_kp_tvalid;
  logic         m_axis_kp_tready;
  logic         m_axis_kp_tlast;

  // inputs reach the unit a little after the edge at which the bench drives them, so that no edge sees them early
  logic [63:0] port_s_axis_pix_tdata;
  logic        port_s_axis_pix_tvalid;
  logic        port_s_axis_pix_tlast;
  logic        port_s_axis_pix_tuser;
  logic [63:0] port_cmd_data;
  logic        port_cmd_valid;
  logic        port_rsp_ready;
  logic        port_m_axis_kp_tready;
  logic        port_rst_n;

  assign #0.05 port_s_axis_pix_tdata = s_axis_pix_tdata;
  assign #0.05 port_s_axis_pix_tvalid = s_axis_pix_tvalid;
  assign #0.05 port_s_axis_pix_tlast = s_axis_pix_tlast;
  assign #0.05 port_s_axis_pix_tuser = s_axis_pix_tuser;
  assign #0.05 port_cmd_data = cmd_data;
  assign #0.05 port_cmd_valid = cmd_valid;
  assign #0.05 port_rsp_ready = rsp_ready;
  assign #0.05 port_m_axis_kp_tready = m_axis_kp_tready;
  assign #0.05 port_rst_n = rst_n;

  vfe dut (
    .clk               (clk),
    .rst_n             (port_rst_n),
    .scan_en           (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out),
    .s_axis_pix_tdata  (port_s_axis_pix_tdata),
    .s_axis_pix_tvalid (port_s_axis_pix_tvalid),
    .s_axis_pix_tready (s_axis_pix_tready),
    .s_axis_pix_tlast  (port_s_axis_pix_tlast),
    .s_axis_pix_tuser  (port_s_axis_pix_tuser),
    .cmd_data          (port_cmd_data),
    .cmd_valid         (port_cmd_valid),
    .cmd_ready         (cmd_ready),
    .rsp_data          (rsp_data),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (port_rsp_ready),
    .m_axis_kp_tdata   (m_axis_kp_tdata),
    .m_axis_kp_tvalid  (m_axis_kp_tvalid),
    .m_axis_kp_tready  (port_m_axis_kp_tready),
    .m_axis_kp_tlast   (m_axis_kp_tlast)
  );

  // run options
  string test_name;
  int    seed;
  real   period_ns;
  int    high_ps;
  int    low_ps;
  longint cycle_limit;

  // clock and cycle count
  // cycle holds the number of the cycle that the current edge ends, as seen by every process woken by that edge
  longint cycle;

  initial begin
    clk = 1'b0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    low_ps = int'(period_ns * 500.0);
    high_ps = int'(period_ns * 1000.0) - low_ps;
    forever begin
      #(low_ps / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // rst_n as sampled at the last two edges, so the unit is in reset in the cycle after an edge that samples it low
  logic [1:0] reset_samples;
  logic       judge;
  wire        unit_in_reset = !reset_samples[1];

  always @(posedge clk)
    reset_samples <= {reset_samples[0], port_rst_n};

  initial begin
    judge = 1'b0;
    repeat (3)
      @(posedge clk);
    judge = 1'b1;
  end

  // failure reporting
  // the run ends at the close of the current time step, so later lines are suppressed
  bit failed;

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("%s, cycle %0d: %s", test_name, cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    if (!$value$plusargs("cycle_limit=%d", cycle_limit))
      cycle_limit = 200000;
    wait (cycle > cycle_limit);
    fail($sformatf("watchdog: no end after %0d cycles", cycle_limit));
  end

  // random gaps
  int unsigned random_state [4];
  gap_model_t  gap_model [4];
  int          burst_left [4];

  function automatic int unsigned random_word(int port);
    int unsigned x;
    x = random_state[port];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[port] = x;
    return x;
  endfunction

  function automatic int random_range(int port, int low, int high);
    return low + int'(random_word(port) % (high - low + 1));
  endfunction

  // UVVM: before each item, with probability 0.5, a low period of 1 to 5 cycles.
  // OSVVM: bursts of 1 to 16 items, 0 to 2 cycles between items, 4 to 24 after a burst.
  function automatic int next_gap(int port);
    case (gap_model[port])
      GAPS_RANDOM: begin
        if (((random_word(port) >> 8) & 32'd1) != 0)
          return random_range(port, 1, 5);
        return 0;
      end
      GAPS_BURST: begin
        if (burst_left[port] == 0) begin
          burst_left[port] = random_range(port, 1, 16);
          return random_range(port, 4, 24);
        end
        burst_left[port]--;
        return random_range(port, 0, 2);
      end
      default:
        return 0;
    endcase
  endfunction

  function automatic void set_gaps(gap_model_t pixel, gap_model_t keypoint, gap_model_t command, gap_model_t reply);
    gap_model[PORT_PIXEL] = pixel;
    gap_model[PORT_KEYPOINT] = keypoint;
    gap_model[PORT_COMMAND] = command;
    gap_model[PORT_REPLY] = reply;
    for (int port = 0; port < 4; port++)
      burst_left[port] = 0;
  endfunction

  // case data
  string       case_name;
  int          group_count;
  int          beat_count;
  int          record_count;
  logic [63:0] group_words [MAX_GROUPS];
  logic [63:0] count_words [MAX_GROUPS];
  int          group_first_beat [MAX_GROUPS + 1];
  int          group_first_record [MAX_GROUPS + 1];
  longint      group_start_cycle [MAX_GROUPS];
  logic [65:0] beat_words [MAX_BEATS];
  int          beat_group [MAX_BEATS];
  longint      accept_cycle [MAX_BEATS];
  logic [319:0] record_words [MAX_RECORDS];
  int          record_group [MAX_RECORDS];
  longint      first_valid_cycle [MAX_RECORDS];
  longint      last_beat_cycle [MAX_RECORDS];
  bit          record_skip [MAX_RECORDS];
  bit          record_seen [MAX_RECORDS];
  bit          group_truncated [MAX_GROUPS];

  function automatic int group_beats(int group);
    return int'(group_words[group][63:48]);
  endfunction

  function automatic int group_width(int group);
    return int'(group_words[group][47:36]);
  endfunction

  function automatic int group_height(int group);
    return int'(group_words[group][35:24]);
  endfunction

  function automatic logic [7:0] group_threshold(int group);
    return group_words[group][23:16];
  endfunction

  function automatic logic [7:0] group_harris_k(int group);
    return group_words[group][15:8];
  endfunction

  function automatic int group_records(int group);
    return int'(count_words[group][63:32]);
  endfunction

  function automatic int record_x(int index);
    return int'(record_words[index][10:0]);
  endfunction

  function automatic int record_y(int index);
    return int'(record_words[index][23:12]);
  endfunction

  // beat that holds the pixel completing the record's window
  function automatic int completing_beat(int index);
    int group;
    group = record_group[index];
    return group_first_beat[group] + ((record_y(index) + 7) * group_width(group) + record_x(index) + 7) / 8;
  endfunction

  // register model
  logic [31:0] pending_width;
  logic [31:0] pending_height;
  logic [31:0] pending_threshold;
  logic [31:0] pending_harris_k;
  logic [1:0]  model_status;
  longint      model_keypoints;
  longint      model_dropped;
  longint      model_frames;
  logic [31:0] model_snapshot [3];

  function automatic void reset_model();
    pending_width = 2048;
    pending_height = 4095;
    pending_threshold = 20;
    pending_harris_k = 10;
    model_status = 2'b00;
    model_keypoints = 0;
    model_dropped = 0;
    model_frames = 0;
    for (int i = 0; i < 3; i++)
      model_snapshot[i] = 0;
  endfunction

  // record checking state
  bit          case_armed;
  int          next_record;
  int          received_in_case;
  int          flushed_in_case;
  int          frame_base;
  int          record_beat;
  bit          record_valid_seen;
  logic [127:0] record_data [3];
  int          records_truncated;

  // pixel and command state
  int          beats_sent;
  longint      last_pixel_transfer;
  bit          command_outstanding;
  logic [63:0] outstanding_command;
  logic [63:0] reply_queue [$];
  bit          command_lock;
  logic [7:0]  command_tag;
  longint      last_command_cycle;


  // keypoint and reply ready
  bit          keypoint_hold;
  bit          keypoint_hold_after_beat;
  bit          reply_hold;
  int          keypoint_ready_wait;
  int          reply_ready_wait;

  always @(posedge clk) begin
    if (m_axis_kp_tvalid && port_m_axis_kp_tready) begin
      keypoint_ready_wait = next_gap(PORT_KEYPOINT);
      if (keypoint_hold_after_beat)
        keypoint_hold = 1'b1;
    end
    if (keypoint_hold)
      m_axis_kp_tready <= 1'b0;
    else if (keypoint_ready_wait > 0) begin
      m_axis_kp_tready <= 1'b0;
      keypoint_ready_wait--;
    end
    else
      m_axis_kp_tready <= 1'b1;
  end

  always @(posedge clk) begin
    if (rsp_valid && port_rsp_ready)
      reply_ready_wait = next_gap(PORT_REPLY);
    if (reply_hold)
      rsp_ready <= 1'b0;
    else if (reply_ready_wait > 0) begin
      rsp_ready <= 1'b0;
      reply_ready_wait--;
    end
    else
      rsp_ready <= 1'b1;
  end

  // record comparison
  function automatic void skip_forward();
    while (next_record < record_count && record_skip[next_record])
      next_record++;
  endfunction

  function automatic bit record_matches(int index, logic [63:0] info, logic [255:0] descriptor);
    logic [63:0] expected;
    expected = record_words[index][63:0];
    expected[39:32] = expected[39:32] + 8'(frame_base);
    return info == expected && descriptor == record_words[index][319:64];
  endfunction

  function automatic void record_done();
    logic [63:0]  info;
    logic [63:0]  expected;
    logic [255:0] descriptor;
    int           group;
    info = record_data[0][63:0];
    descriptor = {record_data[2], record_data[1]};
    if (!case_armed)
      fail($sformatf("record with no case running: %s", record_fields(info, descriptor)));
    skip_forward();
    if (next_record >= record_count)
      fail($sformatf("case %s: record %0d beyond the %0d expected: %s", case_name, next_record, record_count,
                     record_fields(info, descriptor)));
    // a frame cut short by ABORT gives a leading part of its records
    group = record_group[next_record];
    if (!record_matches(next_record, info, descriptor) && group_truncated[group]) begin
      int following;
      following = group_first_record[group + 1];
      if (following < record_count && record_matches(following, info, descriptor)) begin
        records_truncated += following - next_record;
        for (int i = next_record; i < following; i++)
          record_skip[i] = 1'b1;
        next_record = following;
      end
    end
    if (record_data[0][127:64] != 64'd0 || !record_matches(next_record, info, descriptor)) begin
      expected = record_words[next_record][63:0];
      expected[39:32] = expected[39:32] + 8'(frame_base);
      $display("case %s record %0d (frame entry %0d) differs", case_name, next_record, record_group[next_record]);
      $display("  received  %s", record_fields(info, record_data[0][127:64] != 0 ? ~256'd0 : descriptor));
      $display("  expected  %s", record_fields(expected, record_words[next_record][319:64]));
      if (record_data[0][127:64] != 64'd0)
        $display("  beat 0 bits 127:64 are %016h, not zero", record_data[0][127:64]);
      if (info[10:0] != expected[10:0])
        $display("  field X");
      if (info[11] != expected[11])
        $display("  field SATURATED");
      if (info[23:12] != expected[23:12])
        $display("  field Y");
      if (info[31:24] != expected[31:24])
        $display("  field SCORE");
      if (info[39:32] != expected[39:32])
        $display("  field FRAME");
      if (info[63:40] != expected[63:40])
        $display("  field HARRIS");
      if (descriptor != record_words[next_record][319:64])
        $display("  field descriptor, bits %064h differ", descriptor ^ record_words[next_record][319:64]);
      fail($sformatf("case %s: record %0d differs", case_name, next_record));
    end
    last_beat_cycle[next_record] = cycle;
    record_seen[next_record] = 1'b1;
    received_in_case++;
    model_keypoints++;
    next_record++;
    skip_forward();
  endfunction

  // port monitor
  always @(posedge clk) begin
    if (judge) begin
      if (unit_in_reset) begin
        if (s_axis_pix_tready || cmd_ready || rsp_valid || m_axis_kp_tvalid)
          fail($sformatf("reset: tready %0b cmd_ready %0b rsp_valid %0b m_axis_kp_tvalid %0b in cycle %0d while reset acts",
                         s_axis_pix_tready, cmd_ready, rsp_valid, m_axis_kp_tvalid, cycle));
      end
      else begin
        // pixel port
        if (!s_axis_pix_tready && cycle - last_pixel_transfer >= 9)
          fail($sformatf("pixel tready low in cycle %0d, %0d cycles after the last beat", cycle, cycle - last_pixel_transfer));
        if (port_s_axis_pix_tvalid && s_axis_pix_tready) begin
          last_pixel_transfer = cycle;
        end

        // commands and replies
        if (cmd_ready && command_outstanding)
          fail($sformatf("cmd_ready high in cycle %0d before the reply to %016h was taken", cycle, outstanding_command));
        if (rsp_valid && port_rsp_ready) begin
          if (!command_outstanding)
            fail($sformatf("reply %016h in cycle %0d with no command waiting", rsp_data, cycle));
          if (rsp_data[63:56] != outstanding_command[63:56] || rsp_data[55:48] != outstanding_command[55:48] ||
              rsp_data[39:32] != outstanding_command[39:32])
            fail($sformatf("reply %016h does not echo opcode, tag and address of command %016h", rsp_data, outstanding_command));
          command_outstanding = 1'b0;
          reply_queue.push_back(rsp_data);
        end
        if (port_cmd_valid && cmd_ready) begin
          command_outstanding = 1'b1;
          outstanding_command = port_cmd_data;
          last_command_cycle = cycle;
        end

        // keypoint records
        if (m_axis_kp_tvalid) begin
          if (record_beat == 0 && !record_valid_seen) begin
            record_valid_seen = 1'b1;
            skip_forward();
            if (case_armed && next_record < record_count)
              first_valid_cycle[next_record] = cycle;
          end
          if (port_m_axis_kp_tready) begin
            if (m_axis_kp_tlast != (record_beat == 2))
              fail($sformatf("tlast %0b on record beat %0d in cycle %0d", m_axis_kp_tlast, record_beat, cycle));
            record_data[record_beat] = m_axis_kp_tdata;
            if (record_beat == 2) begin
              record_beat = 0;
              record_valid_seen = 1'b0;
              record_done();
            end
            else
              record_beat++;
          end
        end
      end
    end
  end

  // output stream rules: valid stays up and data holds until the transfer, unless reset withdraws them
  keypoint_held: assert property (@(posedge clk) disable iff (!judge)
      (m_axis_kp_tvalid && !port_m_axis_kp_tready && !unit_in_reset)
      |=> (unit_in_reset || (m_axis_kp_tvalid && $stable(m_axis_kp_tdata) && $stable(m_axis_kp_tlast))))
    else $error("m_axis_kp_tvalid fell or tdata changed before the transfer");

  reply_held: assert property (@(posedge clk) disable iff (!judge)
      (rsp_valid && !port_rsp_ready && !unit_in_reset) |=> (unit_in_reset || (rsp_valid && $stable(rsp_data))))
    else $error("rsp_valid fell or rsp_data changed before the transfer");

  // the beats of one record follow each other with no gap
  keypoint_beats_joined: assert property (@(posedge clk) disable iff (!judge)
      (m_axis_kp_tvalid && port_m_axis_kp_tready && !m_axis_kp_tlast && !unit_in_reset) |=> (unit_in_reset || m_axis_kp_tvalid))
    else $error("gap between the beats of one record");

  // commands
  task automatic lock_commands();
    while (command_lock)
      @(posedge clk);
    command_lock = 1'b1;
  endtask

  task automatic wait_reply(output logic [63:0] reply);
    while (reply_queue.size() == 0)
      @(posedge clk);
    reply = reply_queue.pop_front();
  endtask

  task automatic command(input logic [7:0] opcode, input logic [7:0] address, input logic [31:0] data,
                         output logic [63:0] reply);
    int gap;
    lock_commands();
    gap = next_gap(PORT_COMMAND);
    repeat (gap)
      @(posedge clk);
    command_tag = command_tag + 8'd1;
    // reserved bits carry noise, which the unit must ignore
    cmd_data <= {opcode, command_tag, 8'(random_word(PORT_COMMAND)), address, data};
    cmd_valid <= 1'b1;
    do
      @(posedge clk);
    while (!cmd_ready);
    cmd_valid <= 1'b0;
    wait_reply(reply);
    command_lock = 1'b0;
  endtask

  task automatic expect_command(input logic [7:0] opcode, input logic [7:0] address, input logic [31:0] data,
                                input logic [7:0] status, input bit check_data, input logic [31:0] expected,
                                output logic [31:0] result);
    logic [63:0] reply;
    command(opcode, address, data, reply);
    result = reply[31:0];
    if (reply[47:40] != status)
      fail($sformatf("command %02h to %02h with %08h: status %0d, expected %0d", opcode, address, data, reply[47:40], status));
    if (status != STATUS_OK && reply[31:0] != 32'd0)
      fail($sformatf("command %02h to %02h: status %0d with data %08h, expected zero", opcode, address, reply[47:40], reply[31:0]));
    if (check_data && reply[31:0] != expected)
      fail($sformatf("command %02h to %02h: data %08h, expected %08h", opcode, address, reply[31:0], expected));
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] result;
    expect_command(OP_READ, address, 32'd0, STATUS_OK, 1'b1, expected, result);
  endtask

  task automatic read_value(input logic [7:0] address, output logic [31:0] result);
    expect_command(OP_READ, address, 32'd0, STATUS_OK, 1'b0, 32'd0, result);
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input logic [7:0] status);
    logic [31:0] result;
    expect_command(OP_WRITE, address, data, status, 1'b1, 32'd0, result);
    if (status == STATUS_OK)
      case (address)
        REG_WIDTH:     pending_width = data;
        REG_HEIGHT:    pending_height = data;
        REG_THRESHOLD: pending_threshold = {24'd0, data[7:0]};
        REG_HARRIS_K:  pending_harris_k = {24'd0, data[7:0]};
        REG_STATUS:    model_status = model_status & ~data[1:0];
        default: ;
      endcase
  endtask

  function automatic logic [31:0] model_register(logic [7:0] address);
    case (address)
      REG_ID:                  return ID_VALUE;
      REG_WIDTH:               return pending_width;
      REG_HEIGHT:              return pending_height;
      REG_THRESHOLD:           return pending_threshold;
      REG_HARRIS_K:            return pending_harris_k;
      REG_STATUS:              return {30'd0, model_status};
      REG_KEYPOINT_COUNT:      return 32'(model_keypoints);
      REG_DROPPED_COUNT:       return 32'(model_dropped);
      REG_FRAME_COUNT:         return 32'(model_frames);
      REG_LIST_LEVEL:          return 32'd0;
      REG_SNAP_KEYPOINT_COUNT: return model_snapshot[0];
      REG_SNAP_DROPPED_COUNT:  return model_snapshot[1];
      REG_SNAP_FRAME_COUNT:    return model_snapshot[2];
      default:                 return 32'd0;
    endcase
  endfunction

  // every register against the model, with the pixel stream and the list quiet
  task automatic read_all_registers();
    for (int address = 0; address <= 12; address++)
      read_expect(8'(address), model_register(8'(address)));
  endtask

  // reset: edges counts the rising edges that sample rst_n low
  task automatic apply_reset(int edges);
    rst_n <= 1'b0;
    repeat (edges)
      @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    clear_after_reset();
    @(posedge clk);
    if (!s_axis_pix_tready || !cmd_ready)
      fail($sformatf("first cycle after reset: tready %0b cmd_ready %0b", s_axis_pix_tready, cmd_ready));
  endtask

  // bench state after the unit's reset, called while the reset still acts
  function automatic void clear_after_reset();
    reset_model();
    case_armed = 1'b0;
    record_beat = 0;
    record_valid_seen = 1'b0;
    command_outstanding = 1'b0;
    reply_queue.delete();
    command_lock = 1'b0;
    last_pixel_transfer = cycle + 1;
  endfunction

  // case files
  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < MAX_GROUPS; i++) begin
      group_words[i] = 64'd0;
      count_words[i] = 64'd0;
      group_truncated[i] = 1'b0;
    end
    $readmemh({folder, "frames.hex"}, group_words);
    $readmemh({folder, "counts.hex"}, count_words);
    group_count = 0;
    beat_count = 0;
    record_count = 0;
    while (group_count < MAX_GROUPS && group_words[group_count] != 64'd0) begin
      group_first_beat[group_count] = beat_count;
      group_first_record[group_count] = record_count;
      beat_count += group_beats(group_count);
      record_count += group_records(group_count);
      group_count++;
    end
    group_first_beat[group_count] = beat_count;
    group_first_record[group_count] = record_count;
    if (group_count == 0 || beat_count > MAX_BEATS || record_count > MAX_RECORDS)
      fail($sformatf("case %s: %0d frame entries, %0d beats, %0d records do not fit", name, group_count, beat_count, record_count));
    $readmemh({folder, "pixels.hex"}, beat_words, 0, beat_count - 1);
    if (record_count > 0)
      $readmemh({folder, "records.hex"}, record_words, 0, record_count - 1);
    for (int group = 0; group < group_count; group++) begin
      for (int beat = group_first_beat[group]; beat < group_first_beat[group + 1]; beat++) begin
        beat_group[beat] = group;
        accept_cycle[beat] = -1;
      end
      for (int index = group_first_record[group]; index < group_first_record[group + 1]; index++) begin
        record_group[index] = group;
        first_valid_cycle[index] = -1;
        last_beat_cycle[index] = -1;
        record_skip[index] = 1'b0;
        record_seen[index] = 1'b0;
      end
      group_start_cycle[group] = -1;
    end
  endtask

  // case options
  bit     settings_mid_frame;
  int     threshold_lead [MAX_GROUPS];
  logic [7:0] threshold_late_value [MAX_GROUPS];
  bit     hold_at_frame_start;
  bit     status_per_group;
  int     groups_to_send;
  int     settings_ready;
  longint settings_cycle [MAX_GROUPS];
  bit     sending;
  int     frame_start_holds;

  function automatic void default_options();
    settings_mid_frame = 1'b0;
    for (int group = 0; group < MAX_GROUPS; group++) begin
      threshold_lead[group] = 0;
      threshold_late_value[group] = 8'd0;
    end
    hold_at_frame_start = 1'b0;
    status_per_group = 1'b0;
    groups_to_send = MAX_GROUPS;
  endfunction

  // settings of each frame entry, written before its first beat
  task automatic write_settings();
    int last_group;
    last_group = groups_to_send < group_count ? groups_to_send : group_count;
    settings_ready = -1;
    for (int group = 0; group < last_group; group++) begin
      longint written;
      written = -100;
      if (group > 0) begin
        int point;
        point = group_first_beat[group - 1] + (settings_mid_frame ? group_beats(group - 1) / 2 : group_beats(group - 1));
        while (beats_sent < point)
          @(posedge clk);
      end
      if (group == 0 || pending_width != 32'(group_width(group))) begin
        write_expect(REG_WIDTH, 32'(group_width(group)), STATUS_OK);
        written = last_command_cycle;
      end
      if (group == 0 || pending_height != 32'(group_height(group))) begin
        write_expect(REG_HEIGHT, 32'(group_height(group)), STATUS_OK);
        written = last_command_cycle;
      end
      if (group == 0 || pending_harris_k != 32'(group_harris_k(group))) begin
        write_expect(REG_HARRIS_K, 32'(group_harris_k(group)), STATUS_OK);
        written = last_command_cycle;
      end
      if (threshold_lead[group] == 2) begin
        // a different value now, and the frame's own one just before its tuser beat
        write_expect(REG_THRESHOLD, 32'(group_threshold(group) ^ 8'h28), STATUS_OK);
        written = last_command_cycle;
      end
      else if (group == 0 || pending_threshold != 32'(group_threshold(group))) begin
        write_expect(REG_THRESHOLD, 32'(group_threshold(group)), STATUS_OK);
        written = last_command_cycle;
      end
      settings_cycle[group] = written;
      settings_ready = group;
    end
  endtask

  function automatic void count_beat_effects(int beat);
    int group;
    group = beat_group[beat];
    if (beat_words[beat][65]) begin
      model_frames++;
      group_start_cycle[group] = accept_cycle[beat];
    end
  endfunction

  task automatic offer_beat(int beat);
    s_axis_pix_tdata <= beat_words[beat][63:0];
    s_axis_pix_tlast <= beat_words[beat][64];
    s_axis_pix_tuser <= beat_words[beat][65];
    s_axis_pix_tvalid <= 1'b1;
    do
      @(posedge clk);
    while (!s_axis_pix_tready);
    s_axis_pix_tvalid <= 1'b0;
    accept_cycle[beat] = cycle;
    beats_sent = beat + 1;
    count_beat_effects(beat);
  endtask

  // the tuser beat follows a THRESHOLD write by exactly lead cycles
  task automatic write_then_beat(int beat, logic [7:0] value, int lead);
    longint      written;
    logic [63:0] reply;
    while (cycle - last_pixel_transfer < 12)
      @(posedge clk);
    lock_commands();
    command_tag = command_tag + 8'd1;
    cmd_data <= {OP_WRITE, command_tag, 8'd0, REG_THRESHOLD, 24'd0, value};
    cmd_valid <= 1'b1;
    do
      @(posedge clk);
    while (!cmd_ready);
    cmd_valid <= 1'b0;
    written = cycle;
    repeat (lead - 1)
      @(posedge clk);
    offer_beat(beat);
    if (accept_cycle[beat] != written + lead)
      fail($sformatf("tuser beat taken %0d cycles after the THRESHOLD write, not %0d", accept_cycle[beat] - written, lead));
    wait_reply(reply);
    command_lock = 1'b0;
    if (reply[47:40] != STATUS_OK)
      fail("THRESHOLD write before a tuser beat refused");
    pending_threshold = {24'd0, value};
  endtask

  task automatic check_group_status(int group);
    int          row_errors;
    int          frame_errors;
    logic [31:0] status;
    row_errors = 0;
    frame_errors = 0;
    for (int earlier = 0; earlier <= group; earlier++) begin
      row_errors += int'(count_words[earlier][31:16]);
      frame_errors += int'(count_words[earlier][15:0]);
    end
    while (cycle - last_pixel_transfer < 30)
      @(posedge clk);
    read_value(REG_STATUS, status);
    if (status != {30'd0, frame_errors > 0, row_errors > 0})
      fail($sformatf("case %s: STATUS %08h after frame entry %0d, expected ROW_LENGTH %0b FRAME %0b", case_name, status,
                     group, row_errors > 0, frame_errors > 0));
  endtask

  task automatic release_hold_later();
    repeat (48)
      @(posedge clk);
    keypoint_hold = 1'b0;
  endtask

  task automatic drive_pixels();
    int last_beat;
    last_beat = group_first_beat[groups_to_send < group_count ? groups_to_send : group_count];
    for (int beat = 0; beat < last_beat; beat++) begin
      int group;
      int gap;
      group = beat_group[beat];
      if (beat == group_first_beat[group]) begin
        while (settings_ready < group)
          @(posedge clk);
        while (cycle + 1 < settings_cycle[group] + 2)
          @(posedge clk);
      end
      if (hold_at_frame_start && group + 1 < group_count && beat == group_first_beat[group + 1] - 16)
        keypoint_hold = 1'b1;
      if (beat == group_first_beat[group] && threshold_lead[group] != 0) begin
        write_then_beat(beat, threshold_lead[group] == 1 ? threshold_late_value[group] : group_threshold(group),
                        threshold_lead[group]);
      end
      else begin
        gap = next_gap(PORT_PIXEL);
        repeat (gap)
          @(posedge clk);
        offer_beat(beat);
      end
      if (hold_at_frame_start && beat_words[beat][65] && group > 0) begin
        frame_start_holds++;
        fork
          release_hold_later();
        join_none
      end
      if (status_per_group && beat == group_first_beat[group + 1] - 1)
        check_group_status(group);
    end
    s_axis_pix_tvalid <= 1'b0;
  endtask

  function automatic void arm_case();
    next_record = 0;
    received_in_case = 0;
    flushed_in_case = 0;
    records_truncated = 0;
    frame_base = int'(model_frames);
    beats_sent = 0;
    settings_ready = -1;
    case_armed = 1'b1;
  endfunction

  task automatic send_case();
    fork
      write_settings();
      drive_pixels();
    join
  endtask

  // records still owed by the unit
  function automatic int records_owed();
    int owed;
    int last_group;
    owed = 0;
    last_group = groups_to_send < group_count ? groups_to_send : group_count;
    for (int index = 0; index < group_first_record[last_group]; index++)
      if (!record_skip[index] && !record_seen[index] && !group_truncated[record_group[index]])
        owed++;
    return owed;
  endfunction

  task automatic drain();
    longint quiet;
    longint limit;
    limit = cycle + 20000;
    quiet = 0;
    while (records_owed() > 0 || quiet < 200) begin
      @(posedge clk);
      quiet = m_axis_kp_tvalid ? 0 : quiet + 1;
      if (cycle > limit)
        fail($sformatf("case %s: %0d records still missing", case_name, records_owed()));
    end
  endtask

  // counters and status with the case done
  task automatic finish_case();
    int last_group;
    int sent_records;
    last_group = groups_to_send < group_count ? groups_to_send : group_count;
    sent_records = group_first_record[last_group] - records_truncated;
    for (int index = 0; index < group_first_record[last_group]; index++)
      if (group_truncated[record_group[index]] && !record_seen[index] && !record_skip[index])
        sent_records--;
    model_dropped += sent_records - received_in_case - flushed_in_case;
    if (sent_records - received_in_case - flushed_in_case < 0)
      fail($sformatf("case %s: %0d records received, %0d flushed, %0d sent", case_name, received_in_case, flushed_in_case, sent_records));
    model_keypoints += flushed_in_case;
    for (int group = 0; group < last_group; group++)
      model_status = model_status | {count_words[group][15:0] != 16'd0, count_words[group][31:16] != 16'd0};
    read_all_registers();
    case_armed = 1'b0;
  endtask

  task automatic run_case(string name);
    load_case(name);
    arm_case();
    send_case();
    drain();
    finish_case();
  endtask

  // latency of each record, from the transfer of the completing beat to the first tvalid of the record
  int latency_idle_max;
  int latency_queued_max;
  int latency_idle_count;

  function automatic int records_ahead(int index);
    int     ahead;
    longint accepted;
    ahead = 0;
    accepted = accept_cycle[completing_beat(index)];
    for (int earlier = index - 1; earlier >= 0; earlier--) begin
      if (record_seen[earlier] && last_beat_cycle[earlier] <= accepted)
        break;
      if (record_seen[earlier])
        ahead++;
    end
    return ahead;
  endfunction

  function automatic void measure_latency(bit check_queue_rule);
    latency_idle_max = 0;
    latency_queued_max = 0;
    latency_idle_count = 0;
    for (int index = 0; index < record_count; index++) begin
      int latency;
      int ahead;
      if (!record_seen[index])
        continue;
      latency = int'(first_valid_cycle[index] - accept_cycle[completing_beat(index)]);
      ahead = records_ahead(index);
      if (ahead == 0) begin
        latency_idle_count++;
        if (latency > latency_idle_max)
          latency_idle_max = latency;
      end
      if (latency > latency_queued_max)
        latency_queued_max = latency;
      if (check_queue_rule && latency > LATENCY_BOUND + CYCLES_PER_QUEUED_RECORD * ahead)
        fail($sformatf("case %s: record %0d (y %0d, x %0d) took %0d cycles with %0d records ahead, more than %0d",
                       case_name, index, record_y(index), record_x(index), latency, ahead,
                       LATENCY_BOUND + CYCLES_PER_QUEUED_RECORD * ahead));
    end
  endfunction

  // with tvalid held high every beat of a frame follows the previous one by 8 cycles
  task automatic check_full_rate(bit figure);
    int row_cycles;
    row_cycles = 0;
    for (int group = 0; group < group_count; group++) begin
      int per_row;
      per_row = group_width(group) / 8;
      // the second beat of a frame can follow an idle unpacker one cycle early
      if (accept_cycle[group_first_beat[group] + 1] - accept_cycle[group_first_beat[group]] > 8)
        fail($sformatf("case %s: second beat of frame entry %0d taken %0d cycles after the first", case_name, group,
                       accept_cycle[group_first_beat[group] + 1] - accept_cycle[group_first_beat[group]]));
      for (int beat = group_first_beat[group] + 2; beat < group_first_beat[group + 1]; beat++)
        if (accept_cycle[beat] - accept_cycle[beat - 1] != 8)
          fail($sformatf("case %s: beat %0d taken %0d cycles after the previous one", case_name, beat,
                         accept_cycle[beat] - accept_cycle[beat - 1]));
      if (group_width(group) == 2048)
        for (int row = 0; row < group_height(group); row++) begin
          int first;
          int span;
          first = group_first_beat[group] + row * per_row;
          span = int'(accept_cycle[first + per_row - 1] - accept_cycle[first]) + 8;
          if (span > row_cycles)
            row_cycles = span;
        end
    end
    if (figure)
      $display("FIGURE row_cycles %0d", row_cycles);
  endtask

  // runs
  task automatic test_workload();
    set_gaps(GAPS_NONE, GAPS_NONE, GAPS_NONE, GAPS_NONE);
    run_case("workload");
    check_full_rate(1'b1);
    measure_latency(1'b1);
    $display("workload: %0d records, %0d found no record waiting", received_in_case, latency_idle_count);
    $display("FIGURE keypoint_latency_cycles %0d", latency_idle_max);
    $display("FIGURE keypoint_queued_latency_cycles %0d", latency_queued_max);
  endtask

  task automatic test_keypoint_backpressure();
    set_gaps(GAPS_NONE, GAPS_RANDOM, GAPS_NONE, GAPS_NONE);
    run_case("workload");
    check_full_rate(1'b0);
  endtask

  task automatic test_gaps();
    gap_model_t first;
    gap_model_t second;
    first = seed % 2 == 1 ? GAPS_RANDOM : GAPS_BURST;
    second = seed % 2 == 1 ? GAPS_BURST : GAPS_RANDOM;
    set_gaps(first, second, first, second);
    run_case("random");
    set_gaps(second, first, second, first);
    run_case("squares");
  endtask

  task automatic test_corners();
    run_case("squares");
    run_case("weak_corner");
  endtask

  task automatic test_settings();
    settings_mid_frame = 1'b1;
    // the first frame's THRESHOLD lands 2 cycles before its tuser beat, and a wrong one 1 cycle before the second's
    threshold_lead[0] = 2;
    threshold_lead[1] = 1;
    threshold_late_value[1] = 8'd255;
    run_case("settings");
    default_options();
  endtask

  task automatic test_frames();
    hold_at_frame_start = 1'b1;
    frame_start_holds = 0;
    run_case("back_to_back");
    default_options();
    begin
      int late;
      late = 0;
      for (int index = 0; index < record_count; index++) begin
        int group;
        group = record_group[index];
        if (group + 1 < group_count && first_valid_cycle[index] > group_start_cycle[group + 1])
          late++;
      end
      $display("frames: %0d records left after the next frame had started, over %0d frame starts", late, frame_start_holds);
      if (late == 0)
        fail("no record was still waiting at a frame start");
    end
  endtask

  task automatic test_burst();
    run_case("burst");
    check_full_rate(1'b0);
    measure_latency(1'b1);
    $display("burst: %0d records, largest latency %0d, %0d with no record ahead (largest %0d)",
             received_in_case, latency_queued_max, latency_idle_count, latency_idle_max);
    if (latency_queued_max <= latency_idle_max)
      fail("burst case queued no record");
  endtask

  task automatic test_errors();
    status_per_group = 1'b1;
    run_case("errors");
    default_options();
    write_expect(REG_STATUS, 32'h0000_0003, STATUS_OK);
    read_expect(REG_STATUS, 32'd0);
    write_expect(REG_STATUS, 32'h0000_0003, STATUS_OK);
    read_expect(REG_STATUS, 32'd0);
  endtask

  // list full: first a deep list that drains in full, then hold the output until records are dropped, flush and release
  task automatic test_list_full();
    logic [31:0] level;
    logic [31:0] dropped;
    logic [31:0] flushed;
    logic [31:0] unused;
    int          shown;
    longint      flush_cycle;
    longint      limit;
    load_case("dense");
    if (record_count <= 257)
      fail($sformatf("case dense holds %0d records, too few to fill the list", record_count));
    arm_case();
    keypoint_hold = 1'b1;
    fork
      send_case();
      begin
        level = 0;
        while (level < 240) begin
          read_value(REG_LIST_LEVEL, level);
          if (beats_sent >= beat_count)
            fail($sformatf("dense: LIST_LEVEL reached only %0d", level));
        end
        keypoint_hold = 1'b0;
      end
    join
    drain();
    finish_case();
    $display("list_full: %0d records through a list of up to %0d", received_in_case, level);

    load_case("dense");
    arm_case();
    keypoint_hold = 1'b1;
    fork
      send_case();
      begin
        limit = cycle + 100000;
        level = 0;
        while (level < 256) begin
          read_value(REG_LIST_LEVEL, level);
          if (level > 256)
            fail($sformatf("LIST_LEVEL %0d", level));
          if (cycle > limit)
            fail("list never filled");
        end
        dropped = 0;
        while (dropped == 0) begin
          read_value(REG_DROPPED_COUNT, dropped);
          read_value(REG_LIST_LEVEL, level);
          if (level != 256)
            fail($sformatf("LIST_LEVEL %0d after the list filled, with the output held", level));
        end
        expect_command(OP_FLUSH, 8'hC3, 32'd0, STATUS_OK, 1'b1, 32'd256, flushed);
        flush_cycle = last_command_cycle;
        read_value(REG_DROPPED_COUNT, dropped);
        read_value(REG_LIST_LEVEL, level);
        if (level > 8)
          fail($sformatf("LIST_LEVEL %0d just after FLUSH", level));
        shown = 0;
        for (int index = 0; index < record_count; index++)
          if (first_valid_cycle[index] >= 0 && first_valid_cycle[index] <= flush_cycle + 1)
            shown++;
        $display("list_full: %0d records shown before FLUSH, %0d flushed, %0d dropped", shown, flushed, dropped);
        for (int index = shown; index < shown + int'(flushed) + int'(dropped) && index < record_count; index++)
          record_skip[index] = 1'b1;
        flushed_in_case = int'(flushed);
        keypoint_hold = 1'b0;
      end
    join
    drain();
    finish_case();
    expect_command(OP_FLUSH, 8'h00, 32'd0, STATUS_OK, 1'b1, 32'd0, unused);
  endtask

  // ROW_LENGTH set by a beat and cleared by a write at offsets around it
  task automatic status_race_sweep();
    int first_clear;
    bit result [int];
    load_case("squares");
    groups_to_send = 1;
    arm_case();
    fork
      write_settings();
    join
    while (cycle + 1 < settings_cycle[0] + 2)
      @(posedge clk);
    for (int beat = 0; beat < group_first_beat[1]; beat++) begin
      int row;
      int offset;
      row = beat / 8;
      if (beat % 8 == 3 && row >= 1) begin
        longint      start;
        longint      write_cycle;
        logic [31:0] status;
        logic [63:0] reply;
        bit          command_done;
        bit          beat_done;
        offset = row - 5;
        while (cycle - last_pixel_transfer < 12)
          @(posedge clk);
        lock_commands();
        start = cycle + 1;
        command_done = 1'b0;
        beat_done = 1'b0;
        command_tag = command_tag + 8'd1;
        while (!command_done || !beat_done) begin
          if (!command_done && cycle + 1 == start + (offset > 0 ? offset : 0)) begin
            cmd_data <= {OP_WRITE, command_tag, 8'd0, REG_STATUS, 32'd1};
            cmd_valid <= 1'b1;
          end
          if (!beat_done && cycle + 1 == start + (offset < 0 ? -offset : 0)) begin
            s_axis_pix_tdata <= beat_words[beat][63:0];
            s_axis_pix_tlast <= 1'b1;
            s_axis_pix_tuser <= beat_words[beat][65];
            s_axis_pix_tvalid <= 1'b1;
          end
          @(posedge clk);
          if (port_cmd_valid && cmd_ready) begin
            cmd_valid <= 1'b0;
            command_done = 1'b1;
            write_cycle = cycle;
          end
          if (port_s_axis_pix_tvalid && s_axis_pix_tready) begin
            s_axis_pix_tvalid <= 1'b0;
            beat_done = 1'b1;
            accept_cycle[beat] = cycle;
            beats_sent = beat + 1;
          end
          if (cycle > start + 40)
            fail("status sweep: the write or the beat was not taken");
        end
        if (write_cycle - accept_cycle[beat] != longint'(offset))
          fail($sformatf("status sweep: write in cycle %0d, beat in %0d, planned offset %0d", write_cycle, accept_cycle[beat], offset));
        wait_reply(reply);
        command_lock = 1'b0;
        if (reply[47:40] != STATUS_OK)
          fail("status sweep: STATUS write refused");
        repeat (30)
          @(posedge clk);
        read_value(REG_STATUS, status);
        result[offset] = status[0];
        if (status[31:1] != 31'd0)
          fail($sformatf("status sweep: STATUS %08h", status));
        if (status[0]) begin
          write_expect(REG_STATUS, 32'd1, STATUS_OK);
          read_expect(REG_STATUS, 32'd0);
        end
      end
      else
        offer_beat(beat);
    end

    // the bit must survive every clear up to the set and no later one
    first_clear = 99;
    foreach (result[offset])
      if (!result[offset] && offset < first_clear)
        first_clear = offset;
    foreach (result[offset])
      if (result[offset] != (offset < first_clear))
        fail($sformatf("status sweep: ROW_LENGTH after a clear at offset %0d is %0b, not monotonic", offset, result[offset]));
    if (first_clear == 99 || first_clear == -4)
      fail($sformatf("status sweep: no change of outcome between offsets -4 and 10 (first clear %0d)", first_clear));
    $display("commands: ROW_LENGTH kept by clears up to %0d cycles after its beat", first_clear - 1);

    // FRAME from a beat after the last row
    s_axis_pix_tdata <= 64'h0123_4567_89AB_CDEF;
    s_axis_pix_tlast <= 1'b0;
    s_axis_pix_tuser <= 1'b0;
    s_axis_pix_tvalid <= 1'b1;
    do
      @(posedge clk);
    while (!s_axis_pix_tready);
    s_axis_pix_tvalid <= 1'b0;
    repeat (30)
      @(posedge clk);
    read_expect(REG_STATUS, 32'd2);
    write_expect(REG_STATUS, 32'hFFFF_FFFD, STATUS_OK);
    read_expect(REG_STATUS, 32'd2);
    write_expect(REG_STATUS, 32'h0000_0002, STATUS_OK);
    read_expect(REG_STATUS, 32'd0);
    drain();
    finish_case();
    groups_to_send = MAX_GROUPS;
  endtask

  task automatic test_commands();
    logic [31:0] unused;
    logic [31:0] level;
    logic [31:0] flushed;
    longint      flush_cycle;
    longint      snapshot_cycle;
    logic [31:0] snapshot [3];
    int          shown;
    logic [31:0] bad_widths [9];
    longint      abort_cycle;
    int          kept;
    logic [31:0] bad_heights [5];
    bad_widths = '{32'd0, 32'd56, 32'd63, 32'd65, 32'd1004, 32'd2049, 32'd2056, 32'h0001_0040, 32'h8000_0800};
    bad_heights = '{32'd0, 32'd15, 32'd4096, 32'h0001_0010, 32'h8000_0100};
    set_gaps(GAPS_NONE, GAPS_NONE, GAPS_RANDOM, GAPS_BURST);

    // register map after reset
    read_all_registers();
    expect_command(OP_READ, 8'h0D, 32'd0, STATUS_BAD_ADDRESS, 1'b1, 32'd0, unused);
    expect_command(OP_READ, 8'hFF, 32'd0, STATUS_BAD_ADDRESS, 1'b1, 32'd0, unused);
    expect_command(OP_WRITE, 8'h0D, 32'd64, STATUS_BAD_ADDRESS, 1'b1, 32'd0, unused);
    expect_command(OP_WRITE, 8'h80, 32'd64, STATUS_BAD_ADDRESS, 1'b1, 32'd0, unused);
    expect_command(8'h00, REG_WIDTH, 32'd64, STATUS_BAD_OPCODE, 1'b1, 32'd0, unused);
    expect_command(8'h03, REG_WIDTH, 32'd64, STATUS_BAD_OPCODE, 1'b1, 32'd0, unused);
    expect_command(8'h13, REG_WIDTH, 32'd64, STATUS_BAD_OPCODE, 1'b1, 32'd0, unused);
    expect_command(8'h81, REG_WIDTH, 32'd64, STATUS_BAD_OPCODE, 1'b1, 32'd0, unused);
    expect_command(8'hFF, REG_STATUS, 32'd64, STATUS_BAD_OPCODE, 1'b1, 32'd0, unused);
    for (int address = 0; address <= 12; address++)
      if (address == 0 || address >= 6)
        write_expect(8'(address), 32'hFFFF_FFFF, STATUS_READ_ONLY);

    // values and ranges
    write_expect(REG_WIDTH, 32'd64, STATUS_OK);
    write_expect(REG_WIDTH, 32'd1000, STATUS_OK);
    foreach (bad_widths[i])
      write_expect(REG_WIDTH, bad_widths[i], STATUS_BAD_VALUE);
    write_expect(REG_WIDTH, 32'd2048, STATUS_OK);
    write_expect(REG_HEIGHT, 32'd16, STATUS_OK);
    write_expect(REG_HEIGHT, 32'd4095, STATUS_OK);
    write_expect(REG_HEIGHT, 32'd100, STATUS_OK);
    foreach (bad_heights[i])
      write_expect(REG_HEIGHT, bad_heights[i], STATUS_BAD_VALUE);
    write_expect(REG_THRESHOLD, 32'h0000_1234, STATUS_OK);
    write_expect(REG_HARRIS_K, 32'hFFFF_FF80, STATUS_OK);
    write_expect(REG_STATUS, 32'hFFFF_FFFF, STATUS_OK);
    read_all_registers();

    // operations with nothing to act on
    expect_command(OP_FLUSH, 8'hA5, 32'hFFFF_FFFF, STATUS_OK, 1'b1, 32'd0, unused);
    expect_command(OP_SNAPSHOT, 8'h5A, 32'd0, STATUS_OK, 1'b1, 32'd0, unused);
    expect_command(OP_ABORT, 8'hFF, 32'd7, STATUS_OK, 1'b1, 32'd0, unused);
    read_all_registers();

    // FLUSH while a record is being sent, in mid-frame
    load_case("random");
    arm_case();
    keypoint_hold_after_beat = 1'b1;
    fork
      send_case();
      begin
        level = 0;
        while (level < 4) begin
          read_value(REG_LIST_LEVEL, level);
          if (beats_sent >= group_first_beat[1])
            fail("random case: fewer than 4 records waiting in its first frame");
        end
        expect_command(OP_FLUSH, 8'h3C, 32'd0, STATUS_OK, 1'b0, 32'd0, flushed);
        flush_cycle = last_command_cycle;
        if (flushed < level || flushed > 256)
          fail($sformatf("FLUSH discarded %0d records, LIST_LEVEL was %0d", flushed, level));
        shown = 0;
        for (int index = 0; index < record_count; index++)
          if (first_valid_cycle[index] >= 0 && first_valid_cycle[index] <= flush_cycle + 1)
            shown++;
        if (shown != 1 || record_seen[0])
          fail($sformatf("%0d records shown before FLUSH, the first complete %0b", shown, record_seen[0]));
        for (int index = shown; index < shown + int'(flushed); index++)
          record_skip[index] = 1'b1;
        flushed_in_case = int'(flushed);
        keypoint_hold_after_beat = 1'b0;
        keypoint_hold = 1'b0;
      end
    join
    drain();
    finish_case();
    $display("commands: FLUSH discarded %0d records while record 0 was being sent", flushed);

    // SNAPSHOT holds its values while the counters move on
    expect_command(OP_SNAPSHOT, 8'h00, 32'd0, STATUS_OK, 1'b1, 32'd0, unused);
    model_snapshot[0] = 32'(model_keypoints);
    model_snapshot[1] = 32'(model_dropped);
    model_snapshot[2] = 32'(model_frames);
    read_all_registers();
    load_case("squares");
    arm_case();
    fork
      send_case();
      begin
        while (beats_sent < group_first_beat[1] + group_beats(1) / 2)
          @(posedge clk);
        read_expect(REG_SNAP_KEYPOINT_COUNT, model_snapshot[0]);
        expect_command(OP_SNAPSHOT, 8'h00, 32'd0, STATUS_OK, 1'b1, 32'd0, unused);
        snapshot_cycle = last_command_cycle;
        read_value(REG_SNAP_KEYPOINT_COUNT, snapshot[0]);
        read_value(REG_SNAP_DROPPED_COUNT, snapshot[1]);
        read_value(REG_SNAP_FRAME_COUNT, snapshot[2]);
      end
    join
    drain();
    begin
      longint low;
      longint high;
      low = model_snapshot[0];
      high = model_snapshot[0];
      for (int index = 0; index < record_count; index++) begin
        if (first_valid_cycle[index] >= 0 && first_valid_cycle[index] <= snapshot_cycle)
          low++;
        if (accept_cycle[completing_beat(index)] <= snapshot_cycle + 1)
          high++;
      end
      if (snapshot[0] < low || snapshot[0] > high)
        fail($sformatf("SNAP_KEYPOINT_COUNT %0d outside %0d to %0d", snapshot[0], low, high));
      if (snapshot[1] != model_snapshot[1] || snapshot[2] != 32'(model_frames))
        fail($sformatf("SNAP_DROPPED_COUNT %0d, SNAP_FRAME_COUNT %0d", snapshot[1], snapshot[2]));
      model_snapshot = snapshot;
    end
    finish_case();

    // ABORT in mid-frame: the frame gives a leading part of its records
    load_case("random");
    group_truncated[0] = 1'b1;
    arm_case();
    fork
      send_case();
      begin
        while (beats_sent <= completing_beat(group_first_record[1] / 2) + 2)
          @(posedge clk);
        expect_command(OP_ABORT, 8'h12, 32'd0, STATUS_OK, 1'b1, 32'd0, unused);
        abort_cycle = last_command_cycle;
      end
    join
    drain();
    // pixel l of a beat taken in cycle T moves in cycle T + 2 + l, and the ABORT acts at the end of the cycle after
    // its transfer. A pixel moving in that last cycle may go either way.
    kept = 0;
    for (int index = 0; index < group_first_record[1]; index++) begin
      longint moved;
      moved = accept_cycle[completing_beat(index)];
      if (moved >= 0)
        moved += 2 + (record_x(index) + 7) % 8;
      if (moved >= 0 && moved <= abort_cycle && !record_seen[index])
        fail($sformatf("ABORT in cycle %0d lost record %0d, whose last pixel moved in cycle %0d", abort_cycle, index, moved));
      if ((moved < 0 || moved > abort_cycle + 1) && record_seen[index])
        fail($sformatf("ABORT in cycle %0d kept record %0d, whose last pixel moved in cycle %0d", abort_cycle, index, moved));
      if (record_seen[index])
        kept++;
    end
    finish_case();
    $display("commands: ABORT kept %0d of the first frame's %0d records", kept, group_first_record[1]);

    status_race_sweep();
  endtask

  // reset: minimum length from power-up and in mid-traffic, with transfers offered around it
  task automatic offer_command(logic [7:0] tag, logic [7:0] address);
    cmd_data <= {OP_READ, tag, 8'd0, address, 32'd0};
    cmd_valid <= 1'b1;
  endtask

  task automatic present_beat(int beat);
    s_axis_pix_tdata <= beat_words[beat][63:0];
    s_axis_pix_tlast <= beat_words[beat][64];
    s_axis_pix_tuser <= beat_words[beat][65];
    s_axis_pix_tvalid <= 1'b1;
  endtask

  // called at the edge after which the unit's reset ends, with a command and a beat on offer
  task automatic expect_taken_after_reset(string what, longint taken_at);
    logic [63:0] reply;
    bit          beat_taken;
    bit          command_taken;
    beat_taken = 1'b0;
    command_taken = 1'b0;
    while (!beat_taken || !command_taken) begin
      @(posedge clk);
      if (port_s_axis_pix_tvalid && s_axis_pix_tready) begin
        s_axis_pix_tvalid <= 1'b0;
        beat_taken = 1'b1;
        if (cycle != taken_at)
          fail($sformatf("%s: beat taken %0d cycles after the reset ended", what, cycle - taken_at + 1));
      end
      if (port_cmd_valid && cmd_ready) begin
        cmd_valid <= 1'b0;
        command_taken = 1'b1;
        if (cycle != taken_at)
          fail($sformatf("%s: command taken %0d cycles after the reset ended", what, cycle - taken_at + 1));
      end
      if (cycle > taken_at + 10)
        fail($sformatf("%s: offered command or beat not taken", what));
    end
    wait_reply(reply);
    if (reply[47:40] != STATUS_OK || reply[31:0] != ID_VALUE)
      fail($sformatf("%s: reply %016h to READ ID", what, reply));
  endtask

  task automatic test_reset();
    logic [63:0] reply;
    longint      edge_zero;
    int          beat;
    int          keypoint_beats;

    // power-up at the minimum length: rst_n was low at edges 0 and 1, and the offers start in cycle 1
    edge_zero = cycle - 1;
    offer_command(8'hE0, REG_ID);
    s_axis_pix_tdata <= 64'hFFFF_0000_FFFF_0000;
    s_axis_pix_tlast <= 1'b1;
    s_axis_pix_tuser <= 1'b0;
    s_axis_pix_tvalid <= 1'b1;
    expect_taken_after_reset("power-up", edge_zero + 4);
    repeat (20)
      @(posedge clk);
    read_all_registers();

    // mid-traffic: every port busy, reset just after the first beat of a record
    load_case("random");
    groups_to_send = 1;
    arm_case();
    write_settings();
    while (cycle + 1 < settings_cycle[0] + 2)
      @(posedge clk);
    beat = 0;
    keypoint_beats = 0;
    offer_command(8'hE1, REG_ID);
    present_beat(0);
    forever begin
      @(posedge clk);
      if (reply_queue.size() > 0) begin
        reply = reply_queue.pop_front();
        if (reply[47:40] != STATUS_OK || reply[31:0] != ID_VALUE)
          fail($sformatf("reply %016h to READ ID", reply));
      end
      if (port_s_axis_pix_tvalid && s_axis_pix_tready) begin
        accept_cycle[beat] = cycle;
        count_beat_effects(beat);
        beat++;
        if (beat >= group_first_beat[1])
          fail("random: too few records in its first frame for the reset");
        present_beat(beat);
      end
      if (m_axis_kp_tvalid && port_m_axis_kp_tready) begin
        keypoint_beats++;
        if (keypoint_beats > 9 && keypoint_beats % 3 == 1)
          break;
      end
    end
    // beat 1 of the record goes in cycle 0 and beat 2 never; the offers stay up throughout
    edge_zero = cycle + 1;
    rst_n <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    clear_after_reset();
    reply_queue.delete();
    $display("reset: asserted after %0d beats and %0d records, with beat %0d and a command on offer", beat, received_in_case, beat);
    expect_taken_after_reset("mid-traffic", edge_zero + 4);
    repeat (40)
      @(posedge clk);
    read_all_registers();
    groups_to_send = MAX_GROUPS;
    run_case("random");

    // a reply and a record held at the reset are withdrawn and never sent
    load_case("squares");
    groups_to_send = 1;
    arm_case();
    keypoint_hold = 1'b1;
    write_settings();
    beat = 0;
    while (!m_axis_kp_tvalid) begin
      if (beat >= group_first_beat[1])
        fail("squares: no record in its first frame");
      offer_beat(beat);
      beat++;
    end
    reply_hold = 1'b1;
    lock_commands();
    offer_command(8'hE2, REG_ID);
    do
      @(posedge clk);
    while (!cmd_ready);
    cmd_valid <= 1'b0;
    while (!rsp_valid)
      @(posedge clk);
    repeat (3)
      @(posedge clk);
    apply_reset(2);
    keypoint_hold = 1'b0;
    reply_hold = 1'b0;
    repeat (100)
      @(posedge clk);
    read_all_registers();
    groups_to_send = MAX_GROUPS;
    run_case("squares");
  endtask

  // start-up
  initial begin
    failed = 1'b0;
    rst_n = 1'b0;
    reset_samples = 2'b00;
    s_axis_pix_tdata = 64'd0;
    s_axis_pix_tvalid = 1'b0;
    s_axis_pix_tlast = 1'b0;
    s_axis_pix_tuser = 1'b0;
    cmd_data = 64'd0;
    cmd_valid = 1'b0;
    rsp_ready = 1'b1;
    m_axis_kp_tready = 1'b1;
    keypoint_hold = 1'b0;
    keypoint_hold_after_beat = 1'b0;
    reply_hold = 1'b0;
    keypoint_ready_wait = 0;
    reply_ready_wait = 0;
    command_tag = 8'd0;
    last_command_cycle = 0;
    frame_start_holds = 0;
    default_options();
    clear_after_reset();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int port = 0; port < 4; port++)
      random_state[port] = 32'h9E37_79B9 * (32'(seed) + 1) + 32'h85EB_CA6B * (32'(port) + 1);
    set_gaps(GAPS_NONE, GAPS_NONE, GAPS_NONE, GAPS_NONE);

    // outputs are judged from cycle 1, the first in which the reset acts
    @(posedge clk);
    @(posedge clk);
    if (test_name == "reset") begin
      // the shortest reset: rst_n sampled low at edges 0 and 1 only
      rst_n <= 1'b1;
      clear_after_reset();
    end
    else begin
      repeat (6)
        @(posedge clk);
      rst_n <= 1'b1;
      @(posedge clk);
      @(posedge clk);
      clear_after_reset();
      @(posedge clk);
      if (!s_axis_pix_tready || !cmd_ready)
        fail($sformatf("first cycle after reset: tready %0b cmd_ready %0b", s_axis_pix_tready, cmd_ready));
    end

    case (test_name)
      "workload":        test_workload();
      "kp_backpressure": test_keypoint_backpressure();
      "gaps":            test_gaps();
      "commands":        test_commands();
      "list_full":       test_list_full();
      "errors":          test_errors();
      "reset":           test_reset();
      "corners":         test_corners();
      "settings":        test_settings();
      "frames":          test_frames();
      "burst":           test_burst();
      default:           fail({"unknown test ", test_name});
    endcase

    repeat (20)
      @(posedge clk);
    $display("%s: %0d cycles", test_name, cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
