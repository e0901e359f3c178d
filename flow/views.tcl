# Timing views and abstract of a level's final database, in a session with
# one corner, so that each view keeps its own corner's delays.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/6_final.odb

# The level's constraints without their input drivers, which would count into
# every arc of the view and name a library that this corner lacks.
set source [open $::env(LEVEL_SDC)]
set views [open $::env(RESULTS_DIR)/6_final.views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} { puts $views $line }
}
close $source
close $views
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/6_final.views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
