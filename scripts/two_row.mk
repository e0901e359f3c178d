.PHONY: pin-table-two-row check-floorplan-two-row-bad

# the derivative's pin table, from its final abstract and DEF
pin-table-two-row:
	mkdir -p $(PIN_TABLES)
	python3 scripts/pin_table.py --lef $(tse_top_two_row_FINAL)/tse_top.lef --def $(tse_top_two_row_FINAL)/6_final.def \
		--macro tse_top --out $(PIN_TABLES)/tse_top_two_row.tsv

# the floorplan check must fail on a spoiled derivative, for each of the spoils
check-floorplan-two-row-bad:
	mkdir -p build/flow
	$(call layout_session,tse_top_two_row,scripts/check_floorplan.tcl,tests/cases/floorplan_bad_two_row.tcl) \
		> build/flow/floorplan_bad_two_row.txt 2>&1; test $$? -eq 1
	grep "^FAIL macros: u_tile5 is R0, not MX" build/flow/floorplan_bad_two_row.txt
	grep "^FAIL pins: hclk is on the north edge, not the west" build/flow/floorplan_bad_two_row.txt
