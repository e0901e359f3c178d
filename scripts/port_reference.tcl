# The sign-off counts port budgets from the mean clock arrival at the
# registers, as a time that no derate moves. The constraints reach it through
# a reference register's clock pin, whose clock path the timer derates late
# for the launch and early for the capture of a path between ports. So the
# cells and nets from each clock's port to its reference pin keep their
# nominal delays on the clock side.
proc port_reference_derates {} {
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set reference [at_mean_arrival $clock]
    if {"-reference_pin" ni $reference} continue
    set pin [lindex $reference end]
    set cells {}
    set nets {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {1} {
      lappend nets [$net getName]
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      lappend cells [$inst getName]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set input [$inst findITerm CLK]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set input [$inst findITerm A]
      } else {
        break
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
    foreach bound {-early -late} {
      set_timing_derate $bound -clock -cell_delay 1.0 [get_cells $cells]
      set_timing_derate $bound -clock -net_delay 1.0 [get_nets $nets]
    }
    puts "port reference of $clock: [get_full_name $pin], [llength $cells] cells of its clock path without derates"
  }
}
port_reference_derates
