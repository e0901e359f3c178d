include = "signoff/tse_tile.limits.toml"
design = "designs/tse_tile.json"

[files]
synth = "build/tse_tile/synth/tse_tile.v"
def = "build/tse_tile/results/asap7/tse_tile/eco/6_final.def"
gds = "build/tse_tile/results/asap7/tse_tile/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tse_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tse_tile.shift.sdc"]

# The tile is tested where it stands, in the top's bench, which needs the
# keystream SRAM's model.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The layout swaps every flop for its scan twin after the floorplan and
# stitches the chains after global placement; the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow, after synthesis"

# Port budgets of the tile, from the top's clock plan: the broadcast register
# in the north strip launches 350 ps ahead of the input register's capture,
# and the clamp and DAC register take 380 ps of each sample's cycle, their
# clock being about 150 ps early. Shift gives 4 ns on either side.
[[timing.port]]
name = "clk_tx"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "tile_rst_n"
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "chip_*"
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "samples*"
modes = ["func"]
output_ns = [0.0, 0.38]
load_ff = 2

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.38]
load_ff = 2

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

# 85% of release 1.1's 7.784 mW, the power target of release 2.0.
[[goal]]
figure = "power_mw"
max = 6.62
