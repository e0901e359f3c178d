# The kit's SRAM has a typical view only, which serves every corner; the
# SDC derates it by 10 percent.
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

# The hardened tile, from its own run, placed eight times.
[[macro]]
name = "tse_tile"
lef = "build/tse_tile/results/asap7/tse_tile/eco/tse_tile.lef"
gds = "build/tse_tile/results/asap7/tse_tile/eco/6_final.gds"
lib = { slow = "build/tse_tile/results/asap7/tse_tile/eco/tse_tile_slow.lib", typical = "build/tse_tile/results/asap7/tse_tile/eco/tse_tile_typical.lib", fast = "build/tse_tile/results/asap7/tse_tile/eco/tse_tile_fast.lib" }
model = ["rtl/tse_pkg.sv", "rtl/tse_clock_gate.sv", "rtl/tse_fir_lane.sv", "rtl/tse_tile.sv"]

# The layout swaps every flop for its scan twin after the floorplan and
# stitches the top's own chains after global placement; the RTL ties their
# scan outputs low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow, after synthesis"

# The slave answers every transfer alike, so the burst kind, the protection
# bits and the difference between sequential and non-sequential transfers
# are read by nothing.
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "an AHB-Lite slave that treats every burst, protection and transfer kind alike"

# Crossings between clk_tx, hclk and the asynchronous inputs. Resets come
# first in the operating modes, because test_mode bypasses the reset
# synchronizer in shift.
[[crossing]]
scheme = "reset"
from = ["tx_resetn"]
to = ["u_tx_reset_sync.first", "u_tx_reset_sync.second"]
modes = ["func", "tiles_off"]
reason = "the transmit reset, asserted at any time and released through tse_reset_sync"

# Synthesis built the bypass after tse_reset_sync as an OA222 that keeps a
# redundant third term in tx_resetn. With test_mode at 0 that term cannot
# change the output, so the clk_tx registers take only the registered reset.
[[crossing]]
scheme = "other"
from = ["tx_resetn"]
modes = ["func", "tiles_off"]
reason = "the redundant term of the reset bypass, which test_mode at 0 holds off"

# In shift mode test_mode bypasses the reset synchronizer and opens the
# clamps on the raw pwr_tx_good, so both inputs reach registers directly in
# the capture cycle.
[[crossing]]
scheme = "other"
from = ["tx_resetn"]
modes = ["shift"]
reason = "the reset synchronizer is bypassed in test mode, and the tester holds tx_resetn steady around every capture edge"

[[crossing]]
scheme = "other"
from = ["pwr_tx_good"]
to = ["g_chain[*].u_clamp.dac_data"]
modes = ["shift"]
reason = "test_mode opens the clamps on the raw pwr_tx_good, which stays high through the scan test because test_mode holds pwr_tx_req high"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hclk_up_sync.first"]
reason = "hresetn, released on hclk, is seen by the clk_tx side through tse_sync"

[[crossing]]
scheme = "reset"
from = ["u_tx_reset_sync.domain"]
to = ["u_tx_up_sync.first"]
reason = "the clk_tx domain's reset is seen by the hclk side through tse_sync"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_tx_good"]
to = ["u_power_ctrl.u_good_sync.first"]
reason = "the PMIC's answer in the four-phase handshake, asynchronous to both clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.u_queue.write_gray", "u_cfg_cdc.u_queue.read_gray", "u_mac_fifo.u_fifo.write_gray", "u_mac_fifo.u_fifo.read_gray", "u_sts_buffer.u_fifo.write_gray", "u_sts_buffer.u_fifo.read_gray"]
reason = "Gray-coded pointers of the command queue, the MAC FIFO and the keystream FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.started_toggle", "u_cfg_cdc.refused_toggle", "u_cfg_cdc.done_toggle", "u_cfg_cdc.underrun_toggle", "u_cfg_cdc.length_toggle", "u_cfg_cdc.ready_toggle", "u_cfg_cdc.off_toggle", "u_cfg_cdc.timeout_toggle", "u_cfg_cdc.lost_toggle"]
to = ["u_cfg_cdc.u_event_sync.first"]
reason = "event toggles, each of which changes once for an event in clk_tx"

[[crossing]]
scheme = "synchroniser"
from = ["u_power_ctrl.tiles_off", "u_power_ctrl.tiles_ready"]
to = ["u_cfg_cdc.u_level_sync.first"]
reason = "power states, which hold for many cycles of either clock"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.u_queue.memory", "u_mac_fifo.u_fifo.memory", "u_sts_buffer.u_fifo.memory"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.burst", "u_ahb_regs.code_length", "u_ahb_regs.code_words", "u_ahb_regs.data_symbols", "u_ahb_regs.delay_words", "u_ahb_regs.hop", "u_ahb_regs.prf", "u_ahb_regs.seed", "u_ahb_regs.sfd", "u_ahb_regs.sts_gap", "u_ahb_regs.sts_length", "u_ahb_regs.sts_segments", "u_ahb_regs.sync_symbols"]
reason = "packet configuration held in the AHB registers and captured in clk_tx at packet start, on the START command from the queue"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.ts_first", "u_sequencer.ts_rmarker"]
to = ["u_ahb_regs.ts_first_held", "u_ahb_regs.ts_rmarker_held"]
reason = "timestamps held in clk_tx and taken into hclk on a synchronized event toggle"

# Port budgets beside the locked ones: hresetn and irq go with the AHB-Lite
# port, and the scan ports, which carry nothing in operation, get 100 ps
# outside. In shift the tester gives the scan ports, scan_en among them, 3 ns,
# and hresetn and irq keep the AHB-Lite budget.
[[timing.port]]
name = "hresetn"
modes = ["func", "tiles_off"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = "irq"
modes = ["func", "tiles_off"]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_*"
modes = ["func", "tiles_off"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# The power controller's registers that reach ports stay on the north strip's
# branch of clk_tx, while the DAC row sets the mean of the port registers.
# request drives pwr_tx_req, which is asynchronous and bounded by
# set_max_delay alone, and the synchronized pwr_tx_good and tiles_ready reach
# the scan outputs only as the enable of the tiles' clamps, and the scan
# outputs carry nothing in operation.
[[timing.offset]]
name = ["u_power_ctrl.request$*", "u_power_ctrl.u_good_sync.q$*", "u_power_ctrl.tiles_ready$*"]
reason = "the power controller's registers behind pwr_tx_req and the clamp enable of the tiles' scan outputs"

# Drivers and loads of the ports, as the SDC sets them for the outside.
[[timing.port]]
name = "clk_tx"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "hclk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "dac*"
load_ff = 3

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# 85% of release 1.1's 79.29 mW with the tiles and SRAMs, as for the
# workload's standard-cell power.
[[goal]]
figure = "power_mw"
max = 67.4
