foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(GLITCH_ODB)
read_spef $::env(GLITCH_SPEF)

# The constraints without the mode's case analysis, so that the arcs from
# scan_en are timed and written too, where a constant would leave them at 0.
read_sdc constraints/tse_tile.sdc

# The delays stand for the typical corner alone, so the derates for on-chip
# variation are taken off. The clock tree is timed as routed, since the
# simulation delays the clock through it.
unset_timing_derate
set_propagated_clock [all_clocks]
write_sdf -digits 4 $::env(GLITCH_SDF)

report_clock_latency
report_clock_min_period
puts "glitch_sdf: wrote $::env(GLITCH_SDF)"
