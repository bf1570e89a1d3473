--- a/tb/README.rst
+++ b/tb/README.rst
@@ -42,7 +42,8 @@
        ``tvalid`` and the last transfer of every record
    * - register model
      - pending settings, ``STATUS``, counters and snapshots as the bench expects
-       them; after each case every register is read and compared
+       them; after each case every register is read and compared.
+       ``OVERFLOW`` is expected after any case in which a record was dropped
    * - watchdog
      - ends a run with ``BENCH FAIL`` after 200,000 cycles
        (``+cycle_limit=N`` changes it)
@@ -138,13 +139,14 @@
        write-one-to-clear sweep (below) and ``FRAME`` from a beat after a
        frame's last row
    * - ``+test=list_full``
-     - dense, twice
+     - dense, twice, then overflow
      - first ``m_axis_kp_tready`` low until ``LIST_LEVEL`` reads 240 or more,
        then high, and every record must arrive, so every list address is
        written and read. Then ``m_axis_kp_tready`` low until ``LIST_LEVEL``
        reads 256 and ``DROPPED_COUNT`` is nonzero, ``FLUSH`` (reply 256) and
        release. The records received must be the expected list without the
-       flushed run and the dropped ones (below)
+       flushed run and the dropped ones (below). Then the overflow sequence
+       (below)
    * - ``+test=errors``
      - errors
      - ``STATUS`` after each frame entry against the errors of ``counts.hex``
@@ -158,9 +160,13 @@
        beat 0 of a record. A reset while a reply and a record are held. After
        each, the registers hold their reset values and a full case runs
    * - ``+test=corners``
-     - squares, weak_corner
+     - squares, weak_corner, ties
      - the square corners (review R1) and corners at rows and columns 7 and at
-       ``W``-8 and ``H``-8 (review R4); weak corners at the threshold
+       ``W``-8 and ``H``-8 (review R4); weak corners at the threshold; equal
+       scores at each of the eight neighbour positions, in runs along a row
+       and a column, in a bent run, in a 2 x 2 block, beside a higher score and
+       at every edge of the keypoint range, where only the earlier position
+       may be kept
    * - ``+test=settings``
      - settings
      - the second frame's ``THRESHOLD`` and ``HARRIS_K`` written halfway
@@ -220,6 +226,22 @@
   and none whose last pixel moved later. The first frame must give a leading
   part of its list, and the frames after it their full lists.
 
+Overflow sequence
+  With ``m_axis_kp_tready`` held low from the start of the overflow case,
+  the first 257 records fill the output register and the list. ``LIST_LEVEL``
+  must read 256 and ``STATUS`` 0. One more record is dropped, and
+  ``DROPPED_COUNT`` must count it and ``STATUS`` read 4, twice. Two more drops
+  and a write of ``0xFFFFFFFB`` must leave it at 4, and a write of 4 must clear
+  it. Each of 13 later records is then completed by a beat of its own, taken
+  in cycle T, with a ``READ`` of ``DROPPED_COUNT`` taken in cycle T + 8 to
+  T + 20. The reply must carry the old count up to some offset and the new
+  count after it, which gives the offset (14 on the RTL) at which a command
+  acts at the counting edge. Each of 13 further records is placed the same way
+  with a ``WRITE`` of 4 to ``STATUS``, and ``STATUS`` must then read 4 for
+  every offset up to and including that one and 0 after it. The rest of the
+  frame is dropped, ``FLUSH`` must reply 256 and leave ``STATUS`` at 4, record
+  0 must arrive on release, and a reset of 2 edges must clear every register.
+
 Status sweep
   On fifteen beats of a squares frame ``tlast`` is set where the row does not
   end, and a write of 1 to ``STATUS`` is placed from 4 cycles before to 10
@@ -244,28 +266,28 @@
      - seconds
    * - ``+test=workload``
      - 33,059
-     - 0.16
+     - 0.18
    * - ``+test=gaps +seed=1``
-     - 14,951
-     - 0.08
+     - 16,474
+     - 0.12
    * - ``+test=gaps +seed=2``
-     - 15,668
-     - 0.07
+     - 17,288
+     - 0.11
    * - ``+test=commands``
-     - 28,532
-     - 0.17
+     - 31,604
+     - 0.21
    * - ``+test=list_full``
-     - 21,036
-     - 0.11
+     - 35,510
+     - 0.23
    * - ``+test=errors``
      - 5,046
-     - 0.03
+     - 0.04
    * - ``+test=reset``
-     - 18,067
-     - 0.10
+     - 19,603
+     - 0.13
    * - ``+test=corners``
-     - 7,737
-     - 0.05
+     - 11,087
+     - 0.07
    * - ``+test=settings``
      - 6,443
      - 0.04
@@ -276,15 +298,15 @@
      - 2,339
      - 0.02
    * - ``+test=kp_backpressure``
-     - 33,060
-     - 0.18
+     - 33,059
+     - 0.21
    * - total
-     - 191,365
-     - 1.05
+     - 216,939
+     - 1.41
 
-The RTL simulates at about 220,000 cycles a second. The workload gives
-``row_cycles`` 2048, ``keypoint_latency_cycles`` 15 and
-``keypoint_queued_latency_cycles`` 16. The bench builds in about 90 seconds.
+These figures are for stepping B, whose cases hold more records. The workload
+gives ``row_cycles`` 2048, ``keypoint_latency_cycles`` 15 and
+``keypoint_queued_latency_cycles`` 16, as in stepping A.
 
 Mutants
 -------
@@ -316,3 +338,42 @@
 
 Mutant 31 (``SATURATED`` read from the neighbouring slot) survived until the
 ``random`` case gained a frame with keypoints beside a clipping neighbour.
+
+On stepping B's sources the function group draws the same mutants as on
+stepping A, sets 13 (a clock gate's test pin) and 18 (the row of a centre that
+wraps to the end of the row above, which never forms a record) aside, and the
+bench catches 29 of 30 and 19 of 20. Mutants 16 and 109 survive for the reasons
+above. No drawn mutant lies in the logic that stepping B adds, so that logic
+was also changed by hand, one fault at a time, and every fault fails its run:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 50 18 32
+
+   * - fault
+     - run
+     - first failure
+   * - ``u_compare_south`` strict
+     - ``+test=corners``
+     - weak_corner record 0 differs
+   * - ``u_compare_west`` greater-or-equal
+     - ``+test=corners``
+     - weak_corner record 12 differs
+   * - ``overflow_flag`` without reset
+     - ``+test=list_full``
+     - ``STATUS`` 4 after the reset
+   * - ``overflow_flag`` set by ``keypoint_stored``
+     - ``+test=list_full``
+     - ``STATUS`` 4 with no drop
+   * - ``overflow_flag`` cleared by bit 1
+     - ``+test=list_full``
+     - ``STATUS`` 0 after a write of ``0xFFFFFFFB``
+   * - ``overflow_flag`` not sticky
+     - ``+test=list_full``
+     - ``STATUS`` 0 after the dropped records of dense
+   * - ``overflow_flag`` cleared by any ``STATUS`` write
+     - ``+test=list_full``
+     - ``STATUS`` 0 after a write of ``0xFFFFFFFB``
+   * - a clear wins over a drop in the same cycle
+     - ``+test=list_full``
+     - ``STATUS`` 0 after a clear at offset 14
--- a/tb/vfe_tb.sv
+++ b/tb/vfe_tb.sv
@@ -247,7 +247,7 @@
   logic [31:0] pending_height;
   logic [31:0] pending_threshold;
   logic [31:0] pending_harris_k;
-  logic [1:0]  model_status;
+  logic [2:0]  model_status;
   longint      model_keypoints;
   longint      model_dropped;
   longint      model_frames;
@@ -258,7 +258,7 @@
     pending_height = 4095;
     pending_threshold = 20;
     pending_harris_k = 10;
-    model_status = 2'b00;
+    model_status = 3'b000;
     model_keypoints = 0;
     model_dropped = 0;
     model_frames = 0;
@@ -532,7 +532,7 @@
         REG_HEIGHT:    pending_height = data;
         REG_THRESHOLD: pending_threshold = {24'd0, data[7:0]};
         REG_HARRIS_K:  pending_harris_k = {24'd0, data[7:0]};
-        REG_STATUS:    model_status = model_status & ~data[1:0];
+        REG_STATUS:    model_status = model_status & ~data[2:0];
         default: ;
       endcase
   endtask
@@ -544,7 +544,7 @@
       REG_HEIGHT:              return pending_height;
       REG_THRESHOLD:           return pending_threshold;
       REG_HARRIS_K:            return pending_harris_k;
-      REG_STATUS:              return {30'd0, model_status};
+      REG_STATUS:              return {29'd0, model_status};
       REG_KEYPOINT_COUNT:      return 32'(model_keypoints);
       REG_DROPPED_COUNT:       return 32'(model_dropped);
       REG_FRAME_COUNT:         return 32'(model_frames);
@@ -759,7 +759,7 @@
     while (cycle - last_pixel_transfer < 30)
       @(posedge clk);
     read_value(REG_STATUS, status);
-    if (status != {30'd0, frame_errors > 0, row_errors > 0})
+    if (status != {29'd0, model_status[2], frame_errors > 0, row_errors > 0})
       fail($sformatf("case %s: STATUS %08h after frame entry %0d, expected ROW_LENGTH %0b FRAME %0b", case_name, status,
                      group, row_errors > 0, frame_errors > 0));
   endtask
@@ -862,9 +862,11 @@
     model_dropped += sent_records - received_in_case - flushed_in_case;
     if (sent_records - received_in_case - flushed_in_case < 0)
       fail($sformatf("case %s: %0d records received, %0d flushed, %0d sent", case_name, received_in_case, flushed_in_case, sent_records));
+    if (sent_records - received_in_case - flushed_in_case > 0)
+      model_status[2] = 1'b1;
     model_keypoints += flushed_in_case;
     for (int group = 0; group < last_group; group++)
-      model_status = model_status | {count_words[group][15:0] != 16'd0, count_words[group][31:16] != 16'd0};
+      model_status = model_status | {1'b0, count_words[group][15:0] != 16'd0, count_words[group][31:16] != 16'd0};
     read_all_registers();
     case_armed = 1'b0;
   endtask
@@ -981,6 +983,7 @@
   task automatic test_corners();
     run_case("squares");
     run_case("weak_corner");
+    run_case("ties");
   endtask
 
   task automatic test_settings();
@@ -1174,7 +1177,7 @@
           @(posedge clk);
         read_value(REG_STATUS, status);
         result[offset] = status[0];
-        if (status[31:1] != 31'd0)
+        if (status[31:1] != {29'd0, model_status[2], 1'b0})
           fail($sformatf("status sweep: STATUS %08h", status));
         if (status[0]) begin
           write_expect(REG_STATUS, 32'd1, STATUS_OK);
@@ -1208,7 +1211,7 @@
     s_axis_pix_tvalid <= 1'b0;
     repeat (30)
       @(posedge clk);
-    read_expect(REG_STATUS, 32'd2);
+    read_expect(REG_STATUS, {29'd0, model_status[2], 2'b10});
     write_expect(REG_STATUS, 32'hFFFF_FFFD, STATUS_OK);
     read_expect(REG_STATUS, 32'd2);
     write_expect(REG_STATUS, 32'h0000_0002, STATUS_OK);
@@ -1218,6 +1221,172 @@
     groups_to_send = MAX_GROUPS;
   endtask
 
+  // overflow flag against drops, clears and reset
+  localparam int FILL_RECORDS = LIST_SIZE + 1;
+  localparam int SWEEP_FIRST = 8;
+  localparam int SWEEP_LAST = 20;
+
+  // beats up to and including this one, then the pipeline empties
+  task automatic send_through(int beat);
+    while (beats_sent <= beat)
+      offer_beat(beats_sent);
+    repeat (30)
+      @(posedge clk);
+  endtask
+
+  // the beat that completes a record is taken in cycle T and a command in cycle T + offset
+  task automatic timed_drop(int index, int offset, logic [7:0] opcode, logic [7:0] address, logic [31:0] data,
+                            output logic [63:0] reply);
+    int     beat;
+    longint start;
+    longint command_cycle;
+    bit     command_done;
+    bit     beat_done;
+    beat = completing_beat(index);
+    send_through(beat - 1);
+    lock_commands();
+    start = cycle + 1;
+    command_done = 1'b0;
+    beat_done = 1'b0;
+    command_tag = command_tag + 8'd1;
+    present_beat(beat);
+    while (!command_done || !beat_done) begin
+      if (!command_done && cycle + 1 == start + offset) begin
+        cmd_data <= {opcode, command_tag, 8'd0, address, data};
+        cmd_valid <= 1'b1;
+      end
+      @(posedge clk);
+      if (port_cmd_valid && cmd_ready) begin
+        cmd_valid <= 1'b0;
+        command_done = 1'b1;
+        command_cycle = cycle;
+      end
+      if (port_s_axis_pix_tvalid && s_axis_pix_tready) begin
+        s_axis_pix_tvalid <= 1'b0;
+        beat_done = 1'b1;
+        accept_cycle[beat] = cycle;
+        beats_sent = beat + 1;
+        count_beat_effects(beat);
+      end
+      if (cycle > start + offset + 40)
+        fail("overflow: the beat or the command was not taken");
+    end
+    if (command_cycle - accept_cycle[beat] != longint'(offset))
+      fail($sformatf("overflow: command in cycle %0d, beat in %0d, planned offset %0d", command_cycle, accept_cycle[beat], offset));
+    wait_reply(reply);
+    command_lock = 1'b0;
+    if (reply[47:40] != STATUS_OK)
+      fail($sformatf("overflow: reply %016h", reply));
+    repeat (30)
+      @(posedge clk);
+  endtask
+
+  task automatic test_overflow();
+    logic [63:0] reply;
+    logic [31:0] flushed;
+    logic [31:0] status;
+    logic [31:0] count_before;
+    longint      dropped_before;
+    int          index;
+    int          lane;
+    int          last_old;
+    bit          old_count [int];
+
+    write_expect(REG_STATUS, 32'd7, STATUS_OK);
+    read_expect(REG_STATUS, 32'd0);
+    load_case("overflow");
+    if (record_count < FILL_RECORDS + 3 + 2 * (SWEEP_LAST - SWEEP_FIRST + 1))
+      fail($sformatf("case overflow holds %0d records, too few", record_count));
+    arm_case();
+    keypoint_hold = 1'b1;
+    write_settings();
+    while (cycle + 1 < settings_cycle[0] + 2)
+      @(posedge clk);
+    dropped_before = model_dropped;
+
+    // output register and list full, nothing dropped
+    send_through(completing_beat(LIST_SIZE));
+    read_expect(REG_LIST_LEVEL, LIST_SIZE);
+    read_expect(REG_DROPPED_COUNT, 32'(dropped_before));
+    read_expect(REG_STATUS, 32'd0);
+
+    // one drop sets it, and reads leave it set
+    send_through(completing_beat(FILL_RECORDS));
+    model_status[2] = 1'b1;
+    read_expect(REG_DROPPED_COUNT, 32'(dropped_before + 1));
+    read_expect(REG_STATUS, 32'd4);
+    read_expect(REG_STATUS, 32'd4);
+
+    // held over further drops and over writes of the other bits
+    send_through(completing_beat(FILL_RECORDS + 2));
+    read_expect(REG_DROPPED_COUNT, 32'(dropped_before + 3));
+    read_expect(REG_STATUS, 32'd4);
+    write_expect(REG_STATUS, 32'hFFFF_FFFB, STATUS_OK);
+    read_expect(REG_STATUS, 32'd4);
+
+    // cleared by a write of 1, with the list still full
+    write_expect(REG_STATUS, 32'd4, STATUS_OK);
+    read_expect(REG_STATUS, 32'd0);
+    read_expect(REG_LIST_LEVEL, LIST_SIZE);
+
+    // reads of DROPPED_COUNT around a drop find the edge at which it counts
+    index = FILL_RECORDS + 3;
+    lane = (record_x(index) + 7) % 8;
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      if ((record_x(index) + 7) % 8 != lane)
+        fail($sformatf("case overflow: record %0d completes in lane %0d, not %0d", index, (record_x(index) + 7) % 8, lane));
+      count_before = 32'(dropped_before + index - FILL_RECORDS);
+      timed_drop(index, offset, OP_READ, REG_DROPPED_COUNT, 32'd0, reply);
+      if (reply[31:0] != count_before && reply[31:0] != count_before + 32'd1)
+        fail($sformatf("overflow: DROPPED_COUNT %0d around drop %0d", reply[31:0], count_before + 32'd1));
+      old_count[offset] = reply[31:0] == count_before;
+      index++;
+    end
+    last_old = SWEEP_FIRST - 1;
+    foreach (old_count[offset])
+      if (old_count[offset])
+        last_old = offset;
+    foreach (old_count[offset])
+      if (old_count[offset] != (offset <= last_old))
+        fail($sformatf("overflow: a read %0d cycles after the beat gives the %s count", offset, old_count[offset] ? "old" : "new"));
+    if (last_old < SWEEP_FIRST || last_old >= SWEEP_LAST)
+      fail($sformatf("overflow: no change of DROPPED_COUNT between offsets %0d and %0d", SWEEP_FIRST, SWEEP_LAST));
+
+    // a clear in each cycle around a drop, which must lose where the two meet
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      if ((record_x(index) + 7) % 8 != lane)
+        fail($sformatf("case overflow: record %0d completes in lane %0d, not %0d", index, (record_x(index) + 7) % 8, lane));
+      timed_drop(index, offset, OP_WRITE, REG_STATUS, 32'd4, reply);
+      index++;
+      read_value(REG_STATUS, status);
+      if (status != {29'd0, offset <= last_old, 2'b00})
+        fail($sformatf("overflow: STATUS %08h after a clear taken %0d cycles after the beat, with the drop counted at %0d",
+                       status, offset, last_old));
+      model_status[2] = status[2];
+    end
+    $display("list_full: a drop counts with a command taken %0d cycles after its beat, and a clear taken then leaves OVERFLOW set",
+             last_old);
+
+    // the rest of the frame drops too; FLUSH empties the list and leaves the bit set
+    send_through(beat_count - 1);
+    model_status[2] = 1'b1;
+    read_expect(REG_DROPPED_COUNT, 32'(dropped_before + record_count - FILL_RECORDS));
+    read_expect(REG_STATUS, 32'd4);
+    expect_command(OP_FLUSH, 8'hF0, 32'd0, STATUS_OK, 1'b1, LIST_SIZE, flushed);
+    read_expect(REG_STATUS, 32'd4);
+    for (int i = 1; i < record_count; i++)
+      record_skip[i] = 1'b1;
+    flushed_in_case = LIST_SIZE;
+    keypoint_hold = 1'b0;
+    drain();
+    finish_case();
+
+    // cleared by reset
+    apply_reset(2);
+    read_all_registers();
+    $display("list_full: %0d records dropped in case overflow", record_count - FILL_RECORDS);
+  endtask
+
   task automatic test_commands();
     logic [31:0] unused;
     logic [31:0] level;
@@ -1581,7 +1750,10 @@
       "kp_backpressure": test_keypoint_backpressure();
       "gaps":            test_gaps();
       "commands":        test_commands();
-      "list_full":       test_list_full();
+      "list_full": begin
+        test_list_full();
+        test_overflow();
+      end
       "errors":          test_errors();
       "reset":           test_reset();
       "corners":         test_corners();
--- a/tb/vfe_tb_pkg.sv
+++ b/tb/vfe_tb_pkg.sv
@@ -48,6 +48,8 @@
   localparam int MAX_BEATS   = 32768;
   localparam int MAX_RECORDS = 8192;
 
+  localparam int LIST_SIZE = 256;
+
   localparam int LATENCY_BOUND = 20;
   localparam int CYCLES_PER_QUEUED_RECORD = 3;
 
