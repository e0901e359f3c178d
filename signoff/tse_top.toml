include = ["signoff/tse_top.limits.toml", "signoff/tse_top.common.toml"]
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

# Static drop at the bumps: 50 um pitch, VDD_TX and VSS in the rows over the
# tiles (y 20 and 70 um), VDD_AO and VSS in the row over the north strip
# (y 120 um), columns from x 29 um. Each bump feeds the M9 strap of its net
# under its pad at three points 6 um apart.
[power]
mode = "func"
macro_mw.fakeram_256x64 = 2.0
sources.VDD_TX = [
  ["M9", 24.160, 14.0], ["M9", 24.160, 20.0], ["M9", 24.160, 26.0],
  ["M9", 124.160, 14.0], ["M9", 124.160, 20.0], ["M9", 124.160, 26.0],
  ["M9", 224.160, 14.0], ["M9", 224.160, 20.0], ["M9", 224.160, 26.0],
  ["M9", 324.160, 14.0], ["M9", 324.160, 20.0], ["M9", 324.160, 26.0],
  ["M9", 424.160, 14.0], ["M9", 424.160, 20.0], ["M9", 424.160, 26.0],
  ["M9", 524.160, 14.0], ["M9", 524.160, 20.0], ["M9", 524.160, 26.0],
  ["M9", 624.160, 14.0], ["M9", 624.160, 20.0], ["M9", 624.160, 26.0],
  ["M9", 84.160, 64.0], ["M9", 84.160, 70.0], ["M9", 84.160, 76.0],
  ["M9", 184.160, 64.0], ["M9", 184.160, 70.0], ["M9", 184.160, 76.0],
  ["M9", 284.160, 64.0], ["M9", 284.160, 70.0], ["M9", 284.160, 76.0],
  ["M9", 384.160, 64.0], ["M9", 384.160, 70.0], ["M9", 384.160, 76.0],
  ["M9", 484.160, 64.0], ["M9", 484.160, 70.0], ["M9", 484.160, 76.0],
  ["M9", 584.160, 64.0], ["M9", 584.160, 70.0], ["M9", 584.160, 76.0],
]
sources.VDD_AO = [
  ["M9", 30.826, 114.0], ["M9", 30.826, 120.0], ["M9", 30.826, 126.0],
  ["M9", 130.826, 114.0], ["M9", 130.826, 120.0], ["M9", 130.826, 126.0],
  ["M9", 230.826, 114.0], ["M9", 230.826, 120.0], ["M9", 230.826, 126.0],
  ["M9", 330.826, 114.0], ["M9", 330.826, 120.0], ["M9", 330.826, 126.0],
  ["M9", 430.826, 114.0], ["M9", 430.826, 120.0], ["M9", 430.826, 126.0],
  ["M9", 530.826, 114.0], ["M9", 530.826, 120.0], ["M9", 530.826, 126.0],
  ["M9", 630.826, 114.0], ["M9", 630.826, 120.0], ["M9", 630.826, 126.0],
]
sources.VSS = [
  ["M9", 77.492, 14.0], ["M9", 77.492, 20.0], ["M9", 77.492, 26.0],
  ["M9", 177.492, 14.0], ["M9", 177.492, 20.0], ["M9", 177.492, 26.0],
  ["M9", 277.492, 14.0], ["M9", 277.492, 20.0], ["M9", 277.492, 26.0],
  ["M9", 377.492, 14.0], ["M9", 377.492, 20.0], ["M9", 377.492, 26.0],
  ["M9", 477.492, 14.0], ["M9", 477.492, 20.0], ["M9", 477.492, 26.0],
  ["M9", 577.492, 14.0], ["M9", 577.492, 20.0], ["M9", 577.492, 26.0],
  ["M9", 37.492, 64.0], ["M9", 37.492, 70.0], ["M9", 37.492, 76.0],
  ["M9", 137.492, 64.0], ["M9", 137.492, 70.0], ["M9", 137.492, 76.0],
  ["M9", 237.492, 64.0], ["M9", 237.492, 70.0], ["M9", 237.492, 76.0],
  ["M9", 337.492, 64.0], ["M9", 337.492, 70.0], ["M9", 337.492, 76.0],
  ["M9", 437.492, 64.0], ["M9", 437.492, 70.0], ["M9", 437.492, 76.0],
  ["M9", 537.492, 64.0], ["M9", 537.492, 70.0], ["M9", 537.492, 76.0],
  ["M9", 637.492, 64.0], ["M9", 637.492, 70.0], ["M9", 637.492, 76.0],
  ["M9", 77.492, 114.0], ["M9", 77.492, 120.0], ["M9", 77.492, 126.0],
  ["M9", 177.492, 114.0], ["M9", 177.492, 120.0], ["M9", 177.492, 126.0],
  ["M9", 277.492, 114.0], ["M9", 277.492, 120.0], ["M9", 277.492, 126.0],
  ["M9", 377.492, 114.0], ["M9", 377.492, 120.0], ["M9", 377.492, 126.0],
  ["M9", 477.492, 114.0], ["M9", 477.492, 120.0], ["M9", 477.492, 126.0],
  ["M9", 577.492, 114.0], ["M9", 577.492, 120.0], ["M9", 577.492, 126.0],
]
