include = "signoff/tse_top.common.toml"
design = "designs/tse_top.json"

[files]
synth = "build/tse_top/synth/tse_top.v"
def = "build/tse_top/results/asap7/tse_top/eco/6_final.def"
gds = "build/tse_top/results/asap7/tse_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tse_top.func.sdc"]

[[mode]]
name = "tiles_off"
sdc = ["constraints/tse_top.tiles_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tse_top.shift.sdc"]
