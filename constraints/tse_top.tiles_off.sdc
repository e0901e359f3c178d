# scan shifting off in operation
set_case_analysis 0 [get_ports scan_en]
# test mode off in operation: supply follows pwr_tx_req, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

# the first cell behind a net that is not a buffer, looking back
proc clamp_source {net} {
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} { return {} }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} { return $cell }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}

# The clamps are the AND gates that load the DAC registers and drive the
# tiles' scan outputs. Each one's enable is the input that no tile drives.
set clamps {}
foreach register [get_cells -regexp {g_chain\[[0-7]\]\.u_clamp\.dac_data\[[0-9]+\].*}] {
  lappend clamps [clamp_source [get_nets -of_objects [get_pins -of_objects $register -filter "lib_pin_name == D"]]]
}
for {set port 0} {$port < 32} {incr port} {
  lappend clamps [clamp_source [get_nets "scan_out\[$port\]"]]
}
set clamp_enables {}
foreach clamp $clamps {
  foreach input [get_pins -of_objects $clamp -filter "direction == input"] {
    set source [clamp_source [get_nets -of_objects $input]]
    if {![llength $source] || [get_property $source ref_name] ne "tse_tile"} {
      lappend clamp_enables $input
    }
  }
}

# tiles powered down: every clamp enable holds its clamp closed
set_case_analysis 0 $clamp_enables

source constraints/tse_top.sdc
