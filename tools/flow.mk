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

# run stages of the layout flow for one level: $(call layout,LEVEL,TARGETS)
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=build/$(1) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) $(2)

# timing views and abstract of a level at a stage, one corner a session: $(call views,LEVEL,STAGE,CORNER)
define views
	$(call layout,$(1),run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$(2)_$(3) VIEWS_STAGE=$(2) CORNERS=$(3)) > /dev/null
	test build/$(1)/results/asap7/$(1)/base/$(1)_$(3).lib -nt build/$(1)/results/asap7/$(1)/base/$(2).odb || \
		(tail -20 build/$(1)/logs/asap7/$(1)/base/views_$(2)_$(3).log; false)
endef

# a script on a level's placed database, in the layout tool: $(call layout_session,LEVEL,SCRIPT,ARGUMENT)
CHECK_LIBS := $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
layout_session = CHECK_LEVEL=$(1) CHECK_ARGUMENT=$(3) CHECK_ODB=build/$(1)/results/asap7/$(1)/base/3_place.odb \
	CHECK_LIBS="$(CHECK_LIBS) $($(1)_MACRO_LIBS)" $(LAYOUT_TOOL) -no_splash -exit $(2)
