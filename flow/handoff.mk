.PHONY: handoff-views

HANDOFF = build/handoff

# each level's views and constraints are named after its design (LEVEL_DESIGN),
# so the two-row top hands off tse_top files in a folder of its own
tse_tile_FINAL = $(TILE_FINAL)
tse_top_FINAL = $(TOP_FINAL)
tse_top_two_row_FINAL = $(TWO_ROW_FINAL)
tse_tile_MODES = func shift
tse_top_MODES = func tiles_off shift
tse_top_two_row_MODES = $(tse_top_MODES)
tse_tile_SUPPLIES = VDD_TX VSS
tse_top_SUPPLIES = VDD_AO VDD_TX VSS
tse_top_two_row_SUPPLIES = $(tse_top_SUPPLIES)

handoff_inputs = $(addprefix $($(1)_FINAL)/,6_final.odb 6_final.gds 6_final.spef $($(1)_DESIGN).lef \
	$($(1)_DESIGN)_slow.lib $($(1)_DESIGN)_typical.lib $($(1)_DESIGN)_fast.lib) \
	constraints/$($(1)_DESIGN).sdc $(foreach mode,$($(1)_MODES),constraints/$($(1)_DESIGN).$(mode).sdc) constraints/$($(1)_DESIGN).upf

# contents of each manifest

handoff_common = \
	--copy $($(1)_DESIGN).gds $($(1)_FINAL)/6_final.gds "GDS of the final layout, after the ECO." \
	--copy $($(1)_DESIGN)_slow.lib $($(1)_FINAL)/$($(1)_DESIGN)_slow.lib "Liberty timing model at SS (0.63 V, 100 C), from the routed level with its extracted parasitics." \
	--copy $($(1)_DESIGN)_typical.lib $($(1)_FINAL)/$($(1)_DESIGN)_typical.lib "Liberty timing model at TT (0.70 V, 25 C), from the routed level with its extracted parasitics." \
	--copy $($(1)_DESIGN)_fast.lib $($(1)_FINAL)/$($(1)_DESIGN)_fast.lib "Liberty timing model at FF (0.77 V, 0 C), from the routed level with its extracted parasitics." \
	--copy $($(1)_DESIGN).spef $($(1)_FINAL)/6_final.spef "Parasitics of the routed level. The platform has one set of extraction rules (rcx_patterns.rules, one process corner), so this file serves every timing corner." \
	--made $($(1)_DESIGN).v $($(1)_FINAL)/6_final.odb "Gate-level netlist without supply pins and without taps, fill and decaps, written from the final database." \
	--made $($(1)_DESIGN).pg.v $($(1)_FINAL)/6_final.odb "Gate-level netlist with supply pins, every cell included, written from the final database. Each supply pin is checked against the database." \
	--copy constraints/$($(1)_DESIGN).sdc constraints/$($(1)_DESIGN).sdc "Base constraints of the operating modes." \
	--copy constraints/$($(1)_DESIGN).func.sdc constraints/$($(1)_DESIGN).func.sdc "Constraints of mode func (scan_en and test_mode at 0), which source the base constraints." \
	--copy constraints/$($(1)_DESIGN).shift.sdc constraints/$($(1)_DESIGN).shift.sdc "Constraints of mode shift (both clocks at 10 ns, test_mode at 1). They stand alone and do not source the base constraints." \
	--copy constraints/$($(1)_DESIGN).upf constraints/$($(1)_DESIGN).upf "Power intent." \
	--note "The constraints source /opt/signoff/sdc.tcl, the sign-off command's helper, and call its at_mean_arrival, which references each port budget to the register clock pin nearest the layout's mean arrival of that clock. They must be read with that file in place, on the routed netlist with propagated clocks, and from this folder, because the mode files that source the base constraints name them constraints/$($(1)_DESIGN).sdc." \
	--note "The SPEF is the only extraction corner. Timing at SS, TT and FF uses the same parasitics with each corner's Liberty."

tse_tile_MANIFEST = $(call handoff_common,tse_tile) \
	--copy tse_tile.lef $(TILE_FINAL)/tse_tile.lef "Abstract of the tile, with its supply pins VDD_TX and VSS on the M6 straps." \
	--note "The GDS, abstract and Liberty files are the ones that the top was synthesized, laid out and signed off with. The target fails when any of them is newer than the start of the top's layout." \
	--note "Supplies: VDD_TX and VSS. The tile holds no SRAM, so none of its views rests on the SRAM's typical-only model."

# a top view written with the SRAM's typical view in place of the corner's: $(call handoff_estimate,CORNER,NAME)
handoff_estimate = --estimate tse_top_$(1).lib "The kit's SRAM (fakeram_256x64) has a typical Liberty view only, which stood in for $(2) when this view was written. The model takes the top's internal paths as met, and those into and out of the four SRAMs were timed at $(2) with the typical view, derated by 0.90 to 1.10 in the constraints."

# the manifest of a top, with its own notes (LEVEL_NOTES): $(call top_manifest,LEVEL,ABSTRACT)
top_manifest = $(call handoff_common,$(1)) \
	--copy tse_top.lef $($(1)_FINAL)/tse_top.lef "$(2)" \
	--copy constraints/tse_top.tiles_off.sdc constraints/tse_top.tiles_off.sdc "Constraints of mode tiles_off (tiles powered down, clamps closed), which source the base constraints." \
	$(call handoff_estimate,slow,SS) \
	$(call handoff_estimate,fast,FF) \
	$($(1)_NOTES) \
	--note "The TT view is not marked, because the SRAM's only view is of that corner. Layout, netlists and parasitics do not depend on the SRAM's timing." \
	--note "Supplies: VDD_AO feeds the top's cells and the four SRAMs (pin VDD), VDD_TX the eight tiles (pin VDD_TX), and VSS is common. The tiles' views are in the tse_tile folder beside this one."

tse_top_two_row_NOTES = --note "The two-row top is the RTL, netlist and constraints of tse_top in an outline of 331.344 x 217.08 um: u_tile0 to u_tile3 along the south edge (R0), u_tile4 to u_tile7 along the north edge, mirrored (MX), with the tile's views unchanged in both orientations. Its files carry the design's name, tse_top."
tse_top_MANIFEST = $(call top_manifest,tse_top,Abstract of the top.)
tse_top_two_row_MANIFEST = $(call top_manifest,tse_top_two_row,Abstract of the two-row top.)

# a level's views from its final database: $(call handoff_level,LEVEL)
define handoff_level
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)/constraints $(HANDOFF)/logs
	cp $($(1)_FINAL)/6_final.gds $(HANDOFF)/$(1)/$($(1)_DESIGN).gds
	cp $(addprefix $($(1)_FINAL)/,$($(1)_DESIGN).lef $($(1)_DESIGN)_slow.lib $($(1)_DESIGN)_typical.lib $($(1)_DESIGN)_fast.lib) $(HANDOFF)/$(1)/
	cp $($(1)_FINAL)/6_final.spef $(HANDOFF)/$(1)/$($(1)_DESIGN).spef
	cp $(filter constraints/%,$(call handoff_inputs,$(1))) $(HANDOFF)/$(1)/constraints/
	HANDOFF_LEVEL=$($(1)_DESIGN) HANDOFF_ODB=$($(1)_FINAL)/6_final.odb HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_SUPPLIES="$($(1)_SUPPLIES)" \
		$(LAYOUT_TOOL) -no_splash -exit flow/handoff.tcl > $(HANDOFF)/logs/$(1)_netlist.log 2>&1 || \
		(grep '^FAIL' $(HANDOFF)/logs/$(1)_netlist.log || tail -20 $(HANDOFF)/logs/$(1)_netlist.log; false)
	grep '^$($(1)_DESIGN) \|^PASS' $(HANDOFF)/logs/$(1)_netlist.log
	@echo "python3 scripts/manifest.py $(HANDOFF)/$(1) ..."
	@python3 scripts/manifest.py $(HANDOFF)/$(1) --title "$(1) hand-off views" --database $($(1)_FINAL)/6_final.odb \
		$($(1)_MANIFEST)
endef

# The target reads the final databases as they stand and never starts a flow
# stage, so nothing here depends on a file that the flow makes. The tile's
# views must be those whose hashes the top's stamps hold, else the top was
# built with others.
handoff-views:
	@status=0; for file in $(call handoff_inputs,tse_tile) $(call handoff_inputs,tse_top) $(call handoff_inputs,tse_top_two_row) \
		$(TOP_RESULTS)/1_synth.odb $(TWO_ROW_RESULTS)/1_synth.odb; do \
		test -s $$file || { echo "FAIL hand-off: $$file is missing or empty"; status=1; }; \
	done; exit $$status
	@status=0; for view in $(addprefix $(TILE_FINAL)/,tse_tile.lef tse_tile_slow.lib tse_tile_typical.lib tse_tile_fast.lib); do \
		grep -qxF "$$(sha256sum $$view)" $(STAMPS)/tse_top/synth || { echo "FAIL tse_tile: $$view is not the view that the top was built with"; status=1; }; \
	done; \
	for top in tse_top tse_top_two_row; do \
		grep -qxF "$$(sha256sum $(TILE_FINAL)/6_final.gds)" $(STAMPS)/$$top/final || \
			{ echo "FAIL tse_tile: $(TILE_FINAL)/6_final.gds is not the layout that the GDS of $$top holds"; status=1; }; \
	done; \
	exit $$status
	$(call handoff_level,tse_tile)
	$(call handoff_level,tse_top)
	$(call handoff_level,tse_top_two_row)
