.PHONY: check-pins check-pins-bad pin-tables

PIN_TABLES := flow/pins
PIN_STATED := $(PIN_TABLES)/stated_changes.txt
PINS_BAD := $(call level_folder,build/pins)/bad

PINS_TILE_LEF ?= build/tse_tile/results/asap7/tse_tile/eco/tse_tile.lef
PINS_TOP_LEF ?= $(TOP_LEVEL_FINAL)/tse_top.lef
PINS_TOP_DEF ?= $(TOP_LEVEL_FINAL)/6_final.def

# The derivative is held to its own table, written from its own layout, so no
# change of it is stated. The stated changes name the module, tse_top, and
# would let the derivative's outline and positions pass too.
PINS_TOP_TABLE := $(PIN_TABLES)/$(TOP_LEVEL).tsv
PINS_TOP_STATED := $(if $(filter tse_top,$(TOP_LEVEL)),--stated $(PIN_STATED))

# both levels run before the result is taken, so that one failure does not hide the other
check-pins:
	python3 scripts/check_pins.py tse_tile --table $(PIN_TABLES)/tse_tile.tsv --lef $(PINS_TILE_LEF) \
		--stated $(PIN_STATED); tile=$$?; \
	python3 scripts/check_pins.py tse_top --table $(PINS_TOP_TABLE) --lef $(PINS_TOP_LEF) \
		--def $(PINS_TOP_DEF) $(PINS_TOP_STATED); top=$$?; \
	test $$tile -eq 0 && test $$top -eq 0

# the tile check on a copy: $(call pins_tile,TABLE,LEF,STATED,LOG)
pins_tile = python3 scripts/check_pins.py tse_tile --table $(1) --lef $(2) $(if $(3),--stated $(3)) > $(4)

# The bad cases are spoils of the tile's own abstract, judged against a table
# written from that abstract, so that they hold for any outline.
PINS_SELF := $(PINS_BAD)/tse_tile.tsv
pins_spoil = python3 tests/cases/pins_spoil.py $(1) $(PINS_TILE_LEF) $(PINS_BAD)/$(1).lef

check-pins-bad:
	mkdir -p $(PINS_BAD)
	python3 scripts/pin_table.py --lef $(PINS_TILE_LEF) --macro tse_tile --out $(PINS_SELF)
	$(call pins_tile,$(PINS_SELF),$(PINS_TILE_LEF),,$(PINS_BAD)/self.log) || (cat $(PINS_BAD)/self.log; false)

	$(call pins_spoil,moved_pin)
	! $(call pins_tile,$(PINS_SELF),$(PINS_BAD)/moved_pin.lef,$(PIN_STATED),$(PINS_BAD)/moved_pin.log)
	grep '^FAIL tse_tile: scan_out\[3\] side west in .*, south in $(PINS_SELF)$$' $(PINS_BAD)/moved_pin.log
	grep '^FAIL tse_tile: tile_rst_n layer M4 in .*, M5 in $(PINS_SELF)$$' $(PINS_BAD)/moved_pin.log
	grep '^PINS FAIL tse_tile' $(PINS_BAD)/moved_pin.log

	$(call pins_spoil,shifted_pin)
	! $(call pins_tile,$(PINS_SELF),$(PINS_BAD)/shifted_pin.lef,,$(PINS_BAD)/shifted_pin.log)
	grep '^FAIL tse_tile: cfg_data\[0\] moved 0.096 um along north' $(PINS_BAD)/shifted_pin.log
	$(call pins_tile,$(PINS_SELF),$(PINS_BAD)/shifted_pin.lef,tests/cases/pins_positions_stated.txt,$(PINS_BAD)/shifted_pin_stated.log) \
		|| (cat $(PINS_BAD)/shifted_pin_stated.log; false)
	grep '^PINS PASS tse_tile: .*largest move 0.096 um, cfg_data\[0\] along north' $(PINS_BAD)/shifted_pin_stated.log

	$(call pins_spoil,shorter_tile)
	! $(call pins_tile,$(PINS_SELF),$(PINS_BAD)/shorter_tile.lef,,$(PINS_BAD)/shorter_tile.log)
	grep '^FAIL tse_tile: outline [0-9.]* x [0-9.]* um in .*shorter_tile.lef' $(PINS_BAD)/shorter_tile.log
	$(call pins_tile,$(PINS_SELF),$(PINS_BAD)/shorter_tile.lef,tests/cases/pins_outline_stated.txt,$(PINS_BAD)/shorter_tile_stated.log) \
		|| (cat $(PINS_BAD)/shorter_tile_stated.log; false)
	grep '^PINS PASS tse_tile: ' $(PINS_BAD)/shorter_tile_stated.log

	$(call pins_spoil,unparsed)
	! $(call pins_tile,$(PINS_SELF),$(PINS_BAD)/unparsed.lef,,$(PINS_BAD)/unparsed.log)
	grep "^FAIL tse_tile: .*unparsed.lef line [0-9]*: unparsed 'POLYGON'" $(PINS_BAD)/unparsed.log

	! $(call pins_tile,$(PINS_SELF),$(PINS_BAD)/no_such.lef,,$(PINS_BAD)/missing.log)
	grep '^FAIL tse_tile: .*No such file' $(PINS_BAD)/missing.log
	grep '^#\|^name' $(PINS_SELF) > $(PINS_BAD)/empty.tsv
	! $(call pins_tile,$(PINS_BAD)/empty.tsv,$(PINS_TILE_LEF),,$(PINS_BAD)/empty.log)
	grep '^FAIL tse_tile: .*empty.tsv: no pins' $(PINS_BAD)/empty.log

# tables of a release, from its tile abstract and its top's abstract and DEF
pin-tables:
	test -n "$(RELEASE_TILE_LEF)" -a -n "$(RELEASE_TOP_LEF)" -a -n "$(RELEASE_TOP_DEF)" \
		|| (echo "pin-tables needs RELEASE_TILE_LEF, RELEASE_TOP_LEF and RELEASE_TOP_DEF"; false)
	mkdir -p $(PIN_TABLES)
	python3 scripts/pin_table.py --lef $(RELEASE_TILE_LEF) --macro tse_tile --out $(PIN_TABLES)/tse_tile.tsv
	python3 scripts/pin_table.py --lef $(RELEASE_TOP_LEF) --def $(RELEASE_TOP_DEF) --macro tse_top \
		--out $(PIN_TABLES)/tse_top.tsv
