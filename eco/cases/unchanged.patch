diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -1,2 +1,2 @@
-Testbench of tme
+Testbench of tme
 ================
