# ----------------------------------------------------------------------------
# rtl.patch : release 1.1 saturating DROP and REPLAYS counters
# ----------------------------------------------------------------------------
# Applied with patch -p1 to a copy of the release 1.0 sources, never to rtl/.
--- a/rtl/iqs_link_tracker.sv
+++ b/rtl/iqs_link_tracker.sv
@@ -174,10 +174,11 @@
       nak_count     <= '0;
       timeout_count <= '0;
     end else begin
-      if (nak_taken) begin
+      // Release 1.1: each count saturates at 0xFFFF
+      if (nak_taken && nak_count != 16'hFFFF) begin
         nak_count <= nak_count + 16'd1;
       end
-      if (timeout_rewind) begin
+      if (timeout_rewind && timeout_count != 16'hFFFF) begin
         timeout_count <= timeout_count + 16'd1;
       end
     end
--- a/rtl/iqs_packer.sv
+++ b/rtl/iqs_packer.sv
@@ -108,7 +108,8 @@
         end
       end
 
-      if (drop) begin
+      // Release 1.1: the count saturates at 0xFFFF
+      if (drop && drop_count != 16'hFFFF) begin
         drop_count <= drop_count + 16'd1;
       end
 
