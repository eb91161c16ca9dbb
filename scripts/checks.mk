# Project checks on the netlist and the layout, beside sign-off

SHELL := /bin/bash

CHECKS_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
CHECKS_DIR     := $(abspath $(dir $(CHECKS_MK)))
CHECKS_PROJECT := $(abspath $(CHECKS_DIR)/..)
CHECKS_BUILD   := $(CHECKS_PROJECT)/build/checks
CHECKS_CASES   := $(CHECKS_PROJECT)/tests/cases
CHECKS_RESULTS := $(CHECKS_PROJECT)/build/flow/results/asap7/rru/base
CHECKS_LOGS    ?= $(CHECKS_BUILD)
CHECK_THREADS  := 3
CHECK_TIMEOUT  := timeout 3600

# Inputs
CHECK_DATABASE ?= $(CHECKS_RESULTS)/3_place.odb
CLOCK_DATABASE ?= $(firstword $(wildcard $(addprefix $(CHECKS_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb)))
CHECK_SPEF     ?=
CHECK_SDC      ?= $(CHECKS_PROJECT)/constraints/func.sdc
CHECK_GDS      ?= $(basename $(CHECK_DATABASE)).gds
# The flow variant is part of the name, because both variants have a 6_final
DATABASE_NAME   = $(notdir $(patsubst %/,%,$(dir $(CHECK_DATABASE))))_$(basename $(notdir $(CHECK_DATABASE)))
CHECK_NETLIST  ?= $(CHECKS_BUILD)/$(DATABASE_NAME).v
CHECK_CHAINS   ?= $(CHECKS_BUILD)/$(DATABASE_NAME).chains
NETLIST_NAME    = $(basename $(notdir $(CHECK_NETLIST)))
LANE_TABLE     ?= $(CHECKS_PROJECT)/runs/lane_table.rst
# Flow stage of the clock database, and the last commit that changed the
# inputs of the flow (with + when the working tree changes them further)
CLOCK_STAGES    = base/4_cts.odb:cts base/5_route.odb:route base/6_final.odb:final eco/6_eco_routed.odb:eco eco/6_final.odb:swap
CLOCK_DATABASE_NAME = $(notdir $(patsubst %/,%,$(dir $(CLOCK_DATABASE))))/$(notdir $(CLOCK_DATABASE))
CLOCK_STAGE    ?= $(or $(patsubst $(CLOCK_DATABASE_NAME):%,%,$(filter $(CLOCK_DATABASE_NAME):%,$(CLOCK_STAGES))),unknown)
# The hand-off, pin order and picture scripts in flow/ read the final
# database but build nothing that the table measures, and the flow reads no
# SDC but the functional one.
FLOW_INPUTS_PATHS = rtl constraints design.json flow ':!constraints/shift.sdc' ':!flow/handoff*.tcl' \
  ':!flow/write_pin_order.tcl' ':!flow/pin_order.txt' ':!flow/picture.py'
BUILD_COMMIT   ?= $(or $(shell cd $(CHECKS_PROJECT) && commit=$$(git log -1 --format=%h -- $(FLOW_INPUTS_PATHS) 2>/dev/null) && \
  [ -n "$$commit" ] && { git diff --quiet HEAD -- $(FLOW_INPUTS_PATHS) && echo $$commit || echo $$commit+; }),unknown)

# Limits of the specification
SLVT_LIMIT_PCT           ?= 28
GRAY_LIMIT_PS            ?= 900
CLOCK_INSERTION_LIMIT_PS ?= 350
CLOCK_SKEW_LIMIT_PS      ?= 80

OPENROAD = $(CHECK_TIMEOUT) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)

# Run a check into its log, show its own lines, and pass only on its PASS line
# $(1) name, $(2) log, $(3) command
define run_check
	@mkdir -p $(dir $(2))
	@echo "$(1): log in $(2)"
	@$(3) > $(2) 2>&1 || { grep -v STA-1212 $(2) | tail -20; echo "$(1): stopped with an error"; exit 1; }
	@grep -E "^($(1)|timing): " $(2)
	@grep -q "^$(1): PASS" $(2) || { echo "$(1): no PASS line in $(2)"; exit 1; }
endef

.PHONY: checks check-tools check-scan-shift check-reset-x check-slvt-share check-gray-bound check-clock-tree \
        lane-table checks-cases check-scan-shift-case check-reset-x-case check-slvt-share-case check-gray-bound-case \
        check-clock-tree-case check-clock-tree-limit-case check-clock-tree-placed-case check-lane-table-case \
        check-lane-table-macro-case check-metal-rules check-metal-rules-case

checks: check-scan-shift check-reset-x check-slvt-share check-gray-bound check-metal-rules

check-tools:
	@for tool in openroad yosys iverilog vvp tclsh timeout klayout python3; do \
	  command -v $$tool > /dev/null || { echo "checks: $$tool is not installed"; exit 1; }; \
	done
	@[ -d "$(FLOW_HOME)/platforms/asap7" ] || { echo "checks: FLOW_HOME does not hold the asap7 platform"; exit 1; }

# Cell models
# read_liberty skips the clock gates, whose Liberty has no function, and
# tb/clock_gate_cells.v models the one that the RTL instantiates.
CELL_LIBRARIES = $(foreach vt,LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))
SIM_MODELS = $(CHECKS_BUILD)/cells.v $(CHECKS_PROJECT)/tb/clock_gate_cells.v $(CHECKS_PROJECT)/tb/fakeregfile_128x64.v

$(CHECKS_BUILD)/cells.v: | check-tools
	@[ $(words $(CELL_LIBRARIES)) -eq 10 ] || { echo "checks: $(words $(CELL_LIBRARIES)) of 10 Liberty files found"; exit 1; }
	@mkdir -p $(dir $@)
	yosys -q -l $(CHECKS_BUILD)/cells.log -p "read_liberty -ignore_miss_func $(CELL_LIBRARIES); write_verilog -noattr $@.part"
	mv $@.part $@

# Netlist and chain table of a database
DATABASE_OUTPUT = $(CHECKS_BUILD)/$(DATABASE_NAME)

$(DATABASE_OUTPUT).v $(DATABASE_OUTPUT).chains &: $(CHECK_DATABASE) $(CHECKS_DIR)/netlist_chains.tcl | check-tools
	@mkdir -p $(CHECKS_BUILD)
	CHECK_DATABASE=$< CHECK_NETLIST=$(DATABASE_OUTPUT).v.part CHECK_CHAINS=$(DATABASE_OUTPUT).chains.part \
	  $(OPENROAD) $(CHECKS_DIR)/netlist_chains.tcl > $(DATABASE_OUTPUT).netlist.log 2>&1 || \
	  { tail -20 $(DATABASE_OUTPUT).netlist.log; exit 1; }
	grep "^chains:" $(DATABASE_OUTPUT).netlist.log
	mv $(DATABASE_OUTPUT).v.part $(DATABASE_OUTPUT).v
	mv $(DATABASE_OUTPUT).chains.part $(DATABASE_OUTPUT).chains

# Scan shift through every chain
check-scan-shift: $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECKS_BUILD)/cells.v
	iverilog -g2012 -s scan_shift_tb -o $(CHECKS_BUILD)/scan_shift_$(NETLIST_NAME).vvp \
	  $(CHECKS_PROJECT)/tb/scan_shift_tb.sv $(CHECK_NETLIST) $(SIM_MODELS)
	$(call run_check,scan-shift,$(CHECKS_LOGS)/scan_shift_$(NETLIST_NAME).log,\
	  $(CHECK_TIMEOUT) vvp -n $(CHECKS_BUILD)/scan_shift_$(NETLIST_NAME).vvp +chains=$(CHECK_CHAINS))

# Control outputs after reset
check-reset-x: $(CHECK_NETLIST) $(CHECKS_BUILD)/cells.v
	iverilog -g2012 -s reset_x_tb -o $(CHECKS_BUILD)/reset_x_$(NETLIST_NAME).vvp \
	  $(CHECKS_PROJECT)/tb/reset_x_tb.sv $(CHECK_NETLIST) $(SIM_MODELS)
	$(call run_check,reset-x,$(CHECKS_LOGS)/reset_x_$(NETLIST_NAME).log,\
	  $(CHECK_TIMEOUT) vvp -n $(CHECKS_BUILD)/reset_x_$(NETLIST_NAME).vvp)

# SLVT share
check-slvt-share: | check-tools
	$(call run_check,slvt-share,$(CHECKS_LOGS)/slvt_share.log,\
	  CHECK_DATABASE=$(CHECK_DATABASE) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(OPENROAD) $(CHECKS_DIR)/slvt_share.tcl)

# Gray pointer bound at the slow corner
check-gray-bound: | check-tools
	$(call run_check,gray-bound,$(CHECKS_LOGS)/gray_bound.log,\
	  CHECK_DATABASE=$(CHECK_DATABASE) CHECK_CORNER=slow CHECK_SDC=$(CHECK_SDC) CHECK_SPEF=$(CHECK_SPEF) \
	  GRAY_LIMIT_PS=$(GRAY_LIMIT_PS) $(OPENROAD) $(CHECKS_DIR)/gray_bound.tcl)

# Metal rules on the whole die
# Sign-off's deck reads sampled windows of a die this size, and misses M1 to
# M3 gaps at short edges, so the GDS is read in full here.
METAL_RULES_REPORT = $(CHECKS_LOGS)/metal_rules_$(notdir $(basename $(CHECK_GDS))).lyrdb

check-metal-rules: | check-tools
	@[ -f $(CHECK_GDS) ] || { echo "metal-rules: FAIL no GDS at $(CHECK_GDS)"; exit 1; }
	@mkdir -p $(CHECKS_LOGS) && rm -f $(METAL_RULES_REPORT)
	$(call run_check,metal-rules,$(CHECKS_LOGS)/metal_rules.log,\
	  $(CHECK_TIMEOUT) klayout -b -r $(CHECKS_DIR)/metal_rules.drc -rd input=$(CHECK_GDS) -rd top_cell=$(METAL_RULES_TOP) \
	    -rd report=$(METAL_RULES_REPORT) -rd threads=$(CHECK_THREADS) && python3 $(CHECKS_DIR)/metal_rules.py $(METAL_RULES_REPORT))

METAL_RULES_TOP ?= rru

# Clock trees and the lane table, one corner a session
check-clock-tree: | check-tools
	@[ -n "$(CLOCK_DATABASE)" ] || { echo "clock-tree: no database after clock tree synthesis"; exit 1; }
	@for corner in slow fast; do \
	  echo "clock-tree: $$corner corner of $(CLOCK_DATABASE)"; \
	  CHECK_DATABASE=$(CLOCK_DATABASE) CHECK_CORNER=$$corner CHECK_SDC=$(CHECK_SDC) CHECK_SPEF=$(CHECK_SPEF) \
	    CHECK_FIGURES=$(CHECKS_LOGS)/clock_tree_$$corner.txt \
	    $(OPENROAD) $(CHECKS_DIR)/clock_tree.tcl > $(CHECKS_LOGS)/clock_tree_$$corner.log 2>&1 || \
	    { grep -v STA-1212 $(CHECKS_LOGS)/clock_tree_$$corner.log | tail -20; echo "clock-tree: stopped with an error"; exit 1; }; \
	done
	$(call run_check,clock-tree,$(CHECKS_LOGS)/clock_tree.log,\
	  tclsh $(CHECKS_DIR)/lane_table.tcl $(CHECKS_LOGS)/clock_tree_slow.txt $(CHECKS_LOGS)/clock_tree_fast.txt \
	  $(LANE_TABLE) $(CLOCK_INSERTION_LIMIT_PS) $(CLOCK_SKEW_LIMIT_PS) $(CLOCK_STAGE) $(BUILD_COMMIT))

# Lane table alone, from figures already written
lane-table: | check-tools
	$(call run_check,clock-tree,$(CHECKS_LOGS)/clock_tree.log,\
	  tclsh $(CHECKS_DIR)/lane_table.tcl $(CHECK_FIGURES_SLOW) $(CHECK_FIGURES_FAST) \
	  $(LANE_TABLE) $(CLOCK_INSERTION_LIMIT_PS) $(CLOCK_SKEW_LIMIT_PS) $(CLOCK_STAGE) $(BUILD_COMMIT))

# Bad inputs
# Each check must stop with its own FAIL line on its bad input.
# $(1) name, $(2) make arguments
define expect_failure
	@mkdir -p $(CHECKS_BUILD)/cases
	@if $(MAKE) --no-print-directory -f $(CHECKS_MK) $(2) CHECKS_LOGS=$(CHECKS_BUILD)/cases \
	    > $(CHECKS_BUILD)/cases/$(1).log 2>&1; then \
	  echo "$(1): passed on its bad input"; exit 1; \
	fi
	@grep -m 3 "$(1): FAIL" $(CHECKS_BUILD)/cases/$(1).log || \
	  { tail -20 $(CHECKS_BUILD)/cases/$(1).log; echo "$(1): stopped on its bad input without a FAIL line"; exit 1; }
	@echo "$(1): fails on its bad input as it must"
endef

checks-cases: check-scan-shift-case check-reset-x-case check-slvt-share-case check-gray-bound-case \
  check-metal-rules-case

check-scan-shift-case: $(CHECK_NETLIST) $(CHECK_CHAINS)
	@mkdir -p $(CHECKS_BUILD)/cases
	$(CHECKS_CASES)/scan_shift_broken_chain.sh $(CHECK_NETLIST) $(CHECKS_BUILD)/cases/broken_chain.v
	$(call expect_failure,scan-shift,check-scan-shift CHECK_DATABASE=$(CHECK_DATABASE) \
	  CHECK_NETLIST=$(CHECKS_BUILD)/cases/broken_chain.v CHECK_CHAINS=$(CHECK_CHAINS))

check-reset-x-case: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS_BUILD)/cases
	$(CHECKS_CASES)/reset_x_cut_reset.sh $(CHECK_NETLIST) $(CHECKS_BUILD)/cases/cut_reset.v
	$(call expect_failure,reset-x,check-reset-x CHECK_DATABASE=$(CHECK_DATABASE) \
	  CHECK_NETLIST=$(CHECKS_BUILD)/cases/cut_reset.v)

check-slvt-share-case:
	$(call expect_failure,slvt-share,-f $(CHECKS_CASES)/slvt_share_limit.mk check-slvt-share \
	  CHECK_DATABASE=$(CHECK_DATABASE))

check-gray-bound-case:
	$(call expect_failure,gray-bound,-f $(CHECKS_CASES)/gray_bound_limit.mk check-gray-bound \
	  CHECK_DATABASE=$(CHECK_DATABASE))

check-clock-tree-case: check-clock-tree-limit-case check-clock-tree-placed-case check-lane-table-case \
  check-lane-table-macro-case

check-clock-tree-limit-case:
	$(call expect_failure,clock-tree,-f $(CHECKS_CASES)/clock_tree_limit.mk check-clock-tree \
	  CLOCK_DATABASE=$(CLOCK_DATABASE) LANE_TABLE=$(CHECKS_BUILD)/cases/lane_table.rst)

check-clock-tree-placed-case:
	$(call expect_failure,clock-tree,-f $(CHECKS_CASES)/clock_tree_placed.mk check-clock-tree \
	  LANE_TABLE=$(CHECKS_BUILD)/cases/lane_table.rst)

check-lane-table-case:
	$(call expect_failure,clock-tree,lane-table CHECK_FIGURES_SLOW=$(CHECKS_CASES)/clock_tree_no_lane3_slow.txt \
	  CHECK_FIGURES_FAST=$(CHECKS_CASES)/clock_tree_no_lane3_fast.txt LANE_TABLE=$(CHECKS_BUILD)/cases/lane_table.rst)

# Release 1.1's figures, typed in from its lane table, with the macro clock
# pins 216.2 to 328.7 ps at SS against registers at 257.9 to 308.1 ps
check-lane-table-macro-case:
	$(call expect_failure,clock-tree,lane-table CHECK_FIGURES_SLOW=$(CHECKS_CASES)/clock_tree_release_1_1_slow.txt \
	  CHECK_FIGURES_FAST=$(CHECKS_CASES)/clock_tree_release_1_1_fast.txt LANE_TABLE=$(CHECKS_BUILD)/cases/lane_table.rst \
	  CLOCK_STAGE=eco-counters BUILD_COMMIT=ac7fa98)

# One break of each rule, beside shapes that keep them. Every rule must be
# reported, with one marker a spacing break and one at each end of a wire.
METAL_RULES_CASE = $(CHECKS_BUILD)/cases/metal_rules_case.gds

check-metal-rules-case: | check-tools
	@mkdir -p $(CHECKS_BUILD)/cases
	$(or $(PYTHON_EXE),python3) $(CHECKS_CASES)/metal_rules_layout.py $(METAL_RULES_CASE)
	$(call expect_failure,metal-rules,check-metal-rules CHECK_GDS=$(METAL_RULES_CASE) METAL_RULES_TOP=metal_rules_case)
	@for layer in 1 2 3; do for rule in 1 2 3 4 5; do \
	  grep -q "^metal-rules: M$$layer.S.$$rule\( (not judged)\)\? 1 at" $(CHECKS_BUILD)/cases/metal_rules.log || \
	    { echo "metal-rules: M$$layer.S.$$rule not reported once on its bad input"; exit 1; }; \
	done; done
	@for layer in 4 5 6 7; do \
	  grep -q "^metal-rules: M$$layer.W.3 2 at" $(CHECKS_BUILD)/cases/metal_rules.log || \
	    { echo "metal-rules: M$$layer.W.3 not reported at both ends on its bad input"; exit 1; }; \
	done
	@echo "metal-rules: every rule reported on its bad input"
