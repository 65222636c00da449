# The kit's antenna deck, changed so that each layer's ratio is taken on the metal joined up to that layer and
# only diffusion joined by then protects the gate, as in the technology LEF's rule: a diode or a driver that the
# net reaches through a higher metal does not count, and the limit is always the one without a diode (200). The
# deck as shipped credits a diode anywhere on the net. It also counts the metal inside the SRAMs, which the
# router's checker leaves out. The deck is written at run time from the kit's own antenna.drc and run on the
# hand-off GDS; it takes about 35 minutes on one core. A copy of the GDS without its diodes must fail.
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

# 12 gates that the stricter deck flags on the GDS of the fanout stage's database; each flagged cell's input nets
# take a diode beside it. About 40 minutes, nearly all of it the deck on one core.
STRICT_STAGE := $(BUILD)/strict

$(STAMPS)/strict_antenna.hash: FORCE $(BUILD)/6_fanout.odb $(ANTENNA_STRICT)/strict.drc
	$(call stamp,$(BUILD)/6_fanout.odb $(ANTENNA_STRICT)/strict.drc $(FLOW)/strict_antenna_eco.tcl $(FLOW)/macro_antenna.tcl \
	  $(FLOW)/write_def.tcl scripts/stream_gds.py scripts/strict_antenna_points.py $(FLOW_COMMON))

$(BUILD)/6_strict.odb: $(STAMPS)/strict_antenna.hash
	@mkdir -p $(STRICT_STAGE)
	@rm -f $(STRICT_STAGE)/6_fanout.lyrdb $(STRICT_STAGE)/points.txt
	$(call run,strict_def,$(FLOW_ENV) IN_ODB=$(BUILD)/6_fanout.odb OUT_DEF=$(STRICT_STAGE)/6_fanout.def $(OPENROAD) -no_init -exit $(FLOW)/write_def.tcl)
	$(call run,strict_gds,$(KLAYOUT) -b -r scripts/stream_gds.py -rd in_def=$(STRICT_STAGE)/6_fanout.def -rd top=$(TOP) \
	  -rd out=$(STRICT_STAGE)/6_fanout.gds -rd tech=$(KIT_TECH)/sg13g2.lyt -rd layer_map=$(KIT_TECH)/sg13g2.map \
	  -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)")
	$(call run,strict_deck,$(KLAYOUT) -b -r $(ANTENNA_STRICT)/strict.drc -rd input=$(abspath $(STRICT_STAGE))/6_fanout.gds \
	  -rd topcell=$(TOP) -rd report=$(abspath $(STRICT_STAGE))/6_fanout.lyrdb)
	$(call run,strict_points,$(PYTHON) scripts/strict_antenna_points.py $(STRICT_STAGE)/6_fanout.lyrdb $(TOP) $(STRICT_STAGE)/points.txt)
	$(call run,strict_antenna,$(FLOW_ENV) IN_ODB=$(BUILD)/6_fanout.odb STRICT_POINTS=$(STRICT_STAGE)/points.txt \
	  OUT_ODB=$(BUILD)/6_strict.odb $(OPENROAD) -no_init -exit $(FLOW)/strict_antenna_eco.tcl)

.PHONY: strict-antenna
strict-antenna: $(BUILD)/6_strict.odb
