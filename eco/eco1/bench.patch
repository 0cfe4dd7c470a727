--- a/tb/sbc_tb.sv
+++ b/tb/sbc_tb.sv
@@ -126,7 +126,7 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {"build/sbc_eco1/tests/cases/", test_name, "/"};
     $readmemh({folder, "meta.hex"}, meta);
     event_count = meta[0];
     codeword_count = meta[3];
