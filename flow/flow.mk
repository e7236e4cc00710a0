# Physical design flow, included by the root Makefile

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/gazelle_fpc/base
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/gazelle_fpc/base
# Thread counts are pinned, since a run repeats exactly only at the same count:
# seven for the stages up to the clock tree, so that two placements can run
# side by side on the 15 cores, global routing included, and twelve for
# detailed routing, the ECO and the final stage. The detailed router's peak
# follows its batches of workers, not its threads: 44.7 GB on twelve threads
# (route10), 43.7 GB on eight and 45.4 GB on four (drt4), 46.4 GB on eight
# (mend1). Eight threads made a whole run longer than a working session on
# this machine (runs/mend1.rst); the peak needs the swap file that the README
# names beside the 48 GB.
NUM_CORES ?= 7
ROUTE_CORES ?= 12
PYTHON_EXE ?= python3

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, which leaves the flops on DFFHQN.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The stock Makefile is serial only: 2_1_floorplan.sdc, for one, is made by
# the floorplan step's rule without being its target, so under -j (make ci
# runs the flow beside the function checks) the copy that needs it found no
# rule. Each stock make is therefore given -j 1.
ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: flow-synth flow-floorplan flow-gp flow-place flow-cts flow-grt flow-route flow-final flow-eco-db flow-eco-vt flow-eco flow-placed-timing flow-image flow-routed-image
FLOW_MODES = func mbist shift
.PHONY: check-floorplan check-floorplan-negative check-straps check-straps-negative

flow-synth:
	$(ORFS) synth

flow-floorplan:
	$(ORFS) floorplan

# Global placement with the chains stitched, where CI stops
GP_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
flow-gp:
	$(ORFS) 3_3_place_gp

flow-place:
	$(ORFS) place

flow-cts:
	$(ORFS) cts

# With the C library's allocator the detailed router's first iteration held
# 1.3 GB for each percent of the design and neared the machine's 47 GB at
# 22% (run route7); jemalloc hands the memory back between batches.
JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_ENV = LD_PRELOAD=$(JEMALLOC) MALLOC_CONF=background_thread:true,dirty_decay_ms:0,muzzy_decay_ms:0

# Global route and its repair alone, to judge a change before detailed routing
flow-grt:
	$(ORFS) 5_1_grt

# The flow's detailed routing stops after its first pass: the router's last
# iteration, counted from 0, is FLOW_ROUTE_END_ITERATION. The post-route ECO
# destroys every signal wire and routes every net again from its guides, so
# the flow's wires serve only the ECO's extraction, and after the first pass
# every net has its wires (the stock step's own check that the design is
# routed passes). On run mend4 at twelve threads the pin access and the
# first pass took 37 min and the second 32 min, and mend2 needed eleven
# passes (1 h 37 min).
FLOW_ROUTE_END_ITERATION ?= 0
flow-route: flow-grt
	test -f $(JEMALLOC) || { echo "flow-route: $(JEMALLOC) missing (package libjemalloc2)"; exit 1; }
	$(ROUTE_ENV) $(ORFS) NUM_CORES=$(ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(FLOW_ROUTE_END_ITERATION) route

# Fill, final report and GDS
flow-final: flow-route
	$(ROUTE_ENV) $(ORFS) NUM_CORES=$(ROUTE_CORES) finish

# Post-route ECO (flow/eco.tcl) on the base variant's final database, as the
# variant eco, then threshold-voltage swaps on its routed result.
# ECO_SOURCE names another build's results folder. Sign-off, the views and
# our own checks read the final database of the swaps (FINAL_RESULTS).
# Each step is redone only when the content of its inputs changed (a SHA-1
# stamp beside the outputs), since the stock steps go by file dates.
ECO_SOURCE ?= $(FLOW_RESULTS)
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/gazelle_fpc/eco
ECO_REPORTS = $(FLOW_BUILD)/reports/asap7/gazelle_fpc/eco
VT_RESULTS = $(FLOW_BUILD)/results/asap7/gazelle_fpc/eco_vt
FINAL_RESULTS = $(VT_RESULTS)
ECO_INPUTS = $(ECO_SOURCE)/6_final.odb $(ECO_SOURCE)/6_final.sdc \
  $(PROJECT_ROOT)/flow/eco.tcl $(PROJECT_ROOT)/flow/clock_balance.tcl $(PROJECT_ROOT)/flow/config.mk \
  $(PROJECT_ROOT)/flow/pdn.tcl $(PROJECT_ROOT)/flow/pin_edges.tcl
ECO_STAMP = cat $(ECO_INPUTS) | sha1sum | cut -c1-40
VT_STAMP = cat $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(PROJECT_ROOT)/flow/eco_vt.tcl | sha1sum | cut -c1-40
FINAL_STAMP = cat $(VT_RESULTS)/6_1_fill.odb $(VT_RESULTS)/6_1_fill.sdc | sha1sum | cut -c1-40
flow-eco-db: $(if $(filter $(FLOW_RESULTS),$(ECO_SOURCE)),flow-final)
	test -f $(JEMALLOC) || { echo "flow-eco-db: $(JEMALLOC) missing (package libjemalloc2)"; exit 1; }
	stamp=$$($(ECO_STAMP)) || exit 1; \
	if [ -f $(ECO_RESULTS)/6_1_fill.odb ] && [ "$$(cat $(ECO_RESULTS)/eco_inputs.sha1 2>/dev/null)" = "$$stamp" ]; then \
	  echo "flow-eco-db: inputs unchanged, $(ECO_RESULTS)/6_1_fill.odb kept"; exit 0; fi; \
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
	cp $(ECO_SOURCE)/6_final.odb $(ECO_RESULTS)/6_0_eco_in.odb && \
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_0_eco_in.sdc && \
	$(ROUTE_ENV) $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES) \
	  run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco && \
	cp $(ECO_RESULTS)/6_0_eco_in.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	echo $$stamp > $(ECO_RESULTS)/eco_inputs.sha1

# Threshold-voltage swaps on the ECO's routed database (flow/eco_vt.tcl), as
# the variant eco_vt; its 6_1_fill.odb takes the stock final report and GDS.
flow-eco-vt: flow-eco-db
	stamp=$$($(VT_STAMP)) || exit 1; \
	if [ -f $(VT_RESULTS)/6_1_fill.odb ] && [ "$$(cat $(VT_RESULTS)/vt_inputs.sha1 2>/dev/null)" = "$$stamp" ]; then \
	  echo "flow-eco-vt: inputs unchanged, $(VT_RESULTS)/6_1_fill.odb kept"; exit 0; fi; \
	rm -rf $(VT_RESULTS) && mkdir -p $(VT_RESULTS) && \
	cp $(ECO_RESULTS)/6_1_fill.odb $(VT_RESULTS)/6_0_vt_in.odb && \
	cp $(ECO_RESULTS)/6_1_fill.sdc $(VT_RESULTS)/6_0_vt_in.sdc && \
	$(ORFS) FLOW_VARIANT=eco_vt NUM_CORES=$(ROUTE_CORES) \
	  run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt && \
	cp $(VT_RESULTS)/6_0_vt_in.sdc $(VT_RESULTS)/6_1_fill.sdc && \
	echo $$stamp > $(VT_RESULTS)/vt_inputs.sha1

flow-eco: flow-eco-vt
	stamp=$$($(FINAL_STAMP)) || exit 1; \
	if [ -f $(VT_RESULTS)/6_final.gds ] && [ "$$(cat $(VT_RESULTS)/final_inputs.sha1 2>/dev/null)" = "$$stamp" ]; then \
	  echo "flow-eco: inputs unchanged, $(VT_RESULTS)/6_final.* kept"; exit 0; fi; \
	rm -f $(VT_RESULTS)/6_final.* $(VT_RESULTS)/final_inputs.sha1 && \
	$(ROUTE_ENV) $(ORFS) FLOW_VARIANT=eco_vt NUM_CORES=$(ROUTE_CORES) do-6_report do-gds && \
	cp $(VT_RESULTS)/6_1_fill.sdc $(VT_RESULTS)/6_final.sdc && \
	echo $$stamp > $(VT_RESULTS)/final_inputs.sha1

flow-placed-timing: $(addprefix flow-placed-timing-,$(FLOW_MODES))

flow-image:
	cd $(PROJECT_ROOT) && FLOW_RESULTS=$(FLOW_RESULTS) BOXES=$(FLOW_BUILD)/placed_boxes.txt \
	  openroad -exit -no_init flow/placed_image.tcl
	$(PYTHON_EXE) $(PROJECT_ROOT)/flow/placed_image.py $(FLOW_BUILD)/placed_boxes.txt $(FLOW_BUILD)/placed.png

# The README's routed picture: the final report's routing view of the swap
# stage's database, scaled down with ImageMagick
VT_REPORTS = $(FLOW_BUILD)/reports/asap7/gazelle_fpc/eco_vt
flow-routed-image:
	convert $(VT_REPORTS)/final_routing.webp.png -resize 1050x550 -colors 256 $(PROJECT_ROOT)/runs/routed.png

# Floorplan and scan rules on the globally placed database
FLOOR_ODB ?= $(GP_ODB)
check-floorplan:
	cd $(PROJECT_ROOT) && FLOOR_DB=$(FLOOR_ODB) \
	  FLOOR_CONFIG=flow/config.mk SCAN_REPORT=$(FLOW_REPORTS)/scan_chains.txt \
	  openroad -exit -no_init checks/check_floorplan.tcl

# A database with one macro turned R180 and off the band must fail.
check-floorplan-negative:
	mkdir -p $(FLOW_BUILD)/negative
	cd $(PROJECT_ROOT) && FLOOR_DB=$(FLOOR_ODB) BAD_DB=$(FLOW_BUILD)/negative/bad_macro.odb \
	  openroad -exit -no_init checks/make_bad_floorplan.tcl
	cd $(PROJECT_ROOT) && if FLOOR_DB=$(FLOW_BUILD)/negative/bad_macro.odb \
	  FLOOR_CONFIG=flow/config.mk SCAN_REPORT=$(FLOW_REPORTS)/scan_chains.txt \
	  openroad -exit -no_init checks/check_floorplan.tcl > $(FLOW_BUILD)/negative/check_floorplan.log; then \
	  echo "check-floorplan-negative: the bad database passed"; exit 1; fi
	grep -E '^(PASS|FAIL|OPEN)' $(FLOW_BUILD)/negative/check_floorplan.log
	grep -q '^FAIL macro orientation' $(FLOW_BUILD)/negative/check_floorplan.log || \
	  { echo "check-floorplan-negative: failed for another reason"; exit 1; }
	echo "check-floorplan-negative: failed as expected"

# Supply straps clear of the macro pin edges, on the grid as built
STRAP_DB ?= $(FLOW_RESULTS)/2_floorplan.odb
check-straps:
	cd $(PROJECT_ROOT) && STRAP_DB=$(STRAP_DB) openroad -exit -no_init checks/check_straps.tcl

# A grid with one M5 strap 1 um from a pin edge must fail.
check-straps-negative:
	mkdir -p $(FLOW_BUILD)/negative
	cd $(PROJECT_ROOT) && STRAP_DB=$(STRAP_DB) BAD_DB=$(FLOW_BUILD)/negative/bad_straps.odb \
	  openroad -exit -no_init checks/make_bad_straps.tcl
	cd $(PROJECT_ROOT) && if STRAP_DB=$(FLOW_BUILD)/negative/bad_straps.odb \
	  openroad -exit -no_init checks/check_straps.tcl; then \
	  echo "check-straps-negative: the bad database passed"; exit 1; \
	else echo "check-straps-negative: failed as expected"; fi

# Placed timing of each mode at SS
.PHONY: $(addprefix flow-placed-timing-,$(FLOW_MODES))
$(addprefix flow-placed-timing-,$(FLOW_MODES)): flow-placed-timing-%:
	cd $(PROJECT_ROOT) && MODE=$* FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(FLOW_RESULTS) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/placed_timing.tcl \
	  > $(FLOW_REPORTS)/placed_timing_$*.txt

# Hand-off views: GDS, LEF abstract, Liberty by mode and corner, netlists,
# SPEF by corner and port constraints by mode. The timing views take about
# nine minutes and 2.5 GB each, one mode and corner a session, most of it in
# the flat paths from every input.
VIEWS ?= $(FLOW_BUILD)/views
VIEW_JOBS ?= 2
VIEW_CORNERS = SS TT FF
VIEW_TIMING = $(foreach mode,$(FLOW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)-$(corner)))
VIEW_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(FINAL_RESULTS) VIEWS=$(VIEWS)

.PHONY: views write-views views-abstract $(addprefix views-timing-,$(VIEW_TIMING))
views: flow-eco
	rm -rf $(VIEWS)
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) write-views

# The kit has one set of extraction rules, so the three corners' SPEF are one extraction.
write-views: views-abstract $(addprefix views-timing-,$(VIEW_TIMING))
	cd $(PROJECT_ROOT) && $(VIEW_ENV) openroad -exit -no_init flow/views_sdc.tcl
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS)/gazelle_fpc.gds
	for corner in $(VIEW_CORNERS); do cp $(FINAL_RESULTS)/6_final.spef $(VIEWS)/gazelle_fpc_$$corner.spef || exit 1; done
	ls -l $(VIEWS)

views-abstract:
	mkdir -p $(VIEWS)/work
	cd $(PROJECT_ROOT) && $(VIEW_ENV) openroad -exit -no_init flow/views.tcl > $(VIEWS)/work/views_abstract.log 2>&1

$(addprefix views-timing-,$(VIEW_TIMING)): views-timing-%:
	mkdir -p $(VIEWS)/work
	cd $(PROJECT_ROOT) && VIEW_MODE=$(word 1,$(subst -, ,$*)) VIEW_CORNER=$(word 2,$(subst -, ,$*)) $(VIEW_ENV) \
	  openroad -exit -no_init -threads 1 flow/views_timing.tcl > $(VIEWS)/work/views_$*.log 2>&1
