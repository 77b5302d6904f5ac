// Window of in-flight writes with the overlap compare and the youngest match select.
module zns_window
  import zns_pkg::*;
#(
  parameter int WINDOW_DEPTH = 64,
  parameter int KEY_COPIES = 4,
  localparam int SLOT_BITS = $clog2(WINDOW_DEPTH),
  localparam int SEQ_BITS = SLOT_BITS + 2
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // COMPARE
  input  logic                           compare_read,
  input  logic [KEY_COPIES*KEY_BITS-1:0] compare_key,
  input  logic [7:0]                     compare_mask,
  input  logic [1:0]                     wait_valid,
  input  logic [2*KEY_BITS-1:0]          wait_key,
  input  logic [15:0]                    wait_mask,
  input  logic [2*SEQ_BITS-1:0]          wait_seq,
  input  logic [SEQ_BITS-1:0]            issue_seq,
  input  logic                           read_advance,
  output logic                           hold_match,
  output logic [SEQ_BITS-1:0]            hold_seq,

  // WRITE
  input  logic                           window_write,
  input  logic [SLOT_BITS-1:0]           window_slot,
  input  logic [KEY_BITS-1:0]            window_key,
  input  logic [7:0]                     window_mask,

  // RETIRE
  input  logic                           retire,
  input  logic [SLOT_BITS-1:0]           retire_slot,
  input  logic [SLOT_BITS-1:0]           read_slot,
  output logic [KEY_BITS-1:0]            read_key
);

  localparam int SPAN = 1 << SLOT_BITS;
  localparam int GROUPS = SPAN / 8;
  localparam int GROUP_BITS = SLOT_BITS - 3;
  localparam int COPY_SPAN = (WINDOW_DEPTH + KEY_COPIES - 1) / KEY_COPIES;

  // ENTRIES
  logic [WINDOW_DEPTH-1:0] entry_valid;
  logic [WINDOW_DEPTH-1:0] entry_write;
  logic [WINDOW_DEPTH-1:0] entry_clear;
  logic [WINDOW_DEPTH-1:0] entry_clock;
  logic [KEY_BITS-1:0]     entry_key [WINDOW_DEPTH];
  logic [7:0]              entry_mask [WINDOW_DEPTH];

  // COMPARE
  logic [WINDOW_DEPTH-1:0] match;
  logic [1:0]              wait_match;

  // MATCH REGISTER
  logic [WINDOW_DEPTH-1:0] match_q;
  logic                    wait_hit_q;
  logic [SEQ_BITS-1:0]     wait_hit_seq_q;
  logic [SLOT_BITS-1:0]    issue_slot_q;
  logic [1:0]              issue_lap_q;

  // YOUNGEST SELECT
  logic [SPAN-1:0]         older;
  logic [SPAN-1:0]         recent;
  logic                    recent_any;
  logic [SLOT_BITS-1:0]    recent_top;
  logic [SLOT_BITS-1:0]    older_top;
  logic [SLOT_BITS-1:0]    youngest_slot;
  logic [1:0]              youngest_lap;

  function automatic logic [SLOT_BITS-1:0] highest_set(input logic [SPAN-1:0] bits);
    logic [GROUPS-1:0]     group_any;
    logic [2:0]            group_top [GROUPS];
    logic [GROUP_BITS-1:0] group_index;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |bits[g*8 +: 8];
      group_top[g] = 3'd0;
      for (int i = 0; i < 8; i++) begin
        if (bits[g*8 + i])
          group_top[g] = 3'(i);
      end
    end
    group_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_any[g])
        group_index = GROUP_BITS'(g);
    end
    return {group_index, group_top[group_index]};
  endfunction

  // ENTRIES
  for (genvar e = 0; e < WINDOW_DEPTH; e++) begin : g_entry
    assign entry_write[e] = window_write & (window_slot == SLOT_BITS'(e));
    assign entry_clear[e] = retire & (retire_slot == SLOT_BITS'(e));

    always_ff @(posedge clk) begin
      if (rst)
        entry_valid[e] <= 1'b0;
      else if (entry_write[e])
        entry_valid[e] <= 1'b1;
      else if (entry_clear[e])
        entry_valid[e] <= 1'b0;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[e])
    );

    logic [KEY_BITS-1:0] key;
    logic [7:0]          mask;

    always_ff @(posedge entry_clock[e]) begin
      key <= window_key;
      mask <= window_mask;
    end

    assign entry_key[e] = key;
    assign entry_mask[e] = mask;

    // COMPARE
    assign match[e] = entry_valid[e] & (entry_key[e] == compare_key[(e / COPY_SPAN)*KEY_BITS +: KEY_BITS]) & (|(entry_mask[e] & compare_mask));
  end

  for (genvar w = 0; w < 2; w++) begin : g_wait
    assign wait_match[w] = wait_valid[w] & (wait_key[w*KEY_BITS +: KEY_BITS] == compare_key[KEY_BITS-1:0]) & (|(wait_mask[w*8 +: 8] & compare_mask));
  end

  // MATCH REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_match <= 1'b0;
      wait_hit_q <= 1'b0;
    end else if (read_advance) begin
      hold_match <= compare_read & ((|match) | (|wait_match));
      wait_hit_q <= compare_read & (|wait_match);
    end
  end

  // The issue pointer is captured with the matches because it tells which lap
  // each matching slot belongs to.
  always_ff @(posedge clk) begin
    if (read_advance) begin
      match_q <= match;
      wait_hit_seq_q <= wait_match[1] ? wait_seq[SEQ_BITS +: SEQ_BITS] : wait_seq[SEQ_BITS-1:0];
      issue_slot_q <= issue_seq[SLOT_BITS-1:0];
      issue_lap_q <= issue_seq[SEQ_BITS-1:SLOT_BITS];
    end
  end

  // YOUNGEST SELECT
  // Slots below the issue pointer were written in the current lap and are
  // younger than every slot at or above it.
  assign older = SPAN'(match_q);

  for (genvar s = 0; s < SPAN - 1; s++) begin : g_recent
    assign recent[s] = older[s] & (SLOT_BITS'(s) < issue_slot_q);
  end

  assign recent[SPAN-1] = 1'b0;

  assign recent_any = |recent;
  assign recent_top = highest_set(recent);
  assign older_top = highest_set(older);
  assign youngest_slot = recent_any ? recent_top : older_top;
  assign youngest_lap = recent_any ? issue_lap_q : issue_lap_q - 2'd1;
  assign hold_seq = wait_hit_q ? wait_hit_seq_q : {youngest_lap, youngest_slot};

  // RETIRE KEY
  // Slot numbers above WINDOW_DEPTH - 1 never occur; they read zero so that no
  // index runs past the table.
  assign read_key = ({1'b0, read_slot} < (SLOT_BITS + 1)'(WINDOW_DEPTH)) ? entry_key[read_slot] : '0;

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
      assert (!(retire && !entry_valid[retire_slot]));
      assert (!(window_write && entry_valid[window_slot]));
    end
  end

endmodule
