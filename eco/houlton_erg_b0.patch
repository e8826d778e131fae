Revision B0 of the top: the symbol timer re-arms on every trigger.
The timer accepts each trigger while enabled, aligned or not and whether
or not an alignment is pending, so a moved trigger sets a pending
alignment that takes effect at the next slot boundary, and the last one
before the boundary wins. Apply with patch -p1 to a copy of the tree.

--- a/rtl/erg_trigger_accept.sv
+++ b/rtl/erg_trigger_accept.sv
@@ -12,7 +12,8 @@
   output logic accept
 );
 
+  // Every trigger while enabled re-arms the timer, aligned or not.
   assign accept_any = trigger && enable;
-  assign accept = accept_any && !held;
+  assign accept = accept_any;
 
 endmodule
