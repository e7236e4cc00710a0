# Gazelle-FPC: model, bench, flow, views and sign-off
SHELL := /bin/bash
CONFIG := signoff/gazelle_fpc.toml
SIGNOFF_CORES ?= 8
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include checks/checks.mk
include tb/bench.mk

.PHONY: all ci model docs doc-tables function early signoff signoff-run signoff-record own-checks own-checks-beside power-sources

all: ci

# Reference model and the bench cases it writes
model:
	python3 model/test_model.py

docs:
	for file in doc/*.rst; do python3 -m docutils --halt=warning $$file /dev/null || exit 1; done

# Pin, macro and chain tables of the documents, from the final database;
# DOC_RUN names the run in the tables
DOC_RUN ?= $(error name the run whose database this is, DOC_RUN=...)
doc-tables:
	TABLES_DB=$(FINAL_RESULTS)/6_final.odb TABLES_SCAN=$(FLOW_REPORTS)/scan_chains.txt TABLES_RUN=$(DOC_RUN) \
	  openroad -exit -no_init doc/tables.tcl

# Bench, design rules, coverage and mutants on the RTL (coverage since the
# RTL freeze; README, RTL freeze)
function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Constraints and taps on the globally placed database, scan chains stitched
early: flow-gp
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(GP_ODB) --out $(SIGNOFF_OUT)/early

# The function checks (eight threads) and synthesis to global placement
# (seven) share nothing, so CI runs them side by side on its 15 cores, and
# then the checks of the placed database beside the early run.
ci: model docs
	$(MAKE) --no-print-directory -j 2 function flow-gp
	$(MAKE) --no-print-directory -j 5 check-floorplan check-floorplan-negative check-straps check-straps-negative early

# IR-drop feed points at the bump sites, from the floorplan's grid
power-sources: flow-floorplan
	SOURCES_DB=$(FLOW_RESULTS)/2_floorplan.odb SOURCES_DB_NAME=2_floorplan.odb \
	  openroad -exit -no_init flow/bump_sources.tcl

# Whole sign-off from a clean checkout: flow to GDS and the post-route ECO,
# then the views, the command and our own scripts side by side. Our own
# scripts read the views and the command's extraction at SS, so they start
# once the views are written and the command has printed its parasitics
# line (own-checks-beside); they run whatever the command's verdict, and
# make fails if either does.
signoff: flow-eco
	$(MAKE) --no-print-directory -j 3 -k views signoff-run own-checks-beside

# The command's printed lines, kept beside its output folder (which each run
# empties)
SIGNOFF_LOG = $(SIGNOFF_OUT)/gazelle_fpc.log
own-checks-beside: views
	until grep -Eq '^[A-Z/]+ +parasitics ' $(SIGNOFF_LOG) 2>/dev/null || grep -q '^SIGNOFF ' $(SIGNOFF_LOG) 2>/dev/null; do \
	  sleep 20; done
	grep -E '^[A-Z/]+ +parasitics |^SIGNOFF ' $(SIGNOFF_LOG)
	$(MAKE) --no-print-directory -k own-checks

# SIGNOFF_RECORD=1 adds --record, which writes the run's main figures to
# runs/signoff.csv for the record check
SIGNOFF_RECORD ?=
signoff-run:
	mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_LOG)
	set -o pipefail; signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(if $(SIGNOFF_RECORD),--record) \
	  --out $(SIGNOFF_OUT)/gazelle_fpc 2>&1 | tee $(SIGNOFF_LOG)

signoff-record:
	$(MAKE) --no-print-directory signoff-run SIGNOFF_RECORD=1

# Our own scripts for what the command does not measure, and their negative tests
own-checks: checks checks-negative four-state four-state-negative $(VIEW_CHECKS) $(VIEW_CHECKS_NEGATIVE)
