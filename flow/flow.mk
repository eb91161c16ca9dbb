# Implementation flow, in OpenROAD-flow-scripts

FLOW_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_PROJECT  := $(abspath $(FLOW_DIR)/..)
FLOW_WORK     ?= $(FLOW_PROJECT)/build/flow
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/rru/base
FLOW_FINAL    := $(FLOW_WORK)/results/asap7/rru/eco
FLOW_REPORTS  := $(FLOW_WORK)/reports/asap7/rru/base
FLOW_LOGS     := $(FLOW_WORK)/logs/asap7/rru/base
FLOW_HASHES   := $(FLOW_WORK)/hashes

# The platform sets DONT_USE_CELLS outright, so the list goes on the command
# line. DFFHQx4 has no scan twin, and synthesis maps to LVT only, so that
# SLVT enters by repair alone.
FLOW_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME)

# Stage inputs
# A stage runs again when the content of its inputs changes, whatever their
# dates. Each stage's hash also covers the stage before it.
FLOW_RTL   = $(addprefix $(FLOW_PROJECT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(FLOW_PROJECT)/design.json'))['files']))"))
SYNTH_INPUTS     = $(FLOW_RTL) $(FLOW_PROJECT)/constraints/func.sdc $(FLOW_PROJECT)/design.json
FLOORPLAN_INPUTS = $(addprefix $(FLOW_DIR)/,floorplan.tcl pins.tcl scan_swap.tcl macros.tcl regions.tcl tapcell.tcl pdn.tcl pdn_check.tcl)
PLACE_INPUTS     = $(addprefix $(FLOW_DIR)/,scan_stitch.tcl resize_fanout.tcl resize_timing.tcl release_fences.tcl place_report.tcl layout_report.tcl layer_rc.tcl)
CTS_INPUTS       = $(wildcard $(FLOW_DIR)/cts_*.tcl)
ROUTE_INPUTS     = $(addprefix $(FLOW_DIR)/,route_global.tcl route_report.tcl layout_report.tcl)
FINAL_INPUTS     = $(addprefix $(FLOW_DIR)/,final_layer_rc.tcl final_report.tcl layout_report.tcl)
ECO_INPUTS       = $(addprefix $(FLOW_DIR)/,eco_extract.tcl eco.tcl eco_figures.tcl eco_wires.tcl)
SWAP_INPUTS      = $(addprefix $(FLOW_DIR)/,eco_swap.tcl eco_swap_apply.tcl kit_rules.tcl eco_figures.tcl final_layer_rc.tcl final_report.tcl layout_report.tcl)

# Settings of each stage: the lines of config.mk from the stage's heading to
# the next stage's heading, so that a later stage's settings leave the earlier
# databases alone. The recipes below are not hashed; after changing one, run
# make flow-clean.
FLOW_SETTINGS_synth     = 1,/^\# Floorplan$$/
FLOW_SETTINGS_floorplan = /^\# Floorplan$$/,/^\# Placement$$/
FLOW_SETTINGS_place     = /^\# Placement$$/,/^\# Clock tree$$/
FLOW_SETTINGS_cts       = /^\# Clock tree$$/,/^\# Routing$$/
FLOW_SETTINGS_route     = /^\# Routing$$/,/^\# Final$$/
FLOW_SETTINGS_final     = /^\# Final$$/,/^\# ECO$$/
FLOW_SETTINGS_eco       = /^\# ECO$$/,/^\# Threshold swap$$/
FLOW_SETTINGS_swap      = /^\# Threshold swap$$/,$$
flow_settings = sed -n '$(FLOW_SETTINGS_$(1))p' $(FLOW_DIR)/config.mk

# Hash of a stage: the previous stage's hash, the input files' content
# (without their paths, so that another checkout matches), the stage's
# settings, the cells left out of mapping and the tools
flow_hash = { cat $(FLOW_HASHES)/$(1).sha 2>/dev/null; sha256sum $(2) < /dev/null | cut -d' ' -f1; \
  $(call flow_settings,$(3)); echo '$(SYNTH_DONT_USE) / $(FLOW_DONT_USE)'; \
  openroad -version 2>/dev/null | tail -1; yosys -V; } | sha256sum | cut -d' ' -f1

# Run a stage when its hash has changed or its database is missing. Its own
# hash and every later one are dropped first, so a failed run is not taken
# for a finished one.
define flow_stage
	@mkdir -p $(FLOW_HASHES)
	@for input in $(3); do \
	  [ -f $$input ] || { echo "flow: $(1) input $$input is missing"; exit 1; }; \
	done
	@[ -n "$$($(call flow_settings,$(1)))" ] || { echo "flow: config.mk has no settings for $(1)"; exit 1; }
	@hash=$$($(call flow_hash,$(2),$(3),$(1))); \
	if [ -f $(FLOW_RESULTS)/$(4) ] && [ "$$hash" = "$$(cat $(FLOW_HASHES)/$(1).sha 2>/dev/null)" ]; then \
	  echo "flow: $(1) is up to date"; \
	else \
	  rm -f $(foreach stage,$(5),$(FLOW_HASHES)/$(stage).sha); \
	  start=$$(date +%s); \
	  $(6) || exit 1; \
	  echo "$$hash" > $(FLOW_HASHES)/$(1).sha; \
	  echo "$(1) $$(( $$(date +%s) - start ))" >> $(FLOW_WORK)/stage_seconds.txt; \
	  echo "flow: $(1) took $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: synth floorplan place cts route final eco swap flow-clean check-floorplan check-floorplan-cases pin-order picture final-picture \
  eco-wires-case

synth:
	$(call flow_stage,synth,,$(SYNTH_INPUTS),1_synth.odb,synth floorplan place,\
	  $(ORFS) clean_synth && $(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth)

floorplan: synth
	$(call flow_stage,floorplan,synth,$(FLOORPLAN_INPUTS),2_floorplan.odb,floorplan place,\
	  $(ORFS) clean_floorplan && $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-floorplan)

place: floorplan
	$(call flow_stage,place,floorplan,$(PLACE_INPUTS),3_place.odb,place,\
	  $(ORFS) clean_place && $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-place)

cts: place
	$(call flow_stage,cts,place,$(CTS_INPUTS),4_cts.odb,cts route final eco swap,\
	  $(ORFS) clean_cts && $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-cts)

route: cts
	$(call flow_stage,route,cts,$(ROUTE_INPUTS),5_2_route.odb,route final eco swap,\
	  $(ORFS) clean_route && $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-5_1_grt do-5_2_route)

# Fill, the final database and report, and the merged GDS
final: route
	$(call flow_stage,final,route,$(FINAL_INPUTS),6_final.gds,final eco swap,\
	  $(ORFS) clean_finish && $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	    do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds)

# Timing ECO on the routed database: repair and a full detailed reroute in
# the eco variant, then threshold swaps on the rerouted database, saved as
# that variant's fill database with the mends for the kit's rules, and the
# final report and GDS of the variant
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco DONT_USE_CELLS='$(FLOW_DONT_USE)'

eco: final
	$(call flow_stage,eco,final,$(ECO_INPUTS),../eco/6_eco_routed.odb,eco swap,\
	  rm -rf $(FLOW_FINAL) && mkdir -p $(FLOW_FINAL) && \
	  cp $(FLOW_RESULTS)/6_final.odb $(FLOW_FINAL)/6_eco_input.odb && \
	  cp $(FLOW_RESULTS)/6_final.sdc $(FLOW_FINAL)/6_eco_input.sdc && \
	  $(ECO_ORFS) RUN_SCRIPT=$(FLOW_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=7_eco_extract run && \
	  $(ECO_ORFS) RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=7_eco run)

swap: eco
	$(call flow_stage,swap,eco,$(SWAP_INPUTS),../eco/6_final.gds,swap,\
	  rm -f $(FLOW_FINAL)/7_eco_swap.list $(FLOW_FINAL)/6_1_fill.odb $(FLOW_FINAL)/6_final.* && \
	  $(ECO_ORFS) RUN_SCRIPT=$(FLOW_DIR)/eco_swap.tcl RUN_LOG_NAME_STEM=7_eco_swap run && \
	  $(ECO_ORFS) RUN_SCRIPT=$(FLOW_DIR)/eco_swap_apply.tcl RUN_LOG_NAME_STEM=7_eco_swap_apply run && \
	  $(ECO_ORFS) RUN_SCRIPT=$(FLOW_DIR)/kit_rules.tcl RUN_LOG_NAME_STEM=7_kit_rules run && \
	  $(ECO_ORFS) do-6_report do-gds)

flow-clean:
	rm -rf $(FLOW_WORK)

# Pin order of the final database, kept under version control
pin-order: swap
	PIN_ORDER_DATABASE=$(FLOW_FINAL)/6_final.odb PIN_ORDER_STAGE=final PIN_ORDER_FILE=$(FLOW_DIR)/pin_order.txt \
	  openroad -exit -no_init -threads 1 $(FLOW_DIR)/write_pin_order.tcl

# Placed design against the floorplan and scan targets
FLOORPLAN_CHECK = openroad -python -exit $(FLOW_PROJECT)/scripts/check_floorplan.py

check-floorplan: place
	$(FLOORPLAN_CHECK) --odb $(FLOW_RESULTS)/3_place.odb --config $(FLOW_DIR)/config.mk \
	  --pins $(FLOW_DIR)/pin_order.txt --chains $(FLOW_REPORTS)/scan_chains.rpt

# Each bad input must make the check fail
check-floorplan-cases: place
	@for input in $(FLOW_PROJECT)/tests/cases/floorplan_*; do \
	  config=$(FLOW_DIR)/config.mk; pins=$(FLOW_DIR)/pin_order.txt; chains=$(FLOW_REPORTS)/scan_chains.rpt; \
	  case $$input in \
	    *.mk) config=$$input ;; \
	    *.txt) pins=$$input ;; \
	    *.rpt) chains=$$input ;; \
	  esac; \
	  if $(FLOORPLAN_CHECK) --odb $(FLOW_RESULTS)/3_place.odb --config $$config --pins $$pins --chains $$chains \
	      > $(FLOW_WORK)/check_case.log 2>&1; then \
	    echo "check-floorplan-cases: $$input passed the check, which must fail on it"; exit 1; \
	  fi; \
	  grep "check_floorplan: FAIL" $(FLOW_WORK)/check_case.log || \
	    { echo "check-floorplan-cases: $$input stopped the check without a failed item"; exit 1; }; \
	  echo "check-floorplan-cases: $$input fails as it must"; \
	done

# Placement picture
PICTURE ?= $(FLOW_WORK)/place.png

picture: place
	openroad -python -exit $(FLOW_DIR)/picture.py $(FLOW_RESULTS)/3_place.odb $(PICTURE)

FINAL_PICTURE ?= $(FLOW_WORK)/final.png

final-picture: swap
	openroad -python -exit $(FLOW_DIR)/picture.py $(FLOW_FINAL)/6_final.odb $(FINAL_PICTURE)

# Wire ends through detailed_route on a two-buffer block
# The router writes a segment with a plain begin and an extended end without
# its end point. The case shows that, shows that the ECO's single-point check
# finds it, and shows that default_ends keeps the segment.
ECO_WIRES_CASE = $(FLOW_WORK)/eco_wires_case

eco-wires-case:
	@rm -rf $(ECO_WIRES_CASE) && mkdir -p $(ECO_WIRES_CASE)
	ECO_WIRES_CASE_DIR=$(ECO_WIRES_CASE) openroad -exit -no_init -no_splash -threads 4 \
	  $(FLOW_PROJECT)/tests/cases/eco_wires_case.tcl > $(ECO_WIRES_CASE)/case.log 2>&1 || \
	  { tail -20 $(ECO_WIRES_CASE)/case.log; exit 1; }
	@grep "^eco-wires: " $(ECO_WIRES_CASE)/case.log
	@grep -q "^eco-wires: case passed$$" $(ECO_WIRES_CASE)/case.log
