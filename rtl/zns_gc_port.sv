// Displaced-location side: mapped entries replaced by an update into the 24-word GC FIFO and the gc_ port.
module zns_gc_port
  import zns_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // RESERVATION
  input  logic                      reserve,
  output logic                      room,
  output logic                      idle,

  // UPDATE RESULT
  // The fields must hold for two cycles from result_valid.
  input  logic                      result_valid,
  input  logic [2:0]                result_first,
  input  logic [3:0]                result_count,
  input  logic [LINE_DATA_BITS-1:0] result_line,

  // GC PORT
  output logic                      gc_valid,
  input  logic                      gc_ready,
  output logic [31:0]               gc_data,
  output logic                      cnt_gc_word
);

  localparam int LANES = 8;
  localparam int ROWS = 3;
  localparam int DEPTH = LANES * ROWS;
  localparam int RESERVE_WORDS = 8;

  function automatic logic [1:0] row_after(input logic [1:0] row);
    return (row == 2'd2) ? 2'd0 : row + 2'd1;
  endfunction

  // LINE ENTRIES
  logic [ENTRY_BITS-1:0] entry [BLOCKS_PER_LINE];

  for (genvar i = 0; i < BLOCKS_PER_LINE; i++) begin : g_entry
    assign entry[i] = result_line[ENTRY_BITS*i +: ENTRY_BITS];
  end

  // DISPLACED ENTRIES
  logic [4:0] range_end;
  logic [7:0] displaced;

  assign range_end = {2'b00, result_first} + {1'b0, result_count};

  always_comb begin
    for (int i = 0; i < BLOCKS_PER_LINE; i++) begin
      displaced[i] = (5'(i) >= {2'b00, result_first}) && (5'(i) < range_end) && entry[i][ENTRY_BITS-1];
    end
  end

  // WORD REGISTERS
  logic       word_valid;
  logic [7:0] displaced_q;
  logic       word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    displaced_q <= displaced;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= result_valid;
    end
  end

  // WORD COUNT AND RANKS
  logic [3:0]            word_count;
  logic [2:0]            rank [BLOCKS_PER_LINE];

  always_comb begin
    word_count = 4'd0;
    for (int i = 0; i < BLOCKS_PER_LINE; i++) begin
      word_count = word_count + 4'(displaced_q[i]);
    end
    for (int i = 0; i < BLOCKS_PER_LINE; i++) begin
      rank[i] = 3'd0;
      for (int j = 0; j < i; j++) begin
        rank[i] = rank[i] + 3'(displaced_q[j]);
      end
    end
  end

  // LANE STEERING
  logic [2:0]            tail_lane;
  logic [1:0]            tail_row;
  logic [2:0]            head_lane;
  logic [1:0]            head_row;
  logic [LANES-1:0]      lane_write;
  logic [ENTRY_BITS-1:0] lane_word [LANES];
  logic [1:0]            lane_row [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_write[lane] = 1'b0;
      lane_word[lane] = '0;
      for (int i = 0; i < BLOCKS_PER_LINE; i++) begin
        if (displaced_q[i] && (3'(tail_lane + rank[i]) == 3'(lane))) begin
          lane_write[lane] = word_valid;
          lane_word[lane] = lane_word[lane] | entry[i];
        end
      end
      lane_row[lane] = (3'(lane) >= tail_lane) ? tail_row : row_after(tail_row);
    end
  end

  // FIFO STORAGE
  logic [ENTRY_BITS-1:0] slot_word [32];

  for (genvar k = DEPTH; k < 32; k++) begin : g_unused_slot
    assign slot_word[k] = '0;
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic                  slot_clk;
      logic [ENTRY_BITS-1:0] slot_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_write[l] && (lane_row[l] == 2'(r))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_q <= lane_word[l];
      end

      assign slot_word[r*LANES+l] = slot_q;
    end
  end

  // OUTPUT REGISTER
  // Words reach gc_ one cycle after they are written, which costs no rate because the port moves one word a cycle.
  logic [4:0] fill_count;
  logic [4:0] reserved;
  logic       out_load;
  logic       out_clk;

  assign out_load = (fill_count != 5'd0) && (!gc_valid || gc_ready);

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    gc_data <= slot_word[{head_row, head_lane}];
  end

  // OCCUPANCY AND RESERVATION
  logic [4:0] written;
  logic [4:0] reserved_next;
  logic [5:0] committed_next;
  logic [3:0] tail_sum;

  assign written = word_valid ? {1'b0, word_count} : 5'd0;
  assign reserved_next = reserved + (reserve ? 5'(RESERVE_WORDS) : 5'd0) - (word_valid ? 5'(RESERVE_WORDS) : 5'd0);
  assign committed_next = {1'b0, fill_count} + {1'b0, written} + {1'b0, reserved_next};
  assign tail_sum = {1'b0, tail_lane} + word_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_count <= 5'd0;
      reserved <= 5'd0;
      room <= 1'b1;
      tail_lane <= 3'd0;
      tail_row <= 2'd0;
      head_lane <= 3'd0;
      head_row <= 2'd0;
      gc_valid <= 1'b0;
      cnt_gc_word <= 1'b0;
    end else begin
      fill_count <= fill_count + written - 5'(out_load);
      reserved <= reserved_next;
      room <= (committed_next <= 6'(DEPTH - RESERVE_WORDS));
      if (word_valid) begin
        tail_lane <= tail_sum[2:0];
        tail_row <= tail_sum[3] ? row_after(tail_row) : tail_row;
      end
      if (out_load) begin
        head_lane <= head_lane + 3'd1;
        head_row <= (head_lane == 3'd7) ? row_after(head_row) : head_row;
      end
      gc_valid <= out_load || (gc_valid && !gc_ready);
      cnt_gc_word <= gc_valid && gc_ready;
    end
  end

  assign idle = (reserved == 5'd0);

  // CHECKS
  // Checks are armed by the first reset, because the state before it is
  // unknown, or random in a two-state simulator.
  bit checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1)
      checks_armed <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!checks_armed || (rst !== 1'b0)) !reserve || room);
  assert property (@(posedge clk) disable iff (!checks_armed || (rst !== 1'b0)) !word_valid || (reserved >= 5'(RESERVE_WORDS)));
  assert property (@(posedge clk) disable iff (!checks_armed || (rst !== 1'b0)) ({1'b0, fill_count} + {1'b0, reserved}) <= 6'(DEPTH));

endmodule
