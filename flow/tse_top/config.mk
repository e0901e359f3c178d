export DESIGN_NAME = tse_top
export DESIGN_NICKNAME = tse_top
export PLATFORM = asap7

include flow/floorplan.mk

# libraries: LVT gives the flops and clock buffers, SLVT the fast paths; the
# tile's views come from its own run, the SRAM has one typical view for both corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export TILE_VIEWS = build/tse_tile/results/asap7/tse_tile/eco
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_VIEWS)/tse_tile.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(TILE_VIEWS)/tse_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(TILE_VIEWS)/tse_tile_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(TILE_VIEWS)/tse_tile_typical.lib
# The platform sets its own list after this file, so this one is forced. DFFHQx4
# has no scan twin. The RTL's clock gates may be sized, but not to the DC gates,
# which take two and a half times the area.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*DC* DFFHQx4*

# synthesis
export SDC_FILE = constraints/tse_top.sdc
export SYNTH_NETLIST_FILES = build/tse_top/synth/tse_top.v

# floorplan: eight tiles in one row, the SRAM pairs one and a half tile
# pitches either side of the centre
export TOP_ROWS = 1
export SRAM_OFFSET = 1.5
export TOP_PINS_TCL = flow/tse_top/pins.tcl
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
# Extracted wires come out slower than the estimates, so repair keeps a fifth
# of each slew and load limit in hand; the scan enable's tree needed it.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = clk_tx 2 32 hclk 2 34
# one row of the snake holds the whole south band, so that DAC registers chain to their neighbours
export SCAN_ROW_HEIGHT = 5.4
export SCAN_EXCLUDE = u_tx_reset_sync.*
export SCAN_NO_END = *_sync.first*
# The clk_tx chains begin and end in the DAC row, so that the registers on
# their scan ports are clocked with the DAC registers on the other clk_tx ports.
export SCAN_ENDS = clk_tx g_chain*.u_clamp.dac_data*
export POST_GLOBAL_PLACE_TCL = flow/tse_top/global_place.tcl

# clock tree
# The spine, the DAC rows and the trunk are built by hand before the tree
# builder, which then takes only the north strip's nets.
export LEVEL_SDC = constraints/tse_top.sdc
export SCAN_SDC = constraints/tse_top.scan.sdc
export PRE_CTS_TCL = flow/tse_top/clock_tree.tcl
export CTS_ARGS = -clk_nets {clock_direct clock_packet hclk clock_hclk clock_sts clock_ram0 clock_ram1 clock_ram2 clock_ram3} \
	-buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} -sink_clustering_max_diameter 10 $(CTS_LIMITS)
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_BALANCE_TCL = flow/tse_top/clock_balance.tcl
export CLOCK_REPORT_TCL = flow/tse_top/clock_report.tcl
export POST_CTS_TCL = flow/after_tree.tcl
export KEEP_NETS_TCL = flow/tse_top/keep_nets.tcl
export SPARE_TARGETS_TCL = flow/tse_top/spares.tcl
export HOLD_SLACK_MARGIN = 6

# final report
export PRE_FINAL_REPORT_TCL = flow/tse_top/layer_rc.tcl

# the UPF's clamp enable, named on the routed top in the ECO stage
export ECO_NAMES_TCL = flow/tse_top/clamp_net.tcl
export PWR_NETS_VOLTAGES = VDD_AO 0.63
export GND_NETS_VOLTAGES = VSS 0

# GDS: the tile's own, and no layout for the SRAM, whose LEF stands for it
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fakeram_256x64
