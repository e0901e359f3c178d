# Slack of the paths to the outputs that the ECO changes and of those
# through its edits, in each mode at SS and FF, on a final database with its
# parasitics. Without an edit table (the base) only the first are timed.
define_corners slow fast
foreach library $::env(CHECK_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(CHECK_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(CHECK_ODB)
read_spef -corner slow $::env(CHECK_SPEF)
read_spef -corner fast $::env(CHECK_SPEF)

set ports [get_ports {irq ahb_hrdata[10]}]
set pins {}
if {$::env(ECO_EDITS) eq ""} {
  set stream [open /dev/null]
} else {
  set stream [open $::env(ECO_EDITS)]
}
while {[gets $stream line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] ne "connect"} continue
  set pin [get_pins -quiet "[lindex $fields 1]/[lindex $fields 2]"]
  if {[llength $pin]} { lappend pins $pin }
}
close $stream
if {$::env(ECO_EDITS) ne "" && ![llength $pins]} {
  puts "FAIL no pin of the edit table in the database"
  exit 1
}

set ::clock_tree_built 1
foreach mode {func tiles_off shift} {
  read_sdc $::env(ECO_CONSTRAINTS)/tse_top.$mode.sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    foreach kind {max min} {
      set path [find_timing_paths -to $ports -path_delay $kind -corner $corner]
      puts [format "%-9s %-4s %-5s %7.1f ps  to the changed outputs, %s to %s" $mode $corner [expr {$kind eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      if {![llength $pins]} continue
      set path [find_timing_paths -through $pins -path_delay $kind -corner $corner]
      if {![llength $path]} {
        puts [format "%-9s %-4s %-5s no path through the edits" $mode $corner [expr {$kind eq "max" ? "setup" : "hold"}]]
        continue
      }
      puts [format "%-9s %-4s %-5s %7.1f ps  through the edits, %s to %s" $mode $corner [expr {$kind eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
