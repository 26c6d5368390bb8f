--- a/design.json
+++ b/design.json
@@ -64,8 +64,8 @@
       "tb/ire_tb_model.sv",
       "tb/ire_tb.sv",
       "tb/cells/ICGx2_ASAP7_75t_L.sv",
-      "rtl/macros/fakeregfile_128x64.sv",
-      "rtl/macros/fakeram7_64x28.sv"
+      "tb/macros/fakeregfile_128x64.sv",
+      "tb/macros/fakeram7_64x28.sv"
     ],
     "inc": [],
     "data": [
