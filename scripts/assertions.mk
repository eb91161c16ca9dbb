# Testbench with the RTL's concurrent assertions on, built with Verilator

SHELL := /bin/bash

ASSERTIONS_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
ASSERTIONS_PROJECT := $(abspath $(dir $(ASSERTIONS_MK))/..)
ASSERTIONS_SOURCE  ?= $(ASSERTIONS_PROJECT)
ASSERTIONS_CONFIG  ?= design.json
ASSERTIONS_BUILD   ?= $(ASSERTIONS_PROJECT)/build/assertions
ASSERTIONS_CASES   ?= $(sort $(wildcard $(ASSERTIONS_PROJECT)/tests/cases/assertions_*.sed))
ASSERTIONS_JOBS    := 4
ASSERTIONS_SECONDS := 60

# Bench from the design file
# A run is named after its plusargs as sign-off names it (test=stalls,seed=2).
# Settings that this build does not apply (defines) leave the list empty, so the build stops.
ASSERTIONS_DESIGN := $(shell cd $(ASSERTIONS_SOURCE) && python3 -c 'import json; \
  d = json.load(open("$(ASSERTIONS_CONFIG)")); b = d["bench"]; \
  assert not d.get("defines") and not b.get("defines"); \
  print("top:" + b["top"], "timescale:" + b["timescale"], "period:" + str(d["clocks"][0]["period_ns"]), \
    *["file:" + f for f in d["files"] + b["files"]], *["inc:" + f for f in d["inc"] + b["inc"]], \
    *["run:" + a.strip().lstrip("+").replace(" +", ",") for a in b["plusargs"]])' 2>/dev/null)
assertions_field    = $(patsubst $(1):%,%,$(filter $(1):%,$(ASSERTIONS_DESIGN)))
ASSERTIONS_TOP       := $(call assertions_field,top)
ASSERTIONS_TIMESCALE := $(call assertions_field,timescale)
ASSERTIONS_PERIOD    := $(call assertions_field,period)
ASSERTIONS_FILES     := $(call assertions_field,file)
ASSERTIONS_INC       := $(call assertions_field,inc)
ASSERTIONS_RUNS      := $(call assertions_field,run)

# The kit's clock gate has no function in its Liberty, so the project's model stands in.
ASSERTIONS_MODELS ?= tb/clock_gate_cells.v

ASSERTIONS_BINARY := $(ASSERTIONS_BUILD)/obj/bench

# Build from the project's root
# Verilator is called every time and rebuilds only when a source or an option has changed.
# $(1) object folder, $(2) design and bench files, $(3) log
define assertions_build
	@[ -n "$(ASSERTIONS_TOP)" ] && [ -n "$(ASSERTIONS_FILES)" ] && [ -n "$(ASSERTIONS_RUNS)" ] || \
	  { echo "assertions: no bench read from $(ASSERTIONS_SOURCE)/$(ASSERTIONS_CONFIG)"; exit 1; }
	@command -v verilator > /dev/null || { echo "assertions: verilator is not installed"; exit 1; }
	@mkdir -p $(1)
	@echo "assertions: building $(ASSERTIONS_TOP) with assertions on, log in $(3)"
	@cd $(ASSERTIONS_SOURCE) && verilator --binary --timing --assert -Wno-fatal -j $(ASSERTIONS_JOBS) \
	  --top-module $(ASSERTIONS_TOP) --timescale $(ASSERTIONS_TIMESCALE) $(addprefix +incdir+,$(ASSERTIONS_INC)) \
	  --Mdir $(1) -o bench $(ASSERTIONS_MODELS) $(2) > $(3) 2>&1 || \
	  { tail -20 $(3); echo "assertions: build failed"; exit 1; }
	@[ -x $(1)/bench ] || { echo "assertions: no binary in $(1)"; exit 1; }
endef

# Runs, at most ASSERTIONS_JOBS at once, each into NAME.log and its exit status into NAME.status
# $(1) binary, $(2) log folder, $(3) runs
define assertions_runs
	@[ -x $(1) ] || { echo "assertions: no binary $(1)"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)
	@cd $(ASSERTIONS_SOURCE) && for run in $(3); do \
	  while [ $$(jobs -rp | wc -l) -ge $(ASSERTIONS_JOBS) ]; do wait -n || true; done; \
	  { status=0; \
	    timeout -k 5 $(ASSERTIONS_SECONDS) $(1) +$${run//,/ +} +period_ns=$(ASSERTIONS_PERIOD) \
	      > $(2)/$$run.log 2>&1 < /dev/null || status=$$?; \
	    echo $$status > $(2)/$$run.status; } & \
	done; \
	wait
endef

# Verdict of one run in the shell variables fired, verdict and passed
# A run passes on exit status 0 with its BENCH PASS line, no BENCH FAIL and no error.
# Verilator stops at the first failed assertion, and its message names the assertion.
define assertions_judge
  log=$(1)/$$run.log; status=$$(cat $(1)/$$run.status 2> /dev/null || echo none); \
  fired=$$(sed -n '/Assertion failed in/{s/.*Assertion failed in \([^:]*\):.*/\1/p;q}' $$log 2> /dev/null || true); \
  passed=0; \
  if [ "$$status" = none ]; then verdict="did not run"; \
  elif [ "$$status" = 124 ]; then verdict="time-out after $(ASSERTIONS_SECONDS) s"; \
  elif [ -n "$$fired" ]; then verdict="$$(grep -m 1 'Assertion failed in' $$log)"; \
  elif grep -q "BENCH FAIL" $$log; then verdict="$$(grep -m 1 'BENCH FAIL' $$log)"; \
  elif grep -q "%Error" $$log; then verdict="$$(grep -m 1 '%Error' $$log)"; \
  elif ! grep -qx "BENCH PASS" $$log; then verdict="no BENCH PASS line, exit status $$status"; \
  elif [ "$$status" != 0 ]; then verdict="exit status $$status"; \
  else verdict=PASS; passed=1; fi
endef

.PHONY: assertions assertions-case assertions-case-one

assertions:
	$(call assertions_build,$(ASSERTIONS_BUILD)/obj,$(ASSERTIONS_FILES),$(ASSERTIONS_BUILD)/build.log)
	$(call assertions_runs,$(ASSERTIONS_BINARY),$(ASSERTIONS_BUILD)/runs,$(ASSERTIONS_RUNS))
	@passed_runs=0; failed_runs=0; \
	for run in $(ASSERTIONS_RUNS); do \
	  $(call assertions_judge,$(ASSERTIONS_BUILD)/runs); \
	  if [ $$passed = 1 ]; then passed_runs=$$((passed_runs + 1)); else failed_runs=$$((failed_runs + 1)); fi; \
	  echo "assertions: $$run $$verdict"; \
	done; \
	echo "assertions: $$passed_runs passed, $$failed_runs failed"; \
	[ $$failed_runs -eq 0 ]

# Bad inputs
# Each case patches one RTL file with sed so that an invariant breaks in simulation. Its
# header names the file, the runs and the assertion that must fire in each of them. A
# fault that no assertion covers expects BENCH FAIL, the testbench's own failure line,
# with no assertion fired.
ASSERTIONS_CASE_BUILD := $(ASSERTIONS_BUILD)/case

assertions-case:
	@[ -n "$(ASSERTIONS_CASES)" ] || { echo "assertions-case: no case in tests/cases"; exit 1; }
	@cases_passed=0; cases_failed=0; \
	for case in $(ASSERTIONS_CASES); do \
	  name=$$(basename $$case .sed); \
	  file=$$(sed -n 's/^# file: //p' $$case); \
	  runs=$$(sed -n 's/^# runs: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  folder=$(ASSERTIONS_CASE_BUILD)/$$name; \
	  if [ -z "$$file" ] || [ -z "$$runs" ] || [ -z "$$expect" ]; then \
	    echo "assertions-case: $$name lacks a file, runs or expect line"; cases_failed=$$((cases_failed + 1)); continue; \
	  fi; \
	  if ! $(MAKE) --no-print-directory -f $(ASSERTIONS_MK) assertions-case-one \
	      CASE_SCRIPT=$$case CASE_FILE=$$file CASE_RUNS="$$runs" CASE_EXPECT="$$expect" CASE_FOLDER=$$folder; then \
	    cases_failed=$$((cases_failed + 1)); continue; \
	  fi; \
	  cases_passed=$$((cases_passed + 1)); \
	done; \
	echo "assertions-case: $$cases_passed passed, $$cases_failed failed"; \
	[ $$cases_failed -eq 0 ]

# One case, from assertions-case
assertions-case-one:
	@mkdir -p $(CASE_FOLDER)/$(dir $(CASE_FILE))
	@[ -n "$(filter $(CASE_FILE),$(ASSERTIONS_FILES))" ] || { echo "assertions-case: $(CASE_FILE) is not in the design"; exit 1; }
	@sed -f $(CASE_SCRIPT) $(ASSERTIONS_SOURCE)/$(CASE_FILE) > $(CASE_FOLDER)/$(CASE_FILE)
	@if cmp -s $(ASSERTIONS_SOURCE)/$(CASE_FILE) $(CASE_FOLDER)/$(CASE_FILE); then \
	  echo "assertions-case: $(notdir $(CASE_SCRIPT)) changes nothing in $(CASE_FILE)"; exit 1; \
	fi
	@diff $(ASSERTIONS_SOURCE)/$(CASE_FILE) $(CASE_FOLDER)/$(CASE_FILE) | sed 's/^/assertions-case: /' || true
	$(call assertions_build,$(CASE_FOLDER)/obj,$(patsubst $(CASE_FILE),$(CASE_FOLDER)/$(CASE_FILE),$(ASSERTIONS_FILES)),$(CASE_FOLDER)/build.log)
	$(call assertions_runs,$(CASE_FOLDER)/obj/bench,$(CASE_FOLDER)/runs,$(CASE_RUNS))
	@failed_runs=0; \
	for run in $(CASE_RUNS); do \
	  $(call assertions_judge,$(CASE_FOLDER)/runs); \
	  if [ "$(CASE_EXPECT)" = "BENCH FAIL" ]; then \
	    if [ -z "$$fired" ] && [[ "$$verdict" == "BENCH FAIL"* ]]; then \
	      echo "assertions-case: $(notdir $(CASE_SCRIPT)), $$run fails the testbench as it must: $$verdict"; \
	    else \
	      echo "assertions-case: $(notdir $(CASE_SCRIPT)), $$run does not fail the testbench alone: $$verdict"; \
	      failed_runs=$$((failed_runs + 1)); \
	    fi; \
	  elif [ "$${fired##*.}" = "$(CASE_EXPECT)" ]; then \
	    echo "assertions-case: $(notdir $(CASE_SCRIPT)), $$run fires $(CASE_EXPECT) as it must: $$verdict"; \
	  else \
	    echo "assertions-case: $(notdir $(CASE_SCRIPT)), $$run does not fire $(CASE_EXPECT): $$verdict"; \
	    failed_runs=$$((failed_runs + 1)); \
	  fi; \
	done; \
	[ $$failed_runs -eq 0 ]
