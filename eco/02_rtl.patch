--- a/rtl/tse_ahb_regs.sv
+++ b/rtl/tse_ahb_regs.sv
@@ -45,7 +45,8 @@
   output logic [2:0] sts_segments,
   output logic [7:0] sts_length,
   output logic [15:0] sts_gap,
-  output logic [DELAY_BITS*NUM_CHAINS-1:0] delays
+  output logic [DELAY_BITS*NUM_CHAINS-1:0] delays,
+  output logic [NUM_CHAINS-1:0] chains
 );
 
   typedef enum logic [2:0] {
@@ -125,6 +126,10 @@
   logic [5:0] offsets [NUM_CHAINS];
   logic [8:0] coef_count [NUM_CHAINS];
   logic [NUM_CHAINS-1:0] coef_valid;
+  logic chains_hit;
+  logic chains_taken;
+  logic chains_selected;
+  logic [31:0] chains_value;
 
   // address phase
   assign take = ahb_hsel && ahb_htrans[1] && ahb_hready;
@@ -173,13 +178,18 @@
   assign locked = decoded inside {REG_PREAMBLE, REG_SFD, REG_DATA, REG_SEED, REG_STS, REG_DELAY, REG_CODE};
   assign tile_write = decoded inside {REG_OFFSET, REG_COEF};
   assign queued = decoded inside {REG_PWR, REG_START, REG_OFFSET, REG_COEF};
+  // CHAINS is decoded beside the register map and overrides its error
+  assign chains_hit = ahb_haddr == 16'h0034 && ahb_hsize == 3'b010;
+  assign chains_taken = take && chains_hit && !(ahb_hwrite && busy_now);
   assign address_error = decoded == REG_NONE || ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00 || (ahb_hwrite && (read_only || (locked && busy_now) || (tile_write && (!tiles_ready || busy_now))));
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       phase <= PHASE_IDLE;
     end else if (take) begin
-      if (address_error) begin
+      if (chains_taken) begin
+        phase <= PHASE_ACCESS;
+      end else if (address_error) begin
         phase <= PHASE_ERROR_FIRST;
       end else if (ahb_hwrite && queued) begin
         phase <= PHASE_QUEUE_LATCH;
@@ -316,6 +326,23 @@
     end
   end
 
+  // chain enables, locked like the packet registers
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      chains_selected <= 1'b0;
+    end else if (take) begin
+      chains_selected <= chains_hit;
+    end
+  end
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      chains <= '1;
+    end else if (write_access && chains_selected) begin
+      chains <= ahb_hwdata[NUM_CHAINS-1:0];
+    end
+  end
+
   // plain registers
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
@@ -410,7 +437,8 @@
     endcase
   end
 
-  assign ahb_hrdata = read_access ? read_value : '0;
+  assign chains_value = chains_selected ? 32'(chains) : '0;
+  assign ahb_hrdata = read_access ? read_value | chains_value : '0;
 
   assert property (@(posedge hclk) disable iff (!hresetn)
     !$past(phase == PHASE_ERROR_FIRST) || (phase == PHASE_ERROR_SECOND && ahb_hresp && ahb_hreadyout));
--- a/rtl/tse_cfg_cdc.sv
+++ b/rtl/tse_cfg_cdc.sv
@@ -18,6 +18,7 @@
   input  logic [7:0] sts_length,
   input  logic [15:0] sts_gap,
   input  logic [DELAY_BITS*NUM_CHAINS-1:0] delays,
+  input  logic [NUM_CHAINS-1:0] chains,
   output logic packet_started_event,
   output logic packet_done_event,
   output logic refused_event,
@@ -65,6 +66,7 @@
   output logic [7:0] packet_sts_length,
   output logic [15:0] packet_sts_gap,
   output logic [DELAY_BITS*NUM_CHAINS-1:0] packet_delays,
+  output logic [NUM_CHAINS-1:0] packet_chains,
   input  logic chain_active,
   input  logic packet_done,
   input  logic mac_underrun,
@@ -289,6 +291,14 @@
     end
   end
 
+  // The chain enables are taken as the start command leaves the queue, so
+  // that they are in place when packet_open opens the clocks.
+  always_ff @(posedge clk_tx) begin
+    if (crossing_rst_n && start_pop) begin
+      packet_chains <= chains;
+    end
+  end
+
   // the sequencer discards mac words after an underrun or a missing tlast up
   // to the next tlast, also after the packet, so its clock stays open then
   always_ff @(posedge packet_clk) begin
--- a/rtl/tse_iso_clamp.sv
+++ b/rtl/tse_iso_clamp.sv
@@ -1,7 +1,7 @@
 module tse_iso_clamp import tse_pkg::*; (
   input  logic clk,
   input  logic clear,
-  input  logic isolation_enable,
+  input  logic clamp_open,
   input  logic [LANE_BUS_BITS-1:0] tile_samples,
   input  logic [TILE_SCAN_CHAINS-1:0] tile_scan_out,
   output logic [LANE_BUS_BITS-1:0] dac_data,
@@ -11,8 +11,8 @@
   logic [LANE_BUS_BITS-1:0] clamped;
 
   // clamps
-  assign clamped = tile_samples & {LANE_BUS_BITS{!isolation_enable}};
-  assign scan_out = tile_scan_out & {TILE_SCAN_CHAINS{!isolation_enable}};
+  assign clamped = tile_samples & {LANE_BUS_BITS{clamp_open}};
+  assign scan_out = tile_scan_out & {TILE_SCAN_CHAINS{clamp_open}};
 
   // dac output register
   always_ff @(posedge clk) begin
--- a/rtl/tse_power_ctrl.sv
+++ b/rtl/tse_power_ctrl.sv
@@ -6,9 +6,10 @@
   input  logic power_request,
   input  logic packet_active,
   input  logic [NUM_CHAINS-1:0] tile_clock_request,
+  input  logic [NUM_CHAINS-1:0] chain_enable,
   output logic pwr_tx_req,
   output logic tile_rst_n,
-  output logic isolation_enable,
+  output logic clamp_open,
   output logic [NUM_CHAINS-1:0] tile_clock_enable,
   output logic tiles_ready,
   output logic tiles_off,
@@ -43,7 +44,6 @@
   logic request;
   logic powered;
   logic waiting;
-  logic clamp_open;
 
   // the rail counts as up until the synchronizer has seen the pin, so that
   // DOWN cannot reach OFF early
@@ -162,7 +162,7 @@
       if (next_state == STATE_RESET || next_state == STATE_RELEASE) begin
         tile_clock_enable <= '1;
       end else if (next_state == STATE_ON) begin
-        tile_clock_enable <= tile_clock_request | {NUM_CHAINS{packet_active}};
+        tile_clock_enable <= tile_clock_request | ({NUM_CHAINS{packet_active}} & chain_enable);
       end else begin
         tile_clock_enable <= '0;
       end
@@ -174,7 +174,6 @@
 
   // the clamps close in the same cycle as the synchronized rail falls
   assign clamp_open = test_mode ? pwr_tx_good : tiles_ready && good;
-  assign isolation_enable = !clamp_open;
 
   // status and events
   assign waiting = state == STATE_UP || state == STATE_DOWN;
--- a/rtl/tse_steer.sv
+++ b/rtl/tse_steer.sv
@@ -5,6 +5,7 @@
   input  logic                  chip_valid,
   input  logic                  chip_pulse,
   input  logic                  chip_negative,
+  input  logic [NUM_CHAINS-1:0] chain_enable,
   output logic [NUM_CHAINS-1:0] bcast_valid,
   output logic [NUM_CHAINS-1:0] bcast_pulse,
   output logic [NUM_CHAINS-1:0] bcast_negative
@@ -44,7 +45,12 @@
         bcast_negative[chain] <= 1'b0;
       end else begin
         bcast_valid[chain] <= chip_valid;
-        if (chip_valid) begin
+        // a chain left out of the packet sees only zero chips, so that its
+        // window stays clear whenever its tile is clocked
+        if (!chain_enable[chain]) begin
+          bcast_pulse[chain] <= 1'b0;
+          bcast_negative[chain] <= 1'b0;
+        end else if (chip_valid) begin
           bcast_pulse[chain] <= |(tap_pulse & tap_select);
           bcast_negative[chain] <= |(tap_negative & tap_select);
         end
--- a/rtl/tse_top.sv
+++ b/rtl/tse_top.sv
@@ -69,6 +69,7 @@
   logic [7:0] sts_length;
   logic [15:0] sts_gap;
   logic [DELAY_BITS*NUM_CHAINS-1:0] delays;
+  logic [NUM_CHAINS-1:0] chains;
   logic packet_started_event;
   logic packet_done_event;
   logic refused_event;
@@ -108,7 +109,7 @@
   logic power_timeout;
   logic power_lost;
   logic tile_rst_n;
-  logic isolation_enable;
+  logic tile_clamp_open;
   logic [NUM_CHAINS-1:0] tile_clock_enable;
   logic [NUM_CHAINS-1:0] tile_cfg_valid;
   logic tile_cfg_offset;
@@ -131,6 +132,8 @@
   logic [7:0] packet_sts_length;
   logic [15:0] packet_sts_gap;
   logic [DELAY_BITS*NUM_CHAINS-1:0] packet_delays;
+  logic [NUM_CHAINS-1:0] packet_chains;
+  logic [NUM_CHAINS-1:0] dac_chain_enable;
   logic mac_valid;
   logic [31:0] mac_data;
   logic mac_last;
@@ -233,7 +236,8 @@
     .sts_segments(sts_segments),
     .sts_length(sts_length),
     .sts_gap(sts_gap),
-    .delays(delays)
+    .delays(delays),
+    .chains(chains)
   );
 
   tse_mac_fifo u_mac_fifo (
@@ -352,6 +356,7 @@
     .sts_length(sts_length),
     .sts_gap(sts_gap),
     .delays(delays),
+    .chains(chains),
     .packet_started_event(packet_started_event),
     .packet_done_event(packet_done_event),
     .refused_event(refused_event),
@@ -398,6 +403,7 @@
     .packet_sts_length(packet_sts_length),
     .packet_sts_gap(packet_sts_gap),
     .packet_delays(packet_delays),
+    .packet_chains(packet_chains),
     .chain_active(chain_active),
     .packet_done(packet_done),
     .mac_underrun(mac_underrun),
@@ -416,9 +422,10 @@
     .power_request(power_request),
     .packet_active(packet_open),
     .tile_clock_request(tile_clock_request),
+    .chain_enable(packet_chains),
     .pwr_tx_req(pwr_tx_req),
     .tile_rst_n(tile_rst_n),
-    .isolation_enable(isolation_enable),
+    .clamp_open(tile_clamp_open),
     .tile_clock_enable(tile_clock_enable),
     .tiles_ready(tiles_ready),
     .tiles_off(tiles_off),
@@ -483,6 +490,7 @@
     .chip_valid(chip_valid),
     .chip_pulse(chip_pulse),
     .chip_negative(chip_negative),
+    .chain_enable(packet_chains),
     .bcast_valid(bcast_valid),
     .bcast_pulse(bcast_pulse),
     .bcast_negative(bcast_negative)
@@ -493,6 +501,10 @@
   assign dac_clear_all = !tx_rst_n || hclk_down || dac_clear;
 
   for (genvar c = 0; c < NUM_CHAINS; c++) begin : g_chain
+    // a chain left out of the packet keeps its dac row stopped while the
+    // packet is open, so that its lanes hold the zero of the last clear
+    assign dac_chain_enable[c] = dac_clock_enable && (packet_chains[c] || !packet_open);
+
     tse_clock_gate u_tile_gate (
       .clk(clk_tx),
       .enable(tile_clock_enable[c]),
@@ -502,7 +514,7 @@
 
     tse_clock_gate u_dac_gate (
       .clk(clk_tx),
-      .enable(dac_clock_enable),
+      .enable(dac_chain_enable[c]),
       .test_enable(scan_en),
       .gated_clk(dac_clk[c])
     );
@@ -510,7 +522,7 @@
     tse_iso_clamp u_clamp (
       .clk(dac_clk[c]),
       .clear(dac_clear_all),
-      .isolation_enable(isolation_enable),
+      .clamp_open(tile_clamp_open),
       .tile_samples(tile_samples[c]),
       .tile_scan_out(tile_scan_out[c]),
       .dac_data(dac_data[c]),
@@ -682,7 +694,7 @@
 
   // clamps and tile clocks follow the power state
   assert property (@(posedge clk_tx) disable iff (tx_resetn !== 1'b1 || tx_rst_n !== 1'b1)
-    test_mode || tiles_ready || isolation_enable);
+    test_mode || tiles_ready || !tile_clamp_open);
 
   assert property (@(posedge clk_tx) disable iff (tx_resetn !== 1'b1 || tx_rst_n !== 1'b1)
     test_mode || pwr_tx_req || (tile_clock_enable == '0 && !tile_rst_n));
--- a/tests/cases/isolation_clamp_leak.sv
+++ b/tests/cases/isolation_clamp_leak.sv
@@ -3,7 +3,7 @@
 module tse_iso_clamp import tse_pkg::*; (
   input  logic clk,
   input  logic clear,
-  input  logic isolation_enable,
+  input  logic clamp_open,
   input  logic [LANE_BUS_BITS-1:0] tile_samples,
   input  logic [TILE_SCAN_CHAINS-1:0] tile_scan_out,
   output logic [LANE_BUS_BITS-1:0] dac_data,
@@ -12,7 +12,7 @@
 
   logic [LANE_BUS_BITS-1:0] clamped;
 
-  assign clamped = tile_samples & {{(LANE_BUS_BITS - 1){!isolation_enable}}, 1'b1};
+  assign clamped = tile_samples & {{(LANE_BUS_BITS - 1){clamp_open}}, 1'b1};
   assign scan_out = tile_scan_out;
 
   always_ff @(posedge clk) begin
