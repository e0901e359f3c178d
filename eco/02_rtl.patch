diff --git a/rtl/tse_ahb_regs.sv b/rtl/tse_ahb_regs.sv
index ad93451..773137e 100644
--- a/rtl/tse_ahb_regs.sv
+++ b/rtl/tse_ahb_regs.sv
@@ -19,6 +19,7 @@ module tse_ahb_regs import tse_pkg::*; (
   input  logic tiles_off,
   input  logic [10:0] key_words,
   input  logic key_complete,
+  input  logic key_complete_event,
   input  logic packet_done_event,
   input  logic refused_event,
   input  logic mac_underrun_event,
@@ -406,7 +407,7 @@ module tse_ahb_regs import tse_pkg::*; (
     end
   end
 
-  assign irq_events = {tx_down && !tx_down_last, power_lost_event, power_timeout_event, power_off_event, power_ready_event, key_overflow_event, mac_length_event, mac_underrun_event, refused_event, packet_done_event};
+  assign irq_events = {key_complete_event, tx_down && !tx_down_last, power_lost_event, power_timeout_event, power_off_event, power_ready_event, key_overflow_event, mac_length_event, mac_underrun_event, refused_event, packet_done_event};
   assign irq_clear = write_access && selected == REG_IRQ_STATUS ? ahb_hwdata[IRQ_BITS-1:0] : '0;
 
   always_ff @(posedge hclk) begin
diff --git a/rtl/tse_pkg.sv b/rtl/tse_pkg.sv
index 3907a8d..a762dda 100644
--- a/rtl/tse_pkg.sv
+++ b/rtl/tse_pkg.sv
@@ -23,7 +23,7 @@ package tse_pkg;
   localparam logic [31:0] CHIP_ID = 32'h5453_4501;
   localparam int CODE_BITS = 254;
   localparam int DELAY_BITS = 5;
-  localparam int IRQ_BITS = 10;
+  localparam int IRQ_BITS = 11;
   localparam int QUEUE_DEPTH = 8;
   localparam int MAC_FIFO_DEPTH = 8;
   localparam int KEY_FIFO_DEPTH = 4;
diff --git a/rtl/tse_sts_buffer.sv b/rtl/tse_sts_buffer.sv
index 948569d..bd62182 100644
--- a/rtl/tse_sts_buffer.sv
+++ b/rtl/tse_sts_buffer.sv
@@ -10,6 +10,7 @@ module tse_sts_buffer import tse_pkg::*; (
   input  logic [2:0] sts_segments,
   output logic [10:0] words,
   output logic complete,
+  output logic complete_event,
   output logic overflow,
   output logic clock_enable,
   output logic [KEY_RAMS-1:0] ram_enable,
@@ -57,6 +58,7 @@ module tse_sts_buffer import tse_pkg::*; (
   assign store = accept && !dropping && words != 11'(KEY_WORDS_MAX);
   assign overrun = accept && !dropping && words == 11'(KEY_WORDS_MAX);
   assign overflow = overrun;
+  assign complete_event = store && sts_tlast;
 
   always_ff @(posedge clk) begin
     if (!hresetn) begin
diff --git a/rtl/tse_top.sv b/rtl/tse_top.sv
index 4720927..727d2d5 100644
--- a/rtl/tse_top.sv
+++ b/rtl/tse_top.sv
@@ -83,6 +83,7 @@ module tse_top import tse_pkg::*; (
   logic tiles_off_level;
   logic [10:0] key_words;
   logic key_complete;
+  logic key_complete_event;
   logic key_overflow_event;
   logic sts_clock_enable;
   logic sts_clk;
@@ -210,6 +211,7 @@ module tse_top import tse_pkg::*; (
     .tiles_off(tiles_off_level),
     .key_words(key_words),
     .key_complete(key_complete),
+    .key_complete_event(key_complete_event),
     .packet_done_event(packet_done_event),
     .refused_event(refused_event),
     .mac_underrun_event(mac_underrun_event),
@@ -268,6 +270,7 @@ module tse_top import tse_pkg::*; (
     .sts_segments(sts_segments),
     .words(key_words),
     .complete(key_complete),
+    .complete_event(key_complete_event),
     .overflow(key_overflow_event),
     .clock_enable(sts_clock_enable),
     .ram_enable(ram_enable),
