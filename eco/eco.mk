include tools/eco.mk

.PHONY: eco-source eco-synth eco-map eco-map-bad eco-top-spares eco-paths eco-views eco-ready eco-checks eco-checks-bad eco-bench \
	eco-bench-bad eco-equivalence handoff-eco handoff-eco-views picture-eco

ECO := build/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCH_DIR ?= eco
ECO_PATCHES := $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_NETLIST := $(ECO_SOURCE)/build/tse_top/synth/tse_top.v
ECO_MODES := func tiles_off shift
ECO_DESIGN := $(ECO)/tse_top_eco.json
KS_IRQ := $(call variant_results,tse_top,ks_irq)
KS_IRQ_FINAL := $(addprefix $(KS_IRQ)/,6_final.odb 6_final.def 6_final.gds 6_final.spef 6_final.v 6_final.sdc)
KS_IRQ_VIEWS := $(addprefix $(KS_IRQ)/,tse_top.lef tse_top_slow.lib tse_top_typical.lib tse_top_fast.lib)

# The spares' rewiring stays on M2 to M5, with the vias to the cells' pins.
ECO_LAYERS := M2-M5

# the work tree's files with new ones, which only a repository can list
ECO_FILES := $(if $(wildcard .git),$(wildcard $(shell git ls-files --cached --others --exclude-standard)))

# patched copy

$(STAMPS)/eco/source: $(ECO_FILES) $(ECO_PATCHES) FORCE
	$(call stamp,)

# The copy keeps its own build folder, so that its synthesis and bench are
# redone only when their inputs change. That folder reaches the tile and the
# base top through links, and the ECO top through links to the ECO stage's
# results, which need not exist yet. The mode files source the base
# constraints by a path from the project's root, where the sign-off runs, so
# the sign-off reads copies of them that name the patched file.
$(ECO)/patched: $(STAMPS)/eco/source
	rm -f $@
	mkdir -p $(ECO_SOURCE)
	find $(ECO_SOURCE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	@echo "cp -p --parents ($(words $(ECO_FILES)) files of the work tree) $(ECO_SOURCE)/"
	@cp -p --parents $(ECO_FILES) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
		echo "patch -p1 < $$patch"; \
		patch -p1 -d $(ECO_SOURCE) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || \
			{ echo "FAIL ECO: $$patch does not apply"; exit 1; }; \
	done
	mkdir -p $(ECO_SOURCE)/$(STAMPS) $(ECO_SOURCE)/$(TOP_RESULTS) $(ECO_SOURCE)/$(TOP_FINAL) \
		$(ECO_SOURCE)/build/tse_top/reports/asap7/tse_top/eco
	ln -sfnr build/tse_tile $(ECO_SOURCE)/build/tse_tile
	ln -sfr $(TOP_RESULTS)/3_place.odb $(ECO_SOURCE)/$(TOP_RESULTS)/3_place.odb
	ln -sfr $(TOP_RESULTS)/spares.tsv $(ECO_SOURCE)/$(TOP_RESULTS)/spares.tsv
	for file in $(notdir $(KS_IRQ_FINAL) $(KS_IRQ_VIEWS)); do ln -sfr $(KS_IRQ)/$$file $(ECO_SOURCE)/$(TOP_FINAL)/$$file || exit 1; done
	ln -sfr build/tse_top/reports/asap7/tse_top/ks_irq/5_route_drc.rpt $(ECO_SOURCE)/build/tse_top/reports/asap7/tse_top/eco/
	mkdir -p $(ECO)/constraints
	for mode in $(ECO_MODES); do \
		sed 's#^source constraints/#source $(ECO_SOURCE)/constraints/#' $(ECO_SOURCE)/constraints/tse_top.$$mode.sdc \
			> $(ECO)/constraints/tse_top.$$mode.sdc || exit 1; \
	done
	! grep -n 'source  *constraints/' $(ECO)/constraints/*.sdc
	python3 eco/design_file.py $(ECO_SOURCE)/designs/tse_top.json $(ECO_SOURCE) $(ECO)/constraints > $(ECO_DESIGN)
	touch $@

$(ECO_SOURCE)/%: $(ECO)/patched ;

eco-source: $(ECO)/patched

# A stage in the copy would write into the base build through its links, so
# calls into it take the tile's views as given and stop at any layout step.
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SOURCE) \
	$(addprefix -o ,$(TILE_VIEWS) $(TILE_FINAL)/6_final.gds build/tse_tile/synth/tse_tile.v) \
	'layout={ echo "FAIL ECO: a flow stage would run in the copy $(ECO_SOURCE)" >&2; false; }' \
	SPARE_FLOPS_USED=$(abspath $(ECO_MAP)/mapping.tsv)

# patched synthesis, the reference of the ECO top

# The copy takes the tile's stamps as they are when it synthesizes, so that
# it finds the tile built.
$(ECO_NETLIST): $(ECO)/patched $(TILE_VIEWS) FORCE
	rm -rf $(ECO_SOURCE)/$(STAMPS)/tse_tile
	cp -rp $(STAMPS)/tse_tile $(ECO_SOURCE)/$(STAMPS)/
	@echo "make -C $(ECO_SOURCE) synth-top"
	@$(ECO_MAKE) synth-top

eco-synth: $(ECO_NETLIST)

# the change's cones mapped onto the base top's spares, as a table of pin edits
ECO_MAP := $(ECO)/map

$(STAMPS)/tse_top/ks_irq_map: eco/spare_map.py eco/spare_check.py eco/instances.tcl $(ECO_NETLIST) $(TOP_FINAL)/6_final.odb FORCE
	$(call stamp,)
$(ECO_MAP)/edits.tsv: $(STAMPS)/tse_top/ks_irq_map
	mkdir -p $(ECO_MAP)
	ECO_ODB=$(TOP_FINAL)/6_final.odb ECO_OUT=$(ECO_MAP) $(LAYOUT_TOOL) -no_splash -exit eco/instances.tcl \
		> $(ECO_MAP)/instances.log 2>&1 || (tail -20 $(ECO_MAP)/instances.log; false)
	python3 eco/spare_map.py --base $(TOP_FINAL)/6_final.v --patched $(ECO_NETLIST) --spares $(TOP_RESULTS)/spares.tsv \
		--instances $(ECO_MAP)/instances.tsv --libs $(call corner_libs,TT) --out $(ECO_MAP) \
		> $(ECO_MAP)/map.log 2>&1 || (tail -30 $(ECO_MAP)/map.log; false)
	tail -20 $(ECO_MAP)/map.log
	python3 eco/spare_check.py --base $(TOP_FINAL)/6_final.v --patched $(ECO_NETLIST) --edits $(ECO_MAP)/edits.tsv \
		--rtl $(ECO_SOURCE) --libs $(call corner_libs,TT) --out $(ECO_MAP)/check \
		> $(ECO_MAP)/check.log 2>&1 || (tail -30 $(ECO_MAP)/check.log; rm -f $@; false)
	tail -8 $(ECO_MAP)/check.log

eco-map: $(ECO_MAP)/edits.tsv

# the self-check must fail on an edit table with one connection wrong
eco-map-bad: $(ECO_MAP)/edits.tsv
	! python3 eco/spare_check.py --base $(TOP_FINAL)/6_final.v --patched $(ECO_NETLIST) --edits $(ECO_MAP)/edits.tsv \
		--rtl $(ECO_SOURCE) --libs $(call corner_libs,TT) --out $(ECO_MAP)/check_bad --spoil > $(ECO_MAP)/check_bad.log 2>&1
	tail -8 $(ECO_MAP)/check_bad.log
	grep -q '^FAIL' $(ECO_MAP)/check_bad.log

# ECO stage on the base top's final database

ECO_SETTINGS = ECO_SOURCE=$(ECO_SOURCE) ECO_EDITS=$(ECO_MAP)/edits.tsv ECO_LAYERS=$(ECO_LAYERS) \
	LEVEL_SDC=$(ECO_SOURCE)/constraints/tse_top.sdc SCAN_SDC=$(ECO_SOURCE)/constraints/tse_top.scan.sdc

$(STAMPS)/tse_top/ks_irq: eco/spare_eco.tcl $(ECO_MAP)/edits.tsv $(STAMPS)/tse_top/eco FORCE
	$(call stamp,$(LAYOUT_SETTINGS) $(ECO_LAYERS))
$(KS_IRQ)/6_final.gds: $(STAMPS)/tse_top/ks_irq
	$(call eco_variant,tse_top,ks_irq,eco/spare_eco.tcl,$(ECO_SETTINGS))

eco-top-spares: $(KS_IRQ)/6_final.gds

$(STAMPS)/tse_top/ks_irq_views: $(KS_IRQ)/6_final.gds flow/views.tcl $(ECO_SOURCE)/constraints/tse_top.sdc FORCE
	$(call stamp,$(LAYOUT_SETTINGS))
$(KS_IRQ_VIEWS) &: $(STAMPS)/tse_top/ks_irq_views
	$(call variant_views,tse_top,ks_irq,slow,LEVEL_SDC=$(ECO_SOURCE)/constraints/tse_top.sdc)
	$(call variant_views,tse_top,ks_irq,typical,LEVEL_SDC=$(ECO_SOURCE)/constraints/tse_top.sdc)
	$(call variant_views,tse_top,ks_irq,fast,LEVEL_SDC=$(ECO_SOURCE)/constraints/tse_top.sdc)

eco-views: $(KS_IRQ_VIEWS)

# project checks on the ECO top

# The checks read the copy, brought up to date first, and what the ECO stage
# has left, and start no stage of the copy, so they stop when that is missing
# or older than what it was made from.
eco-ready: $(ECO)/patched
	@test -f $(ECO)/patched || { echo "FAIL ECO: no patched copy in $(ECO_SOURCE)"; false; }
	@status=0; for file in $(ECO_NETLIST) $(KS_IRQ_FINAL); do \
		test -s $$file || { echo "FAIL ECO: $$file is missing or empty"; status=1; }; \
	done; exit $$status
	@status=0; for file in $(KS_IRQ_FINAL); do \
		for input in $(ECO_NETLIST) $(TOP_FINAL)/6_final.odb; do \
			test ! $$file -ot $$input || { echo "FAIL ECO: $$file is older than $$input"; status=1; }; \
		done; \
	done; exit $$status

eco-checks: eco-ready $(KS_IRQ_VIEWS)
	@echo "make -C $(ECO_SOURCE) checks"
	@$(ECO_MAKE) -k checks

eco-checks-bad: eco-ready $(KS_IRQ_VIEWS)
	@echo "make -C $(ECO_SOURCE) checks-bad bench-bad-irq"
	@$(ECO_MAKE) -k checks-bad bench-bad-irq

# the patched bench with the probe and the interrupt's bad cases, which CI runs
eco-bench: $(ECO)/patched
	@echo "make -C $(ECO_SOURCE) bench bench-bad-irq"
	@$(ECO_MAKE) bench bench-bad-irq

eco-bench-bad: $(ECO)/patched
	@echo "make -C $(ECO_SOURCE) bench-bad-irq"
	@$(ECO_MAKE) bench-bad-irq

# the equivalence check alone, which CI runs on the ECO top
eco-equivalence: eco-ready
	@echo "make -C $(ECO_SOURCE) check-equivalence"
	@$(ECO_MAKE) check-equivalence

# hand-off of the top from the ECO top

HANDOFF_ECO = $(HANDOFF)/tse_top_eco
ECO_CONSTRAINTS = $(ECO_SOURCE)/constraints/tse_top.sdc $(foreach mode,$(ECO_MODES),$(ECO_SOURCE)/constraints/tse_top.$(mode).sdc) \
	$(ECO_SOURCE)/constraints/tse_top.upf

ECO_MANIFEST = \
	--copy tse_top.gds $(KS_IRQ)/6_final.gds "GDS of the final layout of release 2.1, the spare-cell ECO on the base top." \
	--copy tse_top.lef $(KS_IRQ)/tse_top.lef "Abstract of the top." \
	--copy tse_top_slow.lib $(KS_IRQ)/tse_top_slow.lib "Liberty timing model at SS (0.63 V, 100 C), from the routed top with its extracted parasitics." \
	--copy tse_top_typical.lib $(KS_IRQ)/tse_top_typical.lib "Liberty timing model at TT (0.70 V, 25 C), from the routed top with its extracted parasitics." \
	--copy tse_top_fast.lib $(KS_IRQ)/tse_top_fast.lib "Liberty timing model at FF (0.77 V, 0 C), from the routed top with its extracted parasitics." \
	--copy tse_top.spef $(KS_IRQ)/6_final.spef "Parasitics of the routed top. The platform has one set of extraction rules (rcx_patterns.rules, one process corner), so this file serves every timing corner." \
	--made tse_top.v $(KS_IRQ)/6_final.odb "Gate-level netlist without supply pins and without taps, fill and decaps, written from the final database. Unused spare cells are in it." \
	--made tse_top.pg.v $(KS_IRQ)/6_final.odb "Gate-level netlist with supply pins, every cell included, written from the final database. Each supply pin is checked against the database." \
	--copy constraints/tse_top.sdc $(ECO_SOURCE)/constraints/tse_top.sdc "Base constraints of the operating modes." \
	--copy constraints/tse_top.func.sdc $(ECO_SOURCE)/constraints/tse_top.func.sdc "Constraints of mode func (scan_en and test_mode at 0), which source the base constraints." \
	--copy constraints/tse_top.tiles_off.sdc $(ECO_SOURCE)/constraints/tse_top.tiles_off.sdc "Constraints of mode tiles_off (tiles powered down, clamps closed), which source the base constraints." \
	--copy constraints/tse_top.shift.sdc $(ECO_SOURCE)/constraints/tse_top.shift.sdc "Constraints of mode shift (both clocks at 10 ns, test_mode at 1). They stand alone and do not source the base constraints." \
	--copy constraints/tse_top.upf $(ECO_SOURCE)/constraints/tse_top.upf "Power intent." \
	$(call handoff_estimate,slow,SS) \
	$(call handoff_estimate,fast,FF) \
	--note "The constraints source /opt/signoff/sdc.tcl, the sign-off command's helper, and call its at_mean_arrival, which references each port budget to the register clock pin nearest the layout's mean arrival of that clock. They must be read with that file in place, on the routed netlist with propagated clocks, and from this folder, because the mode files that source the base constraints name them constraints/tse_top.sdc." \
	--note "The SPEF is the only extraction corner. Timing at SS, TT and FF uses the same parasitics with each corner's Liberty." \
	--note "The TT view is not marked, because the SRAM's only view is of that corner. Layout, netlists and parasitics do not depend on the SRAM's timing." \
	--note "Supplies: VDD_AO feeds the top's cells and the four SRAMs (pin VDD), VDD_TX the eight tiles (pin VDD_TX), and VSS is common. The tiles are those of the base, whose views are in the tse_tile folder beside this one."

handoff-eco: eco-views
	$(MAKE) --no-print-directory handoff-eco-views

# The tile's views must be those that the patched top was synthesized with and
# the GDS that the base top holds, which the ECO's GDS takes in too.
handoff-eco-views:
	@status=0; for file in $(KS_IRQ_FINAL) $(KS_IRQ_VIEWS) $(ECO_CONSTRAINTS); do \
		test -s $$file || { echo "FAIL hand-off: $$file is missing or empty"; status=1; }; \
	done; exit $$status
	@status=0; for view in $(TILE_VIEWS); do \
		grep -qxF "$$(sha256sum $$view)" $(ECO_SOURCE)/$(STAMPS)/tse_top/synth || \
			{ echo "FAIL tse_tile: $$view is not the view that the ECO top was synthesized with"; status=1; }; \
	done; \
	grep -qxF "$$(sha256sum $(TILE_FINAL)/6_final.gds)" $(STAMPS)/tse_top/final || \
		{ echo "FAIL tse_tile: $(TILE_FINAL)/6_final.gds is not the layout that the top's GDS holds"; status=1; }; \
	exit $$status
	rm -rf $(HANDOFF_ECO)
	mkdir -p $(HANDOFF_ECO)/constraints $(HANDOFF)/logs
	cp $(KS_IRQ)/6_final.gds $(HANDOFF_ECO)/tse_top.gds
	cp $(KS_IRQ_VIEWS) $(HANDOFF_ECO)/
	cp $(KS_IRQ)/6_final.spef $(HANDOFF_ECO)/tse_top.spef
	cp $(ECO_CONSTRAINTS) $(HANDOFF_ECO)/constraints/
	$(call handoff_netlists,tse_top,$(KS_IRQ)/6_final.odb,$(HANDOFF_ECO),$(tse_top_SUPPLIES),$(HANDOFF)/logs/tse_top_eco_netlist.log) || \
		(grep '^FAIL' $(HANDOFF)/logs/tse_top_eco_netlist.log || tail -20 $(HANDOFF)/logs/tse_top_eco_netlist.log; false)
	grep '^tse_top \|^PASS' $(HANDOFF)/logs/tse_top_eco_netlist.log
	@echo "python3 scripts/manifest.py $(HANDOFF_ECO) ..."
	@python3 scripts/manifest.py $(HANDOFF_ECO) --title "tse_top hand-off views of release 2.1" --database $(KS_IRQ)/6_final.odb \
		$(ECO_MANIFEST)

# picture of the ECO top, drawn from its DEF
picture-eco: eco-top-spares
	mkdir -p build/flow doc/images
	$(call picture,tse_top_ks_irq,$(KS_IRQ)/6_final.def,$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_FINAL)/tse_tile.lef,960)

# slack of the changed outputs before and after the ECO, and of the paths
# through its edits, in every mode at SS and FF
ECO_PATHS = CHECK_LIBS="$(CHECK_LIBS) $(tse_top_MACRO_LIBS)" CHECK_FAST_LIBS="$(CHECK_FAST_LIBS) $(tse_top_MACRO_FAST_LIBS)" \
	ECO_CONSTRAINTS=$(ECO)/constraints $(LAYOUT_TOOL) -no_splash -exit eco/eco_paths.tcl

eco-paths: eco-ready
	mkdir -p $(ECO)/paths
	CHECK_ODB=$(TOP_FINAL)/6_final.odb CHECK_SPEF=$(TOP_FINAL)/6_final.spef ECO_EDITS= $(ECO_PATHS) \
		> $(ECO)/paths/base.log 2>&1 || (tail -20 $(ECO)/paths/base.log; false)
	CHECK_ODB=$(KS_IRQ)/6_final.odb CHECK_SPEF=$(KS_IRQ)/6_final.spef ECO_EDITS=$(ECO_MAP)/edits.tsv $(ECO_PATHS) \
		> $(ECO)/paths/eco.log 2>&1 || (tail -20 $(ECO)/paths/eco.log; false)
	grep -h '^func \|^tiles_off \|^shift ' $(ECO)/paths/base.log > $(ECO)/paths/base.txt
	grep -h '^func \|^tiles_off \|^shift ' $(ECO)/paths/eco.log > $(ECO)/paths/eco.txt
	test $$(wc -l < $(ECO)/paths/base.txt) -eq 12 -a $$(wc -l < $(ECO)/paths/eco.txt) -eq 24
	! grep -h ' -[0-9.]* ps ' $(ECO)/paths/base.txt $(ECO)/paths/eco.txt
	cat $(ECO)/paths/eco.txt
