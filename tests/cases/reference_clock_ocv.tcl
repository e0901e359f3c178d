# A spoiled case for the flow and flat timing checks: the clock cells from
# each clock's port to the register that the port budgets name vary far more
# than the derates allow, which every path through them must count.
set block [ord::get_db_block]
set pins {}
foreach entry $::port_delays {
  set arguments [lindex $entry 1]
  if {"-reference_pin" ni $arguments} continue
  dict set pins [get_full_name [lindex $arguments [lsearch -exact $arguments -reference_pin]+1]] 1
}
foreach name [dict keys $pins] {
  set cells {}
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend cells [$inst getName]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  puts "spoiled: [llength $cells] clock cells to $name"
  set_timing_derate -late -clock -cell_delay 3.0 [get_cells $cells]
  set_timing_derate -early -clock -cell_delay 0.2 [get_cells $cells]
}
