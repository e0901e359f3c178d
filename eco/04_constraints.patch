diff -ru a/constraints/tse_top.sdc b/constraints/tse_top.sdc
--- a/constraints/tse_top.sdc
+++ b/constraints/tse_top.sdc
@@ -26,7 +26,7 @@
 set_load 5.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp mac_tready sts_tready irq pwr_tx_req scan_out[*]}]
 
 # crossings between clk_tx and hclk
-# Gray pointers, synchronizer inputs and toggle-held data settle within one clk_tx period
+# Gray pointers, synchronizer inputs, FIFO words and data held for a toggle or a command settle within one clk_tx period
 set_max_delay -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks hclk] 667.735
 # the same bound into clk_tx, the faster clock
 set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_tx] 667.735
@@ -38,10 +38,14 @@
 set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_tx] 1917.735
 
 # power handshake and transmit reset
+# The bound ends at the synchronizers. tx_resetn's other paths pass the
+# redundant term of the synthesized test-mode bypass, which test_mode at 0
+# holds off, so they are left untimed here and timed in shift mode.
+set synchronizers [get_cells {u_power_ctrl.u_good_sync.first* u_tx_reset_sync.first* u_tx_reset_sync.second*}]
 # pwr_tx_good and tx_resetn change at any time and pass synchronizers: bound to one clk_tx period
-set_max_delay -from [get_ports {pwr_tx_good tx_resetn}] 667.735
+set_max_delay -from [get_ports {pwr_tx_good tx_resetn}] -to $synchronizers 667.735
 # asynchronous inputs have no clock edge to hold against
-set_false_path -hold -from [get_ports {pwr_tx_good tx_resetn}]
+set_false_path -hold -from [get_ports {pwr_tx_good tx_resetn}] -to $synchronizers
 # pwr_tx_req goes to the PMIC, which samples it asynchronously: bound to one clk_tx period
 set_max_delay -ignore_clock_latency -to [get_ports pwr_tx_req] 667.735
 # the PMIC has no clock edge to hold against
diff -ru a/constraints/tse_top.shift.sdc b/constraints/tse_top.shift.sdc
--- a/constraints/tse_top.shift.sdc
+++ b/constraints/tse_top.shift.sdc
@@ -29,17 +29,22 @@
 set_load 5.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp mac_tready sts_tready irq pwr_tx_req scan_out[*]}]
 
 # crossings between clk_tx and hclk
+# The bounds start at registers and hresetn, not at a clock, because scan_en
+# has a budget on both clocks and is no crossing. It stays timed into the scan
+# enables of both clocks.
+set transmit_starts [all_registers -clock clk_tx]
+set fabric_starts [concat [all_registers -clock hclk] [get_ports hresetn]]
 # no chain crosses between the clocks, and functional crossings keep their bound at the shift period
-set_max_delay -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks hclk] 10000
+set_max_delay -ignore_clock_latency -from $transmit_starts -to [get_clocks hclk] 10000
 # the same bound into clk_tx
-set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_tx] 10000
+set_max_delay -ignore_clock_latency -from $fabric_starts -to [get_clocks clk_tx] 10000
 # the clocks stay asynchronous in shift, so no hold check applies between them
-set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks hclk]
+set_false_path -hold -from $transmit_starts -to [get_clocks hclk]
 # the clocks stay asynchronous in shift, so no hold check applies between them
-set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_tx]
+set_false_path -hold -from $fabric_starts -to [get_clocks clk_tx]
 
 # power handshake and transmit reset
-# pwr_tx_good and tx_resetn change at any time and pass synchronizers: bound to one shift period
+# test_mode bypasses the reset synchronizer and opens the clamps on the raw pwr_tx_good, and the tester holds both steady around every capture edge: bound to one shift period
 set_max_delay -from [get_ports {pwr_tx_good tx_resetn}] 10000
 # asynchronous inputs have no clock edge to hold against
 set_false_path -hold -from [get_ports {pwr_tx_good tx_resetn}]
