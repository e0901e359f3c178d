export DESIGN_NAME = tse_top
export DESIGN_NICKNAME = tse_top
export PLATFORM = asap7

include flow/floorplan.mk

# libraries: LVT gives the flops and clock buffers, SLVT the fast paths; the
# tile's views come from its own run, the SRAM has one typical view for both corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export TILE_VIEWS = build/tse_tile/results/asap7/tse_tile/base
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_VIEWS)/tse_tile.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(TILE_VIEWS)/tse_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(TILE_VIEWS)/tse_tile_fast.lib
# The platform sets its own list after this file, so this one is forced. DFFHQx4
# has no scan twin, and the clock gates are placed by the RTL alone.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# synthesis
export SDC_FILE = constraints/tse_top.sdc
export SYNTH_NETLIST_FILES = build/tse_top/synth/tse_top.v

# floorplan
export PRE_FLOORPLAN_TCL = flow/tse_top/outline.tcl
export FOOTPRINT_TCL = flow/tse_top/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/tse_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = clk_tx 2 32 hclk 2 34
# one row of the snake holds the whole south band, so that DAC registers chain to their neighbours
export SCAN_ROW_HEIGHT = 5.4
export SCAN_EXCLUDE = u_tx_reset_sync.*
export SCAN_NO_END = *_sync.first*
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl

# final report
export PRE_FINAL_REPORT_TCL = flow/tse_top/layer_rc.tcl
