--- a/rtl/slice/dds_slice_bist.sv
+++ b/rtl/slice/dds_slice_bist.sv
@@ -103,6 +103,7 @@
       bist_fail <= 1'b0;
     end else if (stop) begin
       running <= 1'b0;
+      bist_fail <= 1'b0;
     end else if (running) begin
       if (mismatch)
         bist_fail <= 1'b1;
