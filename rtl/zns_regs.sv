// Configuration, status and event registers with the error and zone queues.
module zns_regs #(
  parameter int WINDOW_DEPTH = 64
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  // REGISTER ACCESS
  input  logic           acc_valid,
  input  logic           acc_write,
  input  logic [9:0]     acc_addr,
  input  logic [31:0]    acc_wdata,
  output logic [31:0]    acc_rdata,
  output logic           acc_done,

  // CONFIGURATION
  output logic           cfg_enable,
  output logic [16*32-1:0] cfg_vol_lines,
  output logic [18:0]    cfg_zone_cap,

  // FREE LIST
  output logic           free_push_valid,
  output logic [12:0]    free_push_zone,
  input  logic [5:0]     free_count,
  input  logic           free_overflow,

  // ERROR QUEUE
  output logic           cmd_err_room,
  output logic           cpl_err_room,
  input  logic           cmd_err_valid,
  input  logic [3:0]     cmd_err_status,
  input  logic [15:0]    cmd_err_tag,
  input  logic           cpl_err_valid,
  input  logic [3:0]     cpl_err_status,
  input  logic [15:0]    cpl_err_tag,

  // ZONE QUEUE
  input  logic           zone_push_valid,
  input  logic           zone_push_failed,
  input  logic [12:0]    zone_push_zone,
  output logic           zone_queue_room,

  // FLUSH
  output logic           flush_block,
  output logic           flush_start,
  input  logic           flush_sweep_done,
  input  logic           noc_owed_zero,
  input  logic           front_idle,
  input  logic           map_idle,
  input  logic           sweep_busy,

  // EVENTS
  input  logic           cnt_cmd_read,
  input  logic           cnt_cmd_write,
  input  logic           cnt_cmd_error,
  input  logic           cnt_hit,
  input  logic           cnt_miss,
  input  logic           cnt_evict,
  input  logic           cnt_retire,
  input  logic           cnt_cpl_error,
  input  logic           cnt_cmd_error_wait,
  input  logic           cnt_cpl_error_wait,
  input  logic           cnt_stale_cpl,
  input  logic           cnt_spurious_cpl,
  input  logic           cnt_stale_noc,
  input  logic           cnt_gc_word,
  input  logic           cnt_disp_word
);

  // ADDRESS MAP
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_FLUSH = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_WINDOW_DEPTH = 10'h004;
  localparam logic [9:0] ADDR_ZONE_CAP = 10'h005;
  localparam logic [9:0] ADDR_FREE_PUSH = 10'h006;
  localparam logic [9:0] ADDR_FREE_COUNT = 10'h007;
  localparam logic [9:0] ADDR_ERROR_POP = 10'h008;
  localparam logic [9:0] ADDR_ZONE_POP = 10'h009;
  localparam logic [9:0] ADDR_VOL_LINES = 10'h020;

  localparam logic [31:0] BLOCK_ID = 32'h5A4E_5301;
  localparam logic [18:0] ZONE_CAP_RESET = 19'h40000;
  localparam int VOLUMES = 16;
  localparam int COUNTERS = 15;
  localparam int ERROR_DEPTH = 8;
  localparam int ZONE_DEPTH = 32;
  localparam int ERROR_OVERFLOW_INDEX = 12;
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_SWEEP,
    FLUSH_OWED,
    FLUSH_DONE
  } flush_state_t;

  typedef struct packed {
    logic        kind;
    logic [3:0]  status;
    logic [15:0] tag;
  } error_record_t;

  typedef struct packed {
    logic        failed;
    logic [12:0] zone;
  } zone_record_t;

  // ACCESS DECODE
  logic write_access;
  logic read_access;
  logic write_control;
  logic write_flush;
  logic write_status;
  logic write_zone_cap;
  logic write_free_push;
  logic read_error_pop;
  logic read_zone_pop;

  assign write_access = acc_valid & acc_write;
  assign read_access = acc_valid & !acc_write;
  assign write_control = write_access & (acc_addr == ADDR_CONTROL);
  assign write_flush = write_access & (acc_addr == ADDR_FLUSH);
  assign write_status = write_access & (acc_addr == ADDR_STATUS);
  assign write_zone_cap = write_access & (acc_addr == ADDR_ZONE_CAP);
  assign write_free_push = write_access & (acc_addr == ADDR_FREE_PUSH);
  assign read_error_pop = read_access & (acc_addr == ADDR_ERROR_POP);
  assign read_zone_pop = read_access & (acc_addr == ADDR_ZONE_POP);

  always_ff @(posedge clk) begin
    if (rst)
      acc_done <= 1'b0;
    else
      acc_done <= acc_valid;
  end

  // CONTROL AND ZONE CAPACITY
  always_ff @(posedge clk) begin
    if (rst)
      cfg_enable <= 1'b0;
    else if (write_control)
      cfg_enable <= acc_wdata[0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      cfg_zone_cap <= ZONE_CAP_RESET;
    else if (write_zone_cap)
      cfg_zone_cap <= acc_wdata[18:0];
  end

  // VOLUME SIZES
  logic [31:0] vol_lines [VOLUMES];

  for (genvar v = 0; v < VOLUMES; v++) begin : g_volume
    logic write_volume;
    logic volume_clk;
    logic [31:0] lines;

    assign write_volume = write_access & (acc_addr == ADDR_VOL_LINES + 10'(v));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | write_volume),
      .test_enable (scan_en),
      .gated_clk   (volume_clk)
    );

    always_ff @(posedge volume_clk) begin
      if (rst)
        lines <= '0;
      else
        lines <= acc_wdata;
    end

    assign vol_lines[v] = lines;
    assign cfg_vol_lines[32*v +: 32] = lines;
  end

  // FREE LIST PUSH
  always_ff @(posedge clk) begin
    if (rst)
      free_push_valid <= 1'b0;
    else
      free_push_valid <= write_free_push;
  end

  always_ff @(posedge clk) begin
    free_push_zone <= acc_wdata[12:0];
  end

  // ERROR QUEUE
  error_record_t error_entry [ERROR_DEPTH];
  logic [2:0] error_head;
  logic [2:0] error_tail;
  logic [3:0] error_count;
  logic [2:0] cpl_err_slot;
  logic cmd_err_accept;
  logic cpl_err_accept;
  logic error_pop;
  logic [3:0] error_held;
  error_record_t cmd_err_record;
  error_record_t cpl_err_record;
  error_record_t error_front;

  // Room is granted against the records held and those on their way in, so a
  // granted record always finds a slot. A command error needs room for two,
  // which leaves the last slot to an error retire granted in the same cycle.
  assign error_held = error_count + 4'(cmd_err_valid) + 4'(cpl_err_valid);
  assign cmd_err_room = (error_held <= 4'(ERROR_DEPTH - 2));
  assign cpl_err_room = (error_held <= 4'(ERROR_DEPTH - 1));
  assign cmd_err_accept = cmd_err_valid;
  assign cpl_err_accept = cpl_err_valid;
  assign error_pop = read_error_pop & (error_count != 0);
  assign cpl_err_slot = error_tail + 3'(cmd_err_accept);

  assign cmd_err_record = '{kind: 1'b0, status: cmd_err_status, tag: cmd_err_tag};
  assign cpl_err_record = '{kind: 1'b1, status: cpl_err_status, tag: cpl_err_tag};

  for (genvar e = 0; e < ERROR_DEPTH; e++) begin : g_error_entry
    logic write_cmd;
    logic write_cpl;
    logic entry_clk;
    error_record_t record;

    assign write_cmd = cmd_err_accept & (error_tail == 3'(e));
    assign write_cpl = cpl_err_accept & (cpl_err_slot == 3'(e));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_cmd | write_cpl),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_cmd)
        record <= cmd_err_record;
      else
        record <= cpl_err_record;
    end

    assign error_entry[e] = record;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_head <= '0;
      error_tail <= '0;
      error_count <= '0;
    end else begin
      error_head <= error_head + 3'(error_pop);
      error_tail <= error_tail + 3'(cmd_err_accept) + 3'(cpl_err_accept);
      error_count <= error_count + 4'(cmd_err_accept) + 4'(cpl_err_accept) - 4'(error_pop);
    end
  end

  assign error_front = error_entry[error_head];

  // ZONE QUEUE
  zone_record_t zone_entry [ZONE_DEPTH];
  logic [4:0] zone_head;
  logic [4:0] zone_tail;
  logic [5:0] zone_count;
  logic zone_accept;
  logic zone_pop;
  zone_record_t zone_record;
  zone_record_t zone_front;

  assign zone_queue_room = (zone_count != 6'(ZONE_DEPTH));
  assign zone_accept = zone_push_valid & zone_queue_room;
  assign zone_pop = read_zone_pop & (zone_count != 0);
  assign zone_record = '{failed: zone_push_failed, zone: zone_push_zone};

  for (genvar z = 0; z < ZONE_DEPTH; z++) begin : g_zone_entry
    logic entry_clk;
    zone_record_t record;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (zone_accept & (zone_tail == 5'(z))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= zone_record;
    end

    assign zone_entry[z] = record;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      zone_head <= '0;
      zone_tail <= '0;
      zone_count <= '0;
    end else begin
      zone_head <= zone_head + 5'(zone_pop);
      zone_tail <= zone_tail + 5'(zone_accept);
      zone_count <= zone_count + 6'(zone_accept) - 6'(zone_pop);
    end
  end

  assign zone_front = zone_entry[zone_head];

  // EVENT COUNTERS
  logic [1:0] count_step [COUNTERS];
  logic [31:0] counter [COUNTERS];

  assign count_step[0] = 2'(cnt_cmd_read);
  assign count_step[1] = 2'(cnt_cmd_write);
  assign count_step[2] = 2'(cnt_cmd_error);
  assign count_step[3] = 2'(cnt_hit);
  assign count_step[4] = 2'(cnt_miss);
  assign count_step[5] = 2'(cnt_evict);
  assign count_step[6] = 2'(cnt_retire);
  assign count_step[7] = 2'(cnt_cpl_error);
  assign count_step[8] = 2'(cnt_stale_cpl);
  assign count_step[9] = 2'(cnt_spurious_cpl);
  assign count_step[10] = 2'(cnt_stale_noc);
  assign count_step[11] = 2'(free_overflow);
  assign count_step[ERROR_OVERFLOW_INDEX] = 2'(cnt_cmd_error_wait) + 2'(cnt_cpl_error_wait);
  assign count_step[13] = 2'(cnt_gc_word);
  assign count_step[14] = 2'(cnt_disp_word);

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic counter_clk;
    logic [31:0] count;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (count_step[c] != 2'd0)),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst)
        count <= '0;
      else
        count <= count + 32'(count_step[c]);
    end

    assign counter[c] = count;
  end

  // FLUSH
  flush_state_t flush_state;
  logic [1:0] settle_count;
  logic flush_done;
  logic flush_busy;
  logic clear_flush_done;
  logic drained;

  assign flush_done = (flush_state == FLUSH_DONE);
  assign flush_busy = (flush_state == FLUSH_DRAIN) | (flush_state == FLUSH_SWEEP) | (flush_state == FLUSH_OWED);
  assign clear_flush_done = write_status & acc_wdata[2] & flush_done;

  // The drain waits for both idle flags to hold for three cycles, so a command
  // taken in the cycle that blocked the port is seen before the sweep starts.
  assign drained = front_idle & map_idle & (settle_count == 2'd0);

  always_ff @(posedge clk) begin
    if (rst || write_flush || !front_idle || !map_idle)
      settle_count <= SETTLE_CYCLES;
    else if (settle_count != 2'd0)
      settle_count <= settle_count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_state <= FLUSH_IDLE;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (write_flush)
            flush_state <= FLUSH_DRAIN;
        end
        FLUSH_DRAIN: begin
          if (drained)
            flush_state <= FLUSH_SWEEP;
        end
        FLUSH_SWEEP: begin
          if (flush_sweep_done)
            flush_state <= FLUSH_OWED;
        end
        FLUSH_OWED: begin
          if (noc_owed_zero)
            flush_state <= FLUSH_DONE;
        end
        FLUSH_DONE: begin
          if (write_flush)
            flush_state <= FLUSH_DRAIN;
          else if (clear_flush_done)
            flush_state <= FLUSH_IDLE;
        end
        default: begin
          flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      flush_start <= 1'b0;
    else
      flush_start <= (flush_state == FLUSH_DRAIN) & drained;
  end

  always_ff @(posedge clk) begin
    if (rst)
      flush_block <= 1'b0;
    else if (write_flush)
      flush_block <= 1'b1;
    else if (clear_flush_done)
      flush_block <= 1'b0;
  end

  // STATUS
  logic [31:0] status_word;

  assign status_word = {
    25'd0,
    front_idle & map_idle & ~flush_busy,
    zone_count != 6'd0,
    free_count == 6'd0,
    error_count != 4'd0,
    flush_done,
    flush_busy,
    sweep_busy
  };

  // QUEUE HEADS
  logic [31:0] error_pop_word;
  logic [31:0] zone_pop_word;

  assign error_pop_word = (error_count == 4'd0) ? '0 : {1'b1, 10'd0, error_front};
  assign zone_pop_word = (zone_count == 6'd0) ? '0 : {1'b1, zone_front.failed, 17'd0, zone_front.zone};

  // READ DATA
  // The read mux takes two cycles: each address group is selected into a
  // register at the access edge, and the group select follows combinationally.
  logic [31:0] misc_value;
  logic [31:0] misc_read;
  logic [31:0] counter_read;
  logic [31:0] volume_read;
  logic read_clk;

  always_comb begin
    case (acc_addr[3:0])
      ADDR_ID[3:0]: misc_value = BLOCK_ID;
      ADDR_CONTROL[3:0]: misc_value = {31'd0, cfg_enable};
      ADDR_STATUS[3:0]: misc_value = status_word;
      ADDR_WINDOW_DEPTH[3:0]: misc_value = 32'(WINDOW_DEPTH);
      ADDR_ZONE_CAP[3:0]: misc_value = {13'd0, cfg_zone_cap};
      ADDR_FREE_COUNT[3:0]: misc_value = {26'd0, free_count};
      ADDR_ERROR_POP[3:0]: misc_value = error_pop_word;
      ADDR_ZONE_POP[3:0]: misc_value = zone_pop_word;
      default: misc_value = '0;
    endcase
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (acc_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // The sixteenth counter address reads zero.
  logic [31:0] counter_space [16];

  for (genvar c = 0; c < 16; c++) begin : g_counter_space
    if (c < COUNTERS) begin : g_used
      assign counter_space[c] = counter[c];
    end else begin : g_unused
      assign counter_space[c] = '0;
    end
  end

  always_ff @(posedge read_clk) begin
    misc_read <= misc_value;
    counter_read <= counter_space[acc_addr[3:0]];
    volume_read <= vol_lines[acc_addr[3:0]];
  end

  always_comb begin
    acc_rdata = '0;
    if (acc_addr[9:6] == 4'd0) begin
      case (acc_addr[5:4])
        2'd0: acc_rdata = misc_read;
        2'd1: acc_rdata = counter_read;
        2'd2: acc_rdata = volume_read;
        default: acc_rdata = '0;
      endcase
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
      assert (error_held <= 4'(ERROR_DEPTH));
      assert (!(cmd_err_valid && cpl_err_valid && (error_count > 4'(ERROR_DEPTH - 2))));
    end
  end

endmodule
