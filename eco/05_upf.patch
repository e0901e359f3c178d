diff -ru a/constraints/tse_top.upf b/constraints/tse_top.upf
--- a/constraints/tse_top.upf
+++ b/constraints/tse_top.upf
@@ -37,14 +37,15 @@
 # The clamps are the AND gates of tse_iso_clamp, which the netlist already
 # holds, in any size that timing repair may give them. The layout flow never
 # reads this file, so no cell is inserted.
-# _07004_ is the open level of the power controller's clamp enable (the
-# complement of isolation_enable) under its synthesized name, which changes
-# with every synthesis. Synthesis merged the DAC register's clear into the
-# enable of the sample clamps, which therefore take _07004_ through an AND
-# gate, while the scan output clamps take it through buffers.
+# tile_clamp_open is the top-level net of the RTL that is high while the
+# clamps are open (the complement of isolation_enable). The ECO gave the
+# routed top's net this name, so the file names no net that synthesis made
+# up. Synthesis merged the DAC register's clear into the enable of the
+# sample clamps, which therefore take tile_clamp_open through an AND gate,
+# while the scan output clamps take it through buffers.
 foreach tile {0 1 2 3 4 5 6 7} {
   set_isolation ISO_TILE$tile -domain PD_TILE$tile -applies_to outputs -clamp_value 0 \
-    -isolation_signal _07004_ -isolation_sense low -location parent -isolation_supply_set SS_AO
+    -isolation_signal tile_clamp_open -isolation_sense low -location parent -isolation_supply_set SS_AO
   use_interface_cell CLAMP_TILE$tile -domain PD_TILE$tile -strategy ISO_TILE$tile \
     -lib_cells {AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL}
 }
diff -ru a/scripts/upf.mk b/scripts/upf.mk
--- a/scripts/upf.mk
+++ b/scripts/upf.mk
@@ -47,7 +47,7 @@
 	mkdir -p $(UPF_CHECKS)/bad
 	$(call upf_bad,tse_top,$(TOP_CHECK_ODB),upf_missing_isolation,^FAIL tse_top: 228 outputs of u_tile5 covered by no isolation strategy)
 	$(call upf_bad,tse_top,$(TOP_CHECK_ODB),upf_wrong_object,^FAIL tse_top: create_power_domain PD_TILE8: instance u_tile8 does not exist)
-	$(call upf_bad,tse_top,$(TOP_CHECK_ODB),upf_wrong_sense,^FAIL tse_top: ISO_TILE3: 228 clamps not held at 0 by _07004_ high)
+	$(call upf_bad,tse_top,$(TOP_CHECK_ODB),upf_wrong_sense,^FAIL tse_top: ISO_TILE3: 228 clamps not held at 0 by tile_clamp_open high)
 	$(call upf_bad,tse_top,$(TOP_CHECK_ODB),upf_unknown_command,^FAIL tse_top: .*upf_unknown_command.upf line [0-9]*: invalid command name "set_port_attributes")
 	$(call upf_bad,tse_top,$(TOP_CHECK_ODB),upf_unparsed,^FAIL tse_top: .*upf_unparsed.upf line [0-9]*: unparsed to the end of the file)
 	$(call upf_bad,tse_top,$(TOP_CHECK_ODB),upf_name_not_in_rtl,^FAIL tse_top: u_tx_reset_sync.first.*_DFF_PN0_/VDD is no cell or wire of the RTL of tse_top (port of VDD_AO))
