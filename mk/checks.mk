# scan shift and four-state reset simulations on the netlists; each damaged copy must fail
CHECKS := build/checks
CHECK_LIBERTY := $(KIT_ROOT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_NETLIST = $(or $(NETLIST),$(BUILD)/6_final.v)
FOUR_STATE_NETLIST ?= $(BUILD)/synth.v
VERILATOR ?= verilator
SCAN_SIM = $(PYTHON) scripts/scan_sim.py --verilator $(VERILATOR) --liberty $(CHECK_LIBERTY) --macros $(KIT_ROOT)/sg13g2_sram/verilog \
  --bench tb/scan_shift_tb.cpp --jobs 4
DAMAGE = $(PYTHON) scripts/damage_netlist.py --liberty $(CHECK_LIBERTY)
SCAN_FAIL_CASES := scan_cut scan_gate_closed
FOUR_STATE_FAIL_CASES := reset_removed

.PHONY: scan-sim scan-sim-fails four-state-sim four-state-sim-rtl four-state-sim-fails

scan-sim:
	@$(SCAN_SIM) --netlist $(SCAN_NETLIST) --out $(CHECKS)/scan/$(basename $(notdir $(SCAN_NETLIST)))

four-state-sim:
	@bash scripts/four_state_sim.sh $(FOUR_STATE_NETLIST) $(CHECKS)/four_state/$(basename $(notdir $(FOUR_STATE_NETLIST)))

# iverilog 13 rejects the unpacked array parameters of rtl/bpp_cordic.sv, so this target fails for now
four-state-sim-rtl:
	@bash scripts/four_state_sim.sh --rtl $(CHECKS)/four_state/rtl

# damaged copies, each of which must fail with the message its case expects
scan-sim-fails:
	@for case in $(SCAN_FAIL_CASES); do \
	  out=$(CHECKS)/scan_fails/$$case; \
	  $(DAMAGE) $(SCAN_NETLIST) tests/cases/$$case.txt $$out.v || exit 1; \
	  bash scripts/expect_failure.sh scan-sim-fails tests/cases/$$case.txt $$out.log \
	    $(SCAN_SIM) --netlist $$out.v --out $$out || exit 1; \
	done

four-state-sim-fails:
	@for case in $(FOUR_STATE_FAIL_CASES); do \
	  out=$(CHECKS)/four_state_fails/$$case; \
	  $(DAMAGE) $(FOUR_STATE_NETLIST) tests/cases/$$case.txt $$out.v || exit 1; \
	  bash scripts/expect_failure.sh four-state-sim-fails tests/cases/$$case.txt $$out.log \
	    bash scripts/four_state_sim.sh $$out.v $$out || exit 1; \
	done
