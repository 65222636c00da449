# The kit's antenna deck with every antenna diode disregarded, so that each gate is held to the ratio without a
# diode and a driver joined only through a higher metal does not count, run on the hand-off GDS. The deck is
# written at run time from the kit's own antenna.drc; it takes about 35 minutes on one core.
# A copy of the GDS without its diodes must fail. The GDS is copied into the hand-off folder with the abstract.
KIT_ANTENNA_DECKS := $(KIT_TECH)/drc/rule_decks
ANTENNA_STRICT ?= build/antenna_strict
ANTENNA_FAIL_CASES := antenna_no_diodes
KLAYOUT ?= klayout
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

.PHONY: antenna-strict antenna-strict-fails

$(ANTENNA_STRICT)/strict.drc: $(KIT_ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_ANTENNA_DECKS)'|" $< > $@.new
	@grep -q "put('has_diode', 0)" $@.new || { echo "antenna-strict: the kit's deck no longer takes the edit"; exit 1; }
	@mv $@.new $@

# report GDS into REPORT; the path is absolute, since the deck places a relative one beside the GDS
define antenna_deck
	$(KLAYOUT) -b -r $(ANTENNA_STRICT)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(TOP) \
	  -rd report=$(abspath $(2)) > $(2:.lyrdb=.log) 2>&1 || { tail -5 $(2:.lyrdb=.log); exit 1; }
endef

antenna-strict: $(ANTENNA_STRICT)/strict.drc $(HANDOFF)/$(TOP).lef
	@rm -f $(ANTENNA_STRICT)/$(TOP).lyrdb
	$(call antenna_deck,$(HANDOFF)/$(TOP).gds,$(ANTENNA_STRICT)/$(TOP).lyrdb)
	@$(ANTENNA_PYTHON) scripts/check_antenna_report.py $(ANTENNA_STRICT)/$(TOP).lyrdb

antenna-strict-fails: $(ANTENNA_STRICT)/strict.drc $(HANDOFF)/$(TOP).lef
	@for case in $(ANTENNA_FAIL_CASES); do \
	  out=$(ANTENNA_STRICT)/$$case; rm -f $$out.lyrdb; \
	  $(ANTENNA_PYTHON) scripts/damage_gds.py $(HANDOFF)/$(TOP).gds tests/cases/$$case.txt $$out.gds || exit 1; \
	  $(KLAYOUT) -b -r $(ANTENNA_STRICT)/strict.drc -rd input=$(abspath $(ANTENNA_STRICT))/$$case.gds -rd topcell=$(TOP) \
	    -rd report=$(abspath $(ANTENNA_STRICT))/$$case.lyrdb > $$out.deck.log 2>&1 || { tail -5 $$out.deck.log; exit 1; }; \
	  bash scripts/expect_failure.sh antenna-strict-fails tests/cases/$$case.txt $$out.log \
	    $(ANTENNA_PYTHON) scripts/check_antenna_report.py $$out.lyrdb || exit 1; \
	done
