export DESIGN_NAME = tse_tile
export DESIGN_NICKNAME = tse_tile
export PLATFORM = asap7

include flow/floorplan.mk

# libraries: LVT gives the flops, SLVT the fast paths and the clock tree
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
# The platform sets its own list after this file, so this one is forced. DFFHQx4
# has no scan twin. The RTL's clock gates may be sized, but not to the DC gates,
# which take two and a half times the area.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*DC* DFFHQx4*

# synthesis
export SDC_FILE = constraints/tse_tile.sdc
export SYNTH_NETLIST_FILES = build/tse_tile/synth/tse_tile.v

# floorplan
export PRE_FLOORPLAN_TCL = flow/tse_tile/outline.tcl
export FOOTPRINT_TCL = flow/tse_tile/pins.tcl
export POST_FLOORPLAN_TCL = flow/tse_tile/floorplan.tcl
export PDN_TCL = flow/tse_tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# placement
# Extracted wires come out slower than the estimates, so repair keeps a fifth
# of each slew and load limit in hand; the scan enable's tree needed it.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PLACE_DENSITY = 0.72
export SCAN_CHAINS = clk_tx 4 0
export SCAN_ROW_HEIGHT = 2.7
export POST_GLOBAL_PLACE_TCL = flow/tse_tile/global_place.tcl

# clock tree
# SLVT buffers in small clusters keep the tree near 120 ps deep and the slew
# at the registers under the sign-off limit at the typical corner.
export LEVEL_SDC = constraints/tse_tile.sdc
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL} \
	-sink_clustering_max_diameter 10 $(CTS_LIMITS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/after_tree.tcl
export SPARE_TARGETS_TCL = flow/tse_tile/spares.tcl
export HOLD_SLACK_MARGIN = 6

# final report
export PWR_NETS_VOLTAGES = VDD_TX 0.63
export GND_NETS_VOLTAGES = VSS 0
