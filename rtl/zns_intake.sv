// Command intake with the skid register, command checks, read staging and the write wait buffer.
module zns_intake
  import zns_pkg::*;
#(
  parameter int WINDOW_DEPTH = 64,
  parameter int KEY_COPIES = 4,
  localparam int SLOT_BITS = $clog2(WINDOW_DEPTH),
  localparam int SEQ_BITS = SLOT_BITS + 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // HOST COMMAND PORT
  input  logic                          cmd_valid,
  output logic                          cmd_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                  cmd_data,     // bits 127:65 are the target's own
  /* verilator lint_on UNUSEDSIGNAL */

  // CONFIGURATION AND CONTROL
  input  logic                          cfg_enable,
  input  logic [16*32-1:0]              cfg_vol_lines,
  input  logic                          flush_block,
  input  logic                          sweep_busy,
  input  logic                          epoch_hold,

  // WINDOW COMPARE
  output logic                          compare_read,
  output logic [KEY_COPIES*KEY_BITS-1:0] compare_key,
  output logic [7:0]                    compare_mask,
  output logic [1:0]                    wait_valid,
  output logic [2*KEY_BITS-1:0]         wait_key,
  output logic [15:0]                   wait_mask,
  output logic [2*SEQ_BITS-1:0]         wait_seq,
  output logic [SEQ_BITS-1:0]           issue_seq,
  output logic                          read_advance,
  input  logic                          hold_match,

  // NEW READS
  output logic                          new_rd_valid,
  input  logic                          new_rd_ready,
  output logic [KEY_BITS-1:0]           new_rd_key,
  output logic [2:0]                    new_rd_first,
  output logic [3:0]                    new_rd_count,
  output logic [15:0]                   new_rd_tag,
  output logic [3:0]                    new_rd_status,

  // HOLD QUEUE
  output logic                          hold_push,
  input  logic                          hold_room,
  output logic [KEY_BITS-1:0]           hold_key,
  output logic [2:0]                    hold_first,
  output logic [3:0]                    hold_count,
  output logic [15:0]                   hold_tag,

  // WINDOW WRITE
  output logic                          window_write,
  output logic [SLOT_BITS-1:0]          window_slot,
  output logic [KEY_BITS-1:0]           window_key,
  output logic [7:0]                    window_mask,
  input  logic                          retire,

  // ZONE ALLOCATION AND APPEND
  output logic                          alloc_valid,
  output logic [3:0]                    alloc_count,
  input  logic                          alloc_ready,
  output logic                          alloc_take,
  output logic [KEY_BITS-1:0]           take_key,
  output logic [2:0]                    take_first,
  output logic [15:0]                   take_tag,
  output logic [SEQ_BITS-1:0]           take_seq,

  // ERRORS AND EVENTS
  input  logic                          error_room,
  output logic                          cmd_err_valid,
  output logic [3:0]                    cmd_err_status,
  output logic [15:0]                   cmd_err_tag,
  output logic                          cnt_cmd_read,
  output logic                          cnt_cmd_write,
  output logic                          cnt_cmd_error,
  output logic                          cnt_cmd_error_wait,
  output logic                          intake_idle,
  output logic                          window_empty
);

  localparam int FIELD_BITS = 65;

  typedef struct packed {
    logic [3:0]  count;
    logic [38:0] lba;
    logic [3:0]  volume;
    logic [15:0] host_tag;
    logic [1:0]  opcode;
  } command_fields_t;
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(WINDOW_DEPTH - 1);
  localparam logic [SLOT_BITS:0] FULL_COUNT = (SLOT_BITS + 1)'(WINDOW_DEPTH);
  localparam logic [SLOT_BITS:0] ALMOST_FULL_COUNT = (SLOT_BITS + 1)'(WINDOW_DEPTH - 1);

  localparam int READ_QUEUE = 6;

  typedef struct packed {
    logic [KEY_BITS-1:0] key;
    logic [2:0]          first;
    logic [3:0]          count;
    logic [15:0]         tag;
    logic [3:0]          status;
  } read_entry_t;

  typedef struct packed {
    logic [KEY_BITS-1:0] key;
    logic [7:0]          mask;
    logic [2:0]          first;
    logic [3:0]          count;
    logic [15:0]         tag;
    logic [SEQ_BITS-1:0] seq;
  } wait_entry_t;

  // SKID REGISTER
  logic                  cmd_ready_q;
  logic                  accept;
  logic                  skid_valid;
  logic                  skid_valid_next;
  logic [FIELD_BITS-1:0] skid_fields;
  logic                  port_enable;

  // INTAKE REGISTER
  logic                  stage_valid;
  logic                  stage_free;
  logic                  stage_load;
  logic                  stage_leave;
  logic [FIELD_BITS-1:0] stage_source;
  logic [FIELD_BITS-1:0] stage_fields;
  logic [KEY_BITS-1:0]   source_key;
  logic [KEY_BITS-1:0]   stage_key [KEY_COPIES];
  command_fields_t       stage_command;

  // CHECKS
  logic [KEY_BITS-1:0]   key;
  logic [2:0]            first;
  logic [3:0]            count;
  logic [4:0]            last_block;
  logic [31:0]           volume_lines;
  logic                  bad_opcode;
  logic                  bad_length;
  logic                  bad_volume;
  logic [3:0]            status;
  logic [7:0]            mask;
  logic [7:0]            mask_from_first;
  logic [7:0]            mask_below_last;
  logic                  is_read;
  logic                  is_write;
  logic                  is_rejected;
  logic                  reject_leave;
  logic                  reject_wait;
  logic                  reject_wait_q;

  // READ STAGE
  logic                  read_valid;
  logic                  read_free;
  logic                  read_done;
  logic                  read_pass;
  logic [KEY_BITS-1:0]   read_key;
  logic [2:0]            read_first;
  logic [3:0]            read_count;
  logic [15:0]           read_tag;
  logic [3:0]            read_status;

  // READ QUEUE
  logic [READ_QUEUE-1:0] queue_valid;
  logic [READ_QUEUE-1:0] queue_load;
  logic [READ_QUEUE-1:0] queue_clock;
  logic                  queue_empty;
  logic                  queue_full;
  logic                  queue_pop;
  logic                  queue_push;
  read_entry_t           queue_entry [READ_QUEUE];
  read_entry_t           read_entry;

  // WAIT BUFFER
  logic                  wait_pop;
  logic                  wait_push;
  logic [1:0]            wait_load;
  logic [1:0]            wait_clock;
  logic                  wait_shift;
  wait_entry_t           wait_head;
  wait_entry_t           wait_tail;
  wait_entry_t           wait_new;
  logic [KEY_BITS-1:0]   head_key;
  logic [7:0]            head_mask;
  logic [2:0]            head_first;
  logic [3:0]            head_count;
  logic [15:0]           head_tag;
  logic [SEQ_BITS-1:0]   head_seq;

  // ISSUE AND SEQUENCE NUMBERS
  logic                  candidate_valid;
  logic                  issue;
  logic                  write_leave;
  logic [SLOT_BITS-1:0]  issue_slot;
  logic [1:0]            issue_lap;
  logic [SLOT_BITS-1:0]  assign_slot;
  logic [1:0]            assign_lap;
  logic [SLOT_BITS:0]    in_flight;
  logic                  window_full;
  logic                  almost_full;

  // SKID REGISTER
  assign accept = cmd_valid & cmd_ready_q;
  assign cmd_ready = cmd_ready_q;
  assign port_enable = cfg_enable & !flush_block & !sweep_busy;
  assign skid_valid_next = skid_valid ? !stage_free : (accept & !stage_free);

  always_ff @(posedge clk) begin
    if (rst)
      skid_valid <= 1'b0;
    else
      skid_valid <= skid_valid_next;
  end

  always_ff @(posedge clk) begin
    if (accept && !stage_free)
      skid_fields <= cmd_data[FIELD_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      cmd_ready_q <= 1'b0;
    else
      cmd_ready_q <= port_enable & !skid_valid_next;
  end

  // INTAKE REGISTER
  assign stage_free = !stage_valid | stage_leave;
  assign stage_load = stage_free & (skid_valid | accept);
  assign stage_source = skid_valid ? skid_fields : cmd_data[FIELD_BITS-1:0];
  assign source_key = {stage_source[21:18], stage_source[60:25]};

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= 1'b0;
    else if (stage_free)
      stage_valid <= skid_valid | accept;
  end

  always_ff @(posedge clk) begin
    if (stage_load)
      stage_fields <= stage_source;
  end

  // The line key is registered in several copies so that each copy drives only
  // a share of the window comparators.
  for (genvar c = 0; c < KEY_COPIES; c++) begin : g_key_copy
    always_ff @(posedge clk) begin
      if (stage_load)
        stage_key[c] <= source_key;
    end

    assign compare_key[c*KEY_BITS +: KEY_BITS] = stage_key[c];
  end

  // CHECKS
  assign stage_command = command_fields_t'(stage_fields);
  assign key = {stage_command.volume, stage_command.lba[38:3]};
  assign first = stage_command.lba[2:0];
  assign count = stage_command.count;
  assign last_block = {2'b00, first} + {1'b0, count};
  assign volume_lines = cfg_vol_lines[stage_command.volume*32 +: 32];

  assign bad_opcode = stage_command.opcode[1];
  assign bad_length = (count == 4'd0) | (count > 4'd8) | (last_block > 5'd8);
  assign bad_volume = (stage_command.lba[38:35] != 4'd0) | (stage_command.lba[34:3] >= volume_lines);

  always_comb begin
    if (bad_opcode)
      status = STATUS_BAD_OPCODE;
    else if (bad_length)
      status = STATUS_BAD_LENGTH;
    else if (bad_volume)
      status = STATUS_BAD_VOLUME;
    else
      status = STATUS_OK;
  end

  for (genvar b = 0; b < 8; b++) begin : g_mask
    assign mask_below_last[b] = (5'(b) < last_block);
  end

  assign mask_from_first = 8'hFF << first;
  assign mask = mask_from_first & mask_below_last;

  assign is_read = stage_valid & (stage_command.opcode == OPCODE_READ);
  assign is_write = stage_valid & (stage_command.opcode == OPCODE_WRITE) & (status == STATUS_OK);
  assign is_rejected = stage_valid & (stage_command.opcode != OPCODE_READ) & (status != STATUS_OK);

  // A rejected command leaves only when its error record has room, so no record
  // is ever dropped; commands behind it wait in the skid register.
  assign reject_leave = is_rejected & error_room;
  assign reject_wait = is_rejected & !error_room;

  assign compare_read = is_read & (status == STATUS_OK);
  assign compare_mask = mask;

  // READ STAGE
  // A read that overlaps nothing leaves the stage whenever the read queue has
  // room, so the stage never waits for a map slot and the grant stays off the
  // path to cmd_ready.
  assign read_pass = read_valid & !hold_match;
  assign read_done = (read_pass & !queue_full) | hold_push;
  assign read_free = !read_valid | read_done;
  assign read_advance = is_read & read_free;

  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else if (read_free)
      read_valid <= is_read;
  end

  always_ff @(posedge clk) begin
    if (read_advance) begin
      read_key <= key;
      read_first <= first;
      read_count <= count;
      read_tag <= stage_command.host_tag;
      read_status <= status;
    end
  end

  assign hold_push = read_valid & hold_match & hold_room;
  assign hold_key = read_key;
  assign hold_first = read_first;
  assign hold_count = read_count;
  assign hold_tag = read_tag;

  // READ QUEUE
  // Reads wait here for a map slot while later commands go on. With the queue
  // empty the stage register is offered to the arbiter directly, so a hit
  // gains no latency. Entry 0 is the head and the queue shifts on a pop.
  assign read_entry.key = read_key;
  assign read_entry.first = read_first;
  assign read_entry.count = read_count;
  assign read_entry.tag = read_tag;
  assign read_entry.status = read_status;

  assign queue_empty = !queue_valid[0];
  assign queue_full = queue_valid[READ_QUEUE-1];
  assign queue_pop = new_rd_ready & !queue_empty;
  assign queue_push = read_pass & !queue_full & !(queue_empty & new_rd_ready);

  for (genvar q = 0; q < READ_QUEUE; q++) begin : g_read_queue
    logic above;
    logic below;

    if (q == READ_QUEUE - 1) begin : g_top
      assign above = 1'b0;
    end else begin : g_inner
      assign above = queue_valid[q+1];
    end

    if (q == 0) begin : g_head
      assign below = 1'b1;
    end else begin : g_rest
      assign below = queue_valid[q-1];
    end

    // Entry q takes its upper neighbour on a pop, or the new read when it is the first free entry after the pop.
    assign queue_load[q] = queue_pop ? (above | (queue_push & queue_valid[q] & !above)) : (queue_push & !queue_valid[q] & below);

    always_ff @(posedge clk) begin
      if (rst)
        queue_valid[q] <= 1'b0;
      else if (queue_pop)
        queue_valid[q] <= above | (queue_push & queue_valid[q]);
      else if (queue_push & below)
        queue_valid[q] <= 1'b1;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[q]),
      .test_enable (scan_en),
      .gated_clk   (queue_clock[q])
    );

    read_entry_t entry;
    read_entry_t entry_next;

    if (q == READ_QUEUE - 1) begin : g_top_entry
      assign entry_next = read_entry;
    end else begin : g_shift_entry
      assign entry_next = (queue_pop & above) ? queue_entry[q+1] : read_entry;
    end

    always_ff @(posedge queue_clock[q]) begin
      entry <= entry_next;
    end

    assign queue_entry[q] = entry;
  end

  assign new_rd_valid = !queue_empty | read_pass;
  assign new_rd_key = queue_empty ? read_key : queue_entry[0].key;
  assign new_rd_first = queue_empty ? read_first : queue_entry[0].first;
  assign new_rd_count = queue_empty ? read_count : queue_entry[0].count;
  assign new_rd_tag = queue_empty ? read_tag : queue_entry[0].tag;
  assign new_rd_status = queue_empty ? read_status : queue_entry[0].status;

  // ISSUE
  // The head of the wait buffer issues first, because writes issue in order.
  assign wait_new.key = key;
  assign wait_new.mask = mask;
  assign wait_new.first = first;
  assign wait_new.count = count;
  assign wait_new.tag = stage_command.host_tag;
  assign wait_new.seq = {assign_lap, assign_slot};

  assign head_key = wait_valid[0] ? wait_head.key : wait_new.key;
  assign head_mask = wait_valid[0] ? wait_head.mask : wait_new.mask;
  assign head_first = wait_valid[0] ? wait_head.first : wait_new.first;
  assign head_count = wait_valid[0] ? wait_head.count : wait_new.count;
  assign head_tag = wait_valid[0] ? wait_head.tag : wait_new.tag;
  assign head_seq = wait_valid[0] ? wait_head.seq : wait_new.seq;

  assign candidate_valid = wait_valid[0] | is_write;
  assign issue = candidate_valid & alloc_ready & !window_full & !epoch_hold;

  assign alloc_valid = candidate_valid;
  assign alloc_count = head_count;
  assign alloc_take = issue;
  assign take_key = head_key;
  assign take_first = head_first;
  assign take_tag = head_tag;
  assign take_seq = head_seq;

  assign window_write = issue;
  assign window_slot = issue_slot;
  assign window_key = head_key;
  assign window_mask = head_mask;

  // WAIT BUFFER
  assign wait_pop = issue & wait_valid[0];
  assign wait_push = is_write & (wait_valid[0] | !issue) & (!wait_valid[1] | wait_pop);
  assign wait_shift = wait_pop & wait_valid[1];
  assign wait_load[0] = wait_shift | (wait_push & (wait_pop ? !wait_valid[1] : !wait_valid[0]));
  assign wait_load[1] = wait_push & (wait_pop ? wait_valid[1] : wait_valid[0]);
  assign write_leave = is_write & (wait_push | (issue & !wait_valid[0]));

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= 2'b00;
    end else if (wait_pop) begin
      wait_valid[0] <= wait_valid[1] | wait_push;
      wait_valid[1] <= wait_valid[1] & wait_push;
    end else begin
      wait_valid[0] <= wait_valid[0] | wait_push;
      wait_valid[1] <= wait_valid[1] | (wait_push & wait_valid[0]);
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_wait
    clock_gate u_gate (
      .clk         (clk),
      .enable      (wait_load[w]),
      .test_enable (scan_en),
      .gated_clk   (wait_clock[w])
    );
  end

  always_ff @(posedge wait_clock[0]) begin
    wait_head <= wait_shift ? wait_tail : wait_new;
  end

  always_ff @(posedge wait_clock[1]) begin
    wait_tail <= wait_new;
  end

  assign wait_key = {wait_tail.key, wait_head.key};
  assign wait_mask = {wait_tail.mask, wait_head.mask};
  assign wait_seq = {wait_tail.seq, wait_head.seq};

  // SEQUENCE NUMBERS
  // A write takes its sequence number when it leaves the intake register, so a
  // read that overlaps a waiting write knows the number to wait for.
  always_ff @(posedge clk) begin
    if (rst) begin
      assign_slot <= '0;
      assign_lap <= 2'd0;
    end else if (write_leave) begin
      assign_slot <= (assign_slot == LAST_SLOT) ? '0 : assign_slot + 1'b1;
      assign_lap <= (assign_slot == LAST_SLOT) ? assign_lap + 2'd1 : assign_lap;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_slot <= '0;
      issue_lap <= 2'd0;
    end else if (issue) begin
      issue_slot <= (issue_slot == LAST_SLOT) ? '0 : issue_slot + 1'b1;
      issue_lap <= (issue_slot == LAST_SLOT) ? issue_lap + 2'd1 : issue_lap;
    end
  end

  assign issue_seq = {issue_lap, issue_slot};

  // WINDOW OCCUPANCY
  assign almost_full = (in_flight == ALMOST_FULL_COUNT);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      window_full <= 1'b0;
      window_empty <= 1'b1;
    end else if (issue && !retire) begin
      in_flight <= in_flight + 1'b1;
      window_full <= almost_full;
      window_empty <= 1'b0;
    end else if (retire && !issue) begin
      in_flight <= in_flight - 1'b1;
      window_full <= 1'b0;
      window_empty <= (in_flight == (SLOT_BITS + 1)'(1));
    end
  end

  // STAGE EXIT
  assign stage_leave = (is_read & read_free) | reject_leave | write_leave;

  // ERRORS AND EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_err_valid <= 1'b0;
      cnt_cmd_read <= 1'b0;
      cnt_cmd_write <= 1'b0;
      cnt_cmd_error <= 1'b0;
      cnt_cmd_error_wait <= 1'b0;
      reject_wait_q <= 1'b0;
    end else begin
      cmd_err_valid <= reject_leave;
      cnt_cmd_read <= is_read & read_free;
      cnt_cmd_write <= stage_valid & stage_leave & (stage_command.opcode == OPCODE_WRITE);
      cnt_cmd_error <= stage_valid & stage_leave & (status != STATUS_OK);
      cnt_cmd_error_wait <= reject_wait & !reject_wait_q;
      reject_wait_q <= reject_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (reject_leave) begin
      cmd_err_status <= status;
      cmd_err_tag <= stage_command.host_tag;
    end
  end

  assign intake_idle = !skid_valid & !stage_valid & !read_valid & queue_empty & !wait_valid[0];

  // ASSERTIONS
  // Checks are armed by the first reset, because the state before it is
  // unknown, or random in a two-state simulator.
  bit checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && (rst === 1'b0)) begin
      assert (!(retire && window_empty));
      assert (!(issue && window_full));
      assert (!(is_write && !stage_leave && !wait_valid[1]));
      assert (in_flight <= FULL_COUNT);
    end
  end

endmodule
