Revision B0 of the top: the symbol timer re-arms on every trigger.
The timer accepts each trigger while enabled, aligned or not, so a moved
trigger sets a pending alignment that takes effect at the next slot
boundary. Apply with patch -p1 to a copy of the tree.

--- a/rtl/erg_trigger_accept.sv
+++ b/rtl/erg_trigger_accept.sv
@@ -11,7 +11,8 @@
   output logic accept
 );
 
+  // Every trigger while enabled re-arms the timer, aligned or not.
   assign accept_any = trigger && enable;
-  assign accept = accept_any && !aligned;
+  assign accept = accept_any;
 
 endmodule
