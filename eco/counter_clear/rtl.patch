Counter clear (release 1.1): a configuration write to PERR_COUNT (0x08) or
ILLEGAL_COUNT (0x09) clears that count and is no longer an illegal packet.
Applied by make (flow/counter_clear.mk) with patch -p1 to a copy of the
released sources under the build folder.

--- a/rtl/pcs_config.sv
+++ b/rtl/pcs_config.sv
@@ -1,6 +1,8 @@
 // Configuration and status registers, and the active timing set
 //
 // Configuration writes and reads arrive from dispatch in order with requests.
+// A write to PERR_COUNT or ILLEGAL_COUNT clears that count, which then holds
+// only the events of the clearing edge.
 // Both timing sets are kept in nCK as programmed. The set of the source that
 // the clock switch reports open is converted to scheduler cycles and registered,
 // so the scheduler sees a change one cycle after it is written or switched.
@@ -80,9 +82,15 @@
         timing_lo[i] <= timing_reset_value(1'b1, i);
       end
     end else begin
-      perr_count <= perr_count_next;
+      if (write_valid && write_address == REG_PERR_COUNT) begin
+        perr_count <= 16'(parity_errors[0]) + 16'(parity_errors[1]);
+      end else begin
+        perr_count <= perr_count_next;
+      end
 
-      if (illegal_seen && illegal_count != 16'hFFFF) begin
+      if (write_valid && write_address == REG_ILLEGAL_COUNT) begin
+        illegal_count <= 16'(illegal_seen);
+      end else if (illegal_seen && illegal_count != 16'hFFFF) begin
         illegal_count <= illegal_count + 16'd1;
       end
 
--- a/rtl/pcs_ingress.sv
+++ b/rtl/pcs_ingress.sv
@@ -39,10 +39,9 @@
   assign register_known = register_address <= REG_DATA_DRAIN
                           || (register_address >= REG_TIMING_HI && register_address <= REG_TIMING_LAST);
 
+  // The event counts take writes, which clear them.
   assign register_read_only = register_address == REG_ID
-                              || register_address == REG_STATUS
-                              || register_address == REG_PERR_COUNT
-                              || register_address == REG_ILLEGAL_COUNT;
+                              || register_address == REG_STATUS;
 
   assign illegal = request.ptype == PTYPE_ILLEGAL
                    || (config_packet && request.addr[27:24] != 4'd0)
