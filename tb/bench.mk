# Our own build of the bench with our cell and macro models, for negative tests
# and quick runs outside sign-off; included by the root Makefile

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_BUILD ?= $(PROJECT_ROOT)/build/bench
BENCH_THREADS ?= 3
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))')
BENCH_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_L.v
BENCH_BINARY = $(BENCH_BUILD)/obj/bench

.PHONY: bench-build bench-run bench-negative bench-negative-lane-reset bench-negative-late-wait

# The bench with our models in one folder, $(1), from the RTL files $(2)
define verilate_bench
	cd $(PROJECT_ROOT) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -j $(BENCH_THREADS) --Mdir $(1)/obj \
	  --top-module gazelle_fpc_tb -o bench $(BENCH_MODELS) $(2) tb/gazelle_fpc_tb.sv \
	  > $(1)/build.log 2>&1 || (tail -30 $(1)/build.log; exit 1)
endef

bench-build:
	mkdir -p $(BENCH_BUILD)
	$(call verilate_bench,$(BENCH_BUILD),$(BENCH_RTL))

# One run, as in make bench-run BENCH_ARGS="+test=resets"
BENCH_ARGS ?= +test=workload
bench-run: bench-build
	cd $(PROJECT_ROOT) && $(BENCH_BINARY) $(BENCH_ARGS) +period_ns=1 | tail -40

# Negative tests: each bad input must end in BENCH FAIL with the named check's message.
# $(1) name, $(2) plusargs, $(3) text of the error that must appear, $(4) another bench binary
define bench_must_fail
	@cd $(PROJECT_ROOT) && $(or $(4),$(BENCH_BINARY)) $(2) +period_ns=1 > $(BENCH_BUILD)/negative_$(1).log 2>&1; true
	@if ! grep -q '^BENCH FAIL' $(BENCH_BUILD)/negative_$(1).log; then \
	  echo "$(1): the bad input passed"; exit 1; fi
	@if ! grep -q '^ERROR.*$(3)' $(BENCH_BUILD)/negative_$(1).log; then \
	  grep '^ERROR' $(BENCH_BUILD)/negative_$(1).log | head -5; echo "$(1): failed for another reason"; exit 1; fi
	@grep -m 1 '^ERROR.*$(3)' $(BENCH_BUILD)/negative_$(1).log
	@echo "$(1): failed as expected"
endef

# Lane gates held shut for 16 cycles in mid-test delay done past the bound, while the count stays 5,144.
# Sweep trials moved by a cycle leave a phase of each lane's idle wait, or an offset around B's TLAST
# decision, unmet. The release edges one cycle tighter than the design's own (first transfer on the
# fourth edge after rst_n rises, a waiting beat taken by the second) must fail.
bench-negative: bench-build
	$(call bench_must_fail,bist_done_late,+test=mbist +gate_pause_ns=3000 +gate_pause_cycles=16,past the specification.s bound)
	$(call bench_must_fail,bist_wait_phase,+test=bist_wait +sweep_nudge=-12,lane 2: no trial met phase -12)
	$(call bench_must_fail,tlast_offset,+test=bist_traffic +sweep_nudge=2,TLAST sweep on lane 0: no trial met offset)
	$(call bench_must_fail,first_transfer,+test=resets +first_transfer_edge=4,beat taken on clk edge 3 after rst_n rose)
	$(call bench_must_fail,ready_by,+test=resets +ready_by_edge=2,still not taken on clk edge 2)

# A lane that leaves reset one edge later than the specification's R + 2 takes the first beat
# after a main reset while still in reset and loses it, which the scoreboard must see
LATE_RESET = $(BENCH_BUILD)/late_lane_reset
bench-negative-lane-reset:
	mkdir -p $(LATE_RESET)
	cd $(PROJECT_ROOT) && sed -e 's/^  logic         rst_n;/  logic         rst_n;\n  logic         rst_late;/' \
	  -e 's/^    rst_n <= main_rst_n;/    rst_late <= main_rst_n;\n    rst_n <= rst_late;/' rtl/gazelle_lane.sv > $(LATE_RESET)/gazelle_lane.sv
	@if [ "$$(grep -c rst_late $(LATE_RESET)/gazelle_lane.sv)" != 3 ]; then \
	  echo "bench-negative-lane-reset: the lane's reset copy was not found"; exit 1; fi
	$(call verilate_bench,$(LATE_RESET),$(subst rtl/gazelle_lane.sv,$(LATE_RESET)/gazelle_lane.sv,$(BENCH_RTL)))
	$(call bench_must_fail,late_lane_reset,+test=resets,expected tdata,$(LATE_RESET)/obj/bench)

# Controllers of lanes 1 and 2 that wait LATE_WAIT_CYCLES more once a lane that was busy at the start
# has emptied. A start on an empty lane keeps its eight cycles, so only the idle wait sweep of those
# lanes can see them.
LATE_WAIT = $(BENCH_BUILD)/late_wait
LATE_WAIT_CYCLES ?= 16
LATE_WAIT_RTL = rtl/gazelle_bist_ctrl.sv rtl/gazelle_lane.sv rtl/gazelle_fpc.sv
bench-negative-late-wait:
	mkdir -p $(LATE_WAIT)
	cd $(PROJECT_ROOT) && python3 tb/make_late_wait.py $(LATE_WAIT) $(LATE_WAIT_CYCLES) 1 2
	$(call verilate_bench,$(LATE_WAIT),$(filter-out $(LATE_WAIT_RTL),$(BENCH_RTL)) $(addprefix $(LATE_WAIT)/,$(notdir $(LATE_WAIT_RTL))))
	$(call bench_must_fail,late_wait_lane_1,+test=bist_wait,lane 1 not done in a read.*past the specification.s bound,$(LATE_WAIT)/obj/bench)
	$(call bench_must_fail,late_wait_lane_2,+test=bist_wait,lane 2 not done in a read.*past the specification.s bound,$(LATE_WAIT)/obj/bench)
