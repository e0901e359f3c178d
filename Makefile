include tools/flow.mk

TILE_RESULTS := build/tse_tile/results/asap7/tse_tile/base
TOP_RESULTS := build/tse_top/results/asap7/tse_top/base
TILE_FINAL := build/tse_tile/results/asap7/tse_tile/eco
TOP_FINAL := build/tse_top/results/asap7/tse_top/eco
TWO_ROW_RESULTS := build/tse_top_two_row/results/asap7/tse_top_two_row/base
TWO_ROW_FINAL := build/tse_top_two_row/results/asap7/tse_top_two_row/eco

TILE_SOURCES := rtl/tse_pkg.sv rtl/tse_clock_gate.sv rtl/tse_fir_lane.sv rtl/tse_tile.sv
TOP_SOURCES := rtl/tse_pkg.sv $(filter-out rtl/tse_pkg.sv,$(wildcard rtl/*.sv))

TILE_FLOORPLAN_INPUTS := flow/tse_tile/config.mk flow/floorplan.mk flow/tse_tile/outline.tcl \
	flow/tse_tile/pins.tcl flow/tse_tile/pdn.tcl flow/tse_tile/floorplan.tcl \
	flow/tse_tile/lanes.tcl flow/scan_replace.tcl
TOP_FLOORPLAN_INPUTS := flow/tse_top/config.mk flow/floorplan.mk flow/tse_top/outline.tcl \
	flow/tse_top/floorplan.tcl flow/tse_top/macros.tcl flow/tse_top/pins.tcl flow/port_pins.tcl flow/tse_top/pdn.tcl \
	flow/tse_top/rows.tcl flow/scan_replace.tcl
TILE_PLACE_INPUTS := flow/scan_stitch.tcl flow/tse_tile/global_place.tcl
TOP_PLACE_INPUTS := flow/scan_stitch.tcl flow/tse_top/global_place.tcl flow/tse_top/nets.tcl flow/tse_top/rows.tcl
TILE_CTS_INPUTS := flow/after_tree.tcl flow/spares.tcl flow/spare_targets.tcl flow/tse_tile/spares.tcl constraints/tse_tile.sdc
TOP_CTS_INPUTS := flow/after_tree.tcl flow/spares.tcl flow/spare_targets.tcl flow/tse_top/spares.tcl flow/tse_top/keep_nets.tcl \
	flow/tse_top/nets.tcl flow/tse_top/clock_tree.tcl flow/tse_top/clock_balance.tcl \
	flow/tse_top/clock_report.tcl flow/tse_top/rows.tcl constraints/tse_top.sdc constraints/tse_top.scan.sdc
tse_top_FLOORPLAN_INPUTS := $(TOP_FLOORPLAN_INPUTS)
tse_top_PLACE_INPUTS := $(TOP_PLACE_INPUTS)
tse_top_CTS_INPUTS := $(TOP_CTS_INPUTS)
tse_top_ECO_INPUTS = $(TOP_ECO_INPUTS)
# the derivative's settings and pins, over those of the 5:1 top
tse_top_two_row_FLOORPLAN_INPUTS := $(TOP_FLOORPLAN_INPUTS) flow/tse_top_two_row/config.mk flow/tse_top_two_row/pins.tcl
tse_top_two_row_PLACE_INPUTS := $(TOP_PLACE_INPUTS) flow/tse_top_two_row/config.mk
tse_top_two_row_CTS_INPUTS := $(TOP_CTS_INPUTS) flow/tse_top_two_row/config.mk
tse_top_two_row_ECO_INPUTS = $(TOP_ECO_INPUTS) flow/tse_top_two_row/config.mk
ECO_INPUTS := flow/eco.tcl
# the top's tree and ECO also read the flow's scan_en constraints (SCAN_SDC)
TOP_ECO_INPUTS := $(ECO_INPUTS) constraints/tse_top.scan.sdc flow/tse_top/clamp_net.tcl flow/tse_top/nets.tcl

# the tile's hand-off views, which the top is synthesized and laid out with
TILE_VIEWS := $(TILE_FINAL)/tse_tile.lef $(TILE_FINAL)/tse_tile_slow.lib $(TILE_FINAL)/tse_tile_typical.lib \
	$(TILE_FINAL)/tse_tile_fast.lib
TOP_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(TILE_FINAL)/tse_tile_slow.lib

.PHONY: all synth-tile floorplan-tile place-tile cts-tile route-tile final-tile eco-tile views-tile \
	synth-top handoff \
	check-floorplan check-floorplan-bad check-flow check-flow-bad exception-report exception-report-bad \
	ci-flow early clock-report clock-report-bad bump-sources-bad pictures clean-tile

all: views-tile views-top views-two-row

# Each stage depends on a stamp under build/stamps in place of its inputs.
# The stamp's recipe runs on every call and rewrites the stamp only when the
# sha256 of an input or a setting has changed, and make reads the stamp's
# time again after that, so a stage is redone only when what it reads has
# changed. make -n and make -q can't tell this and list every stage.
STAMPS := build/stamps

.DELETE_ON_ERROR:

FORCE:

# rewrite the stamp $@ when its files' hashes or the words change: $(call stamp,WORDS)
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(patsubst $(STAMPS)/%,%,$@): inputs changed"; fi
endef

# results repeat exactly only at one thread count, so the count is a setting too
SYNTH_SETTINGS = $(SYNTH_TOOL) $(SYNTH_EFFORT) $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(THREADS)
LAYOUT_SETTINGS = $(LAYOUT_TOOL) $(THREADS)

# tile

synth-tile: build/tse_tile/synth/tse_tile.v
floorplan-tile: $(TILE_RESULTS)/2_floorplan.odb
place-tile: $(TILE_RESULTS)/3_place.odb
cts-tile: $(TILE_RESULTS)/4_cts.odb
route-tile: $(TILE_RESULTS)/5_route.odb
final-tile: $(TILE_RESULTS)/6_final.gds
eco-tile: $(TILE_FINAL)/6_final.gds
views-tile: $(TILE_VIEWS)

$(STAMPS)/tse_tile/synth: $(TILE_SOURCES) constraints/tse_tile.sdc tools/synth.tcl FORCE
	$(call stamp,$(SYNTH_SETTINGS))
build/tse_tile/synth/tse_tile.v: $(STAMPS)/tse_tile/synth
	$(call synthesize,tse_tile,$(TILE_SOURCES),constraints/tse_tile.sdc,,,tse_fir_lane)

$(STAMPS)/tse_tile/1_synth: build/tse_tile/synth/tse_tile.v constraints/tse_tile.sdc FORCE
	$(call stamp,$(LAYOUT_SETTINGS))
$(TILE_RESULTS)/1_synth.odb: $(STAMPS)/tse_tile/1_synth
	mkdir -p $(TILE_RESULTS)
	cp build/tse_tile/synth/tse_tile.v $(TILE_RESULTS)/1_2_yosys.v
	cp constraints/tse_tile.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	$(call layout,tse_tile,do-1_synth)

$(STAMPS)/tse_tile/floorplan: $(TILE_RESULTS)/1_synth.odb $(TILE_FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(LAYOUT_SETTINGS))
$(TILE_RESULTS)/2_floorplan.odb: $(STAMPS)/tse_tile/floorplan
	$(call layout,tse_tile,do-floorplan)

$(STAMPS)/tse_tile/place: $(TILE_RESULTS)/2_floorplan.odb $(TILE_PLACE_INPUTS) FORCE
	$(call stamp,$(LAYOUT_SETTINGS))
$(TILE_RESULTS)/3_place.odb: $(STAMPS)/tse_tile/place
	$(call layout,tse_tile,do-place)

$(STAMPS)/tse_tile/cts: $(TILE_RESULTS)/3_place.odb $(TILE_CTS_INPUTS) FORCE
	$(call stamp,$(LAYOUT_SETTINGS) $(tse_tile_CTS_LIMITS))
$(TILE_RESULTS)/4_cts.odb: $(STAMPS)/tse_tile/cts
	$(call layout,tse_tile,do-cts)

$(STAMPS)/tse_tile/route: $(TILE_RESULTS)/4_cts.odb FORCE
	$(call stamp,$(LAYOUT_SETTINGS))
$(TILE_RESULTS)/5_route.odb: $(STAMPS)/tse_tile/route
	$(call layout,tse_tile,do-route)

$(STAMPS)/tse_tile/final: $(TILE_RESULTS)/5_route.odb FORCE
	$(call stamp,$(LAYOUT_SETTINGS))
$(TILE_RESULTS)/6_final.gds: $(STAMPS)/tse_tile/final
	$(call layout,tse_tile,do-finish do-gds)

$(STAMPS)/tse_tile/eco: $(TILE_RESULTS)/6_final.gds $(ECO_INPUTS) FORCE
	$(call stamp,$(LAYOUT_SETTINGS))
$(TILE_FINAL)/6_final.gds: $(STAMPS)/tse_tile/eco
	$(call eco,tse_tile)

# one session a corner, so that each view keeps its own corner's delays
$(STAMPS)/tse_tile/views: $(TILE_FINAL)/6_final.gds flow/views.tcl FORCE
	$(call stamp,$(LAYOUT_SETTINGS))
$(TILE_VIEWS) &: $(STAMPS)/tse_tile/views
	$(call views,tse_tile,slow)
	$(call views,tse_tile,typical)
	$(call views,tse_tile,fast)

# tops: the 5:1 top and its two-row derivative, one flow with each level's
# settings and the same synthesized netlist

synth-top: build/tse_top/synth/tse_top.v

# The power controller keeps its borders, so that the clamp enable leaves it
# on one net, the root that the UPF names, and no gate of the clamps takes
# its terms apart.
TOP_KEPT := tse_power_ctrl

$(STAMPS)/tse_top/synth: $(TOP_SOURCES) constraints/tse_top.sdc tools/synth.tcl $(TILE_VIEWS) FORCE
	$(call stamp,$(SYNTH_SETTINGS) $(TOP_KEPT))
build/tse_top/synth/tse_top.v: $(STAMPS)/tse_top/synth
	$(call synthesize,tse_top,$(TOP_SOURCES),constraints/tse_top.sdc,tse_tile,$(TOP_MACRO_LIBS),$(TOP_KEPT))

TOP_LEVELS := tse_top tse_top_two_row
tse_tile_DESIGN := tse_tile
tse_top_DESIGN := tse_top
tse_top_two_row_DESIGN := tse_top
tse_top_TARGET := top
tse_top_two_row_TARGET := two-row

# the flow stages of a top level: $(call top_flow,LEVEL)
define top_flow
$(1)_RESULTS := build/$(1)/results/asap7/$(1)/base
$(1)_FINAL := build/$(1)/results/asap7/$(1)/eco
$(1)_VIEWS := $$(addprefix build/$(1)/results/asap7/$(1)/eco/,tse_top.lef tse_top_slow.lib tse_top_typical.lib tse_top_fast.lib)
$(1)_MACRO_LIBS := $$(TOP_MACRO_LIBS)
$(1)_MACRO_FAST_LIBS := $$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $$(TILE_FINAL)/tse_tile_fast.lib

floorplan-$$($(1)_TARGET): $$($(1)_RESULTS)/2_floorplan.odb
place-$$($(1)_TARGET): $$($(1)_RESULTS)/3_place.odb
cts-$$($(1)_TARGET): $$($(1)_RESULTS)/4_cts.odb
route-$$($(1)_TARGET): $$($(1)_RESULTS)/5_route.odb
final-$$($(1)_TARGET): $$($(1)_RESULTS)/6_final.gds
eco-$$($(1)_TARGET): $$($(1)_FINAL)/6_final.gds
views-$$($(1)_TARGET): $$($(1)_VIEWS)
.PHONY: floorplan-$$($(1)_TARGET) place-$$($(1)_TARGET) cts-$$($(1)_TARGET) route-$$($(1)_TARGET) \
	final-$$($(1)_TARGET) eco-$$($(1)_TARGET) views-$$($(1)_TARGET) clean-$$($(1)_TARGET)

$$(STAMPS)/$(1)/1_synth: build/tse_top/synth/tse_top.v constraints/tse_top.sdc $$(TILE_VIEWS) FORCE
	$$(call stamp,$$(LAYOUT_SETTINGS))
$$($(1)_RESULTS)/1_synth.odb: $$(STAMPS)/$(1)/1_synth
	mkdir -p $$($(1)_RESULTS)
	cp build/tse_top/synth/tse_top.v $$($(1)_RESULTS)/1_2_yosys.v
	cp constraints/tse_top.sdc $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(call layout,$(1),do-1_synth)

$$(STAMPS)/$(1)/floorplan: $$($(1)_RESULTS)/1_synth.odb $$($(1)_FLOORPLAN_INPUTS) FORCE
	$$(call stamp,$$(LAYOUT_SETTINGS))
$$($(1)_RESULTS)/2_floorplan.odb: $$(STAMPS)/$(1)/floorplan
	$$(call layout,$(1),do-floorplan)

$$(STAMPS)/$(1)/place: $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_PLACE_INPUTS) FORCE
	$$(call stamp,$$(LAYOUT_SETTINGS))
$$($(1)_RESULTS)/3_place.odb: $$(STAMPS)/$(1)/place
	$$(call layout,$(1),do-place)

$$(STAMPS)/$(1)/cts: $$($(1)_RESULTS)/3_place.odb $$($(1)_CTS_INPUTS) FORCE
	$$(call stamp,$$(LAYOUT_SETTINGS) $$($(1)_CTS_LIMITS))
$$($(1)_RESULTS)/4_cts.odb: $$(STAMPS)/$(1)/cts
	$$(call layout,$(1),do-cts)

$$(STAMPS)/$(1)/route: $$($(1)_RESULTS)/4_cts.odb FORCE
	$$(call stamp,$$(LAYOUT_SETTINGS))
$$($(1)_RESULTS)/5_route.odb: $$(STAMPS)/$(1)/route
	$$(call layout,$(1),do-route)

# the GDS merge takes in the tile's layout
$$(STAMPS)/$(1)/final: $$($(1)_RESULTS)/5_route.odb $$(TILE_FINAL)/6_final.gds FORCE
	$$(call stamp,$$(LAYOUT_SETTINGS))
$$($(1)_RESULTS)/6_final.gds: $$(STAMPS)/$(1)/final
	$$(call layout,$(1),do-finish do-gds)

$$(STAMPS)/$(1)/eco: $$($(1)_RESULTS)/6_final.gds $$($(1)_ECO_INPUTS) FORCE
	$$(call stamp,$$(LAYOUT_SETTINGS))
$$($(1)_FINAL)/6_final.gds: $$(STAMPS)/$(1)/eco
	$$(call eco,$(1))

$$(STAMPS)/$(1)/views: $$($(1)_FINAL)/6_final.gds flow/views.tcl FORCE
	$$(call stamp,$$(LAYOUT_SETTINGS))
$$($(1)_VIEWS) &: $$(STAMPS)/$(1)/views
	$$(call views,$(1),slow)
	$$(call views,$(1),typical)
	$$(call views,$(1),fast)

clean-$$($(1)_TARGET):
	rm -rf build/$(1)
endef

$(foreach level,$(TOP_LEVELS),$(eval $(call top_flow,$(level))))

# the hand-off views of both levels, from their final databases
include flow/handoff.mk

handoff: views-tile views-top views-two-row
	$(MAKE) --no-print-directory handoff-views

# checks

check-floorplan: cts-tile cts-top cts-two-row
	$(call layout_session,tse_tile,scripts/check_floorplan.tcl,)
	$(call layout_session,tse_top,scripts/check_floorplan.tcl,)
	$(call layout_session,tse_top_two_row,scripts/check_floorplan.tcl,)

# the check must fail on a spoiled tile, for each of the spoils
check-floorplan-bad: cts-tile
	mkdir -p build/flow
	$(call layout_session,tse_tile,scripts/check_floorplan.tcl,tests/cases/floorplan_bad_tile.tcl) \
		> build/flow/floorplan_bad_tile.txt 2>&1; test $$? -eq 1
	grep -q "^FAIL pins: clk_tx is not at the south edge centre" build/flow/floorplan_bad_tile.txt
	grep -q "^FAIL lanes: lane 3 " build/flow/floorplan_bad_tile.txt
	grep -q "^FAIL scan: 1 plain flops" build/flow/floorplan_bad_tile.txt

# every mode of each level on its final database, at both corners
check-flow: views-tile eco-top eco-two-row
	@$(call routed_session,tse_tile,scripts/check_flow.tcl,func)
	@$(call routed_session,tse_tile,scripts/check_flow.tcl,shift)
	@$(foreach level,$(TOP_LEVELS),$(foreach mode,func tiles_off shift,\
		$(call routed_session,$(level),scripts/check_flow.tcl,$(mode)) &&)) true

# the flow check must fail on a spoiled tile too, for each of the spoils
check-flow-bad: views-tile
	mkdir -p build/flow
	@CHECK_SPOIL=tests/cases/flow_bad_tile.tcl $(call routed_session,tse_tile,scripts/check_flow.tcl,func) \
		> build/flow/flow_bad_tile.txt 2>&1; test $$? -eq 1
	grep -q "^FAIL constraints of func: get_ports samples_spare matches nothing" build/flow/flow_bad_tile.txt
	grep -q "^FAIL constraints of func: .*unclocked\|^FAIL constraints of func: .*no clock" build/flow/flow_bad_tile.txt
	grep -q "^FAIL supply pin .*/VSS is unconnected" build/flow/flow_bad_tile.txt
	grep -q "^FAIL net .* is unrouted" build/flow/flow_bad_tile.txt
	grep -q "^FAIL router DRC: Short in tests/cases/flow_bad_route_drc.rpt" build/flow/flow_bad_tile.txt
	grep -q "^FAIL setup slack of func at slow is -" build/flow/flow_bad_tile.txt
	@CHECK_SPOIL=tests/cases/flow_bad_tile.tcl CHECK_PENDING=tests/cases/flow_bad_pending \
		$(call routed_session,tse_tile,scripts/check_flow.tcl,func) > build/flow/flow_bad_pending.txt 2>&1; test $$? -eq 1
	grep -q "^PENDING setup slack of func at slow is -.* (tse_tile:slack:setup/func/SS)" build/flow/flow_bad_pending.txt
	! grep -q "^FAIL setup slack" build/flow/flow_bad_pending.txt
	@CHECK_SPOIL=tests/cases/reference_clock_ocv.tcl $(call routed_session,tse_tile,scripts/check_flow.tcl,func) \
		> build/flow/flow_bad_reference.txt 2>&1; test $$? -eq 1
	grep -q "^FAIL setup slack of func at slow is -.*, from .* to .*partial_sum" build/flow/flow_bad_reference.txt
	grep -q "^FAIL hold slack of func at fast is -" build/flow/flow_bad_reference.txt

# constraints and taps of each placed level, by the sign-off's early run
early: place-tile place-top place-two-row
	mkdir -p build/flow
	$(call write_def,tse_tile,$(TILE_RESULTS)/3_place)
	$(call write_def,tse_top,$(TOP_RESULTS)/3_place)
	$(call write_def,tse_top_two_row,$(TWO_ROW_RESULTS)/3_place)
	signoff run signoff/tse_tile.toml --early $(TILE_RESULTS)/3_place.def -j $(THREADS)
	signoff run signoff/tse_top.toml --early $(TOP_RESULTS)/3_place.def -j $(THREADS)
	signoff run signoff/tse_top_two_row.toml --early $(TWO_ROW_RESULTS)/3_place.def -j $(THREADS)

# DAC row insertion against its budget and the strip's balance on the final
# tops, at the slow corner
DAC_INSERTION_PS := 220

clock_report = DAC_INSERTION_PS=$(2) TILE_VIEWS=$(TILE_FINAL) $(call routed_session,$(1),flow/tse_top/final_clock.tcl,)

clock-report: eco-top eco-two-row
	mkdir -p build/flow
	@$(call clock_report,tse_top,$(DAC_INSERTION_PS)) > build/flow/clock_report.txt 2>&1 || \
		(tail -20 build/flow/clock_report.txt; false)
	grep "^dac row\|^tile registers\|^strip\|slack (" build/flow/clock_report.txt
	@$(call clock_report,tse_top_two_row,$(DAC_INSERTION_PS)) > build/flow/clock_report_two_row.txt 2>&1 || \
		(tail -20 build/flow/clock_report_two_row.txt; false)
	grep "^dac row\|^tile registers\|^strip\|slack (" build/flow/clock_report_two_row.txt

# a budget that the rows exceed must fail
clock-report-bad: eco-two-row
	mkdir -p build/flow
	@$(call clock_report,tse_top_two_row,150) > build/flow/clock_report_bad.txt 2>&1; test $$? -eq 1
	grep "^FAIL dac row: insertion up to [0-9.]* ps, over the budget of 150 ps" build/flow/clock_report_bad.txt

# endpoints that each path exception of the top covers in each mode, on its final database
EXCEPTIONS := build/checks/exceptions

exception-report:
	mkdir -p $(EXCEPTIONS) $(EXCEPTIONS)/tse_top_two_row
	@status=0; for mode in func tiles_off shift; do \
		EXCEPTION_OUT=$(EXCEPTIONS) $(call routed_session,tse_top,scripts/exception_report.tcl,$$mode) \
			> $(EXCEPTIONS)/$$mode.log 2>&1 || status=1; \
		grep -h "endpoints, \|unconstrained endpoints\|worst slack\|^FAIL\|^Error\|^exception_report" $(EXCEPTIONS)/$$mode.log; \
		EXCEPTION_OUT=$(EXCEPTIONS)/tse_top_two_row $(call routed_session,tse_top_two_row,scripts/exception_report.tcl,$$mode) \
			> $(EXCEPTIONS)/tse_top_two_row/$$mode.log 2>&1 || status=1; \
		grep -h "endpoints, \|unconstrained endpoints\|worst slack\|^FAIL\|^Error\|^exception_report" $(EXCEPTIONS)/tse_top_two_row/$$mode.log; \
	done; exit $$status

# a false path inside clk_tx and a name that the netlist lacks must fail
exception-report-bad:
	mkdir -p $(EXCEPTIONS)/bad
	CHECK_SPOIL=tests/cases/exception_inside_clock.tcl EXCEPTION_OUT=$(EXCEPTIONS)/bad \
		$(call routed_session,tse_top,scripts/exception_report.tcl,func) > $(EXCEPTIONS)/bad/func.log 2>&1; test $$? -eq 1
	grep "^FAIL .*set_false_path covers [0-9]* paths between registers of one clock" $(EXCEPTIONS)/bad/func.log
	grep "^FAIL constraints of func: get_pins u_no_such_unit/D matches nothing" $(EXCEPTIONS)/bad/func.log

ci-flow: check-flow check-floorplan check-floorplan-bad check-flow-bad early clock-report views-top views-two-row \
	clock-report-bad check-pins check-pins-bad bump-sources-bad check-floorplan-two-row-bad
	$(MAKE) --no-print-directory check-pins TOP_LEVEL=tse_top_two_row

# The two-row top's bumps as the sign-off's supply sources, from the M9 straps
# of its floorplan: rows at 50 um pitch symmetric about the strip's centre
# (108.54 um), two over each tile row with VDD_TX and VSS and one over the
# strip with VSS and VDD_AO, the nets taking turns along a row, and columns at
# 50 um pitch from x 25 or 35 um, as the M9 straps of each row's nets fall.
# Each pad (16 um) must cover a strap of its net and keep its centre 8 um
# inside the die.
TWO_ROW_BUMPS := --row 8.54:25:VDD_TX,VSS --row 58.54:35:VSS,VDD_TX --row 108.54:25:VSS,VDD_AO \
	--row 158.54:35:VSS,VDD_TX --row 208.54:25:VDD_TX,VSS
TWO_ROW_FLOORPLAN_DEF := $(TWO_ROW_RESULTS)/2_floorplan.def

.PHONY: bump-sources-two-row bump-sources-bad
bump-sources-two-row: floorplan-two-row
	mkdir -p build/flow
	$(call write_def,tse_top_two_row,$(TWO_ROW_RESULTS)/2_floorplan)
	python3 scripts/bump_sources.py $(TWO_ROW_FLOORPLAN_DEF) $(TWO_ROW_BUMPS) \
		--header "Generated by make bump-sources-two-row (scripts/bump_sources.py) from the two-row top's floorplan." \
		--header "Each bump feeds the M9 strap of its net under its pad at three points 6 um apart." \
		> signoff/tse_top_two_row.bumps.toml

# a bump whose pad covers no strap of its net, and one too near the edge, must fail
bump-sources-bad: floorplan-two-row
	mkdir -p build/flow
	$(call write_def,tse_top_two_row,$(TWO_ROW_RESULTS)/2_floorplan)
	! python3 scripts/bump_sources.py $(TWO_ROW_FLOORPLAN_DEF) --row 58.54:25:VSS,VDD_TX > build/flow/bumps_bad.txt 2>&1
	grep '^FAIL bumps: the VDD_TX bump at x 75.0, y 58.54 um has no VDD_TX strap under its pad' build/flow/bumps_bad.txt
	! python3 scripts/bump_sources.py $(TWO_ROW_FLOORPLAN_DEF) --row 4.0:25:VDD_TX,VSS > build/flow/bumps_bad.txt 2>&1
	grep '^FAIL bumps: the row at y 4.00 um is within 8.0 um of the die' build/flow/bumps_bad.txt

# pictures of the final layouts, drawn by OpenROAD from their DEF
picture = PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(2) PICTURE_LEFS="$(3)" PICTURE_WIDTH=$(4) \
	PICTURE_FILE=doc/images/$(1).png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
	> build/flow/picture_$(1).log 2>&1 || (tail -5 build/flow/picture_$(1).log; false)

pictures: views-tile eco-top eco-two-row
	mkdir -p build/flow doc/images
	$(call picture,tse_tile,$(TILE_FINAL)/6_final.def,,320)
	$(call picture,tse_top,$(TOP_FINAL)/6_final.def,$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_FINAL)/tse_tile.lef,960)
	$(call picture,tse_top_two_row,$(TWO_ROW_FINAL)/6_final.def,$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_FINAL)/tse_tile.lef,640)

clean-tile:
	rm -rf build/tse_tile

include scripts/checks.mk
include scripts/pins.mk
include scripts/glitch.mk
include scripts/two_row.mk

include ci.mk
include tb/bench.mk
include tests/start_reset.mk
include tests/keystream_reset.mk
