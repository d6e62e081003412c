--- a/tb/lsl_tb.sv
+++ b/tb/lsl_tb.sv
@@ -936,7 +936,7 @@
         #0.5;
         reg_rst_n = 1'b1;
         reg_read(8'h00, value);
-        if (value != 32'h4C534C01) begin
+        if (value != 32'h4C534C03) begin
             fail($sformatf("first access after register-port reset read ID %h", value));
         end
     endtask
