include = "signoff/tse_top.common.toml"
design = "build/eco/tse_top_eco.json"

# The reference is the patched RTL, synthesized in the patched copy of the
# project, and the layout is the spare-cell ECO's variant ks_irq.
[files]
synth = "build/eco/src/build/tse_top/synth/tse_top.v"
def = "build/tse_top/results/asap7/tse_top/ks_irq/6_final.def"
gds = "build/tse_top/results/asap7/tse_top/ks_irq/6_final.gds"

# the copy's mode files, which source the patched base constraints
[[mode]]
name = "func"
sdc = ["build/eco/constraints/tse_top.func.sdc"]

[[mode]]
name = "tiles_off"
sdc = ["build/eco/constraints/tse_top.tiles_off.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/constraints/tse_top.shift.sdc"]

# A metal-only change: every cell of the base top stays where it is, at its
# size, fill included, and so do the clock tree, the pins and the outline.
# The ECO reroutes every net whose pins it changes whole, on the top's
# routing layers M2 to M7 with the vias down to the cells' M1 pins, so those
# 13 masks may change and the layers above them must not.
[frozen]
start = "build/tse_top/results/asap7/tse_top/eco/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the KS_COMPLETE interrupt of release 2.1, built from spare cells of the base top by rewiring their pins"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the spares' tie nets, the new nets between spares, the nets that they join
# or leave, and a few neighbours that the router moves
[[goal]]
figure = "nets_rerouted"
max = 100
