// Map cache pipeline: slot arbiter, tag lookup and merge, misses, tag sweep and flush walk.
module zns_map_pipe
  import zns_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      por_rst,
  input  logic                      scan_en,

  // NEW READS
  input  logic                      new_rd_valid,
  output logic                      new_rd_ready,
  input  logic [KEY_BITS-1:0]       new_rd_key,
  input  logic [2:0]                new_rd_first,
  input  logic [3:0]                new_rd_count,
  input  logic [HOST_TAG_BITS-1:0]  new_rd_tag,
  input  logic [STATUS_BITS-1:0]    new_rd_status,

  // RELEASED READS
  input  logic                      rel_rd_valid,
  output logic                      rel_rd_ready,
  input  logic [KEY_BITS-1:0]       rel_rd_key,
  input  logic [2:0]                rel_rd_first,
  input  logic [3:0]                rel_rd_count,
  input  logic [HOST_TAG_BITS-1:0]  rel_rd_tag,

  // RETIRES
  input  logic                      ret_valid,
  output logic                      ret_ready,
  input  logic [KEY_BITS-1:0]       ret_key,
  input  logic [2:0]                ret_first,
  input  logic [3:0]                ret_count,
  input  logic [ENTRY_BITS-1:0]     ret_phys,

  // CONTROL
  input  logic                      flush_start,
  output logic                      flush_sweep_done,
  output logic                      sweep_busy,
  output logic                      map_idle,
  output logic                      noc_owed_zero,

  // EVENT PULSES
  output logic                      cnt_hit,
  output logic                      cnt_miss,
  output logic                      cnt_evict,
  output logic                      cnt_stale_noc,
  output logic                      cnt_gc_word,
  output logic                      cnt_disp_word,

  // NOC PORT
  output logic                      noc_req_valid,
  input  logic                      noc_req_ready,
  output logic                      noc_req_write,
  output logic [KEY_BITS-1:0]       noc_req_addr,
  output logic [LINE_DATA_BITS-1:0] noc_req_data,
  input  logic                      noc_rsp_valid,
  output logic                      noc_rsp_ready,
  input  logic [LINE_DATA_BITS-1:0] noc_rsp_data,

  // DISPATCH AND GC PORTS
  output logic                      disp_valid,
  input  logic                      disp_ready,
  output logic [63:0]               disp_data,
  output logic                      gc_valid,
  input  logic                      gc_ready,
  output logic [31:0]               gc_data
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_UPDATE = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;
  localparam int SETS = 1 << SET_BITS;
  localparam int SLICE_BITS = LINE_DATA_BITS / SLICES;
  localparam int TAG_WORD_BITS = TAG_BITS + 2;

  typedef enum logic {
    MISS_EVICT,
    MISS_WAIT
  } miss_state_t;

  function automatic logic [SET_BITS-1:0] set_of(input logic [VOLUME_BITS-1:0] volume, input logic [SET_BITS-1:0] line_low);
    return line_low ^ {volume, 4'b0000};
  endfunction

  function automatic logic [1:0] way_number(input logic [WAYS-1:0] onehot);
    logic [1:0] result;
    result = 2'd0;
    for (int w = 0; w < WAYS; w++) begin
      if (onehot[w]) begin
        result = result | 2'(w);
      end
    end
    return result;
  endfunction

  // Tree bits: 0 picks the half, 1 the way within ways 0 and 1, 2 the way within ways 2 and 3.
  function automatic logic [2:0] plru_touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] result;
    result = bits;
    result[0] = !way[1];
    if (way[1]) begin
      result[2] = !way[0];
    end else begin
      result[1] = !way[0];
    end
    return result;
  endfunction

  // STATE USED ACROSS STAGES
  logic                      s2_valid;
  logic [1:0]                s2_kind;
  logic [KEY_BITS-1:0]       s2_key;
  logic [2:0]                s2_first;
  logic [3:0]                s2_count;
  logic [HOST_TAG_BITS-1:0]  s2_tag;
  logic [STATUS_BITS-1:0]    s2_status;
  logic [ENTRY_BITS-1:0]     s2_phys;
  logic [SET_BITS-1:0]       s2_set;
  logic                      miss_active;
  miss_state_t               miss_state;
  logic                      install;
  logic                      flush_active;
  logic [SET_BITS-1:0]       flush_set;
  logic                      flush_push_pending;
  logic [SET_BITS-1:0]       sweep_count;
  logic                      disp_room;
  logic                      gc_room;
  logic                      disp_idle;
  logic                      gc_idle;
  logic                      evict_room;
  logic                      evict_push;
  logic                      fill_valid;
  logic [LINE_DATA_BITS-1:0] fill_data;

  // SLOT ARBITER
  // A slot is the issue cycle, whose edge reads the macros, and the lookup cycle, whose edge writes them back.
  logic slot_free;
  logic read_waiting;
  logic retire_waiting;
  logic favor_read;
  logic grant_retire;
  logic grant_read;
  logic grant_released;
  logic grant_new;

  assign slot_free = !rst && !sweep_busy && !s2_valid && !miss_active && !flush_active;
  assign read_waiting = (rel_rd_valid || new_rd_valid) && disp_room;
  assign retire_waiting = ret_valid && gc_room;
  assign grant_retire = slot_free && retire_waiting && !(read_waiting && favor_read);
  assign grant_read = slot_free && read_waiting && !grant_retire;
  assign grant_released = grant_read && rel_rd_valid;
  assign grant_new = grant_read && !rel_rd_valid;
  assign ret_ready = grant_retire;
  assign rel_rd_ready = grant_released;
  assign new_rd_ready = grant_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      favor_read <= 1'b0;
    end else if (grant_retire) begin
      favor_read <= 1'b1;
    end else if (grant_read) begin
      favor_read <= 1'b0;
    end
  end

  // SLOT ISSUE
  logic                     flush_issue;
  logic                     issue;
  logic                     issue_lookup;
  logic [1:0]               issue_kind;
  logic [KEY_BITS-1:0]      issue_key;
  logic [2:0]               issue_first;
  logic [3:0]               issue_count;
  logic [HOST_TAG_BITS-1:0] issue_tag;
  logic [STATUS_BITS-1:0]   issue_status;
  logic [SET_BITS-1:0]      issue_set;

  assign flush_issue = flush_active && !rst && !sweep_busy && !s2_valid && !miss_active && !flush_push_pending && evict_room;
  assign issue = grant_retire || grant_read || flush_issue;
  assign issue_lookup = issue && (issue_kind != KIND_ERROR);

  always_comb begin
    issue_kind = KIND_FLUSH;
    issue_key = ret_key;
    issue_first = ret_first;
    issue_count = ret_count;
    issue_tag = new_rd_tag;
    issue_status = STATUS_OK;
    issue_set = flush_set;
    if (grant_retire) begin
      issue_kind = KIND_UPDATE;
      issue_set = set_of(ret_key[KEY_BITS-1 -: VOLUME_BITS], ret_key[SET_BITS-1:0]);
    end else if (grant_released) begin
      issue_kind = KIND_READ;
      issue_key = rel_rd_key;
      issue_first = rel_rd_first;
      issue_count = rel_rd_count;
      issue_tag = rel_rd_tag;
      issue_set = set_of(rel_rd_key[KEY_BITS-1 -: VOLUME_BITS], rel_rd_key[SET_BITS-1:0]);
    end else if (grant_new) begin
      issue_kind = (new_rd_status == STATUS_OK) ? KIND_READ : KIND_ERROR;
      issue_key = new_rd_key;
      issue_first = new_rd_first;
      issue_count = new_rd_count;
      issue_status = new_rd_status;
      issue_set = set_of(new_rd_key[KEY_BITS-1 -: VOLUME_BITS], new_rd_key[SET_BITS-1:0]);
    end
  end

  // LOOKUP STAGE REGISTERS
  // They hold the operation through a miss, so the install merges from them.
  logic s2_clk;

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (issue || rst),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    if (rst) begin
      s2_kind <= KIND_READ;
      s2_set <= '0;
    end else begin
      s2_kind <= issue_kind;
      s2_set <= issue_set;
    end
  end

  always_ff @(posedge s2_clk) begin
    s2_key <= issue_key;
    s2_first <= issue_first;
    s2_count <= issue_count;
    s2_tag <= issue_tag;
    s2_status <= issue_status;
    s2_phys <= ret_phys;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= issue;
    end
  end

  // MACRO READ DATA
  logic [TAG_WORD_BITS-1:0]  tag_rdata [WAYS];
  logic [SLICE_BITS-1:0]     data_rdata [WAYS][SLICES];
  tag_word_t                 tag_read [WAYS];
  logic [LINE_DATA_BITS-1:0] data_read [WAYS];

  for (genvar w = 0; w < WAYS; w++) begin : g_read
    assign tag_read[w] = tag_word_t'(tag_rdata[w]);
    assign data_read[w] = {data_rdata[w][3], data_rdata[w][2], data_rdata[w][1], data_rdata[w][0]};
  end

  // TAG COMPARE
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_dirty;
  logic [WAYS-1:0] way_hit;
  logic            any_hit;
  logic            lookup;
  logic            lookup_hit;
  logic            lookup_miss;
  logic            flush_step;
  logic            flush_found;

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    assign way_valid[w] = tag_read[w].valid;
    assign way_dirty[w] = tag_read[w].valid && tag_read[w].dirty;
    assign way_hit[w] = tag_read[w].valid && (tag_read[w].tag == s2_key[KEY_BITS-1:SET_BITS]);
  end

  assign any_hit = |way_hit;
  assign lookup = s2_valid && ((s2_kind == KIND_READ) || (s2_kind == KIND_UPDATE));
  assign lookup_hit = lookup && any_hit;
  assign lookup_miss = lookup && !any_hit;
  assign flush_step = s2_valid && (s2_kind == KIND_FLUSH);
  assign flush_found = flush_step && (|way_dirty);

  // REPLACEMENT AND WAY SELECT
  // An invalid way is filled before the tree victim is taken.
  logic [2:0]                plru_q [SETS];
  logic [2:0]                plru_now;
  logic [1:0]                plru_way;
  logic [WAYS-1:0]           victim_way;
  logic [WAYS-1:0]           dirty_first;
  logic [WAYS-1:0]           select_way;
  logic [LINE_DATA_BITS-1:0] way_line;
  logic [TAG_BITS-1:0]       select_tag;
  logic                      select_dirty;

  assign plru_now = plru_q[s2_set];
  assign plru_way = plru_now[0] ? {1'b1, plru_now[2]} : {1'b0, plru_now[1]};
  assign dirty_first = way_dirty & (~way_dirty + 4'd1);

  always_comb begin
    if (!way_valid[0]) begin
      victim_way = 4'b0001;
    end else if (!way_valid[1]) begin
      victim_way = 4'b0010;
    end else if (!way_valid[2]) begin
      victim_way = 4'b0100;
    end else if (!way_valid[3]) begin
      victim_way = 4'b1000;
    end else begin
      victim_way = 4'b0001 << plru_way;
    end
  end

  always_comb begin
    if (s2_kind == KIND_FLUSH) begin
      select_way = dirty_first;
    end else if (any_hit) begin
      select_way = way_hit;
    end else begin
      select_way = victim_way;
    end
  end

  always_comb begin
    way_line = '0;
    select_tag = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_line = way_line | ({LINE_DATA_BITS{select_way[w]}} & data_read[w]);
      select_tag = select_tag | ({TAG_BITS{select_way[w]}} & tag_read[w].tag);
    end
  end

  assign select_dirty = |(select_way & way_dirty);

  // MERGE OF NEW ENTRIES
  // Write data is shared by the four ways of a slice, and only the written way is enabled.
  logic [4:0]                range_end;
  logic [7:0]                update_mask;
  logic [ENTRY_BITS-1:0]     new_entry [BLOCKS_PER_LINE];
  logic [LINE_DATA_BITS-1:0] line_source;
  logic [LINE_DATA_BITS-1:0] line_merged;

  assign range_end = {2'b00, s2_first} + {1'b0, s2_count};
  assign line_source = install ? fill_data : way_line;

  always_comb begin
    for (int i = 0; i < BLOCKS_PER_LINE; i++) begin
      update_mask[i] = (s2_kind == KIND_UPDATE) && (5'(i) >= {2'b00, s2_first}) && (5'(i) < range_end);
      new_entry[i] = {s2_phys[ENTRY_BITS-1:ZONE_BLOCK_BITS], s2_phys[ZONE_BLOCK_BITS-1:0] + ZONE_BLOCK_BITS'(3'(i) - s2_first)};
      line_merged[ENTRY_BITS*i +: ENTRY_BITS] = update_mask[i] ? new_entry[i] : line_source[ENTRY_BITS*i +: ENTRY_BITS];
    end
  end

  // MACRO CONTROL
  logic [WAYS-1:0]          data_write;
  logic [WAYS-1:0]          tag_write;
  logic [SET_BITS-1:0]      macro_addr;
  logic [TAG_WORD_BITS-1:0] tag_wdata [WAYS];
  logic [WAYS-1:0]          victim_q;

  assign macro_addr = issue_lookup ? issue_set : (sweep_busy ? sweep_count : s2_set);

  for (genvar w = 0; w < WAYS; w++) begin : g_control
    assign data_write[w] = (lookup_hit && (s2_kind == KIND_UPDATE) && way_hit[w]) || (install && victim_q[w]);
    assign tag_write[w] = sweep_busy || data_write[w] || (flush_step && dirty_first[w]);

    always_comb begin
      if (sweep_busy) begin
        tag_wdata[w] = '0;
      end else if (flush_step) begin
        tag_wdata[w] = {1'b0, 1'b1, tag_read[w].tag};
      end else begin
        tag_wdata[w] = {(s2_kind == KIND_UPDATE), 1'b1, s2_key[KEY_BITS-1:SET_BITS]};
      end
    end
  end

  // MAP MACROS
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    sram_sp_256x34 u_tag (
      .clk   (clk),
      .ce    (issue_lookup || tag_write[w]),
      .we    (tag_write[w]),
      .addr  (macro_addr),
      .wdata (tag_wdata[w]),
      .rdata (tag_rdata[w])
    );

    for (genvar j = 0; j < SLICES; j++) begin : g_slice
      sram_sp_256x64 u_data (
        .clk   (clk),
        .ce    (issue_lookup || data_write[w]),
        .we    (data_write[w]),
        .addr  (macro_addr),
        .wdata (line_merged[SLICE_BITS*j +: SLICE_BITS]),
        .rdata (data_rdata[w][j])
      );
    end
  end

  // PLRU STATE
  // One clock gate per set; the sweep clears the bits, so they need no reset.
  logic                plru_write;
  logic [1:0]          plru_access;
  logic [2:0]          plru_next;
  logic [SET_BITS-1:0] plru_set;
  logic                plru_load;

  assign plru_write = lookup_hit || install;
  assign plru_access = install ? way_number(victim_q) : way_number(way_hit);
  assign plru_next = sweep_busy ? 3'b000 : plru_touch(plru_now, plru_access);
  assign plru_set = sweep_busy ? sweep_count : s2_set;
  assign plru_load = sweep_busy || plru_write;

  for (genvar s = 0; s < SETS; s++) begin : g_plru
    logic       plru_clk;
    logic [2:0] plru_bits;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (plru_load && (plru_set == SET_BITS'(s))),
      .test_enable (scan_en),
      .gated_clk   (plru_clk)
    );

    always_ff @(posedge plru_clk) begin
      plru_bits <= plru_next;
    end

    assign plru_q[s] = plru_bits;
  end

  // RESULT STAGE
  // The line and result fields hold for two cycles, which the dispatch and GC units rely on.
  logic                      s3_clk;
  logic [LINE_DATA_BITS-1:0] s3_line;
  logic [2:0]                s3_first;
  logic [3:0]                s3_count;
  logic [HOST_TAG_BITS-1:0]  s3_tag;
  logic [STATUS_BITS-1:0]    s3_status;
  logic                      s3_error;
  logic                      s3_read_result;
  logic                      s3_update_result;

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid || install),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_line <= line_source;
    s3_first <= s2_first;
    s3_count <= s2_count;
    s3_tag <= s2_tag;
    s3_status <= s2_status;
    s3_error <= (s2_kind == KIND_ERROR);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_read_result <= 1'b0;
      s3_update_result <= 1'b0;
    end else begin
      s3_read_result <= (lookup_hit && (s2_kind == KIND_READ)) || (s2_valid && (s2_kind == KIND_ERROR)) || (install && (s2_kind == KIND_READ));
      s3_update_result <= (lookup_hit && (s2_kind == KIND_UPDATE)) || (install && (s2_kind == KIND_UPDATE));
    end
  end

  // MISS HANDLING
  // The fill request follows the victim write on the NoC, so its response also follows the write's.
  // A later miss therefore never finds its line in the victim buffer, and every fill comes from the NoC.
  logic                victim_dirty_q;
  logic [KEY_BITS-1:0] evict_key_q;
  logic                miss_evict_push;
  logic                fill_request;

  assign fill_request = miss_active && (miss_state == MISS_EVICT) && (!victim_dirty_q || evict_room);
  assign miss_evict_push = fill_request && victim_dirty_q;
  assign install = miss_active && (miss_state == MISS_WAIT) && fill_valid;
  assign evict_push = miss_evict_push || flush_push_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_active <= 1'b0;
      miss_state <= MISS_EVICT;
    end else if (lookup_miss) begin
      miss_active <= 1'b1;
      miss_state <= MISS_EVICT;
    end else if (miss_active) begin
      if (fill_request) begin
        miss_state <= MISS_WAIT;
      end
      if (install) begin
        miss_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_miss) begin
      victim_q <= victim_way;
      victim_dirty_q <= select_dirty;
    end
    if (lookup_miss || flush_found) begin
      evict_key_q <= {select_tag, s2_set ^ {select_tag[TAG_BITS-1 -: VOLUME_BITS], 4'b0000}};
    end
  end

  // TAG SWEEP
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy <= 1'b1;
      sweep_count <= '0;
    end else if (sweep_busy) begin
      sweep_count <= sweep_count + 1'b1;
      if (sweep_count == SET_BITS'(SETS - 1)) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // FLUSH WALK
  // A set is read again after each write-back until no dirty way is left in it.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_active <= 1'b0;
      flush_set <= '0;
      flush_push_pending <= 1'b0;
      flush_sweep_done <= 1'b0;
    end else begin
      flush_push_pending <= flush_found;
      flush_sweep_done <= 1'b0;
      if (flush_start && !flush_active) begin
        flush_active <= 1'b1;
        flush_set <= '0;
      end else if (flush_step && !flush_found) begin
        if (flush_set == SET_BITS'(SETS - 1)) begin
          flush_active <= 1'b0;
          flush_sweep_done <= 1'b1;
        end else begin
          flush_set <= flush_set + 1'b1;
        end
      end
    end
  end

  // EVENT PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_hit <= 1'b0;
      cnt_miss <= 1'b0;
      cnt_evict <= 1'b0;
    end else begin
      cnt_hit <= lookup_hit;
      cnt_miss <= lookup_miss;
      cnt_evict <= evict_push;
    end
  end

  assign map_idle = !sweep_busy && !s2_valid && !miss_active && !flush_active && !flush_push_pending && !s3_read_result && !s3_update_result && disp_idle && gc_idle;

  // NOC INTERFACE
  zns_noc_if u_noc_if (
    .clk               (clk),
    .rst               (rst),
    .por_rst           (por_rst),
    .scan_en           (scan_en),
    .sweep_busy        (sweep_busy),
    .evict_push        (evict_push),
    .evict_key         (evict_key_q),
    .evict_line        (s3_line),
    .evict_room        (evict_room),
    .fill_key          (s2_key),
    .fill_request      (fill_request),
    .fill_valid        (fill_valid),
    .fill_data         (fill_data),
    .noc_owed_zero     (noc_owed_zero),
    .cnt_stale_noc     (cnt_stale_noc),
    .noc_req_valid     (noc_req_valid),
    .noc_req_ready     (noc_req_ready),
    .noc_req_write     (noc_req_write),
    .noc_req_addr      (noc_req_addr),
    .noc_req_data      (noc_req_data),
    .noc_rsp_valid     (noc_rsp_valid),
    .noc_rsp_ready     (noc_rsp_ready),
    .noc_rsp_data      (noc_rsp_data)
  );

  // DISPATCH
  zns_dispatch u_dispatch (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .reserve       (grant_read),
    .room          (disp_room),
    .idle          (disp_idle),
    .result_valid  (s3_read_result),
    .result_error  (s3_error),
    .result_first  (s3_first),
    .result_count  (s3_count),
    .result_tag    (s3_tag),
    .result_status (s3_status),
    .result_line   (s3_line),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_data     (disp_data),
    .cnt_disp_word (cnt_disp_word)
  );

  // DISPLACED LOCATIONS
  zns_gc_port u_gc_port (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .reserve      (grant_retire),
    .room         (gc_room),
    .idle         (gc_idle),
    .result_valid (s3_update_result),
    .result_first (s3_first),
    .result_count (s3_count),
    .result_line  (s3_line),
    .gc_valid     (gc_valid),
    .gc_ready     (gc_ready),
    .gc_data      (gc_data),
    .cnt_gc_word  (cnt_gc_word)
  );

  // CHECKS
  // Checks are armed by the first reset, because the state before it is
  // unknown, or random in a two-state simulator.
  bit checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1)
      checks_armed <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!checks_armed || (rst !== 1'b0)) !issue || (!s2_valid && !miss_active && !install));
  assert property (@(posedge clk) disable iff (!checks_armed || (rst !== 1'b0)) !fill_valid || (miss_active && (miss_state == MISS_WAIT)));
  assert property (@(posedge clk) disable iff (!checks_armed || (rst !== 1'b0)) !grant_read || disp_room);
  assert property (@(posedge clk) disable iff (!checks_armed || (rst !== 1'b0)) !grant_retire || gc_room);
  assert property (@(posedge clk) disable iff (!checks_armed || (rst !== 1'b0)) !(s3_read_result || s3_update_result) || !(s2_valid || install));

endmodule
