Revision B0 of the compact engine: the same clip flag as the released
engine's B0, carried in the compact engine's own top module. The drain's
clip event goes to the status block, as eco/erg_engine_b0.patch does for
the released top module. Apply with patch -p1 to a copy of the tree after
eco/erg_engine_b0.patch, which changes the shared drain and status files.

--- a/rtl/compact/erg_engine.sv
+++ b/rtl/compact/erg_engine.sv
@@ -295,6 +295,7 @@
   logic [9:0]  drain_rd_index;
   logic [33:0] drain_rd_data;
   logic        drain_finished;
+  logic        drain_clip;
 
   erg_drain u_drain (
     .core_clk(core_clk),
@@ -307,7 +308,8 @@
     .finished(drain_finished),
     .out_valid(out_valid),
     .out_i(out_i),
-    .out_q(out_q)
+    .out_q(out_q),
+    .clip_event(drain_clip)
   );
 
   // crossbar
@@ -471,6 +473,7 @@
     .busy(busy),
     .done_event(drain_finished),
     .overrun_event(overrun),
+    .clip_event(drain_clip),
     .reg_wr(reg_wr),
     .reg_addr(reg_addr),
     .reg_wdata(reg_wdata),
