diff -ruN -x model -x rtl -x tb -x cases -x design.json a/tests/xprop_tb.sv b/tests/xprop_tb.sv
--- a/tests/xprop_tb.sv	2026-12-26 20:04:01.684899126 +0000
+++ b/tests/xprop_tb.sv	2026-12-26 20:11:52.198317172 +0000
@@ -150,7 +150,7 @@
       failure = "a control output was unknown after reset";
     else if (!write_done || !read_done)
       failure = "a register access did not complete";
-    else if (identification[31:8] !== 24'h5452_02)
+    else if (identification[31:8] !== 24'h5452_03)
       failure = $sformatf("ID read %08h", identification);
     else if (!beat_taken)
       failure = "the input beat was not taken";
