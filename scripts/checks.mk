include tools/checks.mk
include scripts/upf.mk

.PHONY: checks checks-bad signoff check-netlists check-scan check-scan-bad check-isolation check-isolation-bad \
	check-flat-timing check-flat-timing-bad check-power check-power-bad check-vt check-vt-bad check-floorplan-placed check-cells \
	check-equivalence check-equivalence-bad

# The checks judge one top level at a time: tse_top, or its two-row
# derivative, the same netlist in another layout. The derivative's results go
# to folders of their own, so that the results of both stand side by side.
TOP_LEVEL ?= tse_top
TOP_LEVELS_CHECKED := tse_top tse_top_two_row
$(if $(filter $(TOP_LEVELS_CHECKED),$(TOP_LEVEL)),,$(error TOP_LEVEL is $(TOP_LEVEL), not one of $(TOP_LEVELS_CHECKED)))

# a level's layout results, where the Makefile names none
TOP_RESULTS_OF = build/$(1)/results/asap7/$(1)/base
TOP_FINAL_OF = build/$(1)/results/asap7/$(1)/eco
$(foreach level,$(TOP_LEVELS_CHECKED),$(eval $(level)_RESULTS ?= $(call TOP_RESULTS_OF,$(level))) \
	$(eval $(level)_FINAL ?= $(call TOP_FINAL_OF,$(level))) $(eval $(level)_MACRO_LIBS ?= $(TOP_MACRO_LIBS)))
TOP_LEVEL_RESULTS := $($(TOP_LEVEL)_RESULTS)
TOP_LEVEL_FINAL := $($(TOP_LEVEL)_FINAL)

# an output folder of tse_top, or the derivative's inside it: $(call level_folder,FOLDER)
level_folder = $(1)$(if $(filter-out tse_top,$(TOP_LEVEL)),/$(TOP_LEVEL))

CHECKS := $(call level_folder,build/checks)
CHECK_NETLISTS := $(CHECKS)/netlist
CHECK_CELLS := $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v
CHECK_RAM_MODEL := tb/models/fakeram_256x64.sv
CHECK_ICG_MODEL := tb/models/icg_cell.sv
CHECK_BENCH_PARTS := model/tse_model.sv tb/tse_bench_pkg.sv tb/tse_ahb_master.sv tb/tse_pmic.sv
CHECK_BENCH := model/tse_model.sv tb/tse_bench_pkg.sv tb/tse_ahb_master.sv tb/tse_stream_source.sv tb/tse_pmic.sv \
	tb/tse_dac_scoreboard.sv tb/tse_tb.sv
TOP_RTL_ONLY := rtl/tse_pkg.sv $(filter-out rtl/tse_pkg.sv rtl/tse_tile.sv rtl/tse_fir_lane.sv,$(sort $(wildcard rtl/*.sv)))
RAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# standard cells of a corner (SS, TT or FF) in the two flavours that the flow uses
corner_libs = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_$(1)_nldm_2*.lib*) \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_$(1)_nldm_2*.lib*))

# The latest database of a level that is not older than its placement: the
# final one after the ECO, then the base flow's final, routed and tree stages.
latest_odb = $(or $(firstword $(foreach odb,$(if $(2),$(2)/6_final.odb) $(addprefix $(1)/,6_final.odb 5_route.odb 4_cts.odb), \
	$(shell test -f $(odb) && ! test $(odb) -ot $(1)/3_place.odb && echo $(odb)))),$(1)/3_place.odb)
TILE_CHECK_ODB := $(call latest_odb,$(TILE_RESULTS),$(TILE_FINAL))
TOP_CHECK_ODB := $(call latest_odb,$(TOP_LEVEL_RESULTS),$(TOP_LEVEL_FINAL))

# clocks stay ideal until both levels have their trees
CHECK_CLOCK_TREE := $(if $(filter %/3_place.odb,$(TILE_CHECK_ODB) $(TOP_CHECK_ODB)),ideal,propagated)

checks: bench check-start-reset check-keystream-reset check-scan check-isolation check-flat-timing check-power power-breakdown check-cells check-equivalence check-upf check-pins

checks-bad: bench-bad check-start-reset-bad check-keystream-reset-bad check-scan-bad check-isolation-bad check-flat-timing-bad check-power-bad check-vt-bad check-equivalence-bad \
	check-upf-bad check-pins-bad power-breakdown-bad

# The tile and both tops to GDS with their hand-off, the sign-off of each,
# the project's own checks with their bad inputs, the tile's glitch power,
# and the flow's checks. Each failure is noted and the rest still run. The
# sign-off runs stand on lines of their own, since make -n runs every line
# that calls make. RECORD=--record writes the sign-off runs' figures to
# runs/signoff.csv in place of comparing them with it.
signoff:
	$(MAKE) handoff
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/signoff.failed
	signoff run signoff/tse_tile.toml -j $(THREADS) $(RECORD) || echo "sign-off of tse_tile" >> $(CHECKS)/signoff.failed
	signoff run signoff/tse_top.toml -j $(THREADS) $(RECORD) || echo "sign-off of tse_top" >> $(CHECKS)/signoff.failed
	signoff run signoff/tse_top_two_row.toml -j $(THREADS) $(RECORD) || echo "sign-off of tse_top_two_row" >> $(CHECKS)/signoff.failed
	$(MAKE) -k checks || echo "the project's checks" >> $(CHECKS)/signoff.failed
	$(MAKE) -k checks-bad || echo "the project's checks on bad inputs" >> $(CHECKS)/signoff.failed
	$(MAKE) -k check-glitch check-glitch-bad || echo "the tile's glitch power" >> $(CHECKS)/signoff.failed
	$(MAKE) -k checks TOP_LEVEL=tse_top_two_row || echo "the project's checks on tse_top_two_row" >> $(CHECKS)/signoff.failed
	$(MAKE) -k checks-bad TOP_LEVEL=tse_top_two_row || echo "the project's checks on bad inputs, tse_top_two_row" >> $(CHECKS)/signoff.failed
	$(MAKE) -k check-glitch check-glitch-bad TOP_LEVEL=tse_top_two_row || echo "the glitch power, tse_top_two_row" >> $(CHECKS)/signoff.failed
	$(MAKE) -k ci-flow || echo "the flow's checks" >> $(CHECKS)/signoff.failed
	test ! -s $(CHECKS)/signoff.failed || (echo "failed:"; cat $(CHECKS)/signoff.failed; false)

# netlists and parasitics

# a level's netlist and parasitics: $(call export_netlist,LEVEL,ODB,OUT,SPOIL)
define export_netlist
	test -f $(2) || (echo "FAIL $(1): no database $(2)"; false)
	mkdir -p $(3)
	CHECK_LEVEL=$(1) CHECK_ODB=$(2) CHECK_OUT=$(3) $(if $(4),CHECK_SPOIL=$(4)) PLATFORM_DIR=$(PLATFORM_DIR) \
		CHECK_LIBS="$(call corner_libs,SS) $(RAM_LIB)" $(call check_session,scripts/check_netlist.tcl) \
		> $(3)/$(1).log 2>&1 || (tail -20 $(3)/$(1).log; false)
	tail -1 $(3)/$(1).log
endef

# The checks judge the databases that exist and never start a flow stage,
# so the netlists are written afresh on every call and nothing here depends
# on a file that the flow makes.
check-netlists:
	$(call export_netlist,tse_tile,$(TILE_CHECK_ODB),$(CHECK_NETLISTS))
	$(call export_netlist,tse_top,$(TOP_CHECK_ODB),$(CHECK_NETLISTS))

# The kit's cell models are of the RVT flavour only, so each flavour that
# the flow uses gets a copy under its own names.
$(CHECKS)/cells/asap7_%.v:
	mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v \
		$(PLATFORM_DIR)/verilog/stdcell/empty.v > $@

# scan shift

# The spare flops are in no chain, so the chains must hold every other flop.
# scan_flops counts those in a netlist, and spare_flops checks that the
# netlist's spare flops are those of the level's spare table and that none
# is in use: $(call scan_flops,NETLIST), $(call spare_flops,NETLIST,TABLE)
scan_flops = $$(grep '^ *SDFH' $(1) | grep -vc ' spare_g')
spare_flops = python3 scripts/spare_flops.py $(1) $(2)

# the tile's four chains alone: $(call scan_tile,TILE NETLIST,LOG)
scan_tile = $(SIMULATE) $(SIM_NETLIST) --top scan_shift_tb $(CHECK_CELLS) $(1) tests/scan_shift_tb.sv \
	+tile_flops=$(call scan_flops,$(1)) +top_flops=0 > $(2) 2>&1

# every chain of the top, the tiles' through the tiles and the clamps: $(call scan_top,TILE NETLIST,TOP NETLIST,LOG)
scan_top = $(SIMULATE) $(SIM_NETLIST) $(call sim_define,TOP_LEVEL) --top scan_shift_tb $(CHECK_CELLS) $(CHECK_RAM_MODEL) \
	$(1) $(2) tests/scan_shift_tb.sv +tile_flops=$$((8 * $(call scan_flops,$(1)))) \
	+top_flops=$(call scan_flops,$(2)) > $(3) 2>&1

check-scan: check-netlists $(CHECK_CELLS)
	mkdir -p $(CHECKS)/scan
	$(call spare_flops,$(CHECK_NETLISTS)/tse_tile.v,$(TILE_RESULTS)/spares.tsv)
	$(call spare_flops,$(CHECK_NETLISTS)/tse_top.v,$(TOP_LEVEL_RESULTS)/spares.tsv)
	$(call scan_tile,$(CHECK_NETLISTS)/tse_tile.v,$(CHECKS)/scan/tse_tile.log) || (tail -20 $(CHECKS)/scan/tse_tile.log; false)
	grep '^SCAN PASS' $(CHECKS)/scan/tse_tile.log
	$(call scan_top,$(CHECK_NETLISTS)/tse_tile.v,$(CHECK_NETLISTS)/tse_top.v,$(CHECKS)/scan/tse_top.log) \
		|| (tail -40 $(CHECKS)/scan/tse_top.log; false)
	grep '^SCAN PASS' $(CHECKS)/scan/tse_top.log

# a broken tile chain, a supply request that follows the shifted flops and a
# spare flop in use must fail
check-scan-bad: check-netlists $(CHECK_CELLS)
	mkdir -p $(CHECKS)/bad/scan
	sed -f tests/cases/spare_flop_used.sed $(CHECK_NETLISTS)/tse_top.v > $(CHECKS)/bad/scan/spare_used.v
	! $(call spare_flops,$(CHECKS)/bad/scan/spare_used.v,$(TOP_LEVEL_RESULTS)/spares.tsv) > $(CHECKS)/bad/scan/spare_used.log
	grep '^FAIL scan: spare flops in use' $(CHECKS)/bad/scan/spare_used.log
	$(call export_netlist,tse_tile,$(TILE_CHECK_ODB),$(CHECKS)/bad/scan,tests/cases/scan_broken_chain.tcl)
	! $(call scan_tile,$(CHECKS)/bad/scan/tse_tile.v,$(CHECKS)/bad/scan/tile_run.log)
	grep '^SCAN FAIL' $(CHECKS)/bad/scan/tile_run.log
	grep 'never reached' $(CHECKS)/bad/scan/tile_run.log
	$(call export_netlist,tse_top,$(TOP_CHECK_ODB),$(CHECKS)/bad/scan,tests/cases/scan_request_unforced.tcl)
	! $(call scan_top,$(CHECK_NETLISTS)/tse_tile.v,$(CHECKS)/bad/scan/tse_top.v,$(CHECKS)/bad/scan/top_run.log)
	grep '^SCAN FAIL' $(CHECKS)/bad/scan/top_run.log
	grep -m3 'pwr_tx_req is' $(CHECKS)/bad/scan/top_run.log

# isolation and reset in four states

# the window opens once the power controller rests in OFF, 2048 clk_tx cycles after tx_resetn
ISOLATION_JUDGE_NS := 1500
ISOLATION_RTL_EXEMPT := '^(u_tile[0-7]|tile_samples|tile_scan_out)(\[|$$)'

# tiles off, then the entry into shift: $(call isolation,DESIGN,RUN,OUT,SIMULATOR FLAGS)
isolation = $(SIMULATE) $(SIM_FROM_ZERO) $(4) --top isolation_tb $(1) tests/models/tse_tile_supply.sv $(CHECK_BENCH_PARTS) \
	tests/isolation_tb.sv +test=$(2) +judge_ns=$(ISOLATION_JUDGE_NS) \
	$(call sim_activity,$(3)/$(2).saif,isolation_tb.dut,$(ISOLATION_JUDGE_NS)000) > $(3)/$(2).log 2>&1

# every flop and output of the top against unknowns: $(call unknowns,SAIF,JUDGE FLAGS)
unknowns = python3 scripts/check_saif.py unknowns $(1) --scope isolation_tb/dut $(2)

# a run and its judgement: $(call isolation_check,DESIGN,RUN,OUT,SIMULATOR FLAGS,JUDGE FLAGS)
define isolation_check
	$(call isolation,$(1),$(2),$(3),$(4)) || (grep -m10 'Error\|ERROR\|FAIL' $(3)/$(2).log; false)
	$(call unknowns,$(3)/$(2).saif,$(5))
endef

# control outputs after both resets, from an unknown start: $(call reset_run,DESIGN,LOG,SIMULATOR FLAGS)
reset_run = $(SIMULATE) $(3) --top reset_tb $(1) $(CHECK_BENCH_PARTS) tests/reset_tb.sv > $(2) 2>&1

ISOLATION_RTL := $(TOP_RTL_ONLY) $(CHECK_ICG_MODEL) $(CHECK_RAM_MODEL)
ISOLATION_NETLIST := rtl/tse_pkg.sv $(CHECK_CELLS) $(CHECK_RAM_MODEL) $(CHECK_NETLISTS)/tse_top.v
ISOLATION_NETLIST_JUDGE := --netlist $(CHECK_NETLISTS)/tse_top.v --models $(CHECK_CELLS) $(CHECK_RAM_MODEL)
RESET_NETLISTS := build/tse_tile/synth/tse_tile.v build/tse_top/synth/tse_top.v

check-isolation: check-netlists $(CHECK_CELLS)
	ls $(RESET_NETLISTS) > /dev/null
	mkdir -p $(CHECKS)/isolation/rtl $(CHECKS)/isolation/netlist $(CHECKS)/reset
	$(call isolation_check,$(ISOLATION_RTL),off,$(CHECKS)/isolation/rtl,,--exempt $(ISOLATION_RTL_EXEMPT))
	$(call isolation_check,$(ISOLATION_RTL),on,$(CHECKS)/isolation/rtl,,--exempt $(ISOLATION_RTL_EXEMPT))
	$(call isolation_check,$(ISOLATION_NETLIST),off,$(CHECKS)/isolation/netlist,$(SIM_NETLIST),$(ISOLATION_NETLIST_JUDGE))
	$(call isolation_check,$(ISOLATION_NETLIST),on,$(CHECKS)/isolation/netlist,$(SIM_NETLIST),$(ISOLATION_NETLIST_JUDGE))
	$(call reset_run,$(TOP_SOURCES) $(CHECK_ICG_MODEL) $(CHECK_RAM_MODEL),$(CHECKS)/reset/rtl.log,) \
		|| (grep -m10 'Error\|ERROR\|FAIL' $(CHECKS)/reset/rtl.log; false)
	grep '^RESET PASS' $(CHECKS)/reset/rtl.log
	$(call reset_run,rtl/tse_pkg.sv $(CHECK_CELLS) $(CHECK_RAM_MODEL) $(RESET_NETLISTS),$(CHECKS)/reset/netlist.log,$(SIM_NETLIST)) \
		|| (grep -m10 'Error\|ERROR\|FAIL' $(CHECKS)/reset/netlist.log; false)
	grep '^RESET PASS' $(CHECKS)/reset/netlist.log

# a leaking clamp and a domain that never resets must fail
check-isolation-bad:
	mkdir -p $(CHECKS)/bad/isolation
	! $(call isolation,$(filter-out rtl/tse_iso_clamp.sv,$(ISOLATION_RTL)) tests/cases/isolation_clamp_leak.sv,off,$(CHECKS)/bad/isolation,)
	grep -q '^ISOLATION FAIL' $(CHECKS)/bad/isolation/off.log
	! $(call unknowns,$(CHECKS)/bad/isolation/off.saif,--exempt $(ISOLATION_RTL_EXEMPT)) > $(CHECKS)/bad/isolation/off.judged
	cat $(CHECKS)/bad/isolation/off.judged
	grep -q '^FAIL [0-9]* signals went unknown' $(CHECKS)/bad/isolation/off.judged
	! $(call reset_run,$(filter-out rtl/tse_reset_sync.sv,$(TOP_SOURCES)) tests/cases/reset_sync_stuck.sv \
		$(CHECK_ICG_MODEL) $(CHECK_RAM_MODEL),$(CHECKS)/bad/reset.log,)
	grep '^RESET FAIL' $(CHECKS)/bad/reset.log

# flat timing

# one mode at one corner: $(call flat_timing,MODE,CORNER,NETLISTS,OUT,SPOIL)
flat_timing = mkdir -p $(4); CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_NETLISTS=$(3) CHECK_CLOCK_TREE=$(CHECK_CLOCK_TREE) \
	$(if $(5),CHECK_SPOIL=$(5)) CHECK_LIBS="$(call corner_libs,$(2)) $(RAM_LIB)" \
	$(call check_session,scripts/check_flat_timing.tcl) > $(4)/$(1)_$(2).log 2>&1 || status=1; \
	grep -h '^$(1) \|^FAIL\|^Error' $(4)/$(1)_$(2).log;

check-flat-timing: check-netlists
	@echo "clocks: $(CHECK_CLOCK_TREE)"
	status=0; \
	$(foreach mode,func tiles_off shift,$(foreach corner,SS FF,$(call flat_timing,$(mode),$(corner),$(CHECK_NETLISTS),$(CHECKS)/timing))) \
	exit $$status

# a slow tile must fail, and so must variation on the clock paths to the
# registers that the port budgets name
check-flat-timing-bad: check-netlists
	status=0; \
	$(call flat_timing,func,SS,$(CHECK_NETLISTS),$(CHECKS)/bad/timing,tests/cases/flat_timing_slow_tile.tcl) \
	test $$status -ne 0
	grep '^func  *SS  *tile to clamp  *setup  *-' $(CHECKS)/bad/timing/func_SS.log
	status=0; \
	$(call flat_timing,func,SS,$(CHECK_NETLISTS),$(CHECKS)/bad/reference,tests/cases/reference_clock_ocv.tcl) \
	test $$status -ne 0
	grep '^FAIL func SS: setup slack -[0-9.]* ps from ' $(CHECKS)/bad/reference/func_SS.log

# idle power against the workload

# a bench run on the netlists, then its activity from the window's start: $(call power_run,RUN,FIGURE,NETLISTS,OUT,PLUSARGS)
define power_run
	mkdir -p $(4)
	$(SIMULATE) $(SIM_NETLIST) $(SIM_FROM_ZERO) --top tse_tb rtl/tse_pkg.sv $(CHECK_CELLS) $(CHECK_RAM_MODEL) \
		$(3)/tse_tile.v $(3)/tse_top.v $(CHECK_BENCH) +test=$(1) $(5) > $(4)/$(1).log 2>&1 || (tail -20 $(4)/$(1).log; false)
	grep -q '^BENCH PASS' $(4)/$(1).log
	from=$$(sed -n 's/^FIGURE $(2) \([0-9]*\)$$/\1/p' $(4)/$(1).log); test -n "$$from"; \
	$(SIMULATE) $(SIM_NETLIST) $(SIM_FROM_ZERO) --top tse_tb rtl/tse_pkg.sv $(CHECK_CELLS) $(CHECK_RAM_MODEL) \
		$(3)/tse_tile.v $(3)/tse_top.v $(CHECK_BENCH) +test=$(1) $(5) $(call sim_activity,$(4)/$(1).saif,tse_tb.dut,$${from}000) \
		> $(4)/$(1).activity.log 2>&1 || (tail -20 $(4)/$(1).activity.log; false)
	python3 scripts/check_saif.py pins $(4)/$(1).saif $(4)/$(1).pins.saif --scope tse_tb/dut \
		--netlist $(3)/tse_tile.v $(3)/tse_top.v --models $(CHECK_CELLS) $(CHECK_RAM_MODEL)
endef

# standard-cell power of both runs at the typical corner: $(call power_ratio,NETLISTS,OUT)
power_ratio = CHECK_NETLISTS=$(1) CHECK_OUT=$(2) CHECK_LIBS="$(call corner_libs,TT) $(RAM_LIB)" \
	$(call check_session,scripts/check_power.tcl) > $(2)/power.log 2>&1

# The idle run is judged against the full workload and against the workload
# with chains 4 to 7 left out by CHAINS.
check-power: check-netlists $(CHECK_CELLS)
	$(call power_run,idle,idle_start_ns,$(CHECK_NETLISTS),$(CHECKS)/power)
	$(call power_run,workload,burst_start_ns,$(CHECK_NETLISTS),$(CHECKS)/power)
	$(call power_ratio,$(CHECK_NETLISTS),$(CHECKS)/power) || (tail -20 $(CHECKS)/power/power.log; false)
	grep '^idle\|^workload' $(CHECKS)/power/power.log
	$(call power_run,workload,burst_start_ns,$(CHECK_NETLISTS),$(CHECKS)/power_chains,+chains=0f)
	cp $(CHECKS)/power/idle.pins.saif $(CHECKS)/power_chains/
	$(call power_ratio,$(CHECK_NETLISTS),$(CHECKS)/power_chains) || (tail -20 $(CHECKS)/power_chains/power.log; false)
	grep '^idle\|^workload' $(CHECKS)/power_chains/power.log

# The workload's power by level, unit and kind, from the power check's
# netlists and activity, and the sign-off's report of the tile where a run of
# its power check has left one (SIGNOFF_POWER, a sign-off output folder).
BREAKDOWN := $(call level_folder,build/power_breakdown)
BREAKDOWN_LIBS = $(call corner_libs,TT) $(RAM_LIB)
BREAKDOWN_INPUTS = --libs $(BREAKDOWN_LIBS) --table $(BREAKDOWN)/instances.tsv --groups $(BREAKDOWN)/groups.json \
	--netlists $(CHECK_NETLISTS) --signoff $(BREAKDOWN)/signoff_tile/instances.tsv
SIGNOFF_POWER ?= build/signoff/tse_tile

.PHONY: power-breakdown
power-breakdown:
	test -s $(CHECKS)/power/workload.pins.saif -a -s $(CHECKS)/power/power.log
	mkdir -p $(BREAKDOWN)/signoff_tile
	rm -f $(BREAKDOWN)/signoff_tile/instances.tsv
	! test -s $(SIGNOFF_POWER)/power/instances.tsv || cp $(SIGNOFF_POWER)/power/instances.tsv $(BREAKDOWN)/signoff_tile/
	CHECK_NETLISTS=$(CHECK_NETLISTS) CHECK_OUT=$(CHECKS)/power CHECK_LIBS="$(BREAKDOWN_LIBS)" \
		BREAKDOWN_OUT=$(BREAKDOWN) $(call check_session,scripts/power_breakdown.tcl) > $(BREAKDOWN)/power_breakdown.log 2>&1 || \
		(tail -20 $(BREAKDOWN)/power_breakdown.log; false)
	python3 scripts/power_breakdown.py $(BREAKDOWN_INPUTS) --power-log $(CHECKS)/power/power.log --out $(BREAKDOWN) \
		> $(BREAKDOWN)/breakdown.txt || (tail -20 $(BREAKDOWN)/breakdown.txt; false)
	grep -A12 '^power by level' $(BREAKDOWN)/breakdown.txt
	tail -4 $(BREAKDOWN)/breakdown.txt

# a power check's figure that the table does not add up to must fail
.PHONY: power-breakdown-bad
power-breakdown-bad:
	test -s $(BREAKDOWN)/instances.tsv
	! python3 scripts/power_breakdown.py $(BREAKDOWN_INPUTS) --out $(BREAKDOWN)/bad \
		--power-log tests/cases/power_breakdown_wrong_total.log > $(BREAKDOWN)/bad.txt
	grep '^FAIL the table does not add up to the power check' $(BREAKDOWN)/bad.txt

# tile clocks and DAC rows that never stop must fail, and so must a workload
# whose every toggle count is ten times over
check-power-bad: check-netlists $(CHECK_CELLS)
	$(call export_netlist,tse_top,$(TOP_CHECK_ODB),$(CHECKS)/bad/power,tests/cases/power_gates_open.tcl)
	cp $(CHECK_NETLISTS)/tse_tile.v $(CHECK_NETLISTS)/tse_tile.spef $(CHECKS)/bad/power/
	$(call power_run,idle,idle_start_ns,$(CHECKS)/bad/power,$(CHECKS)/bad/power)
	$(call power_run,workload,burst_start_ns,$(CHECKS)/bad/power,$(CHECKS)/bad/power)
	! $(call power_ratio,$(CHECKS)/bad/power,$(CHECKS)/bad/power)
	grep '^idle\|^workload' $(CHECKS)/bad/power/power.log
	grep -q '^FAIL idle power above the limit' $(CHECKS)/bad/power/power.log
	mkdir -p $(CHECKS)/bad/power_toggles
	cp $(CHECKS)/power/idle.pins.saif $(CHECKS)/bad/power_toggles/
	sed -f tests/cases/power_workload_toggles.sed $(CHECKS)/power/workload.pins.saif > $(CHECKS)/bad/power_toggles/workload.pins.saif
	! $(call power_ratio,$(CHECK_NETLISTS),$(CHECKS)/bad/power_toggles)
	grep '^workload' $(CHECKS)/bad/power_toggles/power.log
	grep -q '^FAIL workload power above the limit' $(CHECKS)/bad/power_toggles/power.log

# threshold flavours, with the floorplan check for utilization and channels

check-vt: check-netlists
	python3 scripts/check_vt.py $(CHECK_NETLISTS)/tse_tile.v $(CHECK_NETLISTS)/tse_top.v

# the floorplan check on the placed levels, without the flow stages that check-floorplan asks for
check-floorplan-placed:
	$(call layout_session,tse_tile,scripts/check_floorplan.tcl,)
	$(call layout_session,$(TOP_LEVEL),scripts/check_floorplan.tcl,)

check-cells: check-vt check-floorplan-placed

check-vt-bad:
	$(call export_netlist,tse_tile,$(TILE_CHECK_ODB),$(CHECKS)/bad/vt,tests/cases/vt_slvt_tile.tcl)
	! python3 scripts/check_vt.py $(CHECKS)/bad/vt/tse_tile.v $(CHECK_NETLISTS)/tse_top.v > $(CHECKS)/bad/vt/run.log
	cat $(CHECKS)/bad/vt/run.log
	grep -q '^FAIL tse_tile: SLVT share' $(CHECKS)/bad/vt/run.log

# equivalence of the last netlists with the RTL

# The top is proved from its reset with the tile as a black box, compared at its pins.
check-equivalence: check-netlists
	status=0; \
	CHECK_LIBS="$(call corner_libs,SS)" CHECK_CLOCKS=clk_tx CHECK_SYNTH_STAGES=build/tse_tile/synth/stages \
		$(call check_equivalence,tse_tile,$(CHECK_NETLISTS)/tse_tile.v,$(CHECKS)/equivalence/tse_tile,$(TILE_SOURCES)) \
		|| status=1; \
	CHECK_LIBS="$(call corner_libs,SS) $(RAM_LIB)" CHECK_CLOCKS="clk_tx hclk" CHECK_RESETS="hresetn tx_resetn" \
		CHECK_BLACKBOXES=tse_tile CHECK_SYNTH_STAGES=build/tse_top/synth/stages \
		$(call check_equivalence,tse_top,$(CHECK_NETLISTS)/tse_top.v,$(CHECKS)/equivalence/tse_top,$(TOP_SOURCES)) \
		|| status=1; \
	exit $$status

# a gate of the wrong function must be found
check-equivalence-bad:
	$(call export_netlist,tse_tile,$(TILE_CHECK_ODB),$(CHECKS)/bad/equivalence,tests/cases/equivalence_wrong_gate.tcl)
	status=0; \
	CHECK_LIBS="$(call corner_libs,SS)" CHECK_CLOCKS=clk_tx CHECK_SYNTH_STAGES=build/tse_tile/synth/stages \
		$(call check_equivalence,tse_tile,$(CHECKS)/bad/equivalence/tse_tile.v,$(CHECKS)/bad/equivalence/run,$(TILE_SOURCES)) \
		|| status=$$?; \
	test $$status -eq 1
