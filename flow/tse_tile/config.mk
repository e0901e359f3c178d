export DESIGN_NAME = tse_tile
export DESIGN_NICKNAME = tse_tile
export PLATFORM = asap7

include flow/floorplan.mk

# libraries: LVT gives the flops and clock buffers, SLVT the fast paths
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# The platform sets its own list after this file, so this one is forced. DFFHQx4
# has no scan twin, and the clock gates are placed by the RTL alone.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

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
export PLACE_DENSITY = 0.72
export SCAN_CHAINS = clk_tx 4 0
export SCAN_ROW_HEIGHT = 2.7
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
