START_RESET_DIR := build/start_reset
START_RESET_RTL := $(BENCH_RTL)
START_RESET_SOURCES := tb/models/icg_cell.sv tb/models/fakeram_256x64.sv model/tse_model.sv tb/tse_bench_pkg.sv \
	tb/tse_ahb_master.sv tb/tse_pmic.sv tests/start_reset_tb.sv
START_RESET_FLAGS := $(filter-out --top-module tse_tb,$(BENCH_FLAGS)) --top-module start_reset_tb

# The bad input is the RTL with release 1.1's configuration crossing, in which packet_chains reads the live
# CHAINS register at start_pop: sed edits of tse_cfg_cdc.sv and of the top, which connects CHAINS to it again.
START_RESET_CASE := tests/cases/start_reset_live_chains
START_RESET_BAD_DIR := $(START_RESET_DIR)/bad
START_RESET_BAD_RTL := $(filter-out rtl/tse_cfg_cdc.sv rtl/tse_top.sv,$(START_RESET_RTL)) \
	$(START_RESET_BAD_DIR)/tse_cfg_cdc.sv $(START_RESET_BAD_DIR)/tse_top.sv

# the testbench on the RTL files given, into a folder: $(call start_reset_compile,RTL,FOLDER)
define start_reset_compile
	mkdir -p $(2)
	verilator $(START_RESET_FLAGS) -Mdir $(2)/obj $(1) $(START_RESET_SOURCES) > $(2)/build.log 2>&1 || \
		(tail -40 $(2)/build.log; exit 1)
endef

# one run into FOLDER/run.log, with its lines shown and its exit status kept: $(call start_reset_run,FOLDER)
start_reset_run = start=$$(date +%s.%N); $(1)/obj/Vstart_reset_tb > $(1)/run.log 2>&1; status=$$?; \
	end=$$(date +%s.%N); grep -v '^- ' $(1)/run.log; \
	printf 'simulation %.1f s, exit status %d\n' $$(echo "$$end - $$start" | bc) $$status

.PHONY: check-start-reset check-start-reset-bad

$(START_RESET_DIR)/obj/Vstart_reset_tb: $(START_RESET_RTL) $(START_RESET_SOURCES)
	$(call start_reset_compile,$(START_RESET_RTL),$(START_RESET_DIR))

$(START_RESET_BAD_DIR)/tse_top.sv: rtl/tse_top.sv $(START_RESET_CASE)/tse_top.sed
	mkdir -p $(dir $@)
	sed -f $(START_RESET_CASE)/tse_top.sed rtl/tse_top.sv > $@
	grep -q '\.chains(chains),' $@

$(START_RESET_BAD_DIR)/tse_cfg_cdc.sv: rtl/tse_cfg_cdc.sv $(START_RESET_CASE)/tse_cfg_cdc.sed
	mkdir -p $(dir $@)
	sed -f $(START_RESET_CASE)/tse_cfg_cdc.sed rtl/tse_cfg_cdc.sv > $@
	grep -q 'packet_chains <= chains;' $@
	grep -q 'input  logic \[NUM_CHAINS-1:0\] chains,' $@

$(START_RESET_BAD_DIR)/obj/Vstart_reset_tb: $(START_RESET_BAD_RTL) $(START_RESET_SOURCES)
	$(call start_reset_compile,$(START_RESET_BAD_RTL),$(START_RESET_BAD_DIR))

# pass only on a last line of START RESET PASS (the simulator's own report lines after it start with a dash)
check-start-reset: $(START_RESET_DIR)/obj/Vstart_reset_tb
	@$(call start_reset_run,$(START_RESET_DIR)); \
	last=$$(grep -v '^- ' $(START_RESET_DIR)/run.log | tail -1); \
	[ $$status -eq 0 ] && [ "$$last" = "START RESET PASS" ]

# the bad input must fail on a START that takes CHAINS as hresetn returns it to ones
check-start-reset-bad: $(START_RESET_BAD_DIR)/obj/Vstart_reset_tb
	@$(call start_reset_run,$(START_RESET_BAD_DIR)); [ $$status -ne 0 ]
	grep -q '^START RESET FAIL$$' $(START_RESET_BAD_DIR)/run.log
	grep -m3 'took ff (expected 0f)' $(START_RESET_BAD_DIR)/run.log
