include tools/flow.mk

TILE_RESULTS := build/tse_tile/results/asap7/tse_tile/base
TOP_RESULTS := build/tse_top/results/asap7/tse_top/base

TILE_SOURCES := rtl/tse_pkg.sv rtl/tse_clock_gate.sv rtl/tse_fir_lane.sv rtl/tse_tile.sv
TOP_SOURCES := rtl/tse_pkg.sv $(filter-out rtl/tse_pkg.sv,$(wildcard rtl/*.sv))

TILE_FLOORPLAN_INPUTS := flow/tse_tile/config.mk flow/floorplan.mk flow/tse_tile/outline.tcl \
	flow/tse_tile/pins.tcl flow/tse_tile/pdn.tcl flow/tse_tile/floorplan.tcl \
	flow/tse_tile/lanes.tcl flow/scan_replace.tcl
TOP_FLOORPLAN_INPUTS := flow/tse_top/config.mk flow/floorplan.mk flow/tse_top/outline.tcl \
	flow/tse_top/floorplan.tcl flow/tse_top/macros.tcl flow/tse_top/pins.tcl flow/tse_top/pdn.tcl \
	flow/scan_replace.tcl
TOP_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(TILE_RESULTS)/tse_tile_slow.lib
tse_top_MACRO_LIBS := $(TOP_MACRO_LIBS)
PLACE_INPUTS := flow/scan_stitch.tcl

.PHONY: all synth-tile floorplan-tile place-tile views-tile synth-top floorplan-top place-top \
	cts-tile route-tile final-tile cts-top route-top final-top handoff \
	check-floorplan check-floorplan-bad check-flow check-flow-bad ci-flow spine-trial clean-tile clean-top

all: place-tile place-top

# tile

synth-tile: build/tse_tile/synth/tse_tile.v
floorplan-tile: $(TILE_RESULTS)/2_floorplan.odb
place-tile: $(TILE_RESULTS)/3_place.odb

build/tse_tile/synth/tse_tile.v: $(TILE_SOURCES) constraints/tse_tile.sdc tools/synth.tcl
	$(call synthesize,tse_tile,$(TILE_SOURCES),constraints/tse_tile.sdc,,,tse_fir_lane)

$(TILE_RESULTS)/1_synth.odb: build/tse_tile/synth/tse_tile.v constraints/tse_tile.sdc
	mkdir -p $(TILE_RESULTS)
	cp build/tse_tile/synth/tse_tile.v $(TILE_RESULTS)/1_2_yosys.v
	cp constraints/tse_tile.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	$(call layout,tse_tile,do-1_synth)

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_FLOORPLAN_INPUTS)
	$(call layout,tse_tile,do-floorplan)

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(PLACE_INPUTS)
	$(call layout,tse_tile,do-place)

# views of the placed tile for the top, one session a corner
views-tile: $(TILE_RESULTS)/tse_tile.lef

$(TILE_RESULTS)/tse_tile.lef: $(TILE_RESULTS)/3_place.odb flow/views.tcl
	$(call views,tse_tile,3_place,slow)
	$(call views,tse_tile,3_place,fast)

# top

synth-top: build/tse_top/synth/tse_top.v
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_place.odb

build/tse_top/synth/tse_top.v: $(TOP_SOURCES) constraints/tse_top.sdc tools/synth.tcl $(TILE_RESULTS)/tse_tile.lef
	$(call synthesize,tse_top,$(TOP_SOURCES),constraints/tse_top.sdc,tse_tile,$(TOP_MACRO_LIBS))

$(TOP_RESULTS)/1_synth.odb: build/tse_top/synth/tse_top.v constraints/tse_top.sdc $(TILE_RESULTS)/tse_tile.lef
	mkdir -p $(TOP_RESULTS)
	cp build/tse_top/synth/tse_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/tse_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call layout,tse_top,do-1_synth)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_INPUTS)
	$(call layout,tse_top,do-floorplan)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(PLACE_INPUTS)
	$(call layout,tse_top,do-place)

# later stages and hand-off views

cts-tile: place-tile
	$(call layout,tse_tile,do-cts)
route-tile: cts-tile
	$(call layout,tse_tile,do-route)
final-tile: route-tile
	$(call layout,tse_tile,do-finish)
cts-top: place-top
	$(call layout,tse_top,do-cts)
route-top: cts-top
	$(call layout,tse_top,do-route)
final-top: route-top
	$(call layout,tse_top,do-finish)
handoff: final-tile final-top
	$(call views,tse_tile,6_final,slow)
	$(call views,tse_tile,6_final,fast)
	$(call views,tse_top,6_final,slow)
	$(call views,tse_top,6_final,fast)

# checks

check-floorplan: place-tile place-top
	$(call layout_session,tse_tile,scripts/check_floorplan.tcl,)
	$(call layout_session,tse_top,scripts/check_floorplan.tcl,)

# the check must fail on a spoiled tile, for each of the spoils
check-floorplan-bad: place-tile
	mkdir -p build/flow
	$(call layout_session,tse_tile,scripts/check_floorplan.tcl,tests/cases/floorplan_bad_tile.tcl) \
		> build/flow/floorplan_bad_tile.txt 2>&1; test $$? -eq 1
	grep -q "^FAIL pins: clk_tx is not at the south edge centre" build/flow/floorplan_bad_tile.txt
	grep -q "^FAIL lanes: lane 3 " build/flow/floorplan_bad_tile.txt
	grep -q "^FAIL scan: 1 plain flops" build/flow/floorplan_bad_tile.txt

check-flow: place-tile place-top
	$(call layout_session,tse_tile,scripts/check_flow.tcl,func)
	$(call layout_session,tse_tile,scripts/check_flow.tcl,shift)
	$(call layout_session,tse_top,scripts/check_flow.tcl,func)
	$(call layout_session,tse_top,scripts/check_flow.tcl,tiles_off)
	$(call layout_session,tse_top,scripts/check_flow.tcl,shift)

# the flow check must fail on a spoiled tile too
check-flow-bad: place-tile
	mkdir -p build/flow
	CHECK_SPOIL=tests/cases/flow_bad_tile.tcl $(call layout_session,tse_tile,scripts/check_flow.tcl,func) \
		> build/flow/flow_bad_tile.txt 2>&1; test $$? -eq 1
	grep -q "^FAIL constraints of func: get_ports samples_spare matches nothing" build/flow/flow_bad_tile.txt
	grep -q "^FAIL constraints of func: .*unclocked\|^FAIL constraints of func: .*no clock" build/flow/flow_bad_tile.txt
	grep -q "^FAIL supply pin .*/VSS is unconnected" build/flow/flow_bad_tile.txt

ci-flow: check-flow check-floorplan check-floorplan-bad check-flow-bad

# the clk_tx spine and DAC row on the placed top, before the clock tree
spine-trial: place-top
	mkdir -p build/flow
	$(call layout_session,tse_top,flow/tse_top/spine_trial.tcl,) > build/flow/spine_trial.txt 2>&1 || (tail -20 build/flow/spine_trial.txt; false)
	grep "^DAC row\|VIOLATED\|MET" build/flow/spine_trial.txt

clean-tile:
	rm -rf build/tse_tile
clean-top:
	rm -rf build/tse_top

include ci.mk
include tb/bench.mk
