--- a/model/tse_model.sv
+++ b/model/tse_model.sv
@@ -31,11 +31,13 @@
   localparam logic [15:0] ADDR_DATA = 16'h0028;
   localparam logic [15:0] ADDR_SEED = 16'h002C;
   localparam logic [15:0] ADDR_STS = 16'h0030;
+  localparam logic [15:0] ADDR_CHAINS = 16'h0034;
   localparam logic [15:0] ADDR_DELAY = 16'h0040;
   localparam logic [15:0] ADDR_OFFSET = 16'h0060;
   localparam logic [15:0] ADDR_CODE = 16'h0100;
   localparam logic [15:0] ADDR_COEF = 16'h8000;
   localparam logic [31:0] ID_VALUE = 32'h54534501;
+  localparam logic [7:0] CHAINS_RESET = 8'hFF;
 
   // writable fields
   localparam logic [31:0] MASK_PREAMBLE = 32'h0000_3FF7;
@@ -44,6 +46,7 @@
   localparam logic [31:0] MASK_SEED = 32'h0000_7FFF;
   localparam logic [31:0] MASK_STS = 32'hFFFF_FF07;
   localparam logic [31:0] MASK_DELAY = 32'h0000_001F;
+  localparam logic [31:0] MASK_CHAINS = 32'h0000_00FF;
   localparam logic [31:0] MASK_IRQ = 32'h0000_03FF;
 
   // status bits
@@ -288,6 +291,7 @@
     int delay;
     int offset;
     bit known;
+    bit enabled;
     int coef [NUM_PHASES][FIR_SPAN];
     int saturated_high;
     int saturated_low;
@@ -296,6 +300,7 @@
       delay = 0;
       offset = 0;
       known = 1;
+      enabled = 1;
       saturated_high = 0;
       saturated_low = 0;
       foreach (coef[p, j]) coef[p][j] = 0;
@@ -305,9 +310,15 @@
       delay = other.delay;
       offset = other.offset;
       known = other.known;
+      enabled = other.enabled;
       coef = other.coef;
     endfunction
 
+    // a chain left out of the packet is zero whatever its tile holds
+    function bit predictable();
+      return known || !enabled;
+    endfunction
+
     // cycles relative to TS_FIRST in which this chain can be nonzero
     function int window_first();
       return DAC_LATENCY + CHIP_CYCLES * delay;
@@ -327,6 +338,7 @@
       bit any;
 
       result = '0;
+      if (!enabled) return result;
       q = relative - DAC_LATENCY - CHIP_CYCLES * delay;
       if (q < 0) return result;
       period = q / CHIP_CYCLES;
@@ -369,6 +381,7 @@
     // sample index of the first nonzero output, counted from sample 0 of chip 0 without latency or offset
     function int first_sample(tse_packet packet);
       int chip;
+      if (!enabled) return -1;
       chip = packet.first_pulse();
       if (chip < 0) return -1;
       for (int p = 0; p < NUM_PHASES; p++) begin
