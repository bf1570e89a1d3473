module vfe_keypoint_list (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         record_valid,
  input  logic [63:0]  record_info,
  input  logic [255:0] record_descriptor,
  input  logic         flush_request,
  output logic         keypoint_stored,
  output logic         keypoint_dropped,
  output logic [8:0]   list_level,
  input  logic         output_idle,
  output logic         list_record_valid,
  output logic [63:0]  list_record_info,
  output logic [255:0] list_record_descriptor,
  input  logic         list_record_take
);

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] level;
  logic       head_valid;
  logic       read_pending;

  // arrival
  logic list_empty;
  logic list_full;
  logic bypass;
  logic store;
  logic drop;

  // a flush in the arrival cycle empties the list first
  assign list_empty = (level == 9'd0) | flush_request;
  assign list_full = level[8] & ~flush_request;
  assign bypass = record_valid & list_empty & output_idle;
  assign store = record_valid & ~bypass & ~list_full;
  assign drop = record_valid & list_full;

  // head of the list
  logic head_present;
  logic head_taken;
  logic read_issue;

  assign head_present = (head_valid | read_pending) & ~flush_request;
  assign head_taken = list_record_take & head_present;

  // the write has the port, so a read waits for the next cycle
  assign read_issue = ~head_valid & ~read_pending & (level != 9'd0) & ~store & ~flush_request;

  // list memories
  logic         memory_enable;
  logic [7:0]   memory_address;
  logic [63:0]  memory_info;
  logic [255:0] memory_descriptor;

  assign memory_enable = store | read_issue;
  assign memory_address = store ? write_pointer : read_pointer;

  vfe_sram_256x256 u_descriptor_memory (
    .clk          (clk),
    .enable       (memory_enable),
    .write_enable (store),
    .address      (memory_address),
    .write_data   (record_descriptor),
    .read_data    (memory_descriptor)
  );

  vfe_sram_256x64 u_info_memory (
    .clk          (clk),
    .enable       (memory_enable),
    .write_enable (store),
    .address      (memory_address),
    .write_data   (record_info),
    .read_data    (memory_info)
  );

  // presentation register
  logic         head_load;
  logic         head_clock;
  logic [63:0]  head_info;
  logic [255:0] head_descriptor;

  assign head_load = (store & list_empty) | read_pending;

  vfe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clock (head_clock)
  );

  // a record stored into an empty list also goes straight into the head register
  always_ff @(posedge head_clock) begin
    head_info <= list_empty ? record_info : memory_info;
    head_descriptor <= list_empty ? record_descriptor : memory_descriptor;
  end

  // to the output: a bypassed record, the head register, or the memory read data of this cycle
  logic [63:0]  stored_info;
  logic [255:0] stored_descriptor;

  assign stored_info = head_valid ? head_info : memory_info;
  assign stored_descriptor = head_valid ? head_descriptor : memory_descriptor;
  assign list_record_valid = bypass | head_present;
  assign list_record_info = head_present ? stored_info : record_info;
  assign list_record_descriptor = head_present ? stored_descriptor : record_descriptor;

  // pointers and level
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      head_valid <= 1'b0;
      read_pending <= 1'b0;
      keypoint_stored <= 1'b0;
      keypoint_dropped <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {7'd0, store};
      read_pointer <= flush_request ? write_pointer : read_pointer + {7'd0, head_taken};
      level <= flush_request ? {8'd0, store} : level + {8'd0, store} - {8'd0, head_taken};
      head_valid <= (store & list_empty) | (head_present & ~list_record_take);
      read_pending <= read_issue;
      keypoint_stored <= bypass | store;
      keypoint_dropped <= drop;
    end
  end

  assign list_level = level;

endmodule
