# Project checks beyond sign-off, included by the root Makefile
# Each check prints one line per rule and a PASS or FAIL line; each negative
# target feeds its check a bad input and passes only when that rule fails.

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
FLOW_RESULTS ?= $(FLOW_BUILD)/results/asap7/gazelle_fpc/base
FLOW_REPORTS ?= $(FLOW_BUILD)/reports/asap7/gazelle_fpc/base
FINAL_RESULTS ?= $(FLOW_RESULTS)
SIGNOFF_OUT ?= build/signoff
CHECKS_BUILD ?= $(PROJECT_ROOT)/build/checks
CHECKS_THREADS ?= 4

# The latest database: the final one once it exists, else the placed one
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
FINAL_ODB = $(FINAL_RESULTS)/6_final.odb
CHECK_ODB ?= $(if $(wildcard $(FINAL_ODB)),$(FINAL_ODB),$(PLACED_ODB))
# Sign-off's extraction at the slow corner goes with the final database only
SLOW_SPEF = $(PROJECT_ROOT)/$(SIGNOFF_OUT)/gazelle_fpc/parasitics/SS.spef
CHECK_SPEF ?= $(if $(and $(wildcard $(FINAL_ODB)),$(wildcard $(SLOW_SPEF))),$(SLOW_SPEF),)

SCAN_REPORT = $(FLOW_REPORTS)/scan_chains.txt
SCAN_ORDER = $(FLOW_RESULTS)/scan_chain_order.txt
CELL_MODELS = $(CHECKS_BUILD)/cells/asap7_cells.v

# Runs a check that must fail on a bad input, and fails unless the named rule does
# $(1) name, $(2) command, $(3) rule that must fail
define expect_failure
	mkdir -p $(CHECKS_BUILD)/negative
	if $(2) > $(CHECKS_BUILD)/negative/$(1).log 2>&1; then \
	  cat $(CHECKS_BUILD)/negative/$(1).log; echo "$(1)-negative: the bad input passed"; exit 1; fi
	grep -E '^(PASS|FAIL)' $(CHECKS_BUILD)/negative/$(1).log
	if grep -Eq '^FAIL $(3)' $(CHECKS_BUILD)/negative/$(1).log; then \
	  echo "$(1)-negative: failed as expected"; else echo "$(1)-negative: failed for another reason"; exit 1; fi
endef

.PHONY: checks checks-negative check-cell-models
.PHONY: check-scan-flush check-scan-flush-negative check-macro-margin check-macro-margin-negative
.PHONY: check-vt-share check-vt-share-negative check-utilization check-utilization-negative
.PHONY: check-lef-pins check-lef-pins-negative check-liberty-model check-liberty-model-negative check-liberty-model-early-negative
.PHONY: check-macro-lead check-macro-lead-negative check-extracted-negative

checks: check-scan-flush check-macro-margin check-macro-lead check-vt-share check-utilization
checks-negative: check-scan-flush-negative check-macro-margin-negative check-macro-lead-negative check-extracted-negative \
  check-vt-share-negative check-utilization-negative

# Hand-off views against the database they were written from
VIEW_CHECKS = check-lef-pins check-liberty-model
VIEW_CHECKS_NEGATIVE = check-lef-pins-negative check-liberty-model-negative check-liberty-model-early-negative

# Cell models for netlist simulation, from the kit's Liberty
check-cell-models: $(CELL_MODELS)
$(CELL_MODELS): $(PROJECT_ROOT)/checks/scan_flush/cell_models.sh
	FLOW_HOME=$(FLOW_HOME) $< $@

# Scan shift through all 16 chains, on a netlist written from the database
# unless SCAN_NETLIST names one (sign-off's layout/final.v, for example)
SCAN_NETLIST ?=
check-scan-flush: $(CELL_MODELS)
ifeq ($(SCAN_NETLIST),)
	cd $(PROJECT_ROOT) && SCAN_DB=$(CHECK_ODB) SCAN_NETLIST=$(CHECKS_BUILD)/scan_flush/netlist.v \
	  openroad -exit -no_init checks/scan_flush/netlist.tcl
endif
	cd $(PROJECT_ROOT) && python3 checks/scan_flush/scan_flush.py \
	  --netlist $(or $(SCAN_NETLIST),$(CHECKS_BUILD)/scan_flush/netlist.v) \
	  --report $(SCAN_REPORT) --cells $(CELL_MODELS) --build $(CHECKS_BUILD)/scan_flush/good --threads $(CHECKS_THREADS)

# Two flops at the same position of chains 2 and 9 trade scan inputs, so both chains keep their length.
check-scan-flush-negative: $(CELL_MODELS)
	cd $(PROJECT_ROOT) && SCAN_DB=$(CHECK_ODB) SCAN_NETLIST=$(CHECKS_BUILD)/scan_flush/broken.v \
	  SCAN_ORDER=$(SCAN_ORDER) SCAN_SWAP="2:5 9:5" openroad -exit -no_init checks/scan_flush/netlist.tcl
	$(call expect_failure,check-scan-flush,cd $(PROJECT_ROOT) && python3 checks/scan_flush/scan_flush.py \
	  --netlist $(CHECKS_BUILD)/scan_flush/broken.v --report $(SCAN_REPORT) --cells $(CELL_MODELS) \
	  --build $(CHECKS_BUILD)/scan_flush/broken --threads $(CHECKS_THREADS),chain_(2|9):)

# Setup margin into and out of the macros
check-macro-margin:
	cd $(PROJECT_ROOT) && MARGIN_DB=$(CHECK_ODB) MARGIN_SPEF=$(CHECK_SPEF) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads $(CHECKS_THREADS) checks/macro_margin.tcl

check-macro-margin-negative:
	$(call expect_failure,check-macro-margin,cd $(PROJECT_ROOT) && MARGIN_PS=900 MARGIN_DB=$(CHECK_ODB) \
	  MARGIN_SPEF=$(CHECK_SPEF) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init checks/macro_margin.tcl,paths_)

# SLVT share
check-vt-share:
	cd $(PROJECT_ROOT) && VT_DB=$(CHECK_ODB) openroad -exit -no_init checks/vt_share.tcl

check-vt-share-negative:
	$(call expect_failure,check-vt-share,cd $(PROJECT_ROOT) && VT_SLVT_MAX=1 VT_DB=$(CHECK_ODB) \
	  openroad -exit -no_init checks/vt_share.tcl,slvt_share)

# Utilisation and the outline that gives the target
check-utilization:
	cd $(PROJECT_ROOT) && UTIL_DB=$(CHECK_ODB) openroad -exit -no_init checks/utilization.tcl

# The same cells on a core a tenth narrower
check-utilization-negative:
	mkdir -p $(CHECKS_BUILD)/negative
	cd $(PROJECT_ROOT) && UTIL_DB=$(CHECK_ODB) BAD_DB=$(CHECKS_BUILD)/negative/narrow_core.odb \
	  openroad -exit -no_init checks/make_bad_core.tcl
	$(call expect_failure,check-utilization,cd $(PROJECT_ROOT) && UTIL_DB=$(CHECKS_BUILD)/negative/narrow_core.odb \
	  openroad -exit -no_init checks/utilization.tcl,utilisation)

# Macro clock lead over the mean register arrival, on extracted parasitics only
check-macro-lead:
	cd $(PROJECT_ROOT) && LEAD_DB=$(CHECK_ODB) LEAD_SPEF=$(CHECK_SPEF) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads $(CHECKS_THREADS) checks/macro_lead.tcl

# Sign-off's SPEF with the lanes' gated clock nets renamed, so that their
# drivers find no parasitics, must fail the parasitics guard
# (checks/read_extracted.tcl) that the timing checks share
check-extracted-negative:
	mkdir -p $(CHECKS_BUILD)/negative
	sed 's/gated_clk/gated_clx/g' $(CHECK_SPEF) > $(CHECKS_BUILD)/negative/renamed.spef
	$(call expect_failure,check-extracted,cd $(PROJECT_ROOT) && LEAD_DB=$(CHECK_ODB) \
	  LEAD_SPEF=$(CHECKS_BUILD)/negative/renamed.spef FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init checks/macro_lead.tcl,inputs)

# A window that the built tree cannot meet
check-macro-lead-negative:
	$(call expect_failure,check-macro-lead,cd $(PROJECT_ROOT) && LEAD_MIN_PS=85 LEAD_MAX_PS=95 LEAD_DB=$(CHECK_ODB) \
	  LEAD_SPEF=$(CHECK_SPEF) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init checks/macro_lead.tcl,macro_lead)

# Four-state run after reset on the RTL (DR4), and its broken copies
.PHONY: four-state four-state-negative
four-state:
	cd $(PROJECT_ROOT) && OUT=$(CHECKS_BUILD)/four_state checks/four_state/run.sh

four-state-negative:
	cd $(PROJECT_ROOT) && OUT=$(CHECKS_BUILD)/four_state_negative checks/four_state/run.sh --negative

# LEF abstract's pins against the routed database
VIEWS ?= $(FLOW_BUILD)/views
check-lef-pins:
	cd $(PROJECT_ROOT) && LEF_FILE=$(VIEWS)/gazelle_fpc.lef LEF_DB=$(FINAL_ODB) \
	  openroad -exit -no_init checks/lef_pins.tcl

# Two neighbouring input stream pins trade places in a copy of the LEF.
check-lef-pins-negative:
	mkdir -p $(CHECKS_BUILD)/negative
	tclsh $(PROJECT_ROOT)/checks/make_bad_lef.tcl $(VIEWS)/gazelle_fpc.lef $(CHECKS_BUILD)/negative/bad_pins.lef
	$(call expect_failure,check-lef-pins,cd $(PROJECT_ROOT) && LEF_FILE=$(CHECKS_BUILD)/negative/bad_pins.lef \
	  LEF_DB=$(FINAL_ODB) openroad -exit -no_init checks/lef_pins.tcl,order)

# Liberty model against the flat timing, port by port, func at each corner
# The flat side takes about four minutes and 2.5 GB a corner.
MODEL_CORNERS ?= SS TT FF
MODEL_THREADS ?= 2
MODEL_WORK = $(CHECKS_BUILD)/liberty_model
MODEL_ENV = MODEL_MODE=func MODEL_WORK=$(MODEL_WORK) MODEL_DB=$(FINAL_ODB) FLOW_HOME=$(FLOW_HOME)
model_flat = cd $(PROJECT_ROOT) && MODEL_SIDE=flat MODEL_CORNER=$(1) MODEL_VIEWS=$(VIEWS) $(MODEL_ENV) \
  openroad -exit -no_init -threads $(MODEL_THREADS) checks/liberty_model.tcl > $(CHECKS_BUILD)/liberty_model_flat_$(1).log 2>&1 \
  || { tail -5 $(CHECKS_BUILD)/liberty_model_flat_$(1).log; echo "FAIL inputs: flat timing at $(1)"; exit 1; }

check-liberty-model:
	mkdir -p $(MODEL_WORK)
	for corner in $(MODEL_CORNERS); do $(call model_flat,$$corner); done
	status=0; for corner in $(MODEL_CORNERS); do \
	  cd $(PROJECT_ROOT) && MODEL_SIDE=model MODEL_CORNER=$$corner MODEL_VIEWS=$(VIEWS) $(MODEL_ENV) \
	    openroad -exit -no_init checks/liberty_model.tcl || status=1; \
	done; exit $$status

# Copies of the SS models whose s_axis_tdata bits have lost their setup and hold arcs
check-liberty-model-negative:
	mkdir -p $(CHECKS_BUILD)/negative/views $(MODEL_WORK)
	for model in gazelle_fpc_func_SS gazelle_fpc_func_SS_early; do \
	  tclsh $(PROJECT_ROOT)/checks/make_bad_model.tcl $(VIEWS)/$$model.lib $(CHECKS_BUILD)/negative/views/$$model.lib || exit 1; \
	done
	cp $(VIEWS)/gazelle_fpc_func.sdc $(VIEWS)/gazelle_fpc.lef $(CHECKS_BUILD)/negative/views/
	test -f $(MODEL_WORK)/flat_func_SS.txt || { $(call model_flat,SS); }
	$(call expect_failure,check-liberty-model,cd $(PROJECT_ROOT) && MODEL_SIDE=model MODEL_CORNER=SS \
	  MODEL_VIEWS=$(CHECKS_BUILD)/negative/views $(MODEL_ENV) openroad -exit -no_init checks/liberty_model.tcl,timed_ports)

# The late SS model read as the early one too, as write_timing_model alone
# gives it, which must miss the output hold
check-liberty-model-early-negative:
	mkdir -p $(CHECKS_BUILD)/negative/late_only $(MODEL_WORK)
	cp $(VIEWS)/gazelle_fpc_func_SS.lib $(VIEWS)/gazelle_fpc_func.sdc $(VIEWS)/gazelle_fpc.lef $(CHECKS_BUILD)/negative/late_only/
	sed 's/^library (gazelle_fpc_func_SS)/library (gazelle_fpc_func_SS_early)/' $(VIEWS)/gazelle_fpc_func_SS.lib \
	  > $(CHECKS_BUILD)/negative/late_only/gazelle_fpc_func_SS_early.lib
	test -f $(MODEL_WORK)/flat_func_SS.txt || { $(call model_flat,SS); }
	$(call expect_failure,check-liberty-model-early,cd $(PROJECT_ROOT) && MODEL_SIDE=model MODEL_CORNER=SS \
	  MODEL_VIEWS=$(CHECKS_BUILD)/negative/late_only $(MODEL_ENV) openroad -exit -no_init checks/liberty_model.tcl,stream_hold)
