# Jaslo-RRU build entry points

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/rru.toml
SIGNOFF_JOBS ?= 8
BUILD := build

include model/model.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/assertions.mk
include scripts/integration.mk
include eco/counters/eco.mk
include eco/clocks/eco.mk

.PHONY: help bench mutants early-synth early-place ci

help:
	@echo "make bench        testbench on the RTL (signoff lock, design, bench)"
	@echo "make mutants      the above with coverage and mutants"
	@echo "make model        protocol models (needs rumur, not in CI)"
	@echo "make synth | floorplan | place | cts | route | final | eco | swap   flow stages"
	@echo "make check-floorplan             placed design against the floorplan and scan targets"
	@echo "make early-place  signoff --early on the placed database"
	@echo "make assertions   testbench with the RTL's assertions evaluated (Verilator --assert)"
	@echo "make ci           what .ci/run runs"
	@echo "make handoff      LEF, Liberty, netlist, SPEF, SDC and GDS in build/handoff"
	@echo "make signoff      full build to GDS, sign-off and the project's own checks (hours)"

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/mutants

early-synth: synth
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff/early-synth

early-place: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_RESULTS)/3_place.odb --out $(BUILD)/signoff/early-place

# Flow through global placement, as CI runs it
.PHONY: global-place early-global check-floorplan-global

global-place: floorplan
	$(call flow_stage,global_place,floorplan,$(PLACE_INPUTS),3_3_place_gp.odb,global_place,\
	  $(ORFS) clean_place && $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

early-global: global-place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/early-global

check-floorplan-global: global-place
	$(FLOORPLAN_CHECK) --stage global --odb $(FLOW_RESULTS)/3_3_place_gp.odb --config $(FLOW_DIR)/config.mk \
	  --pins $(FLOW_DIR)/pin_order.txt --chains $(FLOW_REPORTS)/scan_chains.rpt

ci: mutants global-place early-global check-floorplan-global eco-wires-case assertions assertions-case \
  eco-mutants eco-assertions eco-assertions-case

# Hand-off views of the final database
HANDOFF ?= $(BUILD)/handoff
HANDOFF_DIR = $(abspath $(HANDOFF))
HANDOFF_THREADS ?= 4
HANDOFF_LIBERTY = $(HANDOFF_DIR)/work/liberty
HANDOFF_RUN = HANDOFF_DATABASE=$(FLOW_FINAL)/6_final.odb HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LIBERTY=$(HANDOFF_LIBERTY) \
  HANDOFF_SDC=$(CURDIR)/constraints/func.sdc openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

.PHONY: handoff handoff-liberty handoff-readback handoff-cases signoff signoff-checks

# Sequential Liberty of the hand-off sessions
# The kit's clock gates carry a when condition on their CLK to GCLK fall arc,
# which the timer takes as false once scan_en is held at 1, so in shift fclk
# would stop at every gate. The copies drop that one condition, as sign-off's
# own copies do.
HANDOFF_SEQUENTIAL = $(foreach code,SS TT FF,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*LVT_$(code)_nldm_*.lib))

handoff-liberty:
	@mkdir -p $(HANDOFF_LIBERTY)
	@[ $(words $(HANDOFF_SEQUENTIAL)) -eq 6 ] || \
	  { echo "handoff-liberty: $(words $(HANDOFF_SEQUENTIAL)) of 6 sequential Liberty files found"; exit 1; }
	@for library in $(HANDOFF_SEQUENTIAL); do \
	  copy=$(HANDOFF_LIBERTY)/$$(basename $$library); \
	  awk '!(previous ~ /timing_type : combinational_fall;/ && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/) {print} {previous = $$0}' \
	    $$library > $$copy; \
	  gates=$$(grep -c clock_gating_integrated_cell $$library); \
	  [ $$(( $$(wc -l < $$library) - $$(wc -l < $$copy) )) -eq $$gates ] || \
	    { echo "handoff-liberty: $$copy does not lose exactly one condition for each of $$gates clock gates"; exit 1; }; \
	done

handoff: swap pin-order handoff-liberty
	@mkdir -p $(HANDOFF_DIR)/work
	@rm -f $(HANDOFF_DIR)/*.sdc
	$(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/work/layout.log 2>&1 || \
	  { tail -20 $(HANDOFF_DIR)/work/layout.log; exit 1; }
	for corner in slow typical fast; do \
	  HANDOFF_CORNER=$$corner $(HANDOFF_RUN) flow/handoff_timing.tcl > $(HANDOFF_DIR)/work/timing_$$corner.log 2>&1 || \
	    { tail -20 $(HANDOFF_DIR)/work/timing_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  for corner in slow typical fast; do \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner FLOW_PROJECT=$(CURDIR) $(HANDOFF_RUN) flow/handoff_sdc.tcl \
	      > $(HANDOFF_DIR)/work/sdc_$${mode}_$$corner.log 2>&1 || \
	      { tail -20 $(HANDOFF_DIR)/work/sdc_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	cp $(FLOW_FINAL)/6_final.gds $(HANDOFF_DIR)/rru.gds
	cp $(FLOW_DIR)/pin_order.txt $(HANDOFF_DIR)/pin_order.txt
	$(MAKE) --no-print-directory handoff-readback handoff-cases
	ls -l $(HANDOFF_DIR)

# Read-back of the views in fresh sessions
# Each read-back holds the views' worst slack against sign-off's report.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/rru/report.json
READBACK_RUN = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LIBERTY=$(HANDOFF_LIBERTY) openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
READBACK_LOGS = $(HANDOFF_DIR)/work
KLAYOUT_DIR = $(FLOW_HOME)/platforms/asap7/KLayout
READBACK_GDS = $(or $(PYTHON_EXE),python3) scripts/handoff_gds.py \
  --technology $(KLAYOUT_DIR)/asap7.lyt --layers $(KLAYOUT_DIR)/asap7.lyp

handoff-readback: handoff-liberty
	@mkdir -p $(READBACK_LOGS)
	READBACK_PINS=$(FLOW_DIR)/pin_order.txt $(READBACK_RUN) scripts/handoff_structure.tcl \
	  > $(READBACK_LOGS)/readback_structure.log 2>&1 || \
	  { grep -E "^readback: |ERROR|Error" $(READBACK_LOGS)/readback_structure.log; exit 1; }
	for mode in func shift; do \
	  for corner in slow typical fast; do \
	    log=$(READBACK_LOGS)/readback_$${mode}_$$corner.log; \
	    READBACK_MODE=$$mode READBACK_CORNER=$$corner READBACK_SIGNOFF=$(HANDOFF_SIGNOFF) \
	      $(READBACK_RUN) scripts/handoff_readback.tcl > $$log 2>&1 || \
	      { grep -E "^readback: |ERROR|Error" $$log; exit 1; }; \
	  done; \
	done
	$(READBACK_GDS) --gds $(HANDOFF_DIR)/rru.gds --lef $(HANDOFF_DIR)/rru.lef > $(READBACK_LOGS)/readback_gds.log 2>&1 || \
	  { cat $(READBACK_LOGS)/readback_gds.log; exit 1; }
	@grep -h "^readback: " $(addprefix $(READBACK_LOGS)/readback_,structure.log func_slow.log func_typical.log \
	  func_fast.log shift_slow.log shift_typical.log shift_fast.log gds.log)

# Each bad input must make its read-back fail
# The name of a case says which view its sed script edits.
handoff-cases: handoff-liberty
	@mkdir -p $(HANDOFF_DIR)/cases
	@for input in $(CURDIR)/tests/cases/handoff_*.sed; do \
	  name=$$(basename $$input .sed); \
	  copy=$(HANDOFF_DIR)/cases/$$name; \
	  case $$name in \
	    handoff_pins_*) sed -f $$input $(FLOW_DIR)/pin_order.txt > $$copy.txt; \
	      command="READBACK_PINS=$$copy.txt $(READBACK_RUN) scripts/handoff_structure.tcl" ;; \
	    handoff_netlist_*) sed -f $$input $(HANDOFF_DIR)/rru.v > $$copy.v; \
	      command="READBACK_PINS=$(FLOW_DIR)/pin_order.txt READBACK_NETLIST=$$copy.v $(READBACK_RUN) scripts/handoff_structure.tcl" ;; \
	    handoff_sdc_*) sed -f $$input $(HANDOFF_DIR)/rru_func_slow.sdc > $$copy.sdc; \
	      command="READBACK_MODE=func READBACK_CORNER=slow READBACK_SDC=$$copy.sdc READBACK_SIGNOFF=$(HANDOFF_SIGNOFF) $(READBACK_RUN) scripts/handoff_readback.tcl" ;; \
	    handoff_signoff_*) sed -f $$input $(HANDOFF_SIGNOFF) > $$copy.json; \
	      command="READBACK_MODE=func READBACK_CORNER=slow READBACK_SIGNOFF=$$copy.json $(READBACK_RUN) scripts/handoff_readback.tcl" ;; \
	    handoff_lef_*) sed -f $$input $(HANDOFF_DIR)/rru.lef > $$copy.lef; \
	      command="$(READBACK_GDS) --gds $(HANDOFF_DIR)/rru.gds --lef $$copy.lef" ;; \
	    *) echo "handoff-cases: no read-back takes $$input"; exit 1 ;; \
	  esac; \
	  if eval $$command > $$copy.log 2>&1; then \
	    echo "handoff-cases: $$input passed the read-back, which must fail on it"; exit 1; \
	  fi; \
	  grep "^readback: FAIL" $$copy.log || \
	    { echo "handoff-cases: $$input stopped the read-back without a failed item"; tail -5 $$copy.log; exit 1; }; \
	  echo "handoff-cases: $$input fails as it must"; \
	done

# Full build, sign-off of both modes at every corner, and the project's checks
# The checks run even when sign-off fails, so that one run shows every miss.
SIGNOFF_DATABASE = $(FLOW_FINAL)/6_final.odb
SIGNOFF_MISSES   = $(BUILD)/signoff/misses.txt

signoff: swap
	@mkdir -p $(dir $(SIGNOFF_MISSES)) && rm -f $(SIGNOFF_MISSES)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D database=$(SIGNOFF_DATABASE) --out $(BUILD)/signoff/rru || \
	  echo "signoff run did not pass" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory signoff-checks || echo "project checks did not pass" >> $(SIGNOFF_MISSES)
	@if [ -s $(SIGNOFF_MISSES) ]; then cat $(SIGNOFF_MISSES); exit 1; fi

signoff-checks:
	$(MAKE) --no-print-directory -k CHECK_DATABASE=$(SIGNOFF_DATABASE) CLOCK_DATABASE=$(SIGNOFF_DATABASE) \
	  CHECK_SPEF=$(FLOW_FINAL)/6_final.spef \
	  checks check-clock-tree checks-cases check-clock-tree-case
