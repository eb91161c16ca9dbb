# Counter write ECO on the released database

ECO_NAME      := counters
ECO_DIR       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_PROJECT   := $(abspath $(ECO_DIR)/../..)
ECO_BUILD     := $(ECO_PROJECT)/build/eco/$(ECO_NAME)
ECO_SOURCES   := $(ECO_BUILD)/src
ECO_CONFIG    := signoff/rru-$(ECO_NAME).toml
ECO_PATCHES   := $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch
ECO_FLOW      := $(ECO_BUILD)/flow
ECO_SYNTH     := $(ECO_FLOW)/results/asap7/rru/base
ECO_RESULTS   := $(ECO_FLOW)/results/asap7/rru/$(ECO_NAME)
ECO_REPORTS   := $(ECO_FLOW)/reports/asap7/rru/$(ECO_NAME)
ECO_CONE      := $(ECO_BUILD)/cone
ECO_RTL        = $(addprefix $(ECO_PROJECT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DIR)/design.json'))['files']))"))

.PHONY: eco-sources eco-bench eco-mutants eco-assertions eco-assertions-case eco-synth eco-cone eco-edit eco-route eco-timing eco-swap eco-final eco-signoff eco-checks \
        eco-frozen-list eco-frozen-check eco-paths eco-wires eco-picture eco-figures eco-handoff release

# Patched copies of the RTL and the testbench
# The copy is made afresh each time, so that a changed patch or source never
# meets an older copy. Stages below compare content, not dates.
eco-sources:
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	@cp -r $(ECO_PROJECT)/rtl $(ECO_PROJECT)/tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || \
	    { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco: sources patched in $(ECO_SOURCES)"

eco-bench: eco-sources
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/$(ECO_NAME)-bench

eco-mutants: eco-sources
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(ECO_NAME)-mutants

# Testbench with the RTL's assertions on, on the patched copies
# The ECO's cases edit the patched copy, so each names its file under
# build/eco/counters/src.
ECO_ASSERTIONS = $(MAKE) --no-print-directory -f $(ECO_PROJECT)/scripts/assertions.mk \
  ASSERTIONS_CONFIG=eco/$(ECO_NAME)/design.json ASSERTIONS_BUILD=$(ECO_BUILD)/assertions \
  ASSERTIONS_MODELS=$(ECO_SOURCES)/tb/clock_gate_cells.v \
  ASSERTIONS_CASES="$(sort $(wildcard $(ECO_PROJECT)/tests/cases/$(ECO_NAME)_*.sed))"

eco-assertions: eco-sources
	$(ECO_ASSERTIONS) assertions

eco-assertions-case: eco-sources
	$(ECO_ASSERTIONS) assertions-case

# Stage hashes: the previous stage's hash, the inputs' content and the tools
# $(1) previous stage, $(2) inputs, $(3) more hashed text, $(4) hash folder
eco_hash = { cat $(4)/$(1).sha 2>/dev/null; sha256sum $(2) < /dev/null | cut -d' ' -f1; $(3) \
  openroad -version 2>/dev/null | tail -1; yosys -V; } | sha256sum | cut -d' ' -f1

# $(1) stage, $(2) previous stage, $(3) inputs, $(4) output, $(5) command, $(6) more hashed text,
# $(7) the ECO's build folder, this ECO's by default
define eco_stage
	@mkdir -p $(or $(7),$(ECO_BUILD))/hashes
	@for input in $(3); do \
	  [ -f $$input ] || { echo "eco: $(1) input $$input is missing"; exit 1; }; \
	done
	@hash=$$($(call eco_hash,$(2),$(3),$(6),$(or $(7),$(ECO_BUILD))/hashes)); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(or $(7),$(ECO_BUILD))/hashes/$(1).sha 2>/dev/null)" ]; then \
	  echo "eco: $(1) is up to date"; \
	else \
	  rm -f $(or $(7),$(ECO_BUILD))/hashes/$(1).sha; \
	  start=$$(date +%s); \
	  $(5) || exit 1; \
	  echo "$$hash" > $(or $(7),$(ECO_BUILD))/hashes/$(1).sha; \
	  echo "eco: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(or $(7),$(ECO_BUILD))/stage_seconds.txt; \
	fi
endef

ECO_PATCH_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(ECO_FLOW) FLOW_HOME=$(FLOW_HOME)
ECO_VARIANT = $(ECO_PATCH_ORFS) FLOW_VARIANT=$(ECO_NAME) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Synthesis of the patched RTL, with the released design's settings
eco-synth: eco-sources
	$(call eco_stage,synth,,$(ECO_RTL) $(ECO_PROJECT)/constraints/func.sdc $(ECO_DIR)/design.json,\
	  $(ECO_SYNTH)/1_2_yosys.v,\
	  $(ECO_PATCH_ORFS) clean_synth && $(ECO_PATCH_ORFS) VERILOG_FILES='$(ECO_RTL)' DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth,\
	  $(call flow_settings,synth); echo '$(SYNTH_DONT_USE)';)

# Cones of the changed registers, from both synthesised netlists
ECO_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
eco_json = yosys -q -l $(ECO_CONE)/$(2).log -p "read_liberty -lib $(ECO_LIBERTY); read_verilog $(1); write_json $(ECO_CONE)/$(2).json"

eco-cone: eco-synth synth
	$(call eco_stage,cone,synth,$(FLOW_RESULTS)/1_2_yosys.v $(ECO_SYNTH)/1_2_yosys.v $(ECO_DIR)/cone.py \
	  $(ECO_DIR)/registers.txt,$(ECO_CONE)/edit_list.tcl,\
	  rm -rf $(ECO_CONE) && mkdir -p $(ECO_CONE) && \
	  $(call eco_json,$(FLOW_RESULTS)/1_2_yosys.v,base) && $(call eco_json,$(ECO_SYNTH)/1_2_yosys.v,patched) && \
	  python3 $(ECO_DIR)/cone.py --base $(ECO_CONE)/base.json --patched $(ECO_CONE)/patched.json \
	    --registers $(ECO_DIR)/registers.txt --prefix eco_$(ECO_NAME)_ \
	    --edit $(ECO_CONE)/edit_list.tcl --summary $(ECO_CONE)/summary.txt && \
	  rm $(ECO_CONE)/base.json $(ECO_CONE)/patched.json)

# The cones in the released database
# The base is the database that make swap builds in this checkout. New cells
# are spread over bins of ECO_BIN_SIZE um so that no bin that takes one goes
# above ECO_DENSITY of its row area.
ECO_BIN_SIZE := 5.4
ECO_DENSITY  := 0.60

eco-edit: eco-cone swap
	$(call eco_stage,edit,cone,$(FLOW_FINAL)/6_final.odb $(FLOW_FINAL)/6_final.sdc $(ECO_DIR)/edit.tcl \
	  $(ECO_CONE)/edit_list.tcl,$(ECO_RESULTS)/6_eco_input.odb,\
	  rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
	  cp $(FLOW_FINAL)/6_final.odb $(ECO_RESULTS)/6_counters_base.odb && \
	  cp $(FLOW_FINAL)/6_final.sdc $(ECO_RESULTS)/6_counters_base.sdc && \
	  $(ECO_VARIANT) ECO_EDIT_LIST=$(ECO_CONE)/edit_list.tcl ECO_PREFIX=eco_$(ECO_NAME)_ \
	    ECO_BIN_SIZE=$(ECO_BIN_SIZE) ECO_DENSITY=$(ECO_DENSITY) \
	    RUN_SCRIPT=$(ECO_DIR)/edit.tcl RUN_LOG_NAME_STEM=7_counters_edit run,\
	  echo bins $(ECO_BIN_SIZE) $(ECO_DENSITY);)

# M3 keep-out at the supply via pads during each route of an ECO
# $(1) flow variant command, $(2) add or remove, $(3) database
ECO_ROUTE_INPUTS = $(ECO_INPUTS) $(FLOW_DIR)/pad_keepout.tcl
eco_keepout = $(1) RRU_KEEPOUT=$(2) RRU_KEEPOUT_DATABASE=$(3) RUN_SCRIPT=$(FLOW_DIR)/pad_keepout.tcl \
  RUN_LOG_NAME_STEM=7_eco_keepout_$(2) run

# Repair and the incremental route of the timing ECO
# Its margins are set to zero here, so that repair acts only where the patch
# breaks a limit and leaves the released design's margins as they are. With
# the release's slew margin, repair resized an output buffer that the
# threshold swaps had left inside the margin (rsp_line[280]), and the
# legaliser moved it.
eco-route: eco-edit
	$(call eco_stage,route,edit,$(ECO_ROUTE_INPUTS),$(ECO_RESULTS)/6_eco_routed.odb,\
	  $(ECO_VARIANT) RUN_SCRIPT=$(FLOW_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=7_eco_extract run && \
	  $(call eco_keepout,$(ECO_VARIANT),add,6_eco_input) && \
	  $(ECO_VARIANT) RRU_ECO_SETUP_MARGIN=0 RRU_ECO_HOLD_MARGIN=0 SLEW_MARGIN=0 CAP_MARGIN=0 \
	    RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=7_eco run && \
	  $(call eco_keepout,$(ECO_VARIANT),remove,6_eco_routed),\
	  echo margins 0 0 0 0;)

# Second round of the timing ECO, on the routed ECO
# The first round times the new nets without wire, so it cannot see their
# setup misses. This round extracts every net and repairs what the routed
# cones miss. Its setup margin of 10 ps covers the change of extracted delay
# on the nets that it routes again.
ECO_TIMING_RESULTS = $(ECO_FLOW)/results/asap7/rru/$(ECO_NAME)_timing
ECO_TIMING_VARIANT = $(ECO_PATCH_ORFS) FLOW_VARIANT=$(ECO_NAME)_timing DONT_USE_CELLS='$(FLOW_DONT_USE)'

eco-timing: eco-route
	$(call eco_stage,timing,route,$(ECO_ROUTE_INPUTS) $(ECO_DIR)/guides.tcl,$(ECO_TIMING_RESULTS)/6_eco_routed.odb,\
	  rm -rf $(ECO_TIMING_RESULTS) && mkdir -p $(ECO_TIMING_RESULTS) && \
	  cp $(ECO_RESULTS)/6_eco_routed.odb $(ECO_TIMING_RESULTS)/6_eco_input.odb && \
	  cp $(ECO_RESULTS)/6_eco_routed.sdc $(ECO_TIMING_RESULTS)/6_eco_input.sdc && \
	  $(ECO_TIMING_VARIANT) RUN_SCRIPT=$(ECO_DIR)/guides.tcl RUN_LOG_NAME_STEM=7_eco_guides run && \
	  $(ECO_TIMING_VARIANT) RUN_SCRIPT=$(FLOW_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=7_eco_extract run && \
	  $(call eco_keepout,$(ECO_TIMING_VARIANT),add,6_eco_input) && \
	  $(ECO_TIMING_VARIANT) RRU_ECO_SETUP_MARGIN=10 RRU_ECO_HOLD_MARGIN=0 SLEW_MARGIN=0 CAP_MARGIN=0 \
	    RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=7_eco run && \
	  $(call eco_keepout,$(ECO_TIMING_VARIANT),remove,6_eco_routed),\
	  echo margins 10 0 0 0;)

# Threshold swaps on the routed ECO, as in the release's swap stage
# A swap keeps every pin and wire, so it mends the last setup misses of the
# second round without another route. The swaps are timed on the second
# round's extracted parasitics, at the release's swap margins.
eco-swap: eco-timing
	$(call eco_stage,swap,timing,$(SWAP_INPUTS),$(ECO_TIMING_RESULTS)/6_1_fill.odb,\
	  rm -f $(ECO_TIMING_RESULTS)/7_eco_swap.list $(ECO_TIMING_RESULTS)/6_1_fill.* $(ECO_TIMING_RESULTS)/6_final.sdc && \
	  $(ECO_TIMING_VARIANT) RUN_SCRIPT=$(FLOW_DIR)/eco_swap.tcl RUN_LOG_NAME_STEM=7_eco_swap run && \
	  $(ECO_TIMING_VARIANT) RUN_SCRIPT=$(FLOW_DIR)/eco_swap_apply.tcl RUN_LOG_NAME_STEM=7_eco_swap_apply run)

# Final report and merged GDS of the ECO variant
eco-final: eco-swap
	$(call eco_stage,final,swap,$(FINAL_INPUTS),$(ECO_RESULTS)/6_final.gds,\
	  rm -f $(ECO_RESULTS)/6_1_fill.* $(ECO_RESULTS)/6_final.* && \
	  cp $(ECO_TIMING_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.odb && \
	  cp $(ECO_TIMING_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	  cp $(ECO_TIMING_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
	  $(ECO_VARIANT) do-6_report do-gds)

# Sign-off of the ECO database and the project's checks on it
# The checks run even when sign-off fails, so that one run shows every miss.
ECO_DATABASE = $(ECO_RESULTS)/6_final.odb
ECO_MISSES   = $(BUILD)/signoff/rru-$(ECO_NAME)-misses.txt
ECO_INPUTS_PATHS = $(FLOW_INPUTS_PATHS) eco
ECO_COMMIT   ?= $(or $(shell cd $(ECO_PROJECT) && commit=$$(git log -1 --format=%h -- $(ECO_INPUTS_PATHS) 2>/dev/null) && \
  [ -n "$$commit" ] && { git diff --quiet HEAD -- $(ECO_INPUTS_PATHS) && echo $$commit || echo $$commit+; }),unknown)

# The [frozen] table names the cells that the edit removed
ECO_FROZEN = signoff/rru-$(ECO_NAME).frozen.toml
eco_frozen = python3 $(ECO_DIR)/frozen.py --removed $(ECO_REPORTS)/7_counters_removed.txt \
  --edit-list $(ECO_CONE)/edit_list.tcl --out $(1)

eco-frozen-list: eco-edit
	$(call eco_frozen,$(ECO_FROZEN))

eco-frozen-check: eco-edit
	@$(call eco_frozen,$(ECO_BUILD)/frozen.toml)
	@cmp -s $(ECO_BUILD)/frozen.toml $(ECO_FROZEN) || \
	  { diff $(ECO_FROZEN) $(ECO_BUILD)/frozen.toml | head; \
	    echo "eco: $(ECO_FROZEN) differs from the last edit; make eco-frozen-list writes it"; exit 1; }

eco-signoff: eco-frozen-check eco-final eco-sources
	@mkdir -p $(dir $(ECO_MISSES)) && rm -f $(ECO_MISSES)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/rru-$(ECO_NAME) || \
	  echo "signoff run of the ECO did not pass" >> $(ECO_MISSES)
	$(MAKE) --no-print-directory eco-checks || echo "project checks on the ECO database did not pass" >> $(ECO_MISSES)
	@if [ -s $(ECO_MISSES) ]; then cat $(ECO_MISSES); exit 1; fi

eco-checks:
	$(MAKE) --no-print-directory -k CHECK_DATABASE=$(ECO_DATABASE) CLOCK_DATABASE=$(ECO_DATABASE) \
	  CHECK_SPEF=$(ECO_RESULTS)/6_final.spef CHECKS_LOGS=$(ECO_BUILD)/checks \
	  CLOCK_STAGE=eco-$(ECO_NAME) BUILD_COMMIT=$(ECO_COMMIT) \
	  checks check-clock-tree checks-cases check-clock-tree-case

# Release 1.2: the base, the counter write ECO and the macro clock ECO built,
# the last signed off with the project's checks, and its hand-off views
release: clocks-signoff clocks-wires clocks-handoff

# Changed paths on the final database, one corner a session
eco-paths: eco-final eco-cone
	@mkdir -p $(ECO_BUILD)/paths
	for corner in slow fast; do \
	  CHECK_PROJECT=$(ECO_PROJECT) CHECK_DATABASE=$(ECO_DATABASE) CHECK_CORNER=$$corner \
	    CHECK_SDC=$(ECO_PROJECT)/constraints/func.sdc CHECK_SPEF=$(ECO_RESULTS)/6_final.spef \
	    ECO_EDIT_LIST=$(ECO_CONE)/edit_list.tcl CHECK_REPORT=$(ECO_BUILD)/paths/$$corner \
	    $(OPENROAD) $(ECO_DIR)/paths.tcl > $(ECO_BUILD)/paths/$$corner.log 2>&1 || \
	    { tail -20 $(ECO_BUILD)/paths/$$corner.log; exit 1; }; \
	  grep "^paths: " $(ECO_BUILD)/paths/$$corner.log; \
	  [ $$(grep -c "^paths: " $(ECO_BUILD)/paths/$$corner.log) -eq 2 ] || { echo "eco: no setup and hold line at $$corner"; exit 1; }; \
	done

# Hand-off views of the ECO database, read back against its sign-off
eco-handoff: eco-final
	$(MAKE) --no-print-directory handoff FLOW_FINAL=$(ECO_RESULTS) \
	  HANDOFF_SIGNOFF=$(BUILD)/signoff/rru-$(ECO_NAME)/report.json

# Wires of the released database that the ECO kept
eco-wires: eco-final
	@mkdir -p $(ECO_BUILD)
	openroad -python -exit $(ECO_PROJECT)/scripts/wire_compare.py $(FLOW_FINAL)/6_final.odb $(ECO_DATABASE) \
	  | tee $(ECO_BUILD)/wires.txt

# Layout picture with the ECO's cells in red
ECO_PICTURE ?= $(ECO_BUILD)/counters.png

eco-picture: eco-final
	openroad -python -exit $(ECO_DIR)/picture.py $(FLOW_FINAL)/6_final.odb $(ECO_DATABASE) $(ECO_PICTURE)

# Figures of the integration notes from the ECO's sign-off, checks and views
eco-figures:
	@added=$$(sed -n 's/^new_registers //p' $(ECO_CONE)/summary.txt); \
	[ -n "$$added" ] || { echo "eco: $(ECO_CONE)/summary.txt gives no new registers"; exit 1; }; \
	$(INTEGRATION_FIGURES) $(BUILD) --signoff rru-$(ECO_NAME) --checks eco/$(ECO_NAME)/checks \
	  --database $(ECO_NAME)_6_final --added-flops $$added
