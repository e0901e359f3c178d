set level $::env(CHECK_LEVEL)
set out $::env(CHECK_OUT)
file mkdir $out

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_SPOIL)]} {
  source $::env(CHECK_SPOIL)
}
set block [ord::get_db_block]

# Parasitics are extracted once the nets are routed, else estimated from the
# placement. A spoiled design is always estimated, because its wires no
# longer match its connections.
source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![info exists ::env(CHECK_SPOIL)]} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/$level.spef
  set parasitics extracted
} else {
  estimate_parasitics -placement -spef_file $out/$level.spef
  set parasitics "estimated from the placement"
}

# taps, fill and decaps carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$level.v

puts "$level: netlist of [file join {*}[lrange [file split $::env(CHECK_ODB)] end-1 end]], parasitics $parasitics"
