include = ["signoff/tse_top_two_row.limits.toml", "signoff/tse_top.common.toml", "signoff/tse_top_two_row.bumps.toml"]
design = "designs/tse_top.json"

# The derivative shares the 5:1 top's synthesized netlist, constraints and
# modes, and its tiles are the same partition.
[files]
synth = "build/tse_top/synth/tse_top.v"
def = "build/tse_top_two_row/results/asap7/tse_top_two_row/eco/6_final.def"
gds = "build/tse_top_two_row/results/asap7/tse_top_two_row/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tse_top.func.sdc"]

[[mode]]
name = "tiles_off"
sdc = ["constraints/tse_top.tiles_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tse_top.shift.sdc"]

[power]
mode = "func"
macro_mw.fakeram_256x64 = 2.0
