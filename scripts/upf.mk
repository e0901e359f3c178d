.PHONY: check-upf check-upf-bad upf-rtl-names

UPF_CHECKS = $(CHECKS)/upf
UPF_LIBS = $(call corner_libs,SS)

# a level's power intent on its database: $(call upf_check,LEVEL,ODB,UPF,LOG)
upf_check = CHECK_LEVEL=$(1) CHECK_ODB=$(2) CHECK_UPF=$(3) CHECK_LIBS="$(UPF_LIBS)" \
	CHECK_RTL_NAMES=$(UPF_CHECKS)/$(1).rtl_names \
	$(if $(filter tse_top,$(1)),CHECK_PARTITION=tse_tile) $(call check_session,scripts/check_upf.tcl) > $(4) 2>&1

# The cells and wires of a level's top module, which the file's names are
# held to, from an elaboration of the RTL that keeps the hierarchy. Names
# with a $ are the elaboration's own: $(call rtl_names,LEVEL,SOURCES)
define rtl_names
	yosys -q -l $(UPF_CHECKS)/$(1).rtl.log -p 'read_slang --keep-hierarchy --top $(1) $(2) $(CHECK_ICG_MODEL) $(CHECK_RAM_MODEL); \
		hierarchy -top $(1); tee -q -o $(UPF_CHECKS)/$(1).rtl_objects select -list $(1)/c:* $(1)/w:*' > /dev/null 2>&1 || \
		(echo "FAIL $(1): the RTL does not elaborate"; tail -5 $(UPF_CHECKS)/$(1).rtl.log; false)
	sed -n 's#^$(1)/\([^$$]*\)$$#\1#p' $(UPF_CHECKS)/$(1).rtl_objects > $(UPF_CHECKS)/$(1).rtl_names
	test -s $(UPF_CHECKS)/$(1).rtl_names || (echo "FAIL $(1): the elaboration lists no cell or wire of $(1)"; false)
endef

upf-rtl-names:
	mkdir -p $(UPF_CHECKS)
	$(call rtl_names,tse_tile,$(TILE_SOURCES))
	$(call rtl_names,tse_top,$(TOP_SOURCES))

# A bad case is its level's own UPF with one edit, so that it follows every
# change of that file; an edit that no longer applies fails the target. It
# must fail with its line: $(call upf_bad,LEVEL,ODB,CASE,LINE)
define upf_bad
	sed -f tests/cases/$(3).sed constraints/$(1).upf > $(UPF_CHECKS)/bad/$(3).upf
	! cmp -s constraints/$(1).upf $(UPF_CHECKS)/bad/$(3).upf
	! $(call upf_check,$(1),$(2),$(UPF_CHECKS)/bad/$(3).upf,$(UPF_CHECKS)/bad/$(3).log)
	grep '$(4)' $(UPF_CHECKS)/bad/$(3).log
endef

# each level on its latest database
check-upf: upf-rtl-names
	$(call upf_check,tse_tile,$(TILE_CHECK_ODB),constraints/tse_tile.upf,$(UPF_CHECKS)/tse_tile.log) \
		|| (grep '^FAIL\|ERROR' $(UPF_CHECKS)/tse_tile.log; tail -5 $(UPF_CHECKS)/tse_tile.log; false)
	grep '^UPF PASS' $(UPF_CHECKS)/tse_tile.log
	$(call upf_check,tse_top,$(TOP_CHECK_ODB),constraints/tse_top.upf,$(UPF_CHECKS)/tse_top.log) \
		|| (grep '^FAIL\|ERROR' $(UPF_CHECKS)/tse_top.log; tail -5 $(UPF_CHECKS)/tse_top.log; false)
	grep '^UPF PASS' $(UPF_CHECKS)/tse_top.log

check-upf-bad: upf-rtl-names
	mkdir -p $(UPF_CHECKS)/bad
	$(call upf_bad,tse_top,$(TOP_CHECK_ODB),upf_missing_isolation,^FAIL tse_top: 228 outputs of u_tile5 covered by no isolation strategy)
	$(call upf_bad,tse_top,$(TOP_CHECK_ODB),upf_wrong_object,^FAIL tse_top: create_power_domain PD_TILE8: instance u_tile8 does not exist)
	$(call upf_bad,tse_top,$(TOP_CHECK_ODB),upf_wrong_sense,^FAIL tse_top: ISO_TILE3: 228 clamps not held at 0 by tile_clamp_open high)
	$(call upf_bad,tse_top,$(TOP_CHECK_ODB),upf_unknown_command,^FAIL tse_top: .*upf_unknown_command.upf line [0-9]*: invalid command name "set_port_attributes")
	$(call upf_bad,tse_top,$(TOP_CHECK_ODB),upf_unparsed,^FAIL tse_top: .*upf_unparsed.upf line [0-9]*: unparsed to the end of the file)
	$(call upf_bad,tse_top,$(TOP_CHECK_ODB),upf_name_not_in_rtl,^FAIL tse_top: u_tx_reset_sync.first.*_DFF_PN0_/VDD is no cell or wire of the RTL of tse_top (port of VDD_AO))
	$(call upf_bad,tse_tile,$(TILE_CHECK_ODB),upf_tile_wrong_supply,^FAIL tse_tile: supply port VDD_AO is not a supply port of tse_tile)
