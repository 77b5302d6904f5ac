--- a/tb/zns_ref_model.sv
+++ b/tb/zns_ref_model.sv
@@ -17,6 +17,17 @@
   localparam int OPEN_ZONES = 32;
   localparam int TABLE_LIMIT = 64;
 
+  // REGISTER VALUES
+  localparam bit [31:0] BLOCK_ID = 32'h5A4E5302;
+  localparam int FREE_LOW_MARK_RESET = 4;
+
+  // STATUS BITS
+  localparam int STATUS_ERROR_PENDING = 3;
+  localparam int STATUS_FREE_EMPTY = 4;
+  localparam int STATUS_ZONE_PENDING = 5;
+  localparam int STATUS_IDLE = 6;
+  localparam int STATUS_FREE_LOW = 7;
+
   // WORD BUILDERS
   function automatic bit [127:0] make_command(bit [1:0] opcode, bit [15:0] tag, bit [3:0] volume,
                                                bit [35:0] line, int first, int count, bit [62:0] junk);
@@ -109,6 +120,10 @@
     bit raised;
     longint count_raised;                 // model count of a watched counter at the raise
     longint count_acked;                  // and when reg_ack was seen
+    int free_raised;                      // model free list at the raise
+    int free_acked;                       // and when reg_ack was seen
+    int issued_raised;                    // writes appended by the raise
+    int accepted_acked;                   // writes accepted by reg_ack
     realtime ack_time;                    // reg_clk edge where reg_ack rose
   endclass
 
@@ -273,6 +288,7 @@
     int window_depth = 64;
     int zone_capacity = 'h40000;
     int unsigned volume_lines[16];
+    int free_low_mark = FREE_LOW_MARK_RESET;
     bit enable;
 
     // time and failures
@@ -374,6 +390,7 @@
       zones = new;
       worlds = '{zones};
       zone_capacity = 'h40000;
+      free_low_mark = FREE_LOW_MARK_RESET;
       error_queue.delete();
       error_flexible.delete();
       foreach (volume_lines[v])
@@ -1139,6 +1156,23 @@
       set_worlds(kept);
     endfunction
 
+    // STATUS PREDICTION
+    function bit free_low(int free_count);
+      return free_count <= free_low_mark;
+    endfunction
+
+    // STATUS of an idle engine with no flush, from the queues and the free list
+    function bit [31:0] status_settled();
+      bit [31:0] status;
+      status = '0;
+      status[STATUS_ERROR_PENDING] = error_queue.size() != 0;
+      status[STATUS_FREE_EMPTY] = zones.free_list.size() == 0;
+      status[STATUS_ZONE_PENDING] = zones.closed.size() != 0;
+      status[STATUS_IDLE] = 1'b1;
+      status[STATUS_FREE_LOW] = free_low(zones.free_list.size());
+      return status;
+    endfunction
+
     // Reads with a bad opcode may answer through the error queue, so they are not waited for.
     function int outstanding_reads();
       int n;
--- a/tb/manghen_zns_tb.sv
+++ b/tb/manghen_zns_tb.sv
@@ -14,6 +14,7 @@
   localparam bit [9:0] REG_FREE_COUNT = 10'h007;
   localparam bit [9:0] REG_ERROR_POP = 10'h008;
   localparam bit [9:0] REG_ZONE_POP = 10'h009;
+  localparam bit [9:0] REG_FREE_LOW_MARK = 10'h00A;
   localparam bit [9:0] REG_CMD_READS = 10'h010;
   localparam bit [9:0] REG_CMD_WRITES = 10'h011;
   localparam bit [9:0] REG_CMD_ERRORS = 10'h012;
@@ -31,7 +32,7 @@
   localparam bit [9:0] REG_DISP_WORDS = 10'h01E;
   localparam bit [9:0] REG_VOL_LINES = 10'h020;
 
-  localparam bit [31:0] ID_VALUE = 32'h5A4E5301;
+  localparam bit [31:0] ID_VALUE = BLOCK_ID;
   localparam int WINDOW_DEPTH_RESET = 80;
   localparam int SWEEP_CYCLES = 256;
   localparam int IDLE_SETTLE_CYCLES = 8;
@@ -44,6 +45,7 @@
   localparam int FREE_EMPTY = 4;
   localparam int ZONE_PENDING = 5;
   localparam int IDLE = 6;
+  localparam int FREE_LOW = 7;
 
   // CLOCKS AND RESETS
   realtime clk_period = 1.111ns;
@@ -711,6 +713,8 @@
         reg_req = 1;
         reg_current.raised = 1;
         reg_current.count_raised = counter_model(reg_current.address);
+        reg_current.free_raised = model.zones.free_list.size();
+        reg_current.issued_raised = model.issue_pointer;
         reg_wait = 0;
         reg_state = 1;
         if (reg_current.write)
@@ -722,6 +726,8 @@
         reg_current.ack_time = $realtime - reg_period / 2;
         reg_current.rdata = reg_rdata;
         reg_current.count_acked = counter_model(reg_current.address);
+        reg_current.free_acked = model.zones.free_list.size();
+        reg_current.accepted_acked = model.writes.size();
         reg_rdata_moved = 0;
         reg_req = 0;
         reg_state = 2;
@@ -758,6 +764,7 @@
     case (address)
       REG_CONTROL: model.enable = value[0];
       REG_ZONE_CAP: model.zone_capacity = value[18:0];
+      REG_FREE_LOW_MARK: model.free_low_mark = value[5:0];
       REG_FREE_PUSH: begin
         model.free_push(value[12:0]);
         zone_pointer.delete(value[12:0]);
@@ -997,6 +1004,54 @@
         model.zone_pop(pops[i].rdata);
   endtask
 
+  // STATUS UNDER TRAFFIC
+  // The engine takes a zone off the free list before the model sees the append that uses it, by
+  // at most three writes: the next to issue and two between the issue and the append port. The
+  // model's free list at the raise is therefore an upper bound of the list that STATUS saw, and
+  // the list at reg_ack, less those writes, a lower bound. Returns FREE_LOW where the bounds
+  // decide it, else -1.
+  function automatic int judge_free_low(RegAccess access, string label);
+    bit [31:0] status;
+    int high;
+    int low;
+    int lag;
+    int expected;
+    if (access.aborted)
+      return -1;
+    status = access.rdata;
+    high = access.free_raised;
+    lag = access.accepted_acked - access.issued_raised;
+    low = access.free_acked - (lag < 3 ? lag : 3);
+    if (low < 0)
+      low = 0;
+    if (model.free_low_mark == 0 && status[FREE_LOW] != status[FREE_EMPTY])
+      fail($sformatf("%s: STATUS %h with FREE_LOW_MARK 0, FREE_LOW differs from FREE_EMPTY", label, status));
+    if (model.free_low_mark >= 32 && !status[FREE_LOW])
+      fail($sformatf("%s: STATUS %h with FREE_LOW_MARK %0d, FREE_LOW clear", label, status, model.free_low_mark));
+    if ((high == 0 && !status[FREE_EMPTY]) || (low > 0 && status[FREE_EMPTY]))
+      fail($sformatf("%s: STATUS %h with %0d to %0d zones free", label, status, low, high));
+    if (model.free_low(high))
+      expected = 1;
+    else if (!model.free_low(low))
+      expected = 0;
+    else
+      return -1;
+    if (status[FREE_LOW] != expected)
+      fail($sformatf("%s: STATUS %h with FREE_LOW_MARK %0d and %0d to %0d zones free, expected FREE_LOW %0d", label,
+                     status, model.free_low_mark, low, high, expected));
+    return expected;
+  endfunction
+
+  task automatic status_under_traffic(string label, output int decided);
+    RegAccess access;
+    access = new;
+    access.address = REG_STATUS;
+    reg_queue.push_back(access);
+    while (!access.done)
+      @(posedge clk);
+    decided = judge_free_low(access, label);
+  endtask
+
   // The access is performed between the raise and reg_ack, so the value lies between the counts then.
   task automatic counter_read(bit [9:0] address, string name);
     RegAccess access;
@@ -1024,6 +1079,9 @@
       fail($sformatf("%s: STATUS %h, expected idle with no sweep or flush", label, value));
     if (value[FREE_EMPTY] != (model.zones.free_list.size() == 0))
       fail($sformatf("%s: STATUS.FREE_EMPTY %0b with %0d zones free", label, value[FREE_EMPTY], model.zones.free_list.size()));
+    if (value[FREE_LOW] != model.free_low(model.zones.free_list.size()))
+      fail($sformatf("%s: STATUS.FREE_LOW %0b with %0d zones free and FREE_LOW_MARK %0d", label, value[FREE_LOW],
+                     model.zones.free_list.size(), model.free_low_mark));
     if (check_queues) begin
       if (value[ERROR_PENDING] != (model.error_queue.size() != 0))
         fail($sformatf("%s: STATUS.ERROR_PENDING %0b with %0d records", label, value[ERROR_PENDING], model.error_queue.size()));
@@ -1031,6 +1089,7 @@
         fail($sformatf("%s: STATUS.ZONE_PENDING %0b with %0d records", label, value[ZONE_PENDING], model.zones.closed.size()));
     end
     reg_expect(REG_FREE_COUNT, model.zones.free_list.size(), {label, ": FREE_COUNT"});
+    reg_expect(REG_FREE_LOW_MARK, model.free_low_mark, {label, ": FREE_LOW_MARK"});
     reg_read_word(REG_CMD_READS, value);
     if (value < model.reads_valid || value > model.reads_all)
       fail($sformatf("%s: CMD_READS %0d, expected %0d to %0d", label, value, model.reads_valid, model.reads_all));
@@ -1167,6 +1226,8 @@
     reg_read_word(REG_STATUS, value);
     if (value[SWEEP_BUSY])
       fail($sformatf("STATUS %h shows the sweep after the first access was acknowledged", value));
+    if (value != model.status_settled())
+      fail($sformatf("STATUS %h at bring-up after a reset, expected %h", value, model.status_settled()));
     reg_expect(REG_ID, ID_VALUE, "ID");
     reg_read_word(REG_WINDOW_DEPTH, value);
     model.window_depth = value;
@@ -3239,6 +3300,53 @@
     drain("after power-on");
     check_registers("power-on");
     pop_queues();
+    mark_over_resets(lines);
+  endtask
+
+  // The first access after each reset in mid-traffic reads the mark. A core reset and power-on
+  // bring it back to 4, and a register port reset leaves it.
+  task automatic mark_over_resets(int unsigned lines[4]);
+    int decided;
+    randomize_ports(60);
+    reg_write_word(REG_FREE_LOW_MARK, 13);
+    fork
+      background_traffic();
+    join_none
+    wait_cycles(400);
+
+    // core reset alone
+    pulse_resets(1, 0, 0, 12);
+    reg_expect(REG_FREE_LOW_MARK, FREE_LOW_MARK_RESET, "FREE_LOW_MARK in the first access after a core reset");
+    configure(lines, 'h40000, 4, 13'h100);
+    reg_write_word(REG_FREE_LOW_MARK, 13);
+    wait_cycles(400);
+
+    // register port reset alone
+    @(posedge reg_clk);
+    #(reg_period / 4);
+    reg_rst_n = 0;
+    repeat (8) @(posedge reg_clk);
+    #(reg_period / 4);
+    reg_rst_n = 1;
+    reg_expect(REG_FREE_LOW_MARK, 13, "FREE_LOW_MARK in the first access after a register port reset");
+    status_under_traffic("STATUS after a register port reset", decided);
+    if (decided != 1)
+      fail($sformatf("STATUS after a register port reset: FREE_LOW %0d with FREE_LOW_MARK 13 and 4 zones pushed", decided));
+    wait_cycles(400);
+
+    // power-on
+    traffic_running = 0;
+    pulse_resets(1, 1, 1, 10);
+    reg_expect(REG_FREE_LOW_MARK, FREE_LOW_MARK_RESET, "FREE_LOW_MARK in the first access after power-on");
+    configure(lines, 'h40000, 4, 13'h108);
+    fork
+      background_traffic();
+    join_none
+    wait_cycles(400);
+    traffic_running = 0;
+    drain("low mark over resets");
+    check_registers("low mark over resets");
+    pop_queues();
   endtask
 
   // A write in slot 0 has its completion withheld over four core resets, which bring its epoch
@@ -3457,6 +3565,8 @@
     if (value[SWEEP_BUSY] || value[FLUSH_BUSY] || value[FLUSH_DONE] || value[ERROR_PENDING] || value[ZONE_PENDING] ||
         !value[FREE_EMPTY] || !value[IDLE])
       fail($sformatf("STATUS %h after reset", value));
+    if (value != model.status_settled())
+      fail($sformatf("STATUS %h after reset, expected %h", value, model.status_settled()));
     reg_expect(REG_ID, ID_VALUE, "ID");
     reg_expect(REG_CONTROL, 0, "CONTROL after reset");
     reg_read_word(REG_WINDOW_DEPTH, value);
@@ -3464,6 +3574,7 @@
     if (value != WINDOW_DEPTH_RESET)
       fail($sformatf("WINDOW_DEPTH read %0d, the register table gives %0d", value, WINDOW_DEPTH_RESET));
     reg_expect(REG_ZONE_CAP, 'h40000, "ZONE_CAP after reset");
+    reg_expect(REG_FREE_LOW_MARK, FREE_LOW_MARK_RESET, "FREE_LOW_MARK after reset");
     reg_expect(REG_FREE_COUNT, 0, "FREE_COUNT after reset");
     reg_expect(REG_ERROR_POP, 0, "ERROR_POP after reset");
     reg_expect(REG_ZONE_POP, 0, "ZONE_POP after reset");
@@ -3480,7 +3591,7 @@
 
   task automatic test_registers();
     int unsigned lines[4] = '{512, 512, 0, 0};
-    bit [9:0] unused[8] = '{10'h00A, 10'h00C, 10'h00F, 10'h01F, 10'h030, 10'h0FF, 10'h200, 10'h3FF};
+    bit [9:0] unused[10] = '{10'h00B, 10'h00C, 10'h00F, 10'h01F, 10'h030, 10'h04A, 10'h0FF, 10'h200, 10'h20A, 10'h3FF};
     bit [31:0] value;
     RegAccess first;
     RegAccess second;
@@ -3504,6 +3615,14 @@
     reg_expect(REG_CONTROL, 1, "CONTROL");
     reg_write_word(REG_CONTROL, 0);
     reg_expect(REG_CONTROL, 0, "CONTROL");
+    reg_write_word(REG_FREE_LOW_MARK, 32'hFFFF_FFC9);
+    reg_expect(REG_FREE_LOW_MARK, 'h09, "FREE_LOW_MARK written with bits 31:6 set");
+    reg_write_word(REG_FREE_LOW_MARK, 32'hFFFF_FFFF);
+    reg_expect(REG_FREE_LOW_MARK, 'h3F, "FREE_LOW_MARK written with all ones");
+    reg_write_word(REG_FREE_LOW_MARK, 32'hFFFF_FFC0);
+    reg_expect(REG_FREE_LOW_MARK, 0, "FREE_LOW_MARK written with bits 31:6 alone");
+    reg_write_word(REG_FREE_LOW_MARK, 'h15);
+    reg_expect(REG_FREE_LOW_MARK, 'h15, "FREE_LOW_MARK");
 
     // unused and read-only addresses
     foreach (unused[i]) begin
@@ -3522,6 +3641,7 @@
     reg_write_word(REG_ZONE_POP, 9);
     reg_expect(REG_CONTROL, 0, "CONTROL after writes elsewhere");
     reg_expect(REG_ZONE_CAP, 'h40000, "ZONE_CAP after writes elsewhere");
+    reg_expect(REG_FREE_LOW_MARK, 'h15, "FREE_LOW_MARK after writes elsewhere");
 
     // back-to-back accesses
     first = new;
@@ -3554,6 +3674,16 @@
     if (value[FLUSH_DONE])
       fail("FLUSH_DONE not cleared by writing 1");
 
+    // FREE_LOW against the mark, engine idle
+    free_low_marks(3, '{0, 2, 3, 4, 31, 32, 63});
+    reg_write_word(REG_FREE_LOW_MARK, 3);
+    status_bit_written(1);
+    reg_write_word(REG_FREE_LOW_MARK, 2);
+    status_bit_written(0);
+    for (int z = 3; z < 32; z++)
+      reg_write_word(REG_FREE_PUSH, 13'h0E0 + 13'(z));
+    free_low_marks(32, '{31, 32, 63, 0, 4});
+
     // traffic with counters
     for (int v = 0; v < 16; v++)
       reg_write_word(REG_VOL_LINES + 10'(v), v < 4 ? lines[v] : 0);
@@ -3652,6 +3782,131 @@
     drain("register resets");
     check_registers("register resets");
     pop_queues();
+    free_low_traffic(lines, 13'h100);
+  endtask
+
+  // Marks against a free list of known length, engine idle
+  task automatic free_low_marks(int free_count, int marks[$]);
+    bit [31:0] value;
+    reg_expect(REG_FREE_COUNT, free_count, "FREE_COUNT before the marks");
+    foreach (marks[i]) begin
+      reg_write_word(REG_FREE_LOW_MARK, marks[i]);
+      reg_read_word(REG_STATUS, value);
+      if (value[FREE_LOW] != (free_count <= marks[i]) || value[FREE_LOW] != model.free_low(free_count))
+        fail($sformatf("STATUS %h with %0d zones free and FREE_LOW_MARK %0d", value, free_count, marks[i]));
+      if (value[FREE_EMPTY] != (free_count == 0))
+        fail($sformatf("STATUS %h with %0d zones free: FREE_EMPTY %0b", value, free_count, value[FREE_EMPTY]));
+    end
+  endtask
+
+  // FREE_LOW is read-only, so a write of 1 to it leaves it, the mark and the free list.
+  task automatic status_bit_written(bit expected);
+    bit [31:0] old_status;
+    bit [31:0] new_status;
+    bit [31:0] mark;
+    bit [31:0] count;
+    reg_read_word(REG_STATUS, old_status);
+    reg_read_word(REG_FREE_LOW_MARK, mark);
+    reg_read_word(REG_FREE_COUNT, count);
+    if (old_status[FREE_LOW] != expected)
+      fail($sformatf("STATUS %h with %0d zones free and FREE_LOW_MARK %0d, expected FREE_LOW %0b", old_status, count, mark,
+                     expected));
+    reg_write_word(REG_STATUS, 1 << FREE_LOW);
+    reg_read_word(REG_STATUS, new_status);
+    if (new_status != old_status)
+      fail($sformatf("STATUS %h after a write of 1 to FREE_LOW, %h before", new_status, old_status));
+    reg_expect(REG_FREE_LOW_MARK, mark, "FREE_LOW_MARK after a write of 1 to STATUS.FREE_LOW");
+    reg_expect(REG_FREE_COUNT, count, "FREE_COUNT after a write of 1 to STATUS.FREE_LOW");
+  endtask
+
+  // Each round pushes zones above the mark while mostly reads run and reads STATUS until FREE_LOW
+  // is seen clear. A heavier share of writes then takes the zones again until the list is empty,
+  // so FREE_LOW falls and rises in mid-traffic. A round pushes at most 15 zones, so that its
+  // closes fit the zone queue, which is popped only once the engine is idle.
+  task automatic free_low_traffic(int unsigned lines[4], bit [12:0] zone_next);
+    int marks[5] = '{4, 0, 7, 3, 63};
+    string label;
+    RegAccess push;
+    int decided;
+    int last;
+    int rises;
+    int falls;
+    int reads;
+    int undecided;
+    int polls;
+    int pushes;
+    int round_falls;
+    int round_rises;
+    pulse_resets(1, 0, 0, 10);
+    configure(lines, 64, 0, zone_next);
+    pool_clear();
+    for (int l = 0; l < 16; l++)
+      pool_add(l % 2, 36'(l * 31 % 512));
+    command_error_budget = 0;
+    status_under_traffic("FREE_LOW with no zone free", last);
+    rises = 0;
+    falls = 0;
+    reads = 0;
+    undecided = 0;
+    foreach (marks[r]) begin
+      label = $sformatf("FREE_LOW under traffic, mark %0d", marks[r]);
+      reg_write_word(REG_FREE_LOW_MARK, marks[r]);
+      randomize_ports(50);
+      traffic_reads = 90;
+      traffic_writes = 10;
+      fork
+        background_traffic();
+      join_none
+
+      // pushes in a row
+      decided = -1;
+      pushes = (marks[r] < 32 ? marks[r] + 8 : 8) - model.zones.free_list.size();
+      for (int z = 0; z < pushes; z++) begin
+        push = new;
+        push.write = 1;
+        push.address = REG_FREE_PUSH;
+        push.wdata = zone_next;
+        zone_next++;
+        reg_queue.push_back(push);
+      end
+      while (push != null && !push.done)
+        @(posedge clk);
+
+      // writes take the zones
+      polls = 0;
+      round_falls = falls;
+      round_rises = rises;
+      do begin
+        if (decided == 0 || polls >= 40 || marks[r] >= 32) begin
+          traffic_reads = 40;
+          traffic_writes = 60;
+        end
+        status_under_traffic(label, decided);
+        if (decided >= 0 && last >= 0 && decided != last) begin
+          if (decided == 1)
+            rises++;
+          else
+            falls++;
+        end
+        if (decided >= 0)
+          last = decided;
+        else
+          undecided++;
+        reads++;
+        polls++;
+      end while (!(model.zones.free_list.size() == 0 && decided == 1) && polls < 1000);
+      if (marks[r] < 32 && (falls == round_falls || rises == round_rises))
+        fail($sformatf("%s: FREE_LOW not seen to fall and rise again in %0d reads", label, polls));
+      traffic_running = 0;
+      push_zones(zone_next, 3);
+      drain(label);
+      check_registers(label);
+      pop_queues();
+    end
+    traffic_reads = 45;
+    traffic_writes = 45;
+    $display("registers: FREE_LOW fell %0d and rose %0d times under traffic, %0d of %0d reads undecided", falls, rises,
+             undecided, reads);
   endtask
 
   // RUN CONTROL
