diff --git a/model/tse_model.sv b/model/tse_model.sv
index 9f75ecc..68cb764 100644
--- a/model/tse_model.sv
+++ b/model/tse_model.sv
@@ -49,7 +49,7 @@ package tse_model;
   localparam logic [31:0] MASK_STS = 32'hFFFF_FF07;
   localparam logic [31:0] MASK_DELAY = 32'h0000_001F;
   localparam logic [31:0] MASK_CHAINS = 32'h0000_00FF;
-  localparam logic [31:0] MASK_IRQ = 32'h0000_03FF;
+  localparam logic [31:0] MASK_IRQ = 32'h0000_07FF;
 
   // status bits
   localparam int ST_TILES_READY = 0;
@@ -69,6 +69,7 @@ package tse_model;
   localparam int IRQ_PWR_TIMEOUT = 7;
   localparam int IRQ_PWR_LOST = 8;
   localparam int IRQ_TX_RESET = 9;
+  localparam int IRQ_KS_COMPLETE = 10;
 
   function automatic logic [15:0] coef_address(int chain, int phase, int tap);
     return 16'(32'h8000 + chain * 32'h800 + phase * 32'h20 + tap * 4);
@@ -97,10 +98,10 @@ package tse_model;
   endfunction
 
   function automatic string irq_names(logic [31:0] bits);
-    string names [10] = '{"DONE", "REFUSED", "MAC_UNDERRUN", "MAC_LENGTH", "STS_OVERFLOW",
-                          "PWR_READY", "PWR_OFF", "PWR_TIMEOUT", "PWR_LOST", "TX_RESET"};
+    string names [11] = '{"DONE", "REFUSED", "MAC_UNDERRUN", "MAC_LENGTH", "STS_OVERFLOW",
+                          "PWR_READY", "PWR_OFF", "PWR_TIMEOUT", "PWR_LOST", "TX_RESET", "KS_COMPLETE"};
     string text = "";
-    for (int b = 0; b < 10; b++) begin
+    for (int b = 0; b < 11; b++) begin
       if (bits[b]) text = {text, (text == "") ? "" : " ", names[b]};
     end
     if (text == "") text = "none";
