TOP := bpp
BUILD := build/flow
FLOW := flow
KIT := build/kit
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys
SIGNOFF ?= signoff
KIT_ROOT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
MODES := func shift

# sources from design.json, else every rtl/*.sv with the top last
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || \
  { ls rtl/*.sv 2>/dev/null | grep -v '^rtl/$(TOP).sv$$' | sort; ls rtl/$(TOP).sv 2>/dev/null; })
RTL_INCLUDES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))' 2>/dev/null || echo rtl)
RTL_HEADERS := $(wildcard $(addsuffix /*.svh,$(RTL_INCLUDES)))

KIT_VIEWS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT_ROOT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib) \
  $(KIT_ROOT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT_ROOT)/sg13g2_stdcell/lef/sg13g2_tech.lef
FLOW_COMMON := $(FLOW)/common.tcl $(FLOW)/settings.tcl $(FLOW)/rc.tcl
FLOW_ENV := FLOW_DIR=$(FLOW) KIT_DIR=$(KIT) OUT_DIR=$(BUILD) TOP=$(TOP) SDC_FUNC=$(FLOW)/bpp_func.sdc TMPDIR=/tmp

.PHONY: rc-fit handoff abstract-check abstract-check-fails clock-check clock-check-fails all kit synth floorplan scan pdn place reports cts cts-reports groute route eco macro-antenna fanout strict-antenna finish check-cells check-cells-fails check-placed \
  check-placed-fails check-floorplan check-floorplan-fails spare-cells-fails signoff-early signoff-config ci-place clean-flow FORCE
all: place

# a stage reruns when the hash of its inputs' content changes, not their dates
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a stage's log and run time
define run
@mkdir -p $(LOGS)
@echo "$(1): running, log in $(LOGS)/$(1).log"
@start=$$(date +%s); \
  if ! { $(2); } > $(LOGS)/$(1).log 2>&1; then tail -40 $(LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; fi; \
  echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$(1).time
endef

# kit subset
$(STAMPS)/kit.hash: FORCE
	$(call stamp,scripts/cell_subset.py $(KIT_VIEWS))

$(KIT)/subset.txt: $(STAMPS)/kit.hash
	$(call run,kit,$(PYTHON) scripts/cell_subset.py --out $(KIT))

kit: $(KIT)/subset.txt

# 1 synthesis
$(STAMPS)/synth.hash: FORCE $(KIT)/subset.txt
	$(call stamp,$(RTL_FILES) $(RTL_HEADERS) $(FLOW)/synth.tcl $(FLOW)/abc_area.script $(FLOW)/settings.tcl $(STAMPS)/kit.hash,$(RTL_FILES) $(RTL_INCLUDES))

$(BUILD)/synth.v: $(STAMPS)/synth.hash
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	$(call run,synth,$(FLOW_ENV) RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" $(YOSYS) -c $(FLOW)/synth.tcl)

synth: $(BUILD)/synth.v

# 2 floorplan
$(STAMPS)/floorplan.hash: FORCE $(BUILD)/synth.v
	$(call stamp,$(BUILD)/synth.v $(BUILD)/synth_units.txt $(FLOW)/floorplan.tcl $(FLOW_COMMON) $(STAMPS)/kit.hash)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call run,floorplan,$(FLOW_ENV) SYNTH_NETLIST=$(BUILD)/synth.v SYNTH_UNITS=$(BUILD)/synth_units.txt $(OPENROAD) -no_init -exit $(FLOW)/floorplan.tcl)

floorplan: $(BUILD)/2_floorplan.odb

# 3 scan flops
$(STAMPS)/scan.hash: FORCE $(BUILD)/2_floorplan.odb
	$(call stamp,$(BUILD)/2_floorplan.odb $(FLOW)/scan_swap.tcl $(FLOW_COMMON))

$(BUILD)/3_scan.odb: $(STAMPS)/scan.hash
	$(call run,scan,$(FLOW_ENV) IN_ODB=$(BUILD)/2_floorplan.odb $(OPENROAD) -no_init -exit $(FLOW)/scan_swap.tcl)

scan: $(BUILD)/3_scan.odb

# 4 power grid
$(STAMPS)/pdn.hash: FORCE $(BUILD)/3_scan.odb
	$(call stamp,$(BUILD)/3_scan.odb $(FLOW)/pdn.tcl $(FLOW_COMMON))

$(BUILD)/4_pdn.odb: $(STAMPS)/pdn.hash
	$(call run,pdn,$(FLOW_ENV) IN_ODB=$(BUILD)/3_scan.odb $(OPENROAD) -no_init -exit $(FLOW)/pdn.tcl)

pdn: $(BUILD)/4_pdn.odb

# 5 placement, scan stitching and timing at placement
$(STAMPS)/place.hash: FORCE $(BUILD)/4_pdn.odb
	$(call stamp,$(BUILD)/4_pdn.odb $(FLOW)/place.tcl $(FLOW)/scan_stitch.tcl $(FLOW)/spare_cells.tcl $(FLOW)/bpp_func.sdc $(FLOW_COMMON))

$(BUILD)/5_place.odb: $(STAMPS)/place.hash
	$(call run,place,$(FLOW_ENV) IN_ODB=$(BUILD)/4_pdn.odb $(OPENROAD) -no_init -exit $(FLOW)/place.tcl)

$(STAMPS)/reports.hash: FORCE $(BUILD)/5_place.odb
	$(call stamp,$(BUILD)/5_place.odb $(FLOW)/report_place.tcl $(FLOW)/bpp_func.sdc $(FLOW_COMMON))

$(BUILD)/place_timing_slow.txt: $(STAMPS)/reports.hash
	$(call run,report_slow,$(FLOW_ENV) IN_ODB=$(BUILD)/5_place.odb REPORT_CORNER=slow $(OPENROAD) -no_init -exit $(FLOW)/report_place.tcl)
	$(call run,report_fast,$(FLOW_ENV) IN_ODB=$(BUILD)/5_place.odb REPORT_CORNER=fast $(OPENROAD) -no_init -exit $(FLOW)/report_place.tcl)

reports: $(BUILD)/place_timing_slow.txt
place: $(BUILD)/5_place.odb reports check-cells
	@cat $(BUILD)/place_timing_slow.txt

# 6 clock tree, then timing repair with the built tree in a session of its own
$(STAMPS)/cts.hash: FORCE $(BUILD)/5_place.odb
	$(call stamp,$(BUILD)/5_place.odb $(FLOW)/cts.tcl $(FLOW_COMMON))

$(BUILD)/6_cts_tree.odb: $(STAMPS)/cts.hash
	$(call run,cts,$(FLOW_ENV) IN_ODB=$(BUILD)/5_place.odb $(OPENROAD) -no_init -exit $(FLOW)/cts.tcl)

$(STAMPS)/cts_repair.hash: FORCE $(BUILD)/6_cts_tree.odb
	$(call stamp,$(BUILD)/6_cts_tree.odb $(FLOW)/cts_repair.tcl $(FLOW)/bpp_func.sdc $(FLOW_COMMON))

$(BUILD)/6_cts.odb: $(STAMPS)/cts_repair.hash
	$(call run,cts_repair,$(FLOW_ENV) IN_ODB=$(BUILD)/6_cts_tree.odb $(OPENROAD) -no_init -exit $(FLOW)/cts_repair.tcl)

# clock and timing figures, one corner a session
$(STAMPS)/cts_reports.hash: FORCE $(BUILD)/6_cts.odb
	$(call stamp,$(BUILD)/6_cts.odb $(FLOW)/report_cts.tcl $(FLOW)/bpp_func.sdc $(FLOW_COMMON))

$(BUILD)/cts_clock_slow.txt: $(STAMPS)/cts_reports.hash
	$(call run,cts_report_slow,$(FLOW_ENV) IN_ODB=$(BUILD)/6_cts.odb REPORT_STAGE=cts REPORT_CORNER=slow $(OPENROAD) -no_init -exit $(FLOW)/report_cts.tcl)
	$(call run,cts_report_fast,$(FLOW_ENV) IN_ODB=$(BUILD)/6_cts.odb REPORT_STAGE=cts REPORT_CORNER=fast $(OPENROAD) -no_init -exit $(FLOW)/report_cts.tcl)

cts-reports: $(BUILD)/cts_clock_slow.txt
cts: $(BUILD)/6_cts.odb cts-reports
	@cat $(BUILD)/cts_clock_slow.txt $(BUILD)/cts_clock_fast.txt

# 7 global route with timing and antenna repair; overflow stops the run
$(STAMPS)/groute.hash: FORCE $(BUILD)/6_cts.odb
	$(call stamp,$(BUILD)/6_cts.odb $(FLOW)/groute.tcl $(FLOW)/slew_repair.tcl $(FLOW)/bpp_func.sdc $(FLOW_COMMON))

$(BUILD)/6_groute.odb: $(STAMPS)/groute.hash
	$(call run,groute,$(FLOW_ENV) IN_ODB=$(BUILD)/6_cts.odb $(OPENROAD) -no_init -exit $(FLOW)/groute.tcl)

$(STAMPS)/groute_reports.hash: FORCE $(BUILD)/6_groute.odb
	$(call stamp,$(BUILD)/6_groute.odb $(FLOW)/report_cts.tcl $(FLOW)/bpp_func.sdc $(FLOW_COMMON))

$(BUILD)/groute_clock_slow.txt: $(STAMPS)/groute_reports.hash
	$(call run,groute_report_slow,$(FLOW_ENV) IN_ODB=$(BUILD)/6_groute.odb ROUTED=1 REPORT_STAGE=groute REPORT_CORNER=slow $(OPENROAD) -no_init -exit $(FLOW)/report_cts.tcl)
	$(call run,groute_report_fast,$(FLOW_ENV) IN_ODB=$(BUILD)/6_groute.odb ROUTED=1 REPORT_STAGE=groute REPORT_CORNER=fast $(OPENROAD) -no_init -exit $(FLOW)/report_cts.tcl)

groute: $(BUILD)/6_groute.odb $(BUILD)/groute_clock_slow.txt
	@cat $(BUILD)/groute_clock_slow.txt $(BUILD)/groute_clock_fast.txt

# 8 fill and detailed route
$(STAMPS)/route.hash: FORCE $(BUILD)/6_groute.odb
	$(call stamp,$(BUILD)/6_groute.odb $(FLOW)/route.tcl $(FLOW_COMMON))

$(BUILD)/6_route.odb: $(STAMPS)/route.hash
	$(call run,route,$(FLOW_ENV) IN_ODB=$(BUILD)/6_groute.odb $(OPENROAD) -no_init -exit $(FLOW)/route.tcl)

route: $(BUILD)/6_route.odb

# 9 scripted ECO on the routed database in two rounds, each timed on extracted parasitics: the last slew, setup and
# hold misses; the second round sees the first round's cells with their wires
$(STAMPS)/eco.hash: FORCE $(BUILD)/6_route.odb
	$(call stamp,$(BUILD)/6_route.odb $(FLOW)/extract.tcl $(FLOW)/eco.tcl $(FLOW)/slew_repair.tcl $(FLOW)/bpp_func.sdc $(FLOW_COMMON))

$(BUILD)/6_eco.odb: $(STAMPS)/eco.hash
	$(call run,eco_extract,$(FLOW_ENV) IN_ODB=$(BUILD)/6_route.odb EXTRACT_RULES=$(EXTRACT_RULES) OUT_SPEF=$(BUILD)/6_route.spef $(OPENROAD) -no_init -exit $(FLOW)/extract.tcl)
	$(call run,eco,$(FLOW_ENV) IN_ODB=$(BUILD)/6_route.odb IN_SPEF=$(BUILD)/6_route.spef OUT_ODB=$(BUILD)/6_eco1.odb $(OPENROAD) -no_init -exit $(FLOW)/eco.tcl)
	$(call run,eco2_extract,$(FLOW_ENV) IN_ODB=$(BUILD)/6_eco1.odb EXTRACT_RULES=$(EXTRACT_RULES) OUT_SPEF=$(BUILD)/6_eco1.spef $(OPENROAD) -no_init -exit $(FLOW)/extract.tcl)
	$(call run,eco2,$(FLOW_ENV) IN_ODB=$(BUILD)/6_eco1.odb IN_SPEF=$(BUILD)/6_eco1.spef OUT_ODB=$(BUILD)/6_eco.odb $(OPENROAD) -no_init -exit $(FLOW)/eco.tcl)

eco: $(BUILD)/6_eco.odb

# layer resistance and capacitance for flow/rc.tcl, fitted to the extraction of the routed block
rc-fit: $(BUILD)/6_eco.odb
	$(FLOW_ENV) IN_ODB=$(BUILD)/6_route.odb OUT_DEF=$(BUILD)/6_route.def $(OPENROAD) -no_init -exit $(FLOW)/write_def.tcl > $(LOGS)/rc_fit_def.log 2>&1
	$(PYTHON) scripts/fit_rc.py $(BUILD)/6_route.def $(BUILD)/6_route.spef

# 10 SRAM inputs judged with the metal inside the macro, which the ECO's antenna check leaves out
$(STAMPS)/macro_antenna.hash: FORCE $(BUILD)/6_eco.odb
	$(call stamp,$(BUILD)/6_eco.odb $(FLOW)/macro_antenna_eco.tcl $(FLOW)/macro_antenna.tcl $(FLOW_COMMON))

$(BUILD)/6_antenna.odb: $(STAMPS)/macro_antenna.hash
	$(call run,macro_antenna,$(FLOW_ENV) IN_ODB=$(BUILD)/6_eco.odb OUT_ODB=$(BUILD)/6_antenna.odb $(OPENROAD) -no_init -exit $(FLOW)/macro_antenna_eco.tcl)

macro-antenna: $(BUILD)/6_antenna.odb

# 11 drivers over the fanout limit copied, with their loads split among the copies
$(STAMPS)/fanout.hash: FORCE $(BUILD)/6_antenna.odb
	$(call stamp,$(BUILD)/6_antenna.odb $(FLOW)/fanout_eco.tcl $(FLOW_COMMON))

$(BUILD)/6_fanout.odb: $(STAMPS)/fanout.hash
	$(call run,fanout,$(FLOW_ENV) IN_ODB=$(BUILD)/6_antenna.odb OUT_ODB=$(BUILD)/6_fanout.odb $(OPENROAD) -no_init -exit $(FLOW)/fanout_eco.tcl)

fanout: $(BUILD)/6_fanout.odb

# 12 gates over the stricter antenna deck (stage 12 in mk/antenna.mk)

# 13 final database, netlist and GDS
KIT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
STREAM_LEFS := $(abspath $(KIT)/sg13g2_tech.lef $(KIT)/sg13g2_stdcell_subset.lef) \
  $(foreach macro,$(MACROS),$(KIT_ROOT)/sg13g2_sram/lef/$(macro).lef)
STREAM_GDS := $(KIT_ROOT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT_ROOT)/sg13g2_sram/gds/$(macro).gds)

$(STAMPS)/finish.hash: FORCE $(BUILD)/6_strict.odb
	$(call stamp,$(BUILD)/6_strict.odb $(FLOW)/finish.tcl scripts/stream_gds.py $(FLOW_COMMON))

$(BUILD)/6_final.gds: $(STAMPS)/finish.hash
	$(call run,finish,$(FLOW_ENV) IN_ODB=$(BUILD)/6_strict.odb $(OPENROAD) -no_init -exit $(FLOW)/finish.tcl)
	$(call run,gds,klayout -b -r scripts/stream_gds.py -rd in_def=$(BUILD)/6_final.def -rd top=$(TOP) \
	  -rd out=$(BUILD)/6_final.gds -rd tech=$(KIT_TECH)/sg13g2.lyt -rd layer_map=$(KIT_TECH)/sg13g2.map \
	  -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)")

# clock and timing figures on extracted parasitics, one corner a session
EXTRACT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

$(STAMPS)/final_reports.hash: FORCE $(BUILD)/6_final.gds
	$(call stamp,$(BUILD)/6_final.odb $(FLOW)/report_cts.tcl $(FLOW)/bpp_func.sdc $(FLOW_COMMON))

$(BUILD)/final_clock_slow.txt: $(STAMPS)/final_reports.hash
	$(call run,final_report_slow,$(FLOW_ENV) IN_ODB=$(BUILD)/6_final.odb EXTRACT_RULES=$(EXTRACT_RULES) REPORT_STAGE=final REPORT_CORNER=slow $(OPENROAD) -no_init -exit $(FLOW)/report_cts.tcl)
	$(call run,final_report_fast,$(FLOW_ENV) IN_ODB=$(BUILD)/6_final.odb EXTRACT_RULES=$(EXTRACT_RULES) REPORT_STAGE=final REPORT_CORNER=fast $(OPENROAD) -no_init -exit $(FLOW)/report_cts.tcl)

finish: $(BUILD)/6_final.gds $(BUILD)/final_clock_slow.txt
	@cat $(BUILD)/final_clock_slow.txt $(BUILD)/final_clock_fast.txt

# clock figures of the final database for the integration notes, at each corner with and without the SDC's derates
CLOCK_FIGURES := $(BUILD)/clock_figures
.PHONY: clock-figures
clock-figures: $(BUILD)/6_final.gds
	@mkdir -p $(CLOCK_FIGURES)
	grep -v '^set_timing_derate' $(FLOW)/bpp_func.sdc > $(CLOCK_FIGURES)/bpp_func_no_ocv.sdc
	@for corner in slow typ fast; do \
	  $(FLOW_ENV) OUT_DIR=$(CLOCK_FIGURES) IN_ODB=$(BUILD)/6_final.odb EXTRACT_RULES=$(EXTRACT_RULES) REPORT_STAGE=ocv \
	    REPORT_CORNER=$$corner $(OPENROAD) -no_init -exit $(FLOW)/report_cts.tcl > $(CLOCK_FIGURES)/ocv_$$corner.log 2>&1 || exit 1; \
	  $(FLOW_ENV) OUT_DIR=$(CLOCK_FIGURES) SDC_FUNC=$(CLOCK_FIGURES)/bpp_func_no_ocv.sdc IN_ODB=$(BUILD)/6_final.odb \
	    EXTRACT_RULES=$(EXTRACT_RULES) REPORT_STAGE=no_ocv REPORT_CORNER=$$corner $(OPENROAD) -no_init -exit \
	    $(FLOW)/report_cts.tcl > $(CLOCK_FIGURES)/no_ocv_$$corner.log 2>&1 || exit 1; \
	done
	@head -4 $(CLOCK_FIGURES)/*_clock_*.txt

# cells outside the subset in each netlist; the kept test case must fail
CHECK_CELLS := $(PYTHON) scripts/check_cells.py --subset $(KIT)/subset.txt $(addprefix --macro ,$(MACROS))
# fill cells and antenna diodes are read from the DEF, which holds every instance of the database
CELL_LISTS := $(BUILD)/synth.v $(BUILD)/5_place.v $(BUILD)/6_final.v $(BUILD)/6_final.def

check-cells: $(KIT)/subset.txt
	@$(CHECK_CELLS) $(wildcard $(CELL_LISTS)) > $(BUILD)/check_cells.txt; status=$$?; cat $(BUILD)/check_cells.txt; exit $$status

check-cells-fails: $(KIT)/subset.txt
	@for case in removed_cell.v removed_cell.def; do \
	  if $(CHECK_CELLS) tests/cases/$$case; then echo "check-cells-fails: $$case passed"; exit 1; \
	  else echo "check-cells-fails: $$case failed as it must"; fi; \
	done

# constraints, macros, placement and supplies of the placed design, in every mode
check-placed: $(BUILD)/5_place.odb
	@for mode in $(MODES); do \
	  $(FLOW_ENV) IN_ODB=$(BUILD)/5_place.odb MODE=$$mode SDC_FILES=$(FLOW)/bpp_$$mode.sdc \
	    $(OPENROAD) -no_init -exit $(FLOW)/check_placed.tcl > $(LOGS)/check_placed_$$mode.log 2>&1 || \
	    { grep -E "FAIL|check_placed" $(LOGS)/check_placed_$$mode.log | head -40; exit 1; }; \
	  tail -1 $(LOGS)/check_placed_$$mode.log; \
	done

check-placed-fails: $(BUILD)/5_place.odb
	@for case in unmatched_constraint unconstrained_output; do \
	  if $(FLOW_ENV) IN_ODB=$(BUILD)/5_place.odb MODE=func SDC_FILES="$(FLOW)/bpp_func.sdc tests/cases/$$case.sdc" \
	    $(OPENROAD) -no_init -exit $(FLOW)/check_placed.tcl > $(LOGS)/check_placed_$$case.log 2>&1; then \
	    echo "check-placed-fails: $$case passed"; exit 1; \
	  else grep FAIL $(LOGS)/check_placed_$$case.log | head -3; echo "check-placed-fails: $$case failed as it must"; fi; \
	done

# floorplan and scan targets on the placed design; a damaged copy must fail
CHECK_FLOORPLAN = FLOW_DIR=$(FLOW) SYNTH_UNITS=$(BUILD)/synth_units.txt $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/5_place.odb
	@IN_ODB=$(BUILD)/5_place.odb $(CHECK_FLOORPLAN) > $(BUILD)/check_floorplan.txt 2>&1 || \
	  { grep -E "FAIL" $(BUILD)/check_floorplan.txt; exit 1; }
	@tail -1 $(BUILD)/check_floorplan.txt

check-floorplan-fails: $(BUILD)/5_place.odb
	@IN_ODB=$(BUILD)/5_place.odb OUT_ODB=$(BUILD)/damaged.odb $(OPENROAD) -no_init -exit tests/cases/damage_floorplan.tcl \
	  > $(LOGS)/damage_floorplan.log 2>&1
	@if IN_ODB=$(BUILD)/damaged.odb $(CHECK_FLOORPLAN) > $(LOGS)/check_floorplan_fails.log 2>&1; then \
	  echo "check-floorplan-fails: the damaged floorplan passed"; exit 1; \
	else grep FAIL $(LOGS)/check_floorplan_fails.log; echo "check-floorplan-fails: failed as it must"; fi

# spare clusters outside the core, in a macro halo or of a cell outside the subset must stop the placement stage
SPARE_FAIL_CASES := spare_outside_core:"leaves the core" spare_in_halo:"overlaps the halo" \
  spare_removed_cell:"is not in the cell subset"

spare-cells-fails: $(BUILD)/4_pdn.odb
	@mkdir -p $(LOGS)
	@for entry in $(SPARE_FAIL_CASES); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; \
	  if $(FLOW_ENV) IN_ODB=$(BUILD)/4_pdn.odb $(OPENROAD) -no_init -exit tests/cases/$$case.tcl > $(LOGS)/$$case.log 2>&1; then \
	    echo "spare-cells-fails: $$case passed"; exit 1; \
	  elif ! grep "spare_cells: .*$$expected" $(LOGS)/$$case.log; then \
	    echo "spare-cells-fails: $$case failed, but not with '$$expected'"; exit 1; \
	  else echo "spare-cells-fails: $$case failed as it must"; fi; \
	done

# sign-off on the placed design and on the configuration alone
signoff-early: $(BUILD)/5_place.odb
	$(SIGNOFF) run signoff/bpp.toml --early $(BUILD)/5_place.odb --out build/signoff_early

signoff-config:
	$(SIGNOFF) validate signoff/bpp.toml
	$(SIGNOFF) run signoff/bpp.toml --only lock,design --out build/signoff_cfg

ci-place: place check-placed check-floorplan check-cells-fails check-placed-fails check-floorplan-fails spare-cells-fails signoff-early

clean-flow:
	rm -rf $(BUILD)/stamps $(BUILD)/*.odb $(BUILD)/*.v $(BUILD)/*.txt $(BUILD)/logs

FORCE:

# the project's test command
.PHONY: test
test:
	bash scripts/test.sh

# the outline that the rule gives for the current synthesis, against the one fixed at RTL freeze
.PHONY: outline
outline: $(BUILD)/synth.v
	$(PYTHON) scripts/derive_outline.py $(BUILD)/synth_units.txt

# layout picture of the placed design, for the run records
PICTURE_LEFS := $(KIT_ROOT)/sg13g2_stdcell/lef/sg13g2_tech.lef,$(KIT_ROOT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef,$(KIT_ROOT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef,$(KIT_ROOT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
.PHONY: picture
picture: $(BUILD)/5_place.odb
	IN_ODB=$(BUILD)/5_place.odb OUT_DEF=$(BUILD)/5_place.def $(OPENROAD) -no_init -exit flow/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=$(BUILD)/5_place.def -rd lefs=$(PICTURE_LEFS) -rd png=$(BUILD)/5_place.png -rd width=800
	klayout -zz -r scripts/layout_picture.py -rd def=$(BUILD)/5_place.def -rd lefs=$(PICTURE_LEFS) -rd png=$(BUILD)/5_place_small.png -rd width=400

.PHONY: picture-routed
picture-routed: $(BUILD)/6_final.gds
	IN_ODB=$(BUILD)/6_final.odb OUT_DEF=$(BUILD)/6_final_picture.def $(OPENROAD) -no_init -exit flow/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=$(BUILD)/6_final_picture.def -rd lefs=$(PICTURE_LEFS) -rd png=$(BUILD)/6_final.png -rd width=800

# hand-off views: GDS, LEF, netlist, SPEF and Liberty for each corner, SDC for each mode and the cell-list report;
# each Liberty is written in a session of its own
HANDOFF := build/handoff
CORNERS := slow typ fast
HANDOFF_ENV = $(FLOW_ENV) IN_ODB=$(BUILD)/6_final.odb VIEW_DIR=$(HANDOFF)
HANDOFF_LIBERTY := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HANDOFF)/$(TOP)_$(mode)_$(corner).lib))
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

$(STAMPS)/handoff.hash: FORCE $(BUILD)/6_final.gds
	$(call stamp,$(BUILD)/6_final.odb $(BUILD)/6_final.gds $(FLOW)/handoff.tcl $(FLOW)/model_view.tcl $(foreach mode,$(MODES),$(FLOW)/bpp_$(mode).sdc) \
	  scripts/check_cells.py $(FLOW_COMMON))

$(HANDOFF)/$(TOP).lef: $(STAMPS)/handoff.hash $(KIT)/subset.txt
	@mkdir -p $(HANDOFF)
	$(call run,handoff_views,$(HANDOFF_ENV) EXTRACT_RULES=$(EXTRACT_RULES) VIEW_KIND=views $(OPENROAD) -no_init -exit $(FLOW)/handoff.tcl)
	$(call run,handoff_sdc_func,$(HANDOFF_ENV) VIEW_KIND=sdc VIEW_MODE=func VIEW_SDC=$(FLOW)/bpp_func.sdc $(OPENROAD) -no_init -exit $(FLOW)/handoff.tcl)
	$(call run,handoff_sdc_shift,$(HANDOFF_ENV) VIEW_KIND=sdc VIEW_MODE=shift VIEW_SDC=$(FLOW)/bpp_shift.sdc $(OPENROAD) -no_init -exit $(FLOW)/handoff.tcl)
	cp $(BUILD)/6_final.gds $(HANDOFF)/$(TOP).gds
	$(CHECK_CELLS) $(CELL_LISTS) > $(HANDOFF)/$(TOP)_cells.txt

# one Liberty for each mode and corner, named MODE_CORNER
$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/$(TOP).lef
	$(call run,handoff_liberty_$*,$(HANDOFF_ENV) VIEW_KIND=liberty VIEW_MODE=$(call mode_of,$*) VIEW_CORNER=$(call corner_of,$*) \
	  VIEW_SDC=$(FLOW)/bpp_$(call mode_of,$*).sdc $(OPENROAD) -no_init -exit $(FLOW)/handoff.tcl)

handoff: $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBERTY)
	@ls -l $(HANDOFF)

# the abstract against the routed block on the same SPEF and SDC, a session for each mode and corner;
# a damaged copy of one Liberty must fail
ABSTRACT := $(BUILD)/abstract
ABSTRACT_CASES := $(foreach mode,$(MODES),$(addprefix $(mode)_,$(CORNERS)))
ABSTRACT_FAIL_CASES := abstract_scaled_arc abstract_removed_arc
CHECK_ABSTRACT := $(PYTHON) scripts/check_abstract.py

$(ABSTRACT)/routed_%.txt: $(HANDOFF)/$(TOP)_%.lib scripts/abstract_timing.tcl $(FLOW)/model_view.tcl
	@mkdir -p $(@D)
	$(call run,abstract_$*,$(FLOW_ENV) IN_ODB=$(BUILD)/6_final.odb MODE=$(call mode_of,$*) VIEW_CORNER=$(call corner_of,$*) \
	  SDC_FILE=$(FLOW)/bpp_$(call mode_of,$*).sdc IN_SPEF=$(HANDOFF)/$(TOP)_$(call corner_of,$*).spef OUT_FIGURES=$@ \
	  $(OPENROAD) -no_init -exit scripts/abstract_timing.tcl)

abstract-check: $(foreach case,$(ABSTRACT_CASES),$(ABSTRACT)/routed_$(case).txt)
	@$(CHECK_ABSTRACT) $(foreach case,$(ABSTRACT_CASES),$(HANDOFF)/$(TOP)_$(case).lib $(ABSTRACT)/routed_$(case).txt) \
	  > $(ABSTRACT)/check.txt; status=$$?; grep -E "^(FAIL|check_abstract)" $(ABSTRACT)/check.txt; exit $$status

abstract-check-fails: $(ABSTRACT)/routed_func_slow.txt
	@for case in $(ABSTRACT_FAIL_CASES); do \
	  $(PYTHON) scripts/damage_liberty.py $(HANDOFF)/$(TOP)_func_slow.lib tests/cases/$$case.txt $(ABSTRACT)/$$case.lib || exit 1; \
	  bash scripts/expect_failure.sh abstract-check-fails tests/cases/$$case.txt $(ABSTRACT)/$$case.log \
	    $(CHECK_ABSTRACT) $(ABSTRACT)/$$case.lib $(ABSTRACT)/routed_func_slow.txt || exit 1; \
	done

# clock targets of the plan on the routed design; a report over the targets must fail
clock-check: $(BUILD)/final_clock_slow.txt
	$(PYTHON) scripts/check_clock.py $(BUILD)/final_clock_slow.txt

clock-check-fails:
	@if $(PYTHON) scripts/check_clock.py tests/cases/clock_report_over.txt; then \
	  echo "clock-check-fails: the report over the targets passed"; exit 1; \
	else echo "clock-check-fails: failed as it must"; fi
include mk/checks.mk
include mk/antenna.mk
include mk/readout_rate.mk

# from a clean checkout to GDS and views, then the sign-off command and the project's own checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh
