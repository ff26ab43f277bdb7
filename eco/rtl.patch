diff --git a/rtl/bru_csr.sv b/rtl/bru_csr.sv
index e8c787a..55db957 100644
--- a/rtl/bru_csr.sv
+++ b/rtl/bru_csr.sv
@@ -16,6 +16,7 @@ module bru_csr #(
   input  logic [3:0]          reports_not_live,
   input  logic                write_dropped,
   input  logic                request_refused,
+  input  logic                recovery_in_progress,
   output logic                acknowledge,
   output logic [31:0]         hold_data,
   output logic [6:0]          tag_limit
@@ -26,6 +27,7 @@ module bru_csr #(
   localparam logic [3:0] ADDR_FIRST_COUNTER = 4'd2;
   localparam logic [3:0] ADDR_LAST_COUNTER = 4'd7;
   localparam logic [3:0] ADDR_COUNTER_CLEAR = 4'd8;
+  localparam logic [3:0] ADDR_RECOVERY_CYCLES = 4'd9;
 
   logic          request_sync;
   logic          request_seen_low;
@@ -37,6 +39,8 @@ module bru_csr #(
   logic [191:0]  counts;
   logic [2:0]    counter_index;
   logic [31:0]   read_value;
+  logic          recovery_clk;
+  logic [31:0]   recovery_cycles;
 
   bru_sync u_request_sync (
     .clk (clk),
@@ -112,6 +116,21 @@ module bru_csr #(
     assign counts[counter*32 +: 32] = count;
   end
 
+  // recovery cycle counter, at address 9
+  bru_clock_gate u_recovery_gate (
+    .clk       (clk),
+    .enable    (recovery_in_progress | counter_clear | rst),
+    .test_mode (test_mode),
+    .gated_clk (recovery_clk)
+  );
+
+  always_ff @(posedge recovery_clk) begin
+    if (rst | counter_clear)
+      recovery_cycles <= '0;
+    else
+      recovery_cycles <= recovery_cycles + 32'(recovery_in_progress);
+  end
+
   // read value and hold register
   assign counter_index = 3'(address - ADDR_FIRST_COUNTER);
 
@@ -122,6 +141,8 @@ module bru_csr #(
       read_value = 32'(live_count);
     else if (address >= ADDR_FIRST_COUNTER && address <= ADDR_LAST_COUNTER)
       read_value = counts[counter_index*32 +: 32];
+    else if (address == ADDR_RECOVERY_CYCLES)
+      read_value = recovery_cycles;
     else
       read_value = '0;
   end
diff --git a/rtl/pheasant_bru.sv b/rtl/pheasant_bru.sv
index 4fb1f2b..0376f31 100644
--- a/rtl/pheasant_bru.sv
+++ b/rtl/pheasant_bru.sv
@@ -294,24 +294,25 @@ module pheasant_bru #(
   bru_csr #(
     .NUM_TAGS (NUM_TAGS)
   ) u_csr (
-    .clk                (core_clk),
-    .rst                (core_rst),
-    .handshake_rst      (handshake_rst),
-    .test_mode          (test_mode),
-    .request            (csr_request),
-    .write              (csr_write),
-    .address            (csr_address),
-    .write_data         (csr_write_data),
-    .live               (live),
-    .recovery_started   (recovery_started),
-    .recovery_replaced  (recovery_replaced),
-    .mispredict_dropped (mispredict_dropped),
-    .reports_not_live   (reports_not_live),
-    .write_dropped      (write_dropped),
-    .request_refused    (request_refused),
-    .acknowledge        (csr_acknowledge),
-    .hold_data          (csr_hold_data),
-    .tag_limit          (tag_limit)
+    .clk                  (core_clk),
+    .rst                  (core_rst),
+    .handshake_rst        (handshake_rst),
+    .test_mode            (test_mode),
+    .request              (csr_request),
+    .write                (csr_write),
+    .address              (csr_address),
+    .write_data           (csr_write_data),
+    .live                 (live),
+    .recovery_started     (recovery_started),
+    .recovery_replaced    (recovery_replaced),
+    .mispredict_dropped   (mispredict_dropped),
+    .reports_not_live     (reports_not_live),
+    .write_dropped        (write_dropped),
+    .request_refused      (request_refused),
+    .recovery_in_progress (in_progress),
+    .acknowledge          (csr_acknowledge),
+    .hold_data            (csr_hold_data),
+    .tag_limit            (tag_limit)
   );
 
   // scan chains are stitched after synthesis
