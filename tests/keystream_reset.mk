KEYSTREAM_RESET_DIR := build/keystream_reset
KEYSTREAM_RESET_SOURCES := $(BENCH_CELLS) $(BENCH_MODEL) tb/tse_bench_pkg.sv tb/tse_ahb_master.sv tb/tse_pmic.sv \
	tests/keystream_reset_tb.sv
KEYSTREAM_RESET_FLAGS := $(filter-out --top-module tse_tb,$(BENCH_FLAGS)) --top-module keystream_reset_tb

# The bad input is a keystream buffer whose word count and KS_COMPLETE clear only with the clk_tx side's reset,
# so that a keystream cut by hresetn goes on counting from where it was cut.
KEYSTREAM_RESET_CASE := tests/cases/keystream_reset_kept.sed
KEYSTREAM_RESET_BAD_DIR := $(KEYSTREAM_RESET_DIR)/bad
KEYSTREAM_RESET_BAD_RTL := $(filter-out rtl/tse_sts_buffer.sv,$(BENCH_RTL)) $(KEYSTREAM_RESET_BAD_DIR)/tse_sts_buffer.sv

# the testbench on the RTL files given, into a folder: $(call keystream_reset_compile,RTL,FOLDER)
define keystream_reset_compile
	mkdir -p $(2)
	verilator $(KEYSTREAM_RESET_FLAGS) -Mdir $(2)/obj $(1) $(KEYSTREAM_RESET_SOURCES) > $(2)/build.log 2>&1 || \
		(tail -40 $(2)/build.log; exit 1)
endef

# one run into FOLDER/run.log, with its lines shown and its exit status kept: $(call keystream_reset_run,FOLDER)
keystream_reset_run = start=$$(date +%s.%N); $(1)/obj/Vkeystream_reset_tb > $(1)/run.log 2>&1; status=$$?; \
	end=$$(date +%s.%N); grep -v '^- ' $(1)/run.log; \
	printf 'simulation %.1f s, exit status %d\n' $$(echo "$$end - $$start" | bc) $$status

.PHONY: check-keystream-reset check-keystream-reset-bad

$(KEYSTREAM_RESET_DIR)/obj/Vkeystream_reset_tb: $(BENCH_RTL) $(KEYSTREAM_RESET_SOURCES)
	$(call keystream_reset_compile,$(BENCH_RTL),$(KEYSTREAM_RESET_DIR))

$(KEYSTREAM_RESET_BAD_DIR)/tse_sts_buffer.sv: rtl/tse_sts_buffer.sv $(KEYSTREAM_RESET_CASE)
	mkdir -p $(dir $@)
	sed -f $(KEYSTREAM_RESET_CASE) rtl/tse_sts_buffer.sv > $@
	grep -q 'if (tx_down || push_last || overrun) begin' $@

$(KEYSTREAM_RESET_BAD_DIR)/obj/Vkeystream_reset_tb: $(KEYSTREAM_RESET_BAD_RTL) $(KEYSTREAM_RESET_SOURCES)
	$(call keystream_reset_compile,$(KEYSTREAM_RESET_BAD_RTL),$(KEYSTREAM_RESET_BAD_DIR))

# pass only on a last line of KEYSTREAM RESET PASS (the simulator's own report lines after it start with a dash)
check-keystream-reset: $(KEYSTREAM_RESET_DIR)/obj/Vkeystream_reset_tb
	@$(call keystream_reset_run,$(KEYSTREAM_RESET_DIR)); \
	last=$$(grep -v '^- ' $(KEYSTREAM_RESET_DIR)/run.log | tail -1); \
	[ $$status -eq 0 ] && [ "$$last" = "KEYSTREAM RESET PASS" ]

# the bad input must fail on words before hresetn still counted in KS_WORDS
check-keystream-reset-bad: $(KEYSTREAM_RESET_BAD_DIR)/obj/Vkeystream_reset_tb
	@$(call keystream_reset_run,$(KEYSTREAM_RESET_BAD_DIR)); [ $$status -ne 0 ]
	grep -q '^KEYSTREAM RESET FAIL$$' $(KEYSTREAM_RESET_BAD_DIR)/run.log
	grep -m3 'between hresetn and the tlast, KS_WORDS [0-9]* (expected [0-9]*)' $(KEYSTREAM_RESET_BAD_DIR)/run.log
