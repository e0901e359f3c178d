BENCH_DIR := build/bench
BENCH_BINARY := $(BENCH_DIR)/obj/Vtse_tb
BENCH_RTL := rtl/tse_pkg.sv $(filter-out rtl/tse_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODEL := model/tse_model.sv
BENCH_SOURCES := tb/tse_bench_pkg.sv tb/tse_ahb_master.sv tb/tse_stream_source.sv tb/tse_pmic.sv \
	tb/tse_dac_scoreboard.sv tb/tse_tb.sv

# The probes of the tile clock gates and of the tile outputs reach into the design, which the sign-off's
# bench must not do, so only this build binds them in and designs/*.json leave them out.
BENCH_PROBES := tb/tse_gate_probe.sv tb/tse_tile_probe.sv

# scratch copies of the cell models in the build folder serve until tb/models has them
BENCH_CELLS := $(firstword $(wildcard tb/models/icg_cell.sv) $(BENCH_DIR)/models/icg_cell.sv) \
	$(firstword $(wildcard tb/models/fakeram_256x64.sv) $(BENCH_DIR)/models/fakeram_256x64.sv)

BENCH_RUNS := test=workload test=idle test=preamble test=sts test=offsets test=packets test=streams \
	test=ahb+ks_irq test=resets test=sweep test=power test=resets,seed=2 test=chains+drain \
	test=handshake test=coef_status test=lost_write test=drain_write

BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tse_tb

# the bench with the probe, from the RTL files given, into a folder: $(call bench_compile,RTL,FOLDER)
define bench_compile
	mkdir -p $(2)
	verilator $(BENCH_FLAGS) -Mdir $(2)/obj $(1) $(BENCH_CELLS) $(BENCH_MODEL) $(BENCH_SOURCES) $(BENCH_PROBES) \
		> $(2)/build.log 2>&1 || (tail -40 $(2)/build.log; exit 1)
endef

# one run: plusargs from the entry, log beside the binary, pass only on a last line of BENCH PASS
# (the simulator's own report lines after it start with a dash)
BENCH_ONE = log=$(BENCH_DIR)/$$(echo $$run | tr '=,' '-_').log; \
	start=$$(date +%s.%N); \
	$(BENCH_BINARY) +$$(echo $$run | sed 's/,/ +/g') > $$log 2>&1; \
	end=$$(date +%s.%N); \
	last=$$(grep -v '^- ' $$log | tail -1); \
	printf '%-24s %6.1f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$last"; \
	[ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log

.PHONY: bench bench-build bench-one

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_MODEL) $(BENCH_SOURCES) $(BENCH_PROBES)
	$(call bench_compile,$(BENCH_RTL),$(BENCH_DIR))

bench: $(BENCH_BINARY)
	@status=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
		( $(BENCH_ONE) ) || status=1; \
	done; \
	total_end=$$(date +%s.%N); \
	printf '%-24s %6.1f s\n' 'all runs' $$(echo "$$total_end - $$total_start" | bc); \
	exit $$status

RUN ?= test=$(TEST)

bench-one: $(BENCH_BINARY)
	@run=$(RUN); $(BENCH_ONE)

# A bad case is the RTL with one sed edit of FILE, on which the run must fail
# with its message: $(call bench_bad_case,DIR,CASE,FILE,TEST,MESSAGE[,LAST]).
# A run that an RTL assertion stops ends on the simulator's own error line and
# not on BENCH FAIL, so such a case names that line as LAST.
define bench_bad_case
	rm -rf $(1)
	mkdir -p $(1)/rtl
	cp $(BENCH_RTL) $(1)/rtl/
	sed -i -f tests/cases/$(2).sed $(1)/rtl/$(3)
	! cmp -s rtl/$(3) $(1)/rtl/$(3)
	$(call bench_compile,$(patsubst rtl/%,$(1)/rtl/%,$(BENCH_RTL)),$(1))
	! $(1)/obj/Vtse_tb +test=$(4) > $(1)/$(4).log 2>&1
	grep -m1 '$(5)' $(1)/$(4).log
	grep -q '$(or $(6),BENCH FAIL)' $(1)/$(4).log
endef

# The clock gate probe must fail on a tile clock that stays open once tile
# 5's window is empty, and test=chains on steering that ignores a disabled
# chain in an abort, on enables that never reach the packet, and (through the
# probe) on a disabled chain's DAC row clocked through the packet. test=drain
# must fail on DAC rows that the abort's drain leaves uncleared, and (through
# the tile probe) on a coefficient write lost while chips are in the window.
# test=ks_irq must fail on the KS_COMPLETE event never set, on the clear
# winning over a tlast at the same edge, on irq ignoring the enable of bit
# 10, and on bit 10 kept through hresetn. test=handshake must fail on a
# power-up that PWR 0 withdraws before the rail answers, and on a controller
# that is off right after tx_resetn while the PMIC may still answer the
# request that the reset withdrew. test=coef_status must fail on COEF_VALID
# that reads nonzero with TILES_READY at 0, test=lost_write on a tile write
# issued in the cycle in which the rail's loss takes the tiles out of ON, and
# test=drain_write on the drain's assertion without the DAC clocks' last
# cycle.
BENCH_BAD_DIR := $(BENCH_DIR)/bad

.PHONY: bench-bad
bench-bad:
	$(call bench_bad_case,$(BENCH_BAD_DIR)/tile_clock_held_open,tile_clock_held_open,tse_cfg_cdc.sv,idle,tile 5 clock gate: open in cycle [0-9]* more than 5 cycles after its last write or packet)
	$(call bench_bad_case,$(BENCH_BAD_DIR)/chains_steer_not_gated,chains_steer_not_gated,tse_steer.sv,chains,chain 0 back in after the abort: dac0 has [0-9]* mismatching cycles)
	$(call bench_bad_case,$(BENCH_BAD_DIR)/chains_ignored,chains_ignored,tse_cfg_cdc.sv,chains,dac0 has [0-9]* mismatching cycles)
	$(call bench_bad_case,$(BENCH_BAD_DIR)/chains_dac_row_ignored,chains_dac_row_ignored,tse_top.sv,chains,dac row 0 clock gate: open in cycle [0-9]* in a packet that leaves the chain out)
	$(call bench_bad_case,$(BENCH_BAD_DIR)/drain_dac_not_cleared,drain_dac_not_cleared,tse_top.sv,drain,DAC lanes after the abort with chains 0 and 1 written: dac[0-9] nonzero in cycle [0-9]*)
	$(call bench_bad_case,$(BENCH_BAD_DIR)/drain_write_lost,drain_write_lost,tse_tile.sv,drain,tile 1 output has [0-9]* mismatching cycles against the tile model)
	$(call bench_bad_case,$(BENCH_BAD_DIR)/ks_irq_never_set,ks_irq_never_set,tse_sts_buffer.sv,ks_irq,IRQ_STATUS read across the tlast: IRQ_STATUS [0-9a-f]* with its data phase ending at the tlast)
	$(call bench_bad_case,$(BENCH_BAD_DIR)/ks_irq_clear_wins,ks_irq_clear_wins,tse_ahb_regs.sv,ks_irq,clearing write at the tlast: IRQ_STATUS [0-9a-f]* after the write)
	$(call bench_bad_case,$(BENCH_BAD_DIR)/ks_irq_enable_ignored,ks_irq_enable_ignored,tse_ahb_regs.sv,ks_irq,irq high with every enable but KS_COMPLETE)
	$(call bench_bad_case,$(BENCH_BAD_DIR)/ks_irq_kept_by_hresetn,ks_irq_kept_by_hresetn,tse_ahb_regs.sv,ks_irq,read IRQ_STATUS 00000400. IRQ_ENABLE 00000000)
	$(call bench_bad_case,$(BENCH_BAD_DIR)/handshake_request_withdrawn,handshake_request_withdrawn,tse_power_ctrl.sv,handshake,pmic: pwr_tx_req fell at tick [0-9]*. [0-9]* cycles after it rose. before pwr_tx_good rose)
	$(call bench_bad_case,$(BENCH_BAD_DIR)/handshake_reset_unsettled,handshake_reset_unsettled,tse_power_ctrl.sv,handshake,pmic: pwr_tx_req rose at tick [0-9]* before pwr_tx_good had answered its rise)
	$(call bench_bad_case,$(BENCH_BAD_DIR)/coef_status_unmasked,coef_status_unmasked,tse_ahb_regs.sv,coef_status,PWR 0: STATUS [0-9a-f]* in the first read with TILES_READY 0)
	$(call bench_bad_case,$(BENCH_BAD_DIR)/lost_write_issued,lost_write_issued,tse_cfg_cdc.sv,lost_write,tse_top.sv:538: Assertion failed in tse_tb.dut.g_chain,Verilog .stop)
	$(call bench_bad_case,$(BENCH_BAD_DIR)/drain_write_assertion,drain_write_assertion,tse_top.sv,drain_write,tse_top.sv:704: Assertion failed in tse_tb.dut:,Verilog .stop)
