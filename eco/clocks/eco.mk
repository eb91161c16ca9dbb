# Macro clock ECO on release 1.1's database

CLOCKS_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CLOCKS_PROJECT  := $(abspath $(CLOCKS_DIR)/../..)
CLOCKS_BUILD    := $(CLOCKS_PROJECT)/build/eco/clocks
CLOCKS_FLOW     := $(CLOCKS_BUILD)/flow
CLOCKS_RESULTS  := $(CLOCKS_FLOW)/results/asap7/rru/clocks
CLOCKS_REPORTS  := $(CLOCKS_FLOW)/reports/asap7/rru/clocks
CLOCKS_CONFIG   := signoff/rru-clocks.toml
CLOCKS_DATABASE  = $(CLOCKS_RESULTS)/6_final.odb
CLOCKS_VARIANT   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(CLOCKS_FLOW) FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=clocks DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: clocks-edit clocks-route clocks-timing clocks-swap clocks-final clocks-signoff clocks-checks clocks-handoff \
  clocks-wires clocks-picture clocks-figures

# Window and moves
# The window leaves 10 ps of the 80 ps skew limit to the route of the
# changed nets, and the guard keeps 2 ps inside it for the error of the
# prediction. A tap may take up to six macro gates, because the prediction
# times the subtree below it with the added load, and the edit stops when
# the predicted skew over every sink leaves the window.
CLOCKS_SETTINGS = ECO_PREFIX=eco_clocks_ CLOCK_ECO_WINDOW_PS=70 CLOCK_ECO_GUARD_PS=2 CLOCK_ECO_REACH_UM=60 \
  CLOCK_ECO_DELAY_CELL=BUFx2_ASAP7_75t_L CLOCK_ECO_GATES_PER_TAP=6 CLOCK_ECO_ROUNDS=4 CLOCK_ECO_TRIES=4

# The macro clock pins moved into the window, on release 1.1's final
# database and its extracted parasitics
clocks-edit: eco-final
	$(call eco_stage,edit,,$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.spef \
	  $(CLOCKS_DIR)/edit.tcl,$(CLOCKS_RESULTS)/6_eco_input.odb,\
	  rm -rf $(CLOCKS_RESULTS) && mkdir -p $(CLOCKS_RESULTS) && \
	  cp $(ECO_RESULTS)/6_final.odb $(CLOCKS_RESULTS)/6_clocks_base.odb && \
	  cp $(ECO_RESULTS)/6_final.sdc $(CLOCKS_RESULTS)/6_clocks_base.sdc && \
	  cp $(ECO_RESULTS)/6_final.spef $(CLOCKS_RESULTS)/6_clocks_base.spef && \
	  $(CLOCKS_VARIANT) $(CLOCKS_SETTINGS) RUN_SCRIPT=$(CLOCKS_DIR)/edit.tcl RUN_LOG_NAME_STEM=7_clocks_edit run,\
	  echo '$(CLOCKS_SETTINGS)';,$(CLOCKS_BUILD))

# Repair and the incremental route
# Repair sees the changed clock nets and its own buffers unrouted, and on
# the base database it left only +1.1 ps of setup at SS and +0.2 ps of hold
# at FF, so it repairs to 5 ps and 3 ps to leave room for their route. Slew
# and capacitance margins stay at zero, as in the counter write ECO, so that
# no released output buffer is resized.
clocks-route: clocks-edit
	$(call eco_stage,route,edit,$(ECO_ROUTE_INPUTS),$(CLOCKS_RESULTS)/6_eco_routed.odb,\
	  $(CLOCKS_VARIANT) RUN_SCRIPT=$(FLOW_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=7_eco_extract run && \
	  $(call eco_keepout,$(CLOCKS_VARIANT),add,6_eco_input) && \
	  $(CLOCKS_VARIANT) RRU_ECO_SETUP_MARGIN=5 RRU_ECO_HOLD_MARGIN=3 SLEW_MARGIN=0 CAP_MARGIN=0 \
	    RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=7_eco run && \
	  $(call eco_keepout,$(CLOCKS_VARIANT),remove,6_eco_routed),\
	  echo margins 5 3 0 0;,$(CLOCKS_BUILD))

# Second timing round on the routed ECO with every net extracted
# The first round's hold repair stopped with RSZ-0064 at -2.2 ps at FF, and
# after the route hold at FF read -4.5 ps, so the timing ECO runs again on
# the routed database, as the counter write ECO's second round does, with
# its fresh global routes and held counter outputs.
CLOCKS_TIMING_RESULTS = $(CLOCKS_FLOW)/results/asap7/rru/clocks_timing
CLOCKS_TIMING_VARIANT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(CLOCKS_FLOW) FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=clocks_timing DONT_USE_CELLS='$(FLOW_DONT_USE)'

clocks-timing: clocks-route
	$(call eco_stage,timing,route,$(ECO_ROUTE_INPUTS) $(ECO_DIR)/guides.tcl,$(CLOCKS_TIMING_RESULTS)/6_eco_routed.odb,\
	  rm -rf $(CLOCKS_TIMING_RESULTS) && mkdir -p $(CLOCKS_TIMING_RESULTS) && \
	  cp $(CLOCKS_RESULTS)/6_eco_routed.odb $(CLOCKS_TIMING_RESULTS)/6_eco_input.odb && \
	  cp $(CLOCKS_RESULTS)/6_eco_routed.sdc $(CLOCKS_TIMING_RESULTS)/6_eco_input.sdc && \
	  $(CLOCKS_TIMING_VARIANT) RUN_SCRIPT=$(ECO_DIR)/guides.tcl RUN_LOG_NAME_STEM=7_eco_guides run && \
	  $(CLOCKS_TIMING_VARIANT) RUN_SCRIPT=$(FLOW_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=7_eco_extract run && \
	  $(call eco_keepout,$(CLOCKS_TIMING_VARIANT),add,6_eco_input) && \
	  $(CLOCKS_TIMING_VARIANT) RRU_ECO_SETUP_MARGIN=5 RRU_ECO_HOLD_MARGIN=3 SLEW_MARGIN=0 CAP_MARGIN=0 \
	    RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=7_eco run && \
	  $(call eco_keepout,$(CLOCKS_TIMING_VARIANT),remove,6_eco_routed),\
	  echo margins 5 3 0 0;,$(CLOCKS_BUILD))

# Threshold swaps on the routed ECO, as in the release's swap stage
clocks-swap: clocks-timing
	$(call eco_stage,swap,timing,$(SWAP_INPUTS),$(CLOCKS_TIMING_RESULTS)/6_1_fill.odb,\
	  rm -f $(CLOCKS_TIMING_RESULTS)/7_eco_swap.list $(CLOCKS_TIMING_RESULTS)/6_1_fill.* $(CLOCKS_TIMING_RESULTS)/6_final.sdc && \
	  $(CLOCKS_TIMING_VARIANT) RUN_SCRIPT=$(FLOW_DIR)/eco_swap.tcl RUN_LOG_NAME_STEM=7_eco_swap run && \
	  $(CLOCKS_TIMING_VARIANT) RUN_SCRIPT=$(FLOW_DIR)/eco_swap_apply.tcl RUN_LOG_NAME_STEM=7_eco_swap_apply run,,$(CLOCKS_BUILD))

# Final report and merged GDS
clocks-final: clocks-swap
	$(call eco_stage,final,swap,$(FINAL_INPUTS),$(CLOCKS_RESULTS)/6_final.gds,\
	  rm -f $(CLOCKS_RESULTS)/6_1_fill.* $(CLOCKS_RESULTS)/6_final.* && \
	  cp $(CLOCKS_TIMING_RESULTS)/6_1_fill.odb $(CLOCKS_RESULTS)/6_1_fill.odb && \
	  cp $(CLOCKS_TIMING_RESULTS)/6_1_fill.sdc $(CLOCKS_RESULTS)/6_1_fill.sdc && \
	  cp $(CLOCKS_TIMING_RESULTS)/6_1_fill.sdc $(CLOCKS_RESULTS)/6_final.sdc && \
	  $(CLOCKS_VARIANT) do-6_report do-gds,,$(CLOCKS_BUILD))

# Sign-off with the release bars and the project's checks, which run even
# when sign-off fails
CLOCKS_MISSES = $(BUILD)/signoff/rru-clocks-misses.txt

clocks-signoff: clocks-final eco-sources
	@mkdir -p $(dir $(CLOCKS_MISSES)) && rm -f $(CLOCKS_MISSES)
	signoff run $(CLOCKS_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/rru-clocks || \
	  echo "signoff run of the macro clock ECO did not pass" >> $(CLOCKS_MISSES)
	$(MAKE) --no-print-directory clocks-checks || echo "project checks on the macro clock ECO did not pass" >> $(CLOCKS_MISSES)
	@if [ -s $(CLOCKS_MISSES) ]; then cat $(CLOCKS_MISSES); exit 1; fi

clocks-checks:
	$(MAKE) --no-print-directory -k CHECK_DATABASE=$(CLOCKS_DATABASE) CLOCK_DATABASE=$(CLOCKS_DATABASE) \
	  CHECK_SPEF=$(CLOCKS_RESULTS)/6_final.spef CHECKS_LOGS=$(CLOCKS_BUILD)/checks \
	  CLOCK_STAGE=eco-clocks BUILD_COMMIT=$(ECO_COMMIT) \
	  checks check-clock-tree checks-cases check-clock-tree-case

clocks-handoff: clocks-final
	$(MAKE) --no-print-directory handoff FLOW_FINAL=$(CLOCKS_RESULTS) \
	  HANDOFF_SIGNOFF=$(BUILD)/signoff/rru-clocks/report.json

# Wires of release 1.1's database that the ECO kept
clocks-wires: clocks-final
	@mkdir -p $(CLOCKS_BUILD)
	openroad -python -exit $(CLOCKS_PROJECT)/scripts/wire_compare.py $(ECO_DATABASE) $(CLOCKS_DATABASE) \
	  | tee $(CLOCKS_BUILD)/wires.txt

# Layout picture with the ECO's cells in red
CLOCKS_PICTURE ?= $(CLOCKS_BUILD)/clocks.png

clocks-picture: clocks-final
	openroad -python -exit $(ECO_DIR)/picture.py $(ECO_DATABASE) $(CLOCKS_DATABASE) $(CLOCKS_PICTURE)

# Figures of the integration notes from the ECO's sign-off, checks and views
clocks-figures:
	@added=$$(sed -n 's/^new_registers //p' $(ECO_CONE)/summary.txt); \
	[ -n "$$added" ] || { echo "clocks: $(ECO_CONE)/summary.txt gives no new registers"; exit 1; }; \
	$(INTEGRATION_FIGURES) $(BUILD) --signoff rru-clocks --checks eco/clocks/checks \
	  --database clocks_6_final --added-flops $$added
