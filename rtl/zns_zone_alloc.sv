// Open-zone table, free-zone list and append formatting.
module zns_zone_alloc
  import zns_pkg::*;
#(
  parameter int WINDOW_DEPTH = 64,
  localparam int SLOT_BITS = $clog2(WINDOW_DEPTH),
  localparam int SEQ_BITS = SLOT_BITS + 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [1:0]           epoch,
  input  logic [18:0]          cfg_zone_cap,

  // FREE LIST
  input  logic                 free_push_valid,
  input  logic [12:0]          free_push_zone,
  output logic [5:0]           free_count,
  output logic                 free_overflow,

  // ALLOCATION
  input  logic                 alloc_valid,
  input  logic [3:0]           alloc_count,
  output logic                 alloc_ready,
  input  logic                 alloc_take,
  input  logic [KEY_BITS-1:0]  take_key,
  input  logic [2:0]           take_first,
  input  logic [15:0]          take_tag,
  input  logic [SEQ_BITS-1:0]  take_seq,

  // ISSUE RECORD
  output logic                 record_valid,
  output logic [SLOT_BITS-1:0] record_slot,
  output logic                 record_wrap,
  output logic [12:0]          record_zone,
  output logic [4:0]           record_entry,
  output logic [15:0]          record_tag,
  output logic [2:0]           record_first,
  output logic [3:0]           record_count,

  // RETIRE
  input  logic                 retire,
  input  logic [SEQ_BITS-1:0]  retire_seq,
  input  logic                 fail_valid,
  input  logic [4:0]           fail_entry,
  output logic                 fail_done,

  // ZONE QUEUE
  output logic                 zone_push_valid,
  output logic                 zone_push_failed,
  output logic [12:0]          zone_push_zone,
  input  logic                 zone_queue_room,

  // APPEND PORT
  output logic                 app_valid,
  input  logic                 app_ready,
  output logic [95:0]          app_data
);

  localparam int ZONES = OPEN_ZONES;
  localparam int ROOM_BITS = ZONE_BLOCK_BITS + 1;
  localparam int APPEND_FIELD_BITS = 86;

  function automatic logic [ZONES-1:0] lowest_one(input logic [ZONES-1:0] bits);
    logic [ZONES-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < ZONES; i++)
      below[i] = below[i-1] | bits[i-1];
    return bits & ~below;
  endfunction

  function automatic logic [4:0] encode(input logic [ZONES-1:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < ZONES; i++)
      index = index | (5'(i) & {5{onehot[i]}});
    return index;
  endfunction

  function automatic logic [7:0] room_flags(input logic [ROOM_BITS-1:0] room);
    logic [7:0] flags;
    for (int k = 0; k < 8; k++)
      flags[k] = (|room[ROOM_BITS-1:4]) | (room[3:0] >= 4'(k + 1));
    return flags;
  endfunction

  // ZONE ENTRIES
  logic [ZONES-1:0]     entry_used;        // open, or closed with its record not yet pushed
  logic [ZONES-1:0]     entry_open;
  logic [ZONES-1:0]     entry_failed;
  logic [ZONES-1:0]     entry_waiting;     // an append given to the zone has not retired
  logic [ZONES-1:0]     entry_ready;       // closed, every append retired
  logic [ZONES-1:0]     entry_full;
  logic [ZONES-1:0]     entry_load;
  logic [ZONES-1:0]     entry_close;
  logic [ZONES-1:0]     entry_clock;
  logic [12:0]          entry_zone [ZONES];
  logic [ROOM_BITS-1:0] entry_room [ZONES];
  logic [SEQ_BITS-1:0]  entry_last [ZONES];    // sequence of the last append given
  logic [7:0]           entry_flags [ZONES];    // room of at least 1 to 8 blocks
  logic [12:0]          load_zone;
  logic [ROOM_BITS-1:0] load_room;
  logic [7:0]           load_flags;

  // FIT
  logic [7:0]           count_select;
  logic [ZONES-1:0]     fits;
  logic                 any_fit;
  logic [ZONES-1:0]     fit_first;
  logic [7:0]           cap_flags;
  logic                 cap_fits;

  // FORMAT STAGE
  logic                 format_valid;
  logic [ZONES-1:0]     format_onehot;
  logic [KEY_BITS-1:0]  format_key;
  logic [2:0]           format_first;
  logic [3:0]           format_count;
  logic [15:0]          format_tag;
  logic [SEQ_BITS-1:0]  format_seq;
  logic [ROOM_BITS-1:0] room_selected;
  logic [12:0]          zone_selected;
  logic [ROOM_BITS-1:0] room_after;
  /* verilator lint_off UNUSEDSIGNAL */
  append_t              append_word;       // reserved bits are tied off at the port
  /* verilator lint_on UNUSEDSIGNAL */

  // TABLE OPERATIONS
  logic                 fail_close;
  logic [ZONES-1:0]     fail_onehot;
  logic                 any_full;
  logic [ZONES-1:0]     full_first;
  logic                 full_close;
  logic [ZONES-1:0]     empty_first;
  logic                 any_empty;
  logic                 any_closed;
  logic [ZONES-1:0]     push_first;
  logic                 push;
  logic                 need_zone;
  logic                 open_zone;
  logic                 scan_want;
  logic                 least_close;

  // LEAST ROOM SEARCH
  logic                 scan_active;
  logic                 scan_done;
  logic [4:0]           scan_index;
  logic [4:0]           best_index;
  logic [ROOM_BITS-1:0] best_room;
  logic [ROOM_BITS-1:0] scan_room;
  logic [ZONES-1:0]     best_onehot;

  // FREE LIST
  logic [12:0]          free_entry [FREE_ZONES];
  logic [FREE_ZONES-1:0] free_clock;
  logic [4:0]           free_write;
  logic [4:0]           free_read;
  logic                 free_accept;
  logic                 free_full;
  logic                 free_any;
  logic [12:0]          free_head;

  // APPEND OUTPUT
  logic                 output_load;
  logic                 output_clock;
  logic                 skid_valid;
  logic [APPEND_FIELD_BITS-1:0] skid_word;
  logic [APPEND_FIELD_BITS-1:0] output_word;
  logic [APPEND_FIELD_BITS-1:0] output_register;

  // FIT
  for (genvar k = 0; k < 8; k++) begin : g_count
    assign count_select[k] = (alloc_count == 4'(k + 1));
    assign cap_flags[k] = (cfg_zone_cap >= 19'(k + 1));
  end

  for (genvar e = 0; e < ZONES; e++) begin : g_fit
    assign fits[e] = entry_open[e] & (|(entry_flags[e] & count_select));
    assign entry_full[e] = entry_open[e] & !entry_flags[e][0];
  end

  assign any_fit = |fits;
  assign fit_first = lowest_one(fits);
  assign cap_fits = |(cap_flags & count_select);

  // An entry updated by the format stage has stale flags for one cycle, so a
  // write never issues right behind another.
  assign alloc_ready = any_fit & !format_valid & !fail_valid & !skid_valid;

  // FORMAT STAGE
  always_ff @(posedge clk) begin
    if (rst)
      format_valid <= 1'b0;
    else
      format_valid <= alloc_take;
  end

  always_ff @(posedge clk) begin
    if (alloc_take) begin
      format_onehot <= fit_first;
      format_key <= take_key;
      format_first <= take_first;
      format_count <= alloc_count;
      format_tag <= take_tag;
      format_seq <= take_seq;
    end
  end

  always_comb begin
    room_selected = '0;
    zone_selected = '0;
    for (int e = 0; e < ZONES; e++) begin
      room_selected = room_selected | (entry_room[e] & {ROOM_BITS{format_onehot[e]}});
      zone_selected = zone_selected | (entry_zone[e] & {13{format_onehot[e]}});
    end
  end

  assign room_after = room_selected - ROOM_BITS'(format_count);

  assign append_word.reserved = '0;
  assign append_word.host_tag = format_tag;
  assign append_word.line = format_key[LINE_BITS-1:0];
  assign append_word.volume = format_key[KEY_BITS-1:LINE_BITS];
  assign append_word.first = format_first;
  assign append_word.count = format_count;
  assign append_word.zone = zone_selected;
  assign append_word.seq = {format_seq[SLOT_BITS], 7'(format_seq[SLOT_BITS-1:0])};
  assign append_word.epoch = epoch;

  assign record_valid = format_valid;
  assign record_slot = format_seq[SLOT_BITS-1:0];
  assign record_wrap = format_seq[SLOT_BITS];
  assign record_zone = zone_selected;
  assign record_entry = encode(format_onehot);
  assign record_tag = format_tag;
  assign record_first = format_first;
  assign record_count = format_count;

  // TABLE OPERATIONS
  // One table operation runs in a cycle without a format update: a failed
  // zone close, then a full zone close, then an open from the free list, then
  // the close of the zone with least room. A close only stops new appends; the
  // entry keeps its zone until every append given to it has retired.
  assign fail_onehot = ZONES'(1) << fail_entry;
  assign fail_done = fail_valid & !format_valid;
  assign fail_close = fail_done & entry_open[fail_entry];

  assign any_full = |entry_full;
  assign full_first = lowest_one(entry_full);
  assign full_close = !format_valid & !fail_valid & any_full;

  assign empty_first = lowest_one(~entry_used);
  assign any_empty = !(&entry_used);
  assign any_closed = |(entry_used & ~entry_open);
  assign need_zone = alloc_valid & !any_fit & cap_fits & free_any;
  assign open_zone = !format_valid & !fail_valid & !full_close & need_zone & any_empty;

  // A write that fits no zone waits for a closed entry to empty before it
  // closes another zone.
  assign scan_want = !format_valid & !fail_valid & !any_full & need_zone & !any_empty & !any_closed;
  assign least_close = scan_want & scan_done;

  // ZONE RECORDS
  assign entry_ready = entry_used & ~entry_open & ~entry_waiting;
  assign push_first = lowest_one(entry_ready);
  assign push = (|entry_ready) & zone_queue_room;

  assign zone_push_valid = push;
  assign zone_push_failed = |(entry_failed & push_first);

  always_comb begin
    zone_push_zone = '0;
    for (int e = 0; e < ZONES; e++)
      zone_push_zone = zone_push_zone | (entry_zone[e] & {13{push_first[e]}});
  end

  // LEAST ROOM SEARCH
  // The search walks the table one entry a cycle. It runs only when every entry
  // is open and none has room, which is rare, and restarts if anything changes.
  assign scan_room = entry_room[scan_index];
  assign best_onehot = ZONES'(1) << best_index;

  always_ff @(posedge clk) begin
    if (rst || !scan_want || least_close) begin
      scan_active <= 1'b0;
      scan_done <= 1'b0;
    end else if (!scan_active && !scan_done) begin
      scan_active <= 1'b1;
    end else if (scan_active && (scan_index == 5'd31)) begin
      scan_active <= 1'b0;
      scan_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!scan_active && !scan_done) begin
      scan_index <= 5'd0;
      best_index <= 5'd0;
      best_room <= '1;
    end else if (scan_active) begin
      scan_index <= scan_index + 5'd1;
      if (scan_room < best_room) begin
        best_index <= scan_index;
        best_room <= scan_room;
      end
    end
  end

  // ZONE ENTRIES
  assign load_zone = open_zone ? free_head : zone_selected;
  assign load_room = open_zone ? cfg_zone_cap : room_after;
  assign load_flags = open_zone ? cap_flags : room_flags(room_after);

  for (genvar e = 0; e < ZONES; e++) begin : g_entry
    assign entry_load[e] = (format_valid & format_onehot[e]) | (open_zone & empty_first[e]);
    assign entry_close[e] = (fail_close & fail_onehot[e]) | (full_close & full_first[e]) | (least_close & best_onehot[e]);

    always_ff @(posedge clk) begin
      if (rst)
        entry_used[e] <= 1'b0;
      else if (open_zone && empty_first[e])
        entry_used[e] <= 1'b1;
      else if (push && push_first[e])
        entry_used[e] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (rst)
        entry_open[e] <= 1'b0;
      else if (open_zone && empty_first[e])
        entry_open[e] <= 1'b1;
      else if (entry_close[e])
        entry_open[e] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (rst || (open_zone && empty_first[e]))
        entry_failed[e] <= 1'b0;
      else if (fail_done && fail_onehot[e])
        entry_failed[e] <= 1'b1;
    end

    // Retires come in issue order, so the zone's appends have all retired
    // when the last one given to it does.
    always_ff @(posedge clk) begin
      if (rst)
        entry_waiting[e] <= 1'b0;
      else if (format_valid && format_onehot[e])
        entry_waiting[e] <= 1'b1;
      else if (retire && (retire_seq == entry_last[e]))
        entry_waiting[e] <= 1'b0;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[e])
    );

    logic [12:0]          zone;
    logic [ROOM_BITS-1:0] room;
    logic [7:0]           flags;
    logic [SEQ_BITS-1:0]  last;

    always_ff @(posedge entry_clock[e]) begin
      zone <= load_zone;
      room <= load_room;
      flags <= load_flags;
      last <= format_seq;
    end

    assign entry_zone[e] = zone;
    assign entry_room[e] = room;
    assign entry_flags[e] = flags;
    assign entry_last[e] = last;
  end

  // FREE LIST
  assign free_full = (free_count == 6'd32);
  assign free_any = (free_count != 6'd0);
  assign free_accept = free_push_valid & !free_full;
  assign free_head = free_entry[free_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      free_write <= 5'd0;
      free_read <= 5'd0;
      free_count <= 6'd0;
      free_overflow <= 1'b0;
    end else begin
      free_overflow <= free_push_valid & free_full;
      if (free_accept)
        free_write <= free_write + 5'd1;
      if (open_zone)
        free_read <= free_read + 5'd1;
      if (free_accept && !open_zone)
        free_count <= free_count + 6'd1;
      else if (open_zone && !free_accept)
        free_count <= free_count - 6'd1;
    end
  end

  for (genvar f = 0; f < FREE_ZONES; f++) begin : g_free
    clock_gate u_gate (
      .clk         (clk),
      .enable      (free_accept & (free_write == 5'(f))),
      .test_enable (scan_en),
      .gated_clk   (free_clock[f])
    );

    logic [12:0] zone;

    always_ff @(posedge free_clock[f]) begin
      zone <= free_push_zone;
    end

    assign free_entry[f] = zone;
  end

  // APPEND OUTPUT
  // app_ready is the load enable of the output register, so a beat taken at an
  // edge is replaced at that same edge. The skid register catches the append
  // that leaves the format stage while the port is stalled.
  assign output_load = !app_valid | app_ready;
  assign output_word = skid_valid ? skid_word : append_word[APPEND_FIELD_BITS-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      app_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      app_valid <= skid_valid | format_valid;
      skid_valid <= skid_valid & format_valid;
    end else begin
      skid_valid <= skid_valid | format_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (format_valid && (skid_valid || !output_load))
      skid_word <= append_word[APPEND_FIELD_BITS-1:0];
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_register <= output_word;
  end

  assign app_data = {(96 - APPEND_FIELD_BITS)'(0), output_register};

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
      assert (!(format_valid && skid_valid));
      assert (!(alloc_take && !alloc_ready));
      assert (!(format_valid && (room_selected < ROOM_BITS'(format_count))));
      assert (!(|(entry_close & entry_load)));
      assert (!(fail_valid && !(entry_used[fail_entry] && entry_waiting[fail_entry])));
      assert (!(|(entry_open & ~entry_used)));
    end
  end

endmodule
