--- a/model/lsl_model.py
+++ b/model/lsl_model.py
@@ -17,7 +17,7 @@
 HASH_WEIGHT = 0x9E3779B97F4A7C15
 
 REGISTER_DEFAULTS = {
-    0x01: 0,
+    0x01: 1,
     0x02: 32,
     0x03: 8,
     0x04: 4,
@@ -39,7 +39,7 @@
     0x13: 0x1FF,
 }
 
-ID_VALUE = 0x4C534C01
+ID_VALUE = 0x4C534C03
 STATUS_IN_UNDERRUN = 0x01
 STATUS_IN_ORDER = 0x02
 STATUS_OUT_DROP = 0x04
