--- a/rtl/zns_regs.sv
+++ b/rtl/zns_regs.sv
@@ -79,10 +79,12 @@
   localparam logic [9:0] ADDR_FREE_COUNT = 10'h007;
   localparam logic [9:0] ADDR_ERROR_POP = 10'h008;
   localparam logic [9:0] ADDR_ZONE_POP = 10'h009;
+  localparam logic [9:0] ADDR_FREE_LOW_MARK = 10'h00A;
   localparam logic [9:0] ADDR_VOL_LINES = 10'h020;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5A4E_5301;
+  localparam logic [31:0] BLOCK_ID = 32'h5A4E_5302;
   localparam logic [18:0] ZONE_CAP_RESET = 19'h40000;
+  localparam logic [5:0] FREE_LOW_MARK_RESET = 6'd4;
   localparam int VOLUMES = 16;
   localparam int COUNTERS = 15;
   localparam int ERROR_DEPTH = 8;
@@ -117,6 +119,7 @@
   logic write_status;
   logic write_zone_cap;
   logic write_free_push;
+  logic write_free_low_mark;
   logic read_error_pop;
   logic read_zone_pop;
 
@@ -127,6 +130,7 @@
   assign write_status = write_access & (acc_addr == ADDR_STATUS);
   assign write_zone_cap = write_access & (acc_addr == ADDR_ZONE_CAP);
   assign write_free_push = write_access & (acc_addr == ADDR_FREE_PUSH);
+  assign write_free_low_mark = write_access & (acc_addr == ADDR_FREE_LOW_MARK);
   assign read_error_pop = read_access & (acc_addr == ADDR_ERROR_POP);
   assign read_zone_pop = read_access & (acc_addr == ADDR_ZONE_POP);
 
@@ -192,6 +196,16 @@
     free_push_zone <= acc_wdata[12:0];
   end
 
+  // FREE LIST LOW MARK
+  logic [5:0] free_low_mark;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      free_low_mark <= FREE_LOW_MARK_RESET;
+    else if (write_free_low_mark)
+      free_low_mark <= acc_wdata[5:0];
+  end
+
   // ERROR QUEUE
   error_record_t error_entry [ERROR_DEPTH];
   logic [2:0] error_head;
@@ -425,7 +439,8 @@
   logic [31:0] status_word;
 
   assign status_word = {
-    25'd0,
+    24'd0,
+    free_count <= free_low_mark,
     front_idle & map_idle & ~flush_busy,
     zone_count != 6'd0,
     free_count == 6'd0,
@@ -461,6 +476,7 @@
       ADDR_FREE_COUNT[3:0]: misc_value = {26'd0, free_count};
       ADDR_ERROR_POP[3:0]: misc_value = error_pop_word;
       ADDR_ZONE_POP[3:0]: misc_value = zone_pop_word;
+      ADDR_FREE_LOW_MARK[3:0]: misc_value = {26'd0, free_low_mark};
       default: misc_value = '0;
     endcase
   end
