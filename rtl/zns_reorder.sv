// Completion capture and in-order retire of the window slots.
module zns_reorder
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
  input  logic                 epoch_hold,
  input  logic                 sweep_busy,

  // ISSUE RECORD
  input  logic                 record_valid,
  input  logic [SLOT_BITS-1:0] record_slot,
  input  logic                 record_wrap,
  input  logic [12:0]          record_zone,
  input  logic [4:0]           record_entry,
  input  logic [15:0]          record_tag,
  input  logic [2:0]           record_first,
  input  logic [3:0]           record_count,

  // COMPLETION PORT
  input  logic                 cpl_valid,
  output logic                 cpl_ready,
  input  logic [63:0]          cpl_data,

  // WINDOW KEY
  output logic [SLOT_BITS-1:0] key_slot,
  input  logic [KEY_BITS-1:0]  key_value,

  // RETIRE
  output logic                 ret_valid,
  input  logic                 ret_ready,
  output logic [KEY_BITS-1:0]  ret_key,
  output logic [2:0]           ret_first,
  output logic [3:0]           ret_count,
  output logic [31:0]          ret_phys,
  output logic                 retire,
  output logic [SLOT_BITS-1:0] retire_slot,
  output logic [SEQ_BITS-1:0]  retire_seq,

  // FAILED ZONE
  output logic                 fail_valid,
  output logic [4:0]           fail_entry,
  input  logic                 fail_done,

  // ERROR QUEUE AND EVENTS
  input  logic                 error_room,
  output logic                 cpl_err_valid,
  output logic [3:0]           cpl_err_status,
  output logic [15:0]          cpl_err_tag,
  output logic                 cnt_retire,
  output logic                 cnt_cpl_error,
  output logic                 cnt_cpl_error_wait,
  output logic                 cnt_stale_cpl,
  output logic                 cnt_spurious_cpl
);

  localparam int MACRO_DEPTH = (WINDOW_DEPTH > 64) ? 128 : 64;
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(WINDOW_DEPTH - 1);

  typedef struct packed {
    logic [4:0]  entry;
    logic [12:0] zone;
    logic [15:0] tag;
    logic [2:0]  first;
    logic [3:0]  count;
  } record_t;

  typedef struct packed {
    logic [3:0]  status;
    logic [17:0] start;
  } result_t;

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [KEY_BITS-1:0]  key;
    record_t              record;
    result_t              result;
  } retire_t;

  // SLOT STATE
  logic [WINDOW_DEPTH-1:0] slot_pending;      // issued, completion not yet in
  logic [WINDOW_DEPTH-1:0] slot_wrap;
  logic [WINDOW_DEPTH-1:0] slot_done;         // completion in, not yet fetched

  // MACROS
  record_t              record_word;
  result_t              result_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]          record_rdata;      // upper bits of both words are spare
  logic [63:0]          result_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // COMPLETION CAPTURE
  logic                 cpl_ready_q;
  logic                 capture_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  completion_t          completion;        // zone and reserved bits are unread
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]           capture_epoch;
  logic [7:0]           capture_seq;
  logic [3:0]           capture_status;
  logic [17:0]          capture_start;
  logic [6:0]           capture_slot_field;
  logic [SLOT_BITS-1:0] capture_slot;
  logic                 capture_in_range;
  logic                 epoch_match;
  logic                 slot_match;
  logic                 cpl_accept;

  // PREFETCH
  logic [SLOT_BITS-1:0] fetch_slot;
  logic                 fetch;
  logic                 read_pending;
  logic [SLOT_BITS-1:0] read_slot;

  // RETIRE QUEUE
  logic [1:0]           queue_valid;
  retire_t              queue_head;
  retire_t              queue_tail;
  retire_t              fetched;
  logic                 queue_push;
  logic                 queue_shift;
  logic [1:0]           queue_load;
  logic [1:0]           queue_clock;
  retire_t              head;
  logic                 head_error;
  logic                 retire_error;
  logic                 error_wait;
  logic                 error_wait_q;
  logic [1:0]           retire_lap;

  // ISSUE RECORD
  assign record_word.entry = record_entry;
  assign record_word.zone = record_zone;
  assign record_word.tag = record_tag;
  assign record_word.first = record_first;
  assign record_word.count = record_count;

  sram_tp_64x64 #(
    .DEPTH (MACRO_DEPTH)
  ) u_issue_record (
    .clk   (clk),
    .wen   (record_valid),
    .waddr (record_slot),
    .wdata (64'(record_word)),
    .ren   (fetch),
    .raddr (fetch_slot),
    .rdata (record_rdata)
  );

  // COMPLETION CAPTURE
  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_ready_q <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      cpl_ready_q <= !sweep_busy;
      capture_valid <= cpl_valid & cpl_ready_q;
    end
  end

  assign completion = completion_t'(cpl_data);

  always_ff @(posedge clk) begin
    if (cpl_valid && cpl_ready_q) begin
      capture_epoch <= completion.epoch;
      capture_seq <= completion.seq;
      capture_status <= completion.status;
      capture_start <= completion.start;
    end
  end

  assign cpl_ready = cpl_ready_q;

  // COMPLETION CHECK
  // The slot state is widened to every slot number that the index can hold,
  // the ones past WINDOW_DEPTH - 1 reading zero, so no index runs past it.
  localparam int SLOT_SPACE = 1 << SLOT_BITS;

  logic [SLOT_SPACE-1:0] pending_space;
  logic [SLOT_SPACE-1:0] wrap_space;
  logic [SLOT_SPACE-1:0] done_space;

  assign pending_space = SLOT_SPACE'(slot_pending);
  assign wrap_space = SLOT_SPACE'(slot_wrap);
  assign done_space = SLOT_SPACE'(slot_done);
  assign capture_slot_field = capture_seq[6:0];
  assign capture_slot = capture_slot_field[SLOT_BITS-1:0];
  assign capture_in_range = (capture_slot_field < 7'(WINDOW_DEPTH));
  // While the epoch is held for reuse, its own completions are stale too.
  assign epoch_match = (capture_epoch == epoch) & !epoch_hold;
  assign slot_match = capture_in_range & pending_space[capture_slot] & (wrap_space[capture_slot] == capture_seq[7]);
  assign cpl_accept = capture_valid & epoch_match & slot_match;

  assign result_word.status = capture_status;
  assign result_word.start = capture_start;

  sram_tp_64x64 #(
    .DEPTH (MACRO_DEPTH)
  ) u_completion (
    .clk   (clk),
    .wen   (cpl_accept),
    .waddr (capture_slot),
    .wdata (64'(result_word)),
    .ren   (fetch),
    .raddr (fetch_slot),
    .rdata (result_rdata)
  );

  // SLOT STATE
  for (genvar s = 0; s < WINDOW_DEPTH; s++) begin : g_slot
    logic issued;
    logic completed;
    logic fetched_now;

    assign issued = record_valid & (record_slot == SLOT_BITS'(s));
    assign completed = cpl_accept & (capture_slot == SLOT_BITS'(s));
    assign fetched_now = fetch & (fetch_slot == SLOT_BITS'(s));

    always_ff @(posedge clk) begin
      if (rst)
        slot_pending[s] <= 1'b0;
      else if (issued)
        slot_pending[s] <= 1'b1;
      else if (completed)
        slot_pending[s] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (issued)
        slot_wrap[s] <= record_wrap;
    end

    // The done bit is cleared when the prefetch requests the slot, so the slot
    // is never fetched twice.
    always_ff @(posedge clk) begin
      if (rst)
        slot_done[s] <= 1'b0;
      else if (completed)
        slot_done[s] <= 1'b1;
      else if (fetched_now)
        slot_done[s] <= 1'b0;
    end
  end

  // PREFETCH
  // The prefetch reads only slots whose done bit is set, so a completion
  // written at the same edge is fetched a cycle later.
  assign fetch = done_space[fetch_slot] & !queue_valid[1] & !(queue_valid[0] & read_pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_slot <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= fetch;
      if (fetch)
        fetch_slot <= (fetch_slot == LAST_SLOT) ? '0 : fetch_slot + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch)
      read_slot <= fetch_slot;
  end

  assign key_slot = read_slot;

  // RETIRE QUEUE
  assign fetched.slot = read_slot;
  assign fetched.key = key_value;
  assign fetched.record = record_t'(record_rdata[$bits(record_t)-1:0]);
  assign fetched.result = result_t'(result_rdata[$bits(result_t)-1:0]);

  assign queue_push = read_pending;
  assign queue_shift = retire & queue_valid[1];
  assign queue_load[0] = queue_shift | (queue_push & (retire ? !queue_valid[1] : !queue_valid[0]));
  assign queue_load[1] = queue_push & (retire ? queue_valid[1] : queue_valid[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 2'b00;
    end else if (retire) begin
      queue_valid[0] <= queue_valid[1] | queue_push;
      queue_valid[1] <= queue_valid[1] & queue_push;
    end else begin
      queue_valid[0] <= queue_valid[0] | queue_push;
      queue_valid[1] <= queue_valid[1] | (queue_push & queue_valid[0]);
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_queue
    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[q]),
      .test_enable (scan_en),
      .gated_clk   (queue_clock[q])
    );
  end

  always_ff @(posedge queue_clock[0]) begin
    queue_head <= queue_shift ? queue_tail : fetched;
  end

  always_ff @(posedge queue_clock[1]) begin
    queue_tail <= fetched;
  end

  // RETIRE
  assign head = queue_head;
  assign head_error = queue_valid[0] & (head.result.status != STATUS_OK);

  assign ret_valid = queue_valid[0] & (head.result.status == STATUS_OK);
  assign ret_key = head.key;
  assign ret_first = head.record.first;
  assign ret_count = head.record.count;
  assign ret_phys = {1'b1, head.record.zone, head.result.start};

  // An error retire waits for room in the error queue and for its zone's
  // table operation, then retires without touching the map.
  assign error_wait = head_error & !error_room;
  assign fail_valid = head_error & error_room;
  assign fail_entry = head.record.entry;
  assign retire_error = fail_valid & fail_done;
  assign retire = (ret_valid & ret_ready) | retire_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_slot <= '0;
      retire_lap <= 2'd0;
    end else if (retire) begin
      retire_slot <= (retire_slot == LAST_SLOT) ? '0 : retire_slot + 1'b1;
      retire_lap <= (retire_slot == LAST_SLOT) ? retire_lap + 2'd1 : retire_lap;
    end
  end

  assign retire_seq = {retire_lap, retire_slot};

  // ERRORS AND EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_err_valid <= 1'b0;
      cnt_retire <= 1'b0;
      cnt_cpl_error <= 1'b0;
      cnt_cpl_error_wait <= 1'b0;
      error_wait_q <= 1'b0;
      cnt_stale_cpl <= 1'b0;
      cnt_spurious_cpl <= 1'b0;
    end else begin
      cpl_err_valid <= retire_error;
      cnt_retire <= retire;
      cnt_cpl_error <= retire_error;
      cnt_cpl_error_wait <= error_wait & !error_wait_q;
      error_wait_q <= error_wait;
      cnt_stale_cpl <= capture_valid & !epoch_match;
      cnt_spurious_cpl <= capture_valid & epoch_match & !slot_match;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_error) begin
      cpl_err_status <= head.result.status;
      cpl_err_tag <= head.record.tag;
    end
  end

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
      assert (!(retire && (head.slot != retire_slot)));
      assert (!(queue_push && queue_valid[1] && !retire));
      assert (!(record_valid && slot_pending[record_slot]));
    end
  end

endmodule
