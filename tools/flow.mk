FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
SYNTH_EFFORT ?= medium

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := $(shell command -v laypnr)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SYNTH_LIBS := $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*))
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# synthesize TOP into the folder of the target: $(call synthesize,TOP,SOURCES,SDC,BLACKBOXES,MACRO_LIBS,KEPT_MODULES)
define synthesize
	mkdir -p $(dir $@)
	SYNTH_TOP=$(1) SYNTH_OUT=$(dir $@) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_BLACKBOXES="$(4)" SYNTH_KEEP="$(6)" \
	SYNTH_LIBS="$(SYNTH_LIBS) $(5)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_TOOL) tools/synth.tcl > $(dir $@)synth.log 2>&1 || (tail -40 $(dir $@)synth.log; false)
endef

# laypnr's own bounds on the clock trees, which its tree builder adds to
# OpenROAD's options in each level's CTS_ARGS
tse_tile_CTS_LIMITS := -max_slew 40 -max_skew 30
tse_top_CTS_LIMITS := -max_slew 40
tse_top_two_row_CTS_LIMITS := -max_slew 40

# run stages of the layout flow for one level: $(call layout,LEVEL,TARGETS)
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=build/$(1) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) CTS_LIMITS="$($(1)_CTS_LIMITS)" $(2)

# the ECO script on a level's final database as the variant eco, then its final report and GDS: $(call eco,LEVEL)
define eco
	$(call layout,$(1),run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_eco FLOW_VARIANT=eco) > /dev/null
	test build/$(1)/results/asap7/$(1)/eco/5_route.odb -nt build/$(1)/results/asap7/$(1)/base/6_final.odb || \
		(tail -20 build/$(1)/logs/asap7/$(1)/eco/5_eco.log; false)
	$(call layout,$(1),FLOW_VARIANT=eco do-finish do-gds)
endef

# timing views and abstract of a level's final database, one corner a session: $(call views,LEVEL,CORNER)
define views
	$(call layout,$(1),run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$(2) FLOW_VARIANT=eco CORNERS=$(2)) > /dev/null
	test build/$(1)/results/asap7/$(1)/eco/$($(1)_DESIGN)_$(2).lib -nt build/$(1)/results/asap7/$(1)/eco/6_final.odb || \
		(tail -20 build/$(1)/logs/asap7/$(1)/eco/views_$(2).log; false)
endef

# a script on a level's placed database, in the layout tool: $(call layout_session,LEVEL,SCRIPT,ARGUMENT)
CHECK_LIBS := $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
layout_session = CHECK_LEVEL=$(1) CHECK_DESIGN=$($(1)_DESIGN) CHECK_ARGUMENT=$(3) CHECK_ODB=build/$(1)/results/asap7/$(1)/base/3_place.odb \
	CHECK_SPARES=build/$(1)/results/asap7/$(1)/base/spares.tsv \
	CHECK_LIBS="$(CHECK_LIBS) $($(1)_MACRO_LIBS)" $(LAYOUT_TOOL) -no_splash -exit $(2)

# the same on a level's final database, with its parasitics and router report, at both corners
CHECK_FAST_LIBS := $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_2*.lib*) \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_2*.lib*))
routed_session = CHECK_LEVEL=$(1) CHECK_DESIGN=$($(1)_DESIGN) CHECK_ARGUMENT=$(3) CHECK_ODB=build/$(1)/results/asap7/$(1)/eco/6_final.odb \
	CHECK_SPEF=build/$(1)/results/asap7/$(1)/eco/6_final.spef CHECK_DRC=build/$(1)/reports/asap7/$(1)/eco/5_route_drc.rpt \
	CHECK_LIBS="$(CHECK_LIBS) $($(1)_MACRO_LIBS)" CHECK_FAST_LIBS="$(CHECK_FAST_LIBS) $($(1)_MACRO_FAST_LIBS)" \
	$(LAYOUT_TOOL) -no_splash -exit $(2)

# a DEF beside a database of a level, for the open tools: $(call write_def,LEVEL,STEM)
define write_def
	echo 'read_db $(2).odb; write_def $(2).def' > build/flow/write_def.tcl
	$(LAYOUT_TOOL) -no_splash -exit build/flow/write_def.tcl > build/flow/write_def_$(1).log 2>&1 || \
		(tail -5 build/flow/write_def_$(1).log; false)
endef
