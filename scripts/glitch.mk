.PHONY: check-glitch check-glitch-bad glitch-replays glitch-replays-reused

# glitch power of the routed tile against the zero-delay workload

# The power check's netlists run the workload once more with a recorder of
# each tile's ports, and each record is replayed into the routed tile alone,
# with the cell and wire delays of the tile at TT and without them. Tile 0 is
# also replayed over the first part of the window, to show that the figure
# has settled. Both tops hold the same tile, so they share the replays, and
# each level's report takes its own power check's figure.
GLITCH := build/checks/glitch
GLITCH_REPORT := $(CHECKS)/glitch
GLITCH_TILES := 0 1 2 3 4 5 6 7
GLITCH_PARTS := 8 4 2
GLITCH_TARGET_MW := 86.5
GLITCH_ODB := $(TILE_FINAL)/6_final.odb
GLITCH_SPEF := $(TILE_FINAL)/6_final.spef
GLITCH_LIBS = $(call corner_libs,TT)
GLITCH_SDF := $(GLITCH)/tse_tile.sdf
GLITCH_INPUTS := $(GLITCH_ODB) $(GLITCH_SPEF) $(CHECK_NETLISTS)/tse_tile.v $(CHECK_NETLISTS)/tse_tile.spef \
	$(CHECK_NETLISTS)/tse_top.v $(CHECK_CELLS) $(CHECKS)/power/workload.log $(CHECKS)/power/workload.saif \
	$(CHECKS)/power/power.log
GLITCH_FOLDERS := $(foreach tile,$(GLITCH_TILES),tile$(tile)) $(foreach part,$(GLITCH_PARTS),tile0_part$(part))

# the longest runs first, so that the short ones fill in behind them
GLITCH_RUNS := $(foreach folder,$(GLITCH_FOLDERS),$(GLITCH)/$(folder)/delayed.pins.saif) \
	$(foreach folder,$(GLITCH_FOLDERS),$(GLITCH)/$(folder)/zero.pins.saif)

# the start of the power check's window in ns
glitch_from = $$(cut -d' ' -f1 $(GLITCH)/window.txt)

# the power check's window in ns, from and to
glitch_window = from=$$(sed -n 's/^FIGURE burst_start_ns \([0-9]*\)$$/\1/p' $(CHECKS)/power/workload.log); \
	duration=$$(sed -n 's/^(DURATION \([0-9]*\))$$/\1/p' $(CHECKS)/power/workload.saif); \
	test -n "$$from" -a -n "$$duration" || { echo "FAIL check-glitch: no window in the power check's log or activity"; exit 1; }; \
	echo "$$from $$(awk "BEGIN { print $$from + $$duration / 1000 }")"

# what the replays are made from: the routed tile, its netlist and the window
glitch_source = { cat $(GLITCH_ODB) $(GLITCH_SPEF) $(CHECK_NETLISTS)/tse_tile.v $(CHECK_NETLISTS)/tse_tile.spef | sha256sum; \
	$(glitch_window); }

# a folder's tile and, for part of the window, where the part ends: $(call glitch_tile,FOLDER)
glitch_tile = $(firstword $(subst _part, ,$(1)))
glitch_until = $(if $(word 2,$(subst _part, ,$(1))),$$(awk '{ print $$1 + ($$2 - $$1) / $(word 2,$(subst _part, ,$(1))) }' $(GLITCH)/window.txt))

# one replay of a record into the routed tile: $(call glitch_replay,FOLDER,RUN,DELAY FLAGS,RECORD,UNTIL_NS)
define glitch_replay
	mkdir -p $(1)
	$(SIMULATE_ONE) $(SIM_FROM_ZERO) $(3) --top glitch_replay_tb rtl/tse_pkg.sv $(CHECK_CELLS) $(CHECK_NETLISTS)/tse_tile.v \
		tests/glitch_replay_tb.sv +recording=$(4) +window_ns=$(glitch_from) $(if $(5),+until_ns=$(5)) \
		+responses=$(1)/$(2).responses.txt $(call sim_activity,$(1)/$(2).saif,glitch_replay_tb.dut,$(glitch_from)000) \
		> $(1)/$(2).log 2>&1 || (tail -20 $(1)/$(2).log; false)
	$(call sim_annotation,$(1)/$(2).log,$(1)/$(2).violations.txt,$(glitch_from)000) > $(1)/$(2).annotation.txt
endef

# a replay judged, then its activity by cell pin: $(call glitch_run,FOLDER NAME,RUN,DELAY FLAGS)
define glitch_run
	$(call glitch_replay,$(GLITCH)/$(1),$(2),$(3),$(GLITCH)/record/$(call glitch_tile,$(1)).txt,$(call glitch_until,$(1)))
	python3 scripts/glitch_power.py run $(GLITCH)/$(1) $(2) --sdf $(GLITCH_SDF)
	python3 scripts/check_saif.py pins $(GLITCH)/$(1)/$(2).saif $@ --scope glitch_replay_tb/dut --top tse_tile \
		--netlist $(CHECK_NETLISTS)/tse_tile.v --models $(CHECK_CELLS) > $(GLITCH)/$(1)/$(2).pins.log
endef

$(GLITCH)/tile%/zero.pins.saif:
	$(call glitch_run,tile$*,zero,$(SIM_NETLIST))

$(GLITCH)/tile%/delayed.pins.saif:
	$(call glitch_run,tile$*,delayed,$(call sim_delays,$(GLITCH_SDF),glitch_replay_tb.dut,$(GLITCH)/tile$*/delayed.violations.txt))

glitch-replays:
	@for input in $(GLITCH_INPUTS); do test -s $$input || { echo "FAIL check-glitch: no $$input"; exit 1; }; done
	rm -rf $(GLITCH)
	mkdir -p $(GLITCH)/record
	date +%s > $(GLITCH)/started

# the power check's window
	$(glitch_window) > $(GLITCH)/window.txt
	cat $(GLITCH)/window.txt

# the tile's delays at TT
	GLITCH_ODB=$(GLITCH_ODB) GLITCH_SPEF=$(GLITCH_SPEF) GLITCH_SDF=$(GLITCH_SDF) CHECK_LIBS="$(GLITCH_LIBS)" \
		$(call check_session,scripts/glitch_sdf.tcl) > $(GLITCH)/sdf.log 2>&1 || (tail -20 $(GLITCH)/sdf.log; false)
	grep 'period_min' $(GLITCH)/sdf.log
	test -s $(GLITCH_SDF)

# each tile's ports in the power check's run
	$(SIMULATE) $(SIM_NETLIST) $(SIM_FROM_ZERO) --top tse_tb rtl/tse_pkg.sv $(CHECK_CELLS) $(CHECK_RAM_MODEL) \
		$(CHECK_NETLISTS)/tse_tile.v $(CHECK_NETLISTS)/tse_top.v $(CHECK_BENCH) tests/glitch_recorder.sv +test=workload \
		+record=$(GLITCH)/record > $(GLITCH)/record/workload.log 2>&1 || (tail -20 $(GLITCH)/record/workload.log; false)
	grep -q '^BENCH PASS' $(GLITCH)/record/workload.log
	test "$$(sed -n 's/^FIGURE burst_start_ns //p' $(GLITCH)/record/workload.log)" = "$(glitch_from)" || \
		{ echo "FAIL check-glitch: the recorded run's window starts elsewhere than the power check's"; exit 1; }

# the replays, side by side
	$(MAKE) --no-print-directory -j $(CHECK_THREADS) $(GLITCH_RUNS)

# power of each replay at TT, with the tile's parasitics
	GLITCH_OUT=$(GLITCH) GLITCH_RUNS="$(foreach folder,$(GLITCH_FOLDERS),$(folder)/zero $(folder)/delayed)" \
		GLITCH_NETLIST=$(CHECK_NETLISTS)/tse_tile.v GLITCH_SPEF=$(CHECK_NETLISTS)/tse_tile.spef CHECK_LIBS="$(GLITCH_LIBS)" \
		$(call check_session,scripts/glitch_power.tcl) > $(GLITCH)/power.log 2>&1 || (tail -20 $(GLITCH)/power.log; false)
	$(glitch_source) > $(GLITCH)/source.txt

# The derivative takes the replays that tse_top's run left where they are of
# the same tile and window, and makes them only where there are none.
glitch-replays-reused:
	@for input in $(GLITCH_INPUTS); do test -s $$input || { echo "FAIL check-glitch: no $$input"; exit 1; }; done
	mkdir -p $(GLITCH_REPORT)
	date +%s > $(GLITCH_REPORT)/started
	@if ! test -s $(GLITCH)/source.txt; then \
		$(MAKE) --no-print-directory glitch-replays; \
	elif $(glitch_source) | cmp -s - $(GLITCH)/source.txt; then \
		echo "check-glitch: the replays in $(GLITCH) are of this tile and window"; \
	else \
		echo "FAIL check-glitch: the replays in $(GLITCH) are of another tile or window, which tse_top's check-glitch redoes"; \
		exit 1; \
	fi

# the report on the replays with a power check's log: $(call glitch_report,POWER LOG,REPORT)
glitch_report = python3 scripts/glitch_power.py report --out $(GLITCH) --tiles $(GLITCH_TILES) --parts $(GLITCH_PARTS) \
	--sdf $(GLITCH_SDF) --netlist $(CHECK_NETLISTS)/tse_tile.v --libs $(GLITCH_LIBS) --window-ns $(glitch_from) \
	--workload-saif $(CHECKS)/power/workload.saif --power-log $(1) --target-mw $(GLITCH_TARGET_MW) --report $(2)

check-glitch: glitch-replays$(if $(filter-out tse_top,$(TOP_LEVEL)),-reused)
	$(call glitch_report,$(CHECKS)/power/power.log,$(GLITCH_REPORT)/glitch.txt)
	@echo "check-glitch: $$(( $$(date +%s) - $$(cat $(GLITCH_REPORT)/started) )) s"

# An SDF file whose cells the tile lacks, and one whose cells are far too
# slow for clk_tx, must fail. Both replay tile 0 into the start of the window.
# So must a workload figure that is within the power check's limit but not
# with the glitch power added.
GLITCH_BAD := $(GLITCH_REPORT)/bad
GLITCH_BAD_NS := 200

# tile 0 with a spoiled SDF file: $(call glitch_bad_replay,NAME)
glitch_bad_replay = $(call glitch_replay,$(GLITCH_BAD)/$(1),delayed,$(call sim_delays,$(GLITCH_BAD)/$(1).sdf,glitch_replay_tb.dut,$(GLITCH_BAD)/$(1)/delayed.violations.txt),$(GLITCH)/record/tile0.txt,$$(($(glitch_from) + $(GLITCH_BAD_NS))))

check-glitch-bad:
	@for input in $(GLITCH_SDF) $(GLITCH)/record/tile0.txt $(GLITCH)/window.txt $(GLITCH_REPORT)/glitch.txt; do \
		test -s $$input || { echo "FAIL check-glitch-bad: no $$input, which check-glitch writes"; exit 1; }; done
	rm -rf $(GLITCH_BAD)
	mkdir -p $(GLITCH_BAD)
	sed -f tests/cases/glitch_sdf_renamed.sed $(GLITCH_SDF) > $(GLITCH_BAD)/renamed.sdf
	$(call glitch_bad_replay,renamed)
	! python3 scripts/glitch_power.py run $(GLITCH_BAD)/renamed delayed --sdf $(GLITCH_BAD)/renamed.sdf \
		> $(GLITCH_BAD)/renamed.txt
	cat $(GLITCH_BAD)/renamed.txt
	grep -q '^FAIL renamed/delayed: the delays reached [0-9]* of [0-9]* cells' $(GLITCH_BAD)/renamed.txt
	sed -f tests/cases/glitch_slow_cells.sed $(GLITCH_SDF) > $(GLITCH_BAD)/slow.sdf
	$(call glitch_bad_replay,slow)
	! python3 scripts/glitch_power.py run $(GLITCH_BAD)/slow delayed --sdf $(GLITCH_BAD)/slow.sdf > $(GLITCH_BAD)/slow.txt
	cat $(GLITCH_BAD)/slow.txt
	grep -q '^FAIL slow/delayed: [0-9]* outputs differ from the recording' $(GLITCH_BAD)/slow.txt
	sed -f tests/cases/glitch_workload_raised.sed $(CHECKS)/power/power.log > $(GLITCH_BAD)/raised_power.log
	! cmp -s $(CHECKS)/power/power.log $(GLITCH_BAD)/raised_power.log
	! $(call glitch_report,$(GLITCH_BAD)/raised_power.log,$(GLITCH_BAD)/raised.txt) > $(GLITCH_BAD)/raised.log
	grep '^workload' $(GLITCH_BAD)/raised.txt
	grep -q '^FAIL the workload with the glitch power is above $(GLITCH_TARGET_MW) mW' $(GLITCH_BAD)/raised.log
