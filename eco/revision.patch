Release 1.2: the read-only REVISION register (0x0102) at address 0x4 of node 0, and its tests in the
testbench. make applies this patch to a copy of the sources in build/gemm_eco/src.

diff --git a/rtl/gemm_pkg.sv b/rtl/gemm_pkg.sv
index 3ca4677..9582613 100644
--- a/rtl/gemm_pkg.sv
+++ b/rtl/gemm_pkg.sv
@@ -47,7 +47,9 @@ package gemm_pkg;
   localparam logic [3:0] TOP_CONFIG = 4'h1;
   localparam logic [3:0] TOP_STATUS = 4'h2;
   localparam logic [3:0] TOP_CLEAR = 4'h3;
+  localparam logic [3:0] TOP_REVISION = 4'h4;
   localparam logic [15:0] ENGINE_ID = 16'hB0E1;
+  localparam logic [15:0] REVISION = 16'h0102;
 
   // tile node registers
   localparam logic [3:0] TILE_ENABLE = 4'h0;
diff --git a/rtl/gemm_top_ring.sv b/rtl/gemm_top_ring.sv
index 394ad33..9563498 100644
--- a/rtl/gemm_top_ring.sv
+++ b/rtl/gemm_top_ring.sv
@@ -119,6 +119,7 @@ module gemm_top_ring
       end
       TOP_STATUS: read_data[2:0] = status;
       TOP_CLEAR: read_data[1:0] = {clear_acknowledge, clear_request | clear_set};
+      TOP_REVISION: read_data = REVISION;
       default: read_data = '0;
     endcase
   end
diff --git a/tb/gemm_tb.sv b/tb/gemm_tb.sv
index 0f156ba..52bf2b7 100644
--- a/tb/gemm_tb.sv
+++ b/tb/gemm_tb.sv
@@ -17,6 +17,10 @@ module gemm_tb;
   localparam int CONFIG_DELAY = 600;
   localparam int SHIFT_CYCLES = 200;
 
+  // typed in rather than taken from gemm_pkg, so that a wrong address or value there fails
+  localparam logic [3:0] REVISION_ADDRESS = 4'h4;
+  localparam logic [15:0] REVISION_VALUE = 16'h0102;
+
   localparam logic [255:0] SENTINEL = {4{64'hFFF7_A5A5_5A5A_0F0F}};
   localparam logic [31:0] META_SENTINEL = 32'hFFFF_FFFF;
 
@@ -653,6 +657,7 @@ module gemm_tb;
         TOP_CONFIG: value = {15'b0, model_config};
         TOP_STATUS: mask = 16'hFFF8;
         TOP_CLEAR: mask = 16'hFFFC;
+        REVISION_ADDRESS: value = REVISION_VALUE;
         default: value = '0;
       endcase
     end
@@ -1295,6 +1300,34 @@ module gemm_tb;
     wait_clear_idle(node, "clear burst");
   endtask
 
+  // the revision register in one burst with packets to a tile and past the last node, then every
+  // address of node 0
+  task automatic ring_revision(string where);
+    int ids [$];
+    int tile;
+    tile = 1 + random_below(TILES);
+    ids.push_back(ring_post(RING_READ, 0, REVISION_ADDRESS, 16'(random_word())));
+    ids.push_back(ring_post(RING_READ, tile, REVISION_ADDRESS, 16'(random_word())));
+
+    // data that ends in the revision address, so that a decode which ignores the flit's phase shows in
+    // the next header
+    ids.push_back(ring_post(RING_WRITE, 0, REVISION_ADDRESS, {12'(random_word()), REVISION_ADDRESS}));
+    ids.push_back(ring_post(RING_WRITE, tile, REVISION_ADDRESS, 16'(random_word())));
+
+    // past the last node, with data that must come back unchanged
+    ids.push_back(ring_post(RING_READ, RING_NODES + random_below(16 - RING_NODES), REVISION_ADDRESS,
+                            16'(random_word())));
+    ids.push_back(ring_post(RING_WRITE, 0, REVISION_ADDRESS, ~REVISION_VALUE));
+
+    for (int address = 0; address < 16; address++)
+      ids.push_back(ring_post(RING_READ, 0, 4'(address), 16'(random_word())));
+    foreach (ids[index])
+      ring_wait(ids[index]);
+    $display("%s: REVISION read and written among packets to %s and past the ring, node 0 read back",
+             where, node_name(tile));
+    check_status_progress(where);
+  endtask
+
   task automatic run_ring();
     int first;
     int count;
@@ -1305,6 +1338,11 @@ module gemm_tb;
       list.push_back(new_job(first + tile));
     fork
       stream(list, 1'b0);
+      begin
+        wait_first_accepted(list[2]);
+        repeat (CONFIG_DELAY) @(negedge clk);
+        ring_revision($sformatf("ring, products of %s", job_label(list[1])));
+      end
       begin
         ring_sweep();
         ring_clear_burst(0);
@@ -1338,6 +1376,7 @@ module gemm_tb;
     job_t job;
     logic [15:0] value;
     int ids [$];
+    int id;
     load_case("workload", workload, workload_count);
     load_case("short", shorts, short_count);
     if (workload_count < 5)
@@ -1394,15 +1433,22 @@ module gemm_tb;
         repeat (RESET_SETTLE + 2) @(negedge clk);
         push_job(job);
       end
+      begin
+        @(posedge rst_n);
+        @(posedge ring_clk);
+        id = ring_post(RING_READ, 0, REVISION_ADDRESS, 16'(random_word()));
+      end
     join
     expect_ready_after_reset("rst_n in mid-result");
+    ring_wait(id);
+    check_status_progress("REVISION read first after rst_n");
     wait_job(job);
     $display("%s: %0d result beats checked after the reset", job_label(job), job_result_beats[job.id]);
     check_all_status("end");
   endtask
 
   // ring reset while a tile computes, with packets in flight and flits sent during the reset
-  task automatic ring_reset_in_traffic(int cycles);
+  task automatic ring_reset_in_traffic(int cycles, logic [1:0] first_kind, logic [3:0] first_address);
     int ids [$];
     int id;
     for (int index = 0; index < 6; index++)
@@ -1416,7 +1462,7 @@ module gemm_tb;
         void'(ring_post(RING_WRITE, 1, TILE_ENABLE, 16'h0000));
         ring_tx.push_back('{valid: 1'b1, data: {RING_WRITE, 4'd0, 6'd0, TOP_CONFIG}, packet: -1});
       end
-      ring_post_after_reset(RING_READ, 0, TOP_ID, id);
+      ring_post_after_reset(first_kind, 0, first_address, id);
     join
     ids.push_back(id);
     ids.push_back(ring_post(RING_READ, 0, TOP_CONFIG, 16'(random_word())));
@@ -1462,7 +1508,7 @@ module gemm_tb;
     wait_first_accepted(list[1]);
     repeat (CONFIG_DELAY) @(negedge clk);
     $display("ring_rst_n asserted during the products of %s", job_label(list[0]));
-    ring_reset_in_traffic(20);
+    ring_reset_in_traffic(20, RING_READ, TOP_ID);
     wait_jobs(list);
     check_all_status("after the enables tiles");
     if (expect_invalid_low || expect_overflow)
@@ -1480,7 +1526,8 @@ module gemm_tb;
     wait_first_accepted(list[1]);
     repeat (CONFIG_DELAY) @(negedge clk);
     $display("ring_rst_n asserted at minimum length during the products of %s", job_label(list[0]));
-    ring_reset_in_traffic(RING_RESET_MIN);
+    ring_reset_in_traffic(RING_RESET_MIN, RING_WRITE, REVISION_ADDRESS);
+    check_status_progress("REVISION written first after ring_rst_n");
     wait_job(list[0]);
     for (int node = 1; node < RING_NODES; node++)
       expect_status(node, 16'h0003, "parity tile after a ring reset");
