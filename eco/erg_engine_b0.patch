Revision B0 of the engine: the sticky clip flag in bit 3 of STATUS.
The drain reports a valid sample that saturates in I or Q, and the status
block holds it in a core-domain flag that the status write pulse or a reset
clears, with set winning. The flag feeds bit 3's synchronizer in place of
the constant of revision A0. Apply with patch -p1 to a copy of the tree.

--- a/rtl/erg_drain.sv
+++ b/rtl/erg_drain.sv
@@ -16,7 +16,8 @@
   output logic        finished,
   output logic        out_valid,
   output logic [15:0] out_i,
-  output logic [15:0] out_q
+  output logic [15:0] out_q,
+  output logic        clip_event
 );
 
   // output sample counter
@@ -65,8 +66,8 @@
     read_index <= {position[9:7] - 3'd1, position[6:0]};
   end
 
-  // The clip flag of revision B0 is added in metal from these three nets, so
-  // we keep them, and drain_valid runs on the free clock with a reset.
+  // The clip flag is added in metal from these three nets, so we keep them,
+  // and drain_valid runs on the free clock with a reset.
   (* keep *) logic drain_valid;
   (* keep *) logic saturate_i;
   (* keep *) logic saturate_q;
@@ -133,4 +134,7 @@
 
   assign finished = out_valid && !drain_valid;
 
+  // Only samples that the drain marks valid count as clipped.
+  assign clip_event = drain_valid && (saturate_i || saturate_q);
+
 endmodule
--- a/rtl/erg_engine.sv
+++ b/rtl/erg_engine.sv
@@ -283,6 +283,7 @@
   logic [9:0]  drain_rd_index;
   logic [33:0] drain_rd_data;
   logic        drain_finished;
+  logic        drain_clip;
 
   erg_drain u_drain (
     .core_clk(core_clk),
@@ -295,7 +296,8 @@
     .finished(drain_finished),
     .out_valid(out_valid),
     .out_i(out_i),
-    .out_q(out_q)
+    .out_q(out_q),
+    .clip_event(drain_clip)
   );
 
   // crossbar
@@ -459,6 +461,7 @@
     .busy(busy),
     .done_event(drain_finished),
     .overrun_event(overrun),
+    .clip_event(drain_clip),
     .reg_wr(reg_wr),
     .reg_addr(reg_addr),
     .reg_wdata(reg_wdata),
--- a/rtl/erg_status.sv
+++ b/rtl/erg_status.sv
@@ -12,6 +12,7 @@
   input  logic       busy,
   input  logic       done_event,
   input  logic       overrun_event,
+  input  logic       clip_event,
   input  logic       reg_wr,
   input  logic [7:0] reg_addr,
   input  logic [7:0] reg_wdata,
@@ -64,18 +65,14 @@
   // sticky bits, set wins
   logic done;
   logic overrun;
+  logic clip;
 
   always_ff @(posedge core_clk) begin
     done <= done_event || (done && !sticky_clear);
     overrun <= overrun_event || (overrun && !sticky_clear);
+    clip <= clip_event || (clip && !sticky_clear);
   end
 
-  // Bit 3 is the clip flag of revision B0. Its synchronizer is built now
-  // from a kept constant, so that the flag can be connected in metal.
-  (* keep *) logic clip;
-
-  assign clip = 1'b0;
-
   // status read on the ring clock
   logic [3:0] ring_status;
 
