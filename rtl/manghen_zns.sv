// Zoned-namespace volume engine: LBA volumes in front, zone appends behind.
module manghen_zns
  import zns_pkg::*;
#(
  parameter int WINDOW_DEPTH = 80
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         por_n,

  // HOST COMMANDS AND READ DISPATCH
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         disp_valid,
  input  logic         disp_ready,
  output logic [63:0]  disp_data,

  // ZONE APPENDS AND COMPLETIONS
  output logic         app_valid,
  input  logic         app_ready,
  output logic [95:0]  app_data,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [63:0]  cpl_data,

  // NOC STOP
  output logic         noc_req_valid,
  input  logic         noc_req_ready,
  output logic         noc_req_write,
  output logic [39:0]  noc_req_addr,
  output logic [255:0] noc_req_data,
  input  logic         noc_rsp_valid,
  output logic         noc_rsp_ready,
  input  logic [255:0] noc_rsp_data,

  // DISPLACED LOCATIONS
  output logic         gc_valid,
  input  logic         gc_ready,
  output logic [31:0]  gc_data,

  // REGISTER PORT
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int KEY_COPIES = 4;
  localparam int SLOT_BITS = $clog2(WINDOW_DEPTH);
  localparam int SEQ_BITS = SLOT_BITS + 2;

  // RESETS
  logic rst_sync_n;
  logic por_sync_n;
  logic reg_rst_sync_n;
  logic reg_por_sync_n;
  logic core_rst;
  logic por_rst;
  logic reg_rst;
  logic reg_por_rst;
  logic core_rst_q;
  logic [1:0] epoch;
  logic app_taken;
  logic [1:0] app_taken_epoch;
  logic cpl_taken;
  logic [1:0] cpl_taken_epoch;
  logic [6:0] owed [4];                 // appends still owed a completion, by epoch
  logic [6:0] owed_next [4];
  logic epoch_hold;

  // REGISTERS AND BRIDGE
  logic                   acc_valid;
  logic                   acc_write;
  logic [9:0]             acc_addr;
  logic [31:0]            acc_wdata;
  logic [31:0]            acc_rdata;
  logic                   acc_done;
  logic                   core_hold;
  logic                   cfg_enable;
  logic [16*32-1:0]       cfg_vol_lines;
  logic [18:0]            cfg_zone_cap;
  logic                   free_push_valid;
  logic [12:0]            free_push_zone;
  logic [5:0]             free_count;
  logic                   free_overflow;
  logic                   cmd_err_room;
  logic                   cpl_err_room;
  logic                   cmd_err_valid;
  logic [3:0]             cmd_err_status;
  logic [15:0]            cmd_err_tag;
  logic                   cpl_err_valid;
  logic [3:0]             cpl_err_status;
  logic [15:0]            cpl_err_tag;
  logic                   zone_push_valid;
  logic                   zone_push_failed;
  logic [12:0]            zone_push_zone;
  logic                   zone_queue_room;
  logic                   flush_block;
  logic                   flush_start;
  logic                   flush_sweep_done;
  logic                   noc_owed_zero;
  logic                   front_idle;
  logic                   map_idle;
  logic                   sweep_busy;

  // EVENTS
  logic                   cnt_cmd_read;
  logic                   cnt_cmd_write;
  logic                   cnt_cmd_error;
  logic                   cnt_hit;
  logic                   cnt_miss;
  logic                   cnt_evict;
  logic                   cnt_retire;
  logic                   cnt_cmd_error_wait;
  logic                   cnt_cpl_error_wait;
  logic                   cnt_cpl_error;
  logic                   cnt_stale_cpl;
  logic                   cnt_spurious_cpl;
  logic                   cnt_stale_noc;
  logic                   cnt_gc_word;
  logic                   cnt_disp_word;

  // WINDOW COMPARE
  logic                           compare_read;
  logic [KEY_COPIES*KEY_BITS-1:0] compare_key;
  logic [7:0]                     compare_mask;
  logic [1:0]                     wait_valid;
  logic [2*KEY_BITS-1:0]          wait_key;
  logic [15:0]                    wait_mask;
  logic [2*SEQ_BITS-1:0]          wait_seq;
  logic [SEQ_BITS-1:0]            issue_seq;
  logic                           read_advance;
  logic                           hold_match;
  logic [SEQ_BITS-1:0]            hold_seq;
  logic                           window_write;
  logic [SLOT_BITS-1:0]           window_slot;
  logic [KEY_BITS-1:0]            window_key;
  logic [7:0]                     window_mask;
  logic                           window_empty;
  logic                           intake_idle;

  // READS
  logic                   new_rd_valid;
  logic                   new_rd_ready;
  logic [KEY_BITS-1:0]    new_rd_key;
  logic [2:0]             new_rd_first;
  logic [3:0]             new_rd_count;
  logic [15:0]            new_rd_tag;
  logic [3:0]             new_rd_status;
  logic                   hold_push;
  logic                   hold_room;
  logic [KEY_BITS-1:0]    hold_key;
  logic [2:0]             hold_first;
  logic [3:0]             hold_count;
  logic [15:0]            hold_tag;
  logic                   hold_empty;
  logic                   rel_rd_valid;
  logic                   rel_rd_ready;
  logic [KEY_BITS-1:0]    rel_rd_key;
  logic [2:0]             rel_rd_first;
  logic [3:0]             rel_rd_count;
  logic [15:0]            rel_rd_tag;

  // WRITES
  logic                   alloc_valid;
  logic [3:0]             alloc_count;
  logic                   alloc_ready;
  logic                   alloc_take;
  logic [KEY_BITS-1:0]    take_key;
  logic [2:0]             take_first;
  logic [15:0]            take_tag;
  logic [SEQ_BITS-1:0]    take_seq;
  logic                   record_valid;
  logic [SLOT_BITS-1:0]   record_slot;
  logic                   record_wrap;
  logic [12:0]            record_zone;
  logic [4:0]             record_entry;
  logic [15:0]            record_tag;
  logic [2:0]             record_first;
  logic [3:0]             record_count;
  logic                   fail_valid;
  logic [4:0]             fail_entry;
  logic                   fail_done;

  // RETIRE
  logic [SLOT_BITS-1:0]   key_slot;
  logic [KEY_BITS-1:0]    key_value;
  logic                   ret_valid;
  logic                   ret_ready;
  logic [KEY_BITS-1:0]    ret_key;
  logic [2:0]             ret_first;
  logic [3:0]             ret_count;
  logic [31:0]            ret_phys;
  logic                   retire;
  logic [SLOT_BITS-1:0]   retire_slot;
  logic [SEQ_BITS-1:0]    retire_seq;

  // RESETS
  reset_sync u_por_sync (
    .clk    (clk),
    .arst_n (por_n),
    .rst_n  (por_sync_n)
  );

  reset_sync u_rst_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (rst_sync_n)
  );

  reset_sync u_reg_rst_sync (
    .clk    (reg_clk),
    .arst_n (reg_rst_n),
    .rst_n  (reg_rst_sync_n)
  );

  reset_sync u_reg_por_sync (
    .clk    (reg_clk),
    .arst_n (por_n),
    .rst_n  (reg_por_sync_n)
  );

  assign core_rst = !rst_sync_n | !por_sync_n;
  assign por_rst = !por_sync_n;
  assign reg_rst = !reg_rst_sync_n | !reg_por_sync_n;
  assign reg_por_rst = !reg_por_sync_n;

  // EPOCH
  // The epoch steps when a core reset ends, so completions of appends issued
  // before the reset no longer match. Only the power-on reset clears it.
  always_ff @(posedge clk) begin
    core_rst_q <= core_rst;
  end

  always_ff @(posedge clk) begin
    if (por_rst)
      epoch <= 2'd0;
    else if (core_rst_q && !core_rst)
      epoch <= epoch + 2'd1;
  end

  // OWED COMPLETIONS
  // Four core resets bring the epoch round to the same value, so each epoch
  // keeps a count of its appends still owed a completion. The counts assume
  // that the backend returns exactly one completion for each append taken. A
  // lost completion blocks appends in its epoch until the power-on reset, and
  // a duplicate lowers the count early.
  // Transfers are counted from flops that a core reset does not clear, because
  // a beat can still be taken in the first cycle of the reset.
  always_ff @(posedge clk) begin
    if (por_rst) begin
      app_taken <= 1'b0;
      cpl_taken <= 1'b0;
    end else begin
      app_taken <= app_valid & app_ready;
      cpl_taken <= cpl_valid & cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    app_taken_epoch <= app_data[1:0];
    cpl_taken_epoch <= cpl_data[1:0];
  end

  for (genvar e = 0; e < 4; e++) begin : g_owed
    logic add;
    logic remove;

    assign add = app_taken & (app_taken_epoch == 2'(e));
    assign remove = cpl_taken & (cpl_taken_epoch == 2'(e)) & (owed[e] != 7'd0);

    always_comb begin
      if (add && !remove)
        owed_next[e] = owed[e] + 7'd1;
      else if (remove && !add)
        owed_next[e] = owed[e] - 7'd1;
      else
        owed_next[e] = owed[e];
    end

    always_ff @(posedge clk) begin
      if (por_rst)
        owed[e] <= 7'd0;
      else
        owed[e] <= owed_next[e];
    end
  end

  // EPOCH REUSE GUARD
  // After a core reset, appends stay blocked and completions of the new epoch
  // are dropped as stale until that epoch owes nothing from its last use. The
  // hold is set through the cycle in which the epoch steps, so the first check
  // sees the new epoch.
  always_ff @(posedge clk) begin
    if (core_rst || core_rst_q)
      epoch_hold <= 1'b1;
    else
      epoch_hold <= epoch_hold & (owed_next[epoch] != 7'd0);
  end

  // INTAKE
  zns_intake #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .KEY_COPIES   (KEY_COPIES)
  ) u_intake (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cfg_enable     (cfg_enable),
    .cfg_vol_lines  (cfg_vol_lines),
    .flush_block    (flush_block),
    .sweep_busy     (sweep_busy),
    .epoch_hold     (epoch_hold),
    .compare_read   (compare_read),
    .compare_key    (compare_key),
    .compare_mask   (compare_mask),
    .wait_valid     (wait_valid),
    .wait_key       (wait_key),
    .wait_mask      (wait_mask),
    .wait_seq       (wait_seq),
    .issue_seq      (issue_seq),
    .read_advance   (read_advance),
    .hold_match     (hold_match),
    .new_rd_valid   (new_rd_valid),
    .new_rd_ready   (new_rd_ready),
    .new_rd_key     (new_rd_key),
    .new_rd_first   (new_rd_first),
    .new_rd_count   (new_rd_count),
    .new_rd_tag     (new_rd_tag),
    .new_rd_status  (new_rd_status),
    .hold_push      (hold_push),
    .hold_room      (hold_room),
    .hold_key       (hold_key),
    .hold_first     (hold_first),
    .hold_count     (hold_count),
    .hold_tag       (hold_tag),
    .window_write   (window_write),
    .window_slot    (window_slot),
    .window_key     (window_key),
    .window_mask    (window_mask),
    .retire         (retire),
    .alloc_valid    (alloc_valid),
    .alloc_count    (alloc_count),
    .alloc_ready    (alloc_ready),
    .alloc_take     (alloc_take),
    .take_key       (take_key),
    .take_first     (take_first),
    .take_tag       (take_tag),
    .take_seq       (take_seq),
    .error_room     (cmd_err_room),
    .cmd_err_valid  (cmd_err_valid),
    .cmd_err_status (cmd_err_status),
    .cmd_err_tag    (cmd_err_tag),
    .cnt_cmd_read   (cnt_cmd_read),
    .cnt_cmd_write  (cnt_cmd_write),
    .cnt_cmd_error  (cnt_cmd_error),
    .cnt_cmd_error_wait (cnt_cmd_error_wait),
    .intake_idle    (intake_idle),
    .window_empty   (window_empty)
  );

  // WINDOW
  zns_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .KEY_COPIES   (KEY_COPIES)
  ) u_window (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .compare_read (compare_read),
    .compare_key  (compare_key),
    .compare_mask (compare_mask),
    .wait_valid   (wait_valid),
    .wait_key     (wait_key),
    .wait_mask    (wait_mask),
    .wait_seq     (wait_seq),
    .issue_seq    (issue_seq),
    .read_advance (read_advance),
    .hold_match   (hold_match),
    .hold_seq     (hold_seq),
    .window_write (window_write),
    .window_slot  (window_slot),
    .window_key   (window_key),
    .window_mask  (window_mask),
    .retire       (retire),
    .retire_slot  (retire_slot),
    .read_slot    (key_slot),
    .read_key     (key_value)
  );

  // HOLD QUEUE
  zns_hold_queue #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_hold_queue (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .push         (hold_push),
    .room         (hold_room),
    .push_seq     (hold_seq),
    .push_key     (hold_key),
    .push_first   (hold_first),
    .push_count   (hold_count),
    .push_tag     (hold_tag),
    .retire_seq   (retire_seq),
    .rel_rd_valid (rel_rd_valid),
    .rel_rd_ready (rel_rd_ready),
    .rel_rd_key   (rel_rd_key),
    .rel_rd_first (rel_rd_first),
    .rel_rd_count (rel_rd_count),
    .rel_rd_tag   (rel_rd_tag),
    .hold_empty   (hold_empty)
  );

  // ZONE ALLOCATION
  zns_zone_alloc #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_zone_alloc (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .epoch            (epoch),
    .cfg_zone_cap     (cfg_zone_cap),
    .free_push_valid  (free_push_valid),
    .free_push_zone   (free_push_zone),
    .free_count       (free_count),
    .free_overflow    (free_overflow),
    .alloc_valid      (alloc_valid),
    .alloc_count      (alloc_count),
    .alloc_ready      (alloc_ready),
    .alloc_take       (alloc_take),
    .take_key         (take_key),
    .take_first       (take_first),
    .take_tag         (take_tag),
    .take_seq         (take_seq),
    .record_valid     (record_valid),
    .record_slot      (record_slot),
    .record_wrap      (record_wrap),
    .record_zone      (record_zone),
    .record_entry     (record_entry),
    .record_tag       (record_tag),
    .record_first     (record_first),
    .record_count     (record_count),
    .retire           (retire),
    .retire_seq       (retire_seq),
    .fail_valid       (fail_valid),
    .fail_entry       (fail_entry),
    .fail_done        (fail_done),
    .zone_push_valid  (zone_push_valid),
    .zone_push_failed (zone_push_failed),
    .zone_push_zone   (zone_push_zone),
    .zone_queue_room  (zone_queue_room),
    .app_valid        (app_valid),
    .app_ready        (app_ready),
    .app_data         (app_data)
  );

  // REORDER
  zns_reorder #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_reorder (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .epoch            (epoch),
    .epoch_hold       (epoch_hold),
    .sweep_busy       (sweep_busy),
    .record_valid     (record_valid),
    .record_slot      (record_slot),
    .record_wrap      (record_wrap),
    .record_zone      (record_zone),
    .record_entry     (record_entry),
    .record_tag       (record_tag),
    .record_first     (record_first),
    .record_count     (record_count),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data),
    .key_slot         (key_slot),
    .key_value        (key_value),
    .ret_valid        (ret_valid),
    .ret_ready        (ret_ready),
    .ret_key          (ret_key),
    .ret_first        (ret_first),
    .ret_count        (ret_count),
    .ret_phys         (ret_phys),
    .retire           (retire),
    .retire_slot      (retire_slot),
    .retire_seq       (retire_seq),
    .fail_valid       (fail_valid),
    .fail_entry       (fail_entry),
    .fail_done        (fail_done),
    .error_room       (cpl_err_room),
    .cpl_err_valid    (cpl_err_valid),
    .cpl_err_status   (cpl_err_status),
    .cpl_err_tag      (cpl_err_tag),
    .cnt_retire       (cnt_retire),
    .cnt_cpl_error    (cnt_cpl_error),
    .cnt_cpl_error_wait (cnt_cpl_error_wait),
    .cnt_stale_cpl    (cnt_stale_cpl),
    .cnt_spurious_cpl (cnt_spurious_cpl)
  );

  assign front_idle = intake_idle & window_empty & hold_empty;

  // MAP PIPE
  zns_map_pipe u_map_pipe (
    .clk              (clk),
    .rst              (core_rst),
    .por_rst          (por_rst),
    .scan_en          (scan_en),
    .new_rd_valid     (new_rd_valid),
    .new_rd_ready     (new_rd_ready),
    .new_rd_key       (new_rd_key),
    .new_rd_first     (new_rd_first),
    .new_rd_count     (new_rd_count),
    .new_rd_tag       (new_rd_tag),
    .new_rd_status    (new_rd_status),
    .rel_rd_valid     (rel_rd_valid),
    .rel_rd_ready     (rel_rd_ready),
    .rel_rd_key       (rel_rd_key),
    .rel_rd_first     (rel_rd_first),
    .rel_rd_count     (rel_rd_count),
    .rel_rd_tag       (rel_rd_tag),
    .ret_valid        (ret_valid),
    .ret_ready        (ret_ready),
    .ret_key          (ret_key),
    .ret_first        (ret_first),
    .ret_count        (ret_count),
    .ret_phys         (ret_phys),
    .flush_start      (flush_start),
    .flush_sweep_done (flush_sweep_done),
    .sweep_busy       (sweep_busy),
    .map_idle         (map_idle),
    .noc_owed_zero    (noc_owed_zero),
    .cnt_hit          (cnt_hit),
    .cnt_miss         (cnt_miss),
    .cnt_evict        (cnt_evict),
    .cnt_stale_noc    (cnt_stale_noc),
    .cnt_gc_word      (cnt_gc_word),
    .cnt_disp_word    (cnt_disp_word),
    .noc_req_valid    (noc_req_valid),
    .noc_req_ready    (noc_req_ready),
    .noc_req_write    (noc_req_write),
    .noc_req_addr     (noc_req_addr),
    .noc_req_data     (noc_req_data),
    .noc_rsp_valid    (noc_rsp_valid),
    .noc_rsp_ready    (noc_rsp_ready),
    .noc_rsp_data     (noc_rsp_data),
    .disp_valid       (disp_valid),
    .disp_ready       (disp_ready),
    .disp_data        (disp_data),
    .gc_valid         (gc_valid),
    .gc_ready         (gc_ready),
    .gc_data          (gc_data)
  );

  // REGISTERS
  zns_regs #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_regs (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .acc_valid        (acc_valid),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_rdata        (acc_rdata),
    .acc_done         (acc_done),
    .cfg_enable       (cfg_enable),
    .cfg_vol_lines    (cfg_vol_lines),
    .cfg_zone_cap     (cfg_zone_cap),
    .free_push_valid  (free_push_valid),
    .free_push_zone   (free_push_zone),
    .free_count       (free_count),
    .free_overflow    (free_overflow),
    .cmd_err_room     (cmd_err_room),
    .cpl_err_room     (cpl_err_room),
    .cmd_err_valid    (cmd_err_valid),
    .cmd_err_status   (cmd_err_status),
    .cmd_err_tag      (cmd_err_tag),
    .cpl_err_valid    (cpl_err_valid),
    .cpl_err_status   (cpl_err_status),
    .cpl_err_tag      (cpl_err_tag),
    .zone_push_valid  (zone_push_valid),
    .zone_push_failed (zone_push_failed),
    .zone_push_zone   (zone_push_zone),
    .zone_queue_room  (zone_queue_room),
    .flush_block      (flush_block),
    .flush_start      (flush_start),
    .flush_sweep_done (flush_sweep_done),
    .noc_owed_zero    (noc_owed_zero),
    .front_idle       (front_idle),
    .map_idle         (map_idle),
    .sweep_busy       (sweep_busy),
    .cnt_cmd_read     (cnt_cmd_read),
    .cnt_cmd_write    (cnt_cmd_write),
    .cnt_cmd_error    (cnt_cmd_error),
    .cnt_hit          (cnt_hit),
    .cnt_miss         (cnt_miss),
    .cnt_evict        (cnt_evict),
    .cnt_retire       (cnt_retire),
    .cnt_cpl_error    (cnt_cpl_error),
    .cnt_cmd_error_wait (cnt_cmd_error_wait),
    .cnt_cpl_error_wait (cnt_cpl_error_wait),
    .cnt_stale_cpl    (cnt_stale_cpl),
    .cnt_spurious_cpl (cnt_spurious_cpl),
    .cnt_stale_noc    (cnt_stale_noc),
    .cnt_gc_word      (cnt_gc_word),
    .cnt_disp_word    (cnt_disp_word)
  );

  assign core_hold = core_rst | sweep_busy;

  zns_reg_bridge u_reg_bridge (
    .reg_clk     (reg_clk),
    .reg_rst     (reg_rst),
    .reg_por_rst (reg_por_rst),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .clk         (clk),
    .rst         (core_rst),
    .core_hold   (core_hold),
    .acc_valid   (acc_valid),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_rdata   (acc_rdata),
    .acc_done    (acc_done)
  );

  // SCAN
  // Scan chains are stitched after the floorplan, so the ports stay idle here.
  assign scan_out = 16'd0;

endmodule
