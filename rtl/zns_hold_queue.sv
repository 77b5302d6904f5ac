// Queue of reads parked until the write they overlap has retired.
module zns_hold_queue
  import zns_pkg::*;
#(
  parameter int WINDOW_DEPTH = 64,
  localparam int SLOT_BITS = $clog2(WINDOW_DEPTH),
  localparam int SEQ_BITS = SLOT_BITS + 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // PUSH
  input  logic                push,
  output logic                room,
  input  logic [SEQ_BITS-1:0] push_seq,
  input  logic [KEY_BITS-1:0] push_key,
  input  logic [2:0]          push_first,
  input  logic [3:0]          push_count,
  input  logic [15:0]         push_tag,

  // RETIRE POINTER
  input  logic [SEQ_BITS-1:0] retire_seq,

  // RELEASED READS
  output logic                rel_rd_valid,
  input  logic                rel_rd_ready,
  output logic [KEY_BITS-1:0] rel_rd_key,
  output logic [2:0]          rel_rd_first,
  output logic [3:0]          rel_rd_count,
  output logic [15:0]         rel_rd_tag,

  output logic                hold_empty
);

  localparam int ENTRIES = 16;

  // ENTRIES
  logic [ENTRIES-1:0]  entry_valid;
  logic [ENTRIES-1:0]  entry_released;
  logic [ENTRIES-1:0]  entry_clock;
  logic [SEQ_BITS-1:0] entry_seq [ENTRIES];
  logic [KEY_BITS-1:0] entry_key [ENTRIES];
  logic [2:0]          entry_first [ENTRIES];
  logic [3:0]          entry_count [ENTRIES];
  logic [15:0]         entry_tag [ENTRIES];

  // ALLOCATION
  logic [ENTRIES-1:0]  free;
  logic [ENTRIES-1:0]  free_first;
  logic [ENTRIES-1:0]  entry_push;

  // RELEASE
  logic [SLOT_BITS-1:0] retire_slot;
  logic [1:0]           retire_lap;
  logic [ENTRIES-1:0]   passed;
  logic [ENTRIES-1:0]   eligible;
  logic [ENTRIES-1:0]   pick;
  logic                 output_load;
  logic                 take;
  logic [KEY_BITS-1:0]  pick_key;
  logic [2:0]           pick_first;
  logic [3:0]           pick_count;
  logic [15:0]          pick_tag;

  // ALLOCATION
  assign free = ~entry_valid;
  assign room = |free;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_free
    if (e == 0) begin : g_lowest
      assign free_first[e] = free[e];
    end else begin : g_upper
      assign free_first[e] = free[e] & !(|free[e-1:0]);
    end
  end

  assign entry_push = free_first & {ENTRIES{push}};

  // RELEASE
  // The retire pointer has passed a sequence number once it is neither equal
  // to it nor behind it. Sequence numbers carry two lap bits and lead the
  // retire pointer by at most WINDOW_DEPTH + 1, which reaches two laps ahead
  // when the pointer stands in the last slot of its lap, so any lead below two
  // laps counts as waiting.
  assign retire_slot = retire_seq[SLOT_BITS-1:0];
  assign retire_lap = retire_seq[SEQ_BITS-1:SLOT_BITS];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_release
    logic [SLOT_BITS-1:0] slot;
    logic [1:0]           lap;
    logic                 waiting;

    assign slot = entry_seq[e][SLOT_BITS-1:0];
    assign lap = entry_seq[e][SEQ_BITS-1:SLOT_BITS];
    assign waiting = ((lap == retire_lap) & (slot >= retire_slot)) | (lap == retire_lap + 2'd1) | ((lap == retire_lap + 2'd2) & (slot < retire_slot));
    assign passed[e] = !waiting;
    assign eligible[e] = entry_valid[e] & (entry_released[e] | passed[e]);

    if (e == 0) begin : g_lowest
      assign pick[e] = eligible[e];
    end else begin : g_upper
      assign pick[e] = eligible[e] & !(|eligible[e-1:0]);
    end
  end

  assign output_load = !rel_rd_valid | rel_rd_ready;
  assign take = output_load & (|eligible);

  always_comb begin
    pick_key = '0;
    pick_first = '0;
    pick_count = '0;
    pick_tag = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick_key = pick_key | (entry_key[e] & {KEY_BITS{pick[e]}});
      pick_first = pick_first | (entry_first[e] & {3{pick[e]}});
      pick_count = pick_count | (entry_count[e] & {4{pick[e]}});
      pick_tag = pick_tag | (entry_tag[e] & {16{pick[e]}});
    end
  end

  // ENTRY STATE
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (rst)
        entry_valid[e] <= 1'b0;
      else if (take && pick[e])
        entry_valid[e] <= 1'b0;
      else if (entry_push[e])
        entry_valid[e] <= 1'b1;
    end

    // The released flag keeps the first pass, because the retire pointer can
    // lap the sequence number while the read waits for a map slot.
    always_ff @(posedge clk) begin
      if (rst || entry_push[e])
        entry_released[e] <= 1'b0;
      else
        entry_released[e] <= entry_released[e] | passed[e];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_push[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[e])
    );

    logic [SEQ_BITS-1:0] seq;
    logic [KEY_BITS-1:0] key;
    logic [2:0]          first;
    logic [3:0]          count;
    logic [15:0]         tag;

    always_ff @(posedge entry_clock[e]) begin
      seq <= push_seq;
      key <= push_key;
      first <= push_first;
      count <= push_count;
      tag <= push_tag;
    end

    assign entry_seq[e] = seq;
    assign entry_key[e] = key;
    assign entry_first[e] = first;
    assign entry_count[e] = count;
    assign entry_tag[e] = tag;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      rel_rd_valid <= 1'b0;
    else if (output_load)
      rel_rd_valid <= |eligible;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      rel_rd_key <= pick_key;
      rel_rd_first <= pick_first;
      rel_rd_count <= pick_count;
      rel_rd_tag <= pick_tag;
    end
  end

  assign hold_empty = !(|entry_valid) & !rel_rd_valid;

  // ASSERTIONS
  // A pushed sequence number is at most WINDOW_DEPTH + 1 ahead of the retire
  // pointer and at most two behind it.
  logic [SLOT_BITS-1:0] push_slot;
  logic [1:0]           push_lap;

  assign push_slot = push_seq[SLOT_BITS-1:0];
  assign push_lap = push_seq[SEQ_BITS-1:SLOT_BITS];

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
      assert (!(push && !room));
      assert (!push || (push_lap == retire_lap) || (push_lap == retire_lap - 2'd1) || ((push_lap == retire_lap + 2'd1) && ({1'b0, push_slot} <= {1'b0, retire_slot} + 1'b1)) || ((push_lap == retire_lap + 2'd2) && (push_slot == '0) && (retire_slot == SLOT_BITS'(WINDOW_DEPTH - 1))));
    end
  end

endmodule
