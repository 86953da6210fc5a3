# ============================================================================
# Makefile : Gerenuk-ROB build, test and sign-off entry points
# ============================================================================
LEVELS   := rob_scheduler rob_slice rob_top
JOBS     ?= 8
SIGNOFF  ?= signoff
FLOW_OUT := build/flow

.PHONY: help test lock bench flow-ci floorplan-check early model clean top handoff signoff
.PHONY: partition-rob_slice partition-rob_scheduler b0-rob_slice b0-rob_scheduler b0-rob_top

help:
	@echo "make test          CI: lock; design, bench, coverage and mutants of every level; rob_slice"
	@echo "                   through global placement with its checks; the floorplan check; early"
	@echo "                   sign-off; the four-state check on RTL; the core reset sweep with late"
	@echo "                   partition resets (reset-skew); the surviving mutants' equivalence"
	@echo "                   proofs (mutant-proofs); the clock-path slew check on bad inputs"
	@echo "                   (clock-slew-test)"
	@echo "make model         Murphi models (outside CI)"
	@echo "make held-rows     held-row rate loads at 8 and 16 queues per slice (outside CI; fails on this RTL)"
	@echo "make place-LEVEL   ORFS through detailed placement of one level"
	@echo "make signoff       every level built, routed and signed off, then the own checks"

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# The benches and the flow run side by side: six cores for sign-off, eight
# for the flow.
test: lock
	$(MAKE) --no-print-directory -j 2 bench flow-ci
	$(MAKE) --no-print-directory floorplan-check early xcheck reset-skew mutant-proofs clock-slew-test

lock:
	$(SIGNOFF) lock

bench:
	@status=0; for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j 6 \
	    --out build/signoff/$$level.bench || status=1; \
	done; exit $$status

flow-ci:
	$(MAKE) --no-print-directory -C flow early-inputs NUM_CORES=$(JOBS)

floorplan-check:
	$(MAKE) --no-print-directory -C flow test-check-floorplan \
	  CHECK_ODB=$$(cat $(FLOW_OUT)/rob_slice.early)

early:
	@status=0; for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --early $$(cat $(FLOW_OUT)/$$level.early) -j $(JOBS) \
	    --out build/signoff/$$level.early || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Models and flow
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C model

synth-%:
	$(MAKE) -C flow synth-$* NUM_CORES=$(JOBS)

place-%:
	$(MAKE) -C flow place-$* NUM_CORES=$(JOBS)

final-%:
	$(MAKE) -C flow final-$* NUM_CORES=$(JOBS)

# The top is built on the partitions' views, written one corner a session
top:
	$(MAKE) -C flow views NUM_CORES=$(JOBS)
	$(MAKE) -C flow top-final NUM_CORES=$(JOBS)

# Every whole run writes its figures to runs/signoff.csv (--record), so a
# level's rows are those of its last whole run, signed off or not; the
# README names that run and its verdict.
signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(JOBS) --record --out build/signoff/$*.full

# ----------------------------------------------------------------------------
# Whole build and sign-off from an empty build folder
# ----------------------------------------------------------------------------
# The steps form a graph that keeps the cores busy and no more: the slice
# on 6 threads beside the scheduler on 8, the top on 8 threads once both
# partitions are built, then the own checks on the A0 databases. Every
# step runs on whatever an earlier one gave, its output in
# build/signoff/steps/, and the target fails at the end if any step did.
# The B0 revision is deferred, so its ECO targets below stay outside this
# graph and outside CI.
SLICE_JOBS        ?= 6
SCHEDULER_JOBS    ?= 8
SIGNOFF_LOG       := build/signoff/verdicts.txt
STEP               = scripts/signoff_step.sh $(SIGNOFF_LOG)

partition-rob_slice partition-rob_scheduler: partition-%:
	$(MAKE) --no-print-directory -C flow final-$* \
	  NUM_CORES=$(if $(filter rob_slice,$*),$(SLICE_JOBS),$(SCHEDULER_JOBS))
	$(MAKE) --no-print-directory signoff-$* \
	  JOBS=$(if $(filter rob_slice,$*),$(SLICE_JOBS),$(SCHEDULER_JOBS))

signoff:
	@mkdir -p build/signoff; : > $(SIGNOFF_LOG); start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 2 step-checks; \
	echo "signoff: $$(( ($$(date +%s) - start) / 60 )) minutes" >> $(SIGNOFF_LOG); \
	cat $(SIGNOFF_LOG); \
	for run in $(LEVELS); do \
	  python3 -c 'import json,sys; print(sys.argv[2] + ": SIGNOFF " + json.load(open(sys.argv[1]))["verdict"])' \
	    build/signoff/$$run.full/report.json $$run 2>/dev/null || echo "$$run: no sign-off report"; \
	done; ! grep -qE '^(FAIL|OPEN)' $(SIGNOFF_LOG)

.PHONY: step-slice step-scheduler step-top step-checks
step-slice:
	@$(STEP) partition-rob_slice $(MAKE) --no-print-directory partition-rob_slice
step-scheduler:
	@$(STEP) partition-rob_scheduler $(MAKE) --no-print-directory partition-rob_scheduler
step-top: step-slice step-scheduler
	@$(STEP) top $(MAKE) --no-print-directory top JOBS=8
	@$(STEP) signoff-rob_top $(MAKE) --no-print-directory signoff-rob_top JOBS=8
step-checks: step-top
	@$(STEP) measure $(MAKE) --no-print-directory measure MEASURE_THREADS=8
	@$(STEP) scan-sim $(MAKE) --no-print-directory scan-sim-all
	@$(STEP) xcheck $(MAKE) --no-print-directory xcheck xcheck-gate

# ----------------------------------------------------------------------------
# B0 revision (deferred, outside make signoff and CI)
# ----------------------------------------------------------------------------
# B0 of each level by ECO on its routed A0 database, then its sign-off
b0-rob_slice b0-rob_scheduler: b0-%:
	$(MAKE) --no-print-directory -C flow b0-$* \
	  NUM_CORES=$(if $(filter rob_slice,$*),$(SLICE_JOBS),$(SCHEDULER_JOBS))
	$(MAKE) --no-print-directory signoff-$*_b0 \
	  JOBS=$(if $(filter rob_slice,$*),$(SLICE_JOBS),$(SCHEDULER_JOBS))

b0-rob_top:
	$(MAKE) --no-print-directory -C flow views-b0 NUM_CORES=$(JOBS)
	$(MAKE) --no-print-directory -C flow b0-rob_top NUM_CORES=$(JOBS)
	$(MAKE) --no-print-directory signoff-rob_top_b0 JOBS=$(JOBS)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, netlist, SPEF and SDC of every level, and each partition's LEF and
# Liberty views, copied from the final databases.
HANDOFF := build/handoff

# GDS, netlist, SPEF at SS, TT and FF and the SDC of each mode of every
# level, and each partition's LEF and Liberty views, for A0 and B0
# (scripts/handoff.sh; HANDOFF_REVISIONS=a0 for A0 alone).
handoff:
	scripts/handoff.sh $(HANDOFF)

clean:
	rm -rf build/flow build/signoff

# ----------------------------------------------------------------------------
# Scan shift simulation and four-state X check
# ----------------------------------------------------------------------------
LEVEL             ?= rob_slice
SCAN_STAGE        ?= 6_final
level_db          = build/flow/$(1)/results/asap7/$(1)/base/$(SCAN_STAGE).odb
SCAN_DB           ?= $(call level_db,$(LEVEL))
SCAN_SLICE_DB     ?= $(call level_db,rob_slice)
SCAN_SCHEDULER_DB ?= $(call level_db,rob_scheduler)

.PHONY: scan-sim scan-sim-all scan-sim-test xcheck xcheck-gate xcheck-test

scan-sim:
	SCAN_SLICE_DB=$(SCAN_SLICE_DB) SCAN_SCHEDULER_DB=$(SCAN_SCHEDULER_DB) \
	  scripts/scan_sim/run.sh $(LEVEL) $(SCAN_DB) build/scansim/$(LEVEL)

scan-sim-all:
	@status=0; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory scan-sim LEVEL=$$level SCAN_DB=$(call level_db,$$level) || status=1; \
	done; exit $$status

scan-sim-test:
	scripts/scan_sim/test_break.sh $(SCAN_SLICE_DB) build/scansim/test_break

level_netlist     = build/flow/$(1)/results/asap7/$(1)/base/1_2_yosys.v
XCHECK_NETLISTS   ?= $(foreach level,$(LEVELS),$(call level_netlist,$(level)))
export XCHECK_NETLISTS

xcheck:
	scripts/scan_sim/xcheck.sh rtl build/xcheck/rtl

xcheck-gate:
	scripts/scan_sim/xcheck.sh gate build/xcheck/gate

# The slice left out of reset must fail on RTL and gates. The unknown
# request valid must fail on gates, and is a listed miss at RTL, where an if
# statement takes an unknown as false.
xcheck-test:
	@if scripts/scan_sim/xcheck.sh rtl build/xcheck/test_reset_off tests/cases/xcheck_slice_reset_off.sv; then \
	  echo "TEST FAIL: xcheck passed with slice 0 out of reset"; exit 1; \
	else \
	  echo "TEST PASS: xcheck failed with slice 0 out of reset, as it must"; \
	fi
	@if scripts/scan_sim/xcheck.sh gate build/xcheck/test_reset_off_gate tests/cases/xcheck_slice_reset_off.sv; then \
	  echo "TEST FAIL: xcheck passed on gates with slice 0 out of reset"; exit 1; \
	else \
	  echo "TEST PASS: xcheck failed on gates with slice 0 out of reset, as it must"; \
	fi
	@if scripts/scan_sim/xcheck.sh rtl build/xcheck/test_request_x tests/cases/xcheck_request_x.sv; then \
	  echo "MISS: xcheck passed at RTL with req_valid[1] unknown"; \
	else \
	  echo "TEST PASS: xcheck failed with req_valid[1] unknown"; \
	fi
	@if scripts/scan_sim/xcheck.sh gate build/xcheck/test_request_x_gate tests/cases/xcheck_request_x.sv; then \
	  echo "TEST FAIL: xcheck passed on gates with req_valid[1] unknown"; exit 1; \
	else \
	  echo "TEST PASS: xcheck failed on gates with req_valid[1] unknown, as it must"; \
	fi

# ----------------------------------------------------------------------------
# Core reset sweep with the partitions' reset late
# ----------------------------------------------------------------------------
# The reset_sweep run with each partition's core_rst_n forced to a copy of
# the top's distributed reset delayed by up to nearly a core period. It
# cannot be a run of the sign-off bench, which may not reach inside the
# design. RESET_SKEW_TREE names another tree's rtl/ and models/.
RESET_SKEW_TREE ?= .

.PHONY: reset-skew reset-skew-test

reset-skew:
	scripts/reset_skew.sh build/reset_skew $(RESET_SKEW_TREE)

# The RTL of 826754a, whose reset was asserted between clock edges, must fail
reset-skew-test:
	rm -rf build/reset_skew_826754a && mkdir -p build/reset_skew_826754a/tree
	git archive 826754a rtl models | tar -x -C build/reset_skew_826754a/tree
	@if scripts/reset_skew.sh build/reset_skew_826754a build/reset_skew_826754a/tree; then \
	  echo "TEST FAIL: reset-skew passed on the RTL of 826754a"; exit 1; \
	else \
	  echo "TEST PASS: reset-skew failed on the RTL of 826754a, as it must"; \
	fi

# ----------------------------------------------------------------------------
# Held-row rate loads (outside CI: a listed miss)
# ----------------------------------------------------------------------------
# Four deep flows of port 0 granted in turn while every request of the port
# goes to 32 flows of two queues held at their cap, in turn (held_rows) and
# at random (held_rows_random), at 8 and 16 queues per slice, each run on a
# scratch bench build (scripts/held_rows.sh). The in-turn runs give fewer
# than one grant per cycle on this RTL (README, known issues), so the target
# fails and stays out of make test.
HELD_ROWS_OUT  ?= build/held_rows
HELD_ROWS_RUNS := 8:held_rows:1 8:held_rows:2 8:held_rows:3 \
                  8:held_rows_random:1 8:held_rows_random:2 8:held_rows_random:3 8:held_rows_random:4 \
                  16:held_rows:1 16:held_rows:2 16:held_rows_random:1 16:held_rows_random:2

.PHONY: held-rows

held-rows:
	@mkdir -p $(HELD_ROWS_OUT); : > $(HELD_ROWS_OUT)/verdicts.txt; status=0; \
	for run in $(HELD_ROWS_RUNS); do \
	  queues=$${run%%:*}; rest=$${run#*:}; test=$${rest%%:*}; seed=$${rest#*:}; \
	  if scripts/held_rows.sh $$queues $(HELD_ROWS_OUT)/q$$queues $$test $$seed \
	       > $(HELD_ROWS_OUT)/$${test}_q$${queues}_seed_$$seed.txt 2>&1; then verdict=PASS; \
	  else verdict=FAIL; status=1; fi; \
	  figure=$$(grep -E "^FIGURE $${test}_grants_per_cycle " $(HELD_ROWS_OUT)/$${test}_q$${queues}_seed_$$seed.txt \
	    | awk '{print $$3}'); \
	  echo "$$verdict $$test seed $$seed, $$queues queues per slice: $${figure:-no figure} grants per cycle" \
	    | tee -a $(HELD_ROWS_OUT)/verdicts.txt; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Equivalence proofs of surviving mutants
# ----------------------------------------------------------------------------
# Each miter holds the real module and a mutated copy that
# scripts/mutant_copy.sh makes from the RTL into build/proofs/generated
# (the .sby files name that folder). The prove task must pass, and the
# unguarded task, which compares the mutated signal in every cycle, must
# fail.
MUTANT_PROOFS := release_arbiter crc32_check
PROOF_OUT     ?= build/proofs
MUTANT_DIR    := build/proofs/generated

.PHONY: mutant-proofs mutant-copies

mutant-copies:
	scripts/mutant_copy.sh rtl/slice/release_arbiter.sv $(MUTANT_DIR)/mutant_release_arbiter.sv 127 \
	  'if (pick_valid || issue_second)' 'if (!pick_valid || issue_second)'
	scripts/mutant_copy.sh rtl/slice/crc32_check.sv $(MUTANT_DIR)/mutant_crc32_check.sv 91 \
	  'if (beat_valid) begin' "if (1'b1) begin"

mutant-proofs: mutant-copies
	@mkdir -p $(PROOF_OUT); status=0; for proof in $(MUTANT_PROOFS); do \
	  (cd tests/cases && sby -f --prefix $(abspath $(PROOF_OUT))/$$proof proof_$$proof.sby prove) > /dev/null 2>&1; \
	  (cd tests/cases && sby -f --prefix $(abspath $(PROOF_OUT))/$$proof proof_$$proof.sby unguarded) > /dev/null 2>&1; \
	  prove=$$(cat $(PROOF_OUT)/$${proof}_prove/status 2>/dev/null | cut -d' ' -f1); \
	  unguarded=$$(cat $(PROOF_OUT)/$${proof}_unguarded/status 2>/dev/null | cut -d' ' -f1); \
	  echo "$$proof: prove $${prove:-none}, unguarded $${unguarded:-none}"; \
	  [ "$$prove" = PASS ] && [ "$$unguarded" = FAIL ] || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Own measurements: flat timing, clock, cell shares, channels, IR sum
# ----------------------------------------------------------------------------
MEASURE_STAGE       ?= 6_final
MEASURE_SIGNOFF     ?= full
MEASURE_THREADS     ?= 4
MEASURE_OUT         ?= build/measure
MEASURE_DEV         := build/measure_dev
MEASURE_DEVELOPMENT ?= 0
MEASURE_VARIANT     ?= base
measure_base         = build/flow/$(1)/results/asap7/$(1)/$(MEASURE_VARIANT)/$(MEASURE_STAGE)

MEASURE_TOP_ODB        ?= $(call measure_base,rob_top).odb
MEASURE_SLICE_ODB      ?= $(call measure_base,rob_slice).odb
MEASURE_SCHEDULER_ODB  ?= $(call measure_base,rob_scheduler).odb
MEASURE_TOP_V          ?= $(call measure_base,rob_top).v
MEASURE_SLICE_V        ?= $(call measure_base,rob_slice).v
MEASURE_SCHEDULER_V    ?= $(call measure_base,rob_scheduler).v
MEASURE_TOP_SPEF       ?= $(call measure_base,rob_top).spef
MEASURE_SLICE_SPEF     ?= $(call measure_base,rob_slice).spef
MEASURE_SCHEDULER_SPEF ?= $(call measure_base,rob_scheduler).spef
measure_ir_report       = build/signoff/$(1).$(MEASURE_SIGNOFF)/report.json

MEASURE_RUN      := scripts/measure/run_one.sh
MEASURE_EXPECT   := scripts/measure/expect_fail.sh
MEASURE_OPENROAD := openroad -exit -no_init -no_splash -threads $(MEASURE_THREADS)
MEASURE_STA      := sta -exit -no_splash -threads $(MEASURE_THREADS)
MEASURE_NETLISTS  = TOP_NETLIST=$(MEASURE_TOP_V) SLICE_NETLIST=$(MEASURE_SLICE_V) \
                    SCHEDULER_NETLIST=$(MEASURE_SCHEDULER_V) DEVELOPMENT=$(MEASURE_DEVELOPMENT)
MEASURE_SPEFS     = TOP_SPEF=$(MEASURE_TOP_SPEF) SLICE_SPEF=$(MEASURE_SLICE_SPEF) \
                    SCHEDULER_SPEF=$(MEASURE_SCHEDULER_SPEF)

.PHONY: measure measure-timing measure-cells measure-channels measure-ir measure-clock-slew clock-slew-test
.PHONY: measure-dev measure-dev-inputs test-measure

measure:
	@status=0; for part in timing cells channels ir clock-slew; do \
	  $(MAKE) --no-print-directory measure-$$part || status=1; \
	done; \
	cd $(MEASURE_OUT) && grep -h '^\(PASS\|FAIL\)' timing_*_*.txt cells_rob_slice.txt \
	  cells_rob_scheduler.txt cells_rob_top.txt channels.txt ir.txt clock_slew_*.txt > verdicts.txt; \
	echo "measure: $$(grep -c '^FAIL' verdicts.txt) of $$(wc -l < verdicts.txt) figures fail"; exit $$status

# One sta session per mode and corner. MEASURE_MARGINS=b0 adds B0's hold
# uncertainty and slew limit.
MEASURE_MARGINS ?= a0
measure_margins  = $(if $(filter b0,$(MEASURE_MARGINS)),HOLD_UNCERTAINTY=10 MAX_SLEW=100)

measure-timing:
	@status=0; for mode in func shift; do for corner in SS TT FF; do \
	  name=timing_$${mode}_$$(echo $$corner | tr A-Z a-z); \
	  $(MEASURE_RUN) $(MEASURE_OUT)/$$name.txt \
	    env CORNER=$$corner MODE=$$mode $(measure_margins) $(MEASURE_NETLISTS) $(MEASURE_SPEFS) \
	    PATH_FILE=$(MEASURE_OUT)/$${name}_paths.rpt \
	    $(MEASURE_STA) scripts/measure/flat_timing.tcl || status=1; \
	done; done; exit $$status

measure-cells:
	@status=0; \
	$(MEASURE_RUN) $(MEASURE_OUT)/cells_rob_slice.txt env ODB_FILE=$(MEASURE_SLICE_ODB) DESIGN=rob_slice \
	  $(MEASURE_OPENROAD) scripts/measure/cell_shares.tcl || status=1; \
	$(MEASURE_RUN) $(MEASURE_OUT)/cells_rob_scheduler.txt env ODB_FILE=$(MEASURE_SCHEDULER_ODB) DESIGN=rob_scheduler \
	  $(MEASURE_OPENROAD) scripts/measure/cell_shares.tcl || status=1; \
	$(MEASURE_RUN) $(MEASURE_OUT)/cells_rob_top.txt env ODB_FILE=$(MEASURE_TOP_ODB) DESIGN=rob_top \
	  $(MEASURE_OPENROAD) scripts/measure/cell_shares.tcl || status=1; \
	exit $$status

measure-channels:
	@$(MEASURE_RUN) $(MEASURE_OUT)/channels.txt env ODB_FILE=$(MEASURE_TOP_ODB) \
	  $(MEASURE_OPENROAD) scripts/measure/channels.tcl

# The SDC's clock-path slew limit, which the timer leaves out of its own
# slew checks, at every clock network pin of each level and mode
MEASURE_LIMIT_FILE ?= constraints/rob_common.tcl
measure_clock_slew  = env FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} DESIGN=$(1) MODE=$(2) ECO_INPUT=$(3) \
                      ECO_SPEF=$(4) ECO_SDC=constraints/$(1)_$(2).sdc \
                      LIMIT_FILE=$(if $(5),$(5),$(MEASURE_LIMIT_FILE)) \
                      $(if $(filter rob_top,$(1)),ECO_VIEWS_DIR=build/flow/views) \
                      $(MEASURE_OPENROAD) scripts/measure/clock_path_slew.tcl

measure-clock-slew:
	@status=0; for mode in func shift; do \
	  $(MEASURE_RUN) $(MEASURE_OUT)/clock_slew_rob_slice_$$mode.txt \
	    $(call measure_clock_slew,rob_slice,$$mode,$(MEASURE_SLICE_ODB),$(MEASURE_SLICE_SPEF)) || status=1; \
	  $(MEASURE_RUN) $(MEASURE_OUT)/clock_slew_rob_scheduler_$$mode.txt \
	    $(call measure_clock_slew,rob_scheduler,$$mode,$(MEASURE_SCHEDULER_ODB),$(MEASURE_SCHEDULER_SPEF)) || status=1; \
	  $(MEASURE_RUN) $(MEASURE_OUT)/clock_slew_rob_top_$$mode.txt \
	    $(call measure_clock_slew,rob_top,$$mode,$(MEASURE_TOP_ODB),$(MEASURE_TOP_SPEF)) || status=1; \
	done; exit $$status

# The clock-path check on bad inputs: a placed slice without its clock
# tree, and a limits file without the clock-path limit. CI gives it the
# slice's early database.
CLOCK_SLEW_TEST_ODB ?= $(shell cat $(FLOW_OUT)/rob_slice.early 2>/dev/null)

clock-slew-test:
	@test -n "$(CLOCK_SLEW_TEST_ODB)" || { echo "clock-slew-test: no placed slice database"; exit 1; }; \
	status=0; \
	$(MEASURE_EXPECT) $(MEASURE_TEST)/clock_slew.txt 'clock_path_slew rob_slice func DEVELOPMENT SS' -- \
	  $(call measure_clock_slew,rob_slice,func,$(CLOCK_SLEW_TEST_ODB),) || status=1; \
	$(MEASURE_EXPECT) $(MEASURE_TEST)/clock_slew_no_limit.txt '0 set_max_transition -clock_path lines' -- \
	  $(call measure_clock_slew,rob_slice,func,$(CLOCK_SLEW_TEST_ODB),,tests/cases/measure_no_clock_limit.tcl) \
	  || status=1; \
	exit $$status

measure-ir:
	@$(MEASURE_RUN) $(MEASURE_OUT)/ir.txt python3 scripts/measure/ir_sum.py \
	  --top $(call measure_ir_report,rob_top) \
	  --partition rob_slice=$(call measure_ir_report,rob_slice) \
	  --partition rob_scheduler=$(call measure_ir_report,rob_scheduler)

# Development only: placed databases copied apart once, netlists written
# from them and no parasitics. Every timing line is marked DEVELOPMENT.
# Remove build/measure_dev to take fresh copies.
measure-dev-inputs: $(foreach level,$(LEVELS),$(MEASURE_DEV)/$(level).3_place.v)

$(MEASURE_DEV)/%.3_place.v:
	mkdir -p $(MEASURE_DEV)
	cp build/flow/$*/results/asap7/$*/base/3_place.odb $(MEASURE_DEV)/$*.3_place.odb
	ODB_FILE=$(MEASURE_DEV)/$*.3_place.odb NETLIST_FILE=$@ \
	  $(MEASURE_OPENROAD) scripts/measure/write_netlist.tcl > $(MEASURE_DEV)/$*.netlist.log

measure-dev: measure-dev-inputs
	$(MAKE) --no-print-directory measure MEASURE_OUT=$(MEASURE_DEV)/out MEASURE_DEVELOPMENT=1 \
	  MEASURE_TOP_ODB=$(MEASURE_DEV)/rob_top.3_place.odb \
	  MEASURE_SLICE_ODB=$(MEASURE_DEV)/rob_slice.3_place.odb \
	  MEASURE_SCHEDULER_ODB=$(MEASURE_DEV)/rob_scheduler.3_place.odb \
	  MEASURE_TOP_V=$(MEASURE_DEV)/rob_top.3_place.v \
	  MEASURE_SLICE_V=$(MEASURE_DEV)/rob_slice.3_place.v \
	  MEASURE_SCHEDULER_V=$(MEASURE_DEV)/rob_scheduler.3_place.v \
	  MEASURE_TOP_SPEF= MEASURE_SLICE_SPEF= MEASURE_SCHEDULER_SPEF=

# Each measurement on a bad input, made from the development copies
MEASURE_TEST := $(MEASURE_OUT)/test

test-measure: measure-dev-inputs
	@mkdir -p $(MEASURE_TEST); status=0; \
	ODB_FILE=$(MEASURE_DEV)/rob_slice.3_place.odb BAD_ODB_FILE=$(MEASURE_TEST)/bad_cells.odb \
	  $(MEASURE_OPENROAD) tests/cases/measure_bad_cells.tcl > $(MEASURE_TEST)/bad_cells.log || status=1; \
	$(MEASURE_EXPECT) $(MEASURE_TEST)/cells.txt 'utilization' 'SLVT' 'hold buffers' -- \
	  env ODB_FILE=$(MEASURE_TEST)/bad_cells.odb DESIGN=rob_slice \
	  $(MEASURE_OPENROAD) scripts/measure/cell_shares.tcl || status=1; \
	ODB_FILE=$(MEASURE_DEV)/rob_top.3_place.odb BAD_ODB_FILE=$(MEASURE_TEST)/bad_channel.odb \
	  $(MEASURE_OPENROAD) tests/cases/measure_bad_channel.tcl > $(MEASURE_TEST)/bad_channel.log || status=1; \
	$(MEASURE_EXPECT) $(MEASURE_TEST)/channels.txt 'channel u_scheduler to u_slice0' -- \
	  env ODB_FILE=$(MEASURE_TEST)/bad_channel.odb \
	  $(MEASURE_OPENROAD) scripts/measure/channels.tcl || status=1; \
	$(MEASURE_EXPECT) $(MEASURE_TEST)/channels_missing.txt 'cannot be read' -- \
	  env ODB_FILE=$(MEASURE_TEST)/missing.odb \
	  $(MEASURE_OPENROAD) scripts/measure/channels.tcl || status=1; \
	$(MEASURE_EXPECT) $(MEASURE_TEST)/ir.txt 'VDD: top 1.200 % + rob_slice 2.100 %' -- \
	  python3 scripts/measure/ir_sum.py --top tests/cases/measure_ir_top.json \
	  --partition rob_slice=tests/cases/measure_ir_slice.json \
	  --partition rob_scheduler=tests/cases/measure_ir_scheduler.json || status=1; \
	$(MEASURE_EXPECT) $(MEASURE_TEST)/ir_missing.txt 'rob_top: .*No such file' -- \
	  python3 scripts/measure/ir_sum.py --top $(MEASURE_TEST)/missing.json \
	  --partition rob_slice=tests/cases/measure_ir_slice.json || status=1; \
	python3 tests/cases/measure_late_partition_clock.py $(MEASURE_DEV)/rob_top.3_place.v \
	  $(MEASURE_TEST)/late_clock.v || status=1; \
	$(MEASURE_EXPECT) $(MEASURE_TEST)/timing.txt 'setup WNS' 'hold WNS' 'flat core_clk' 'top.s own' \
	  'u_slice0 from its pin' 'partition pins' 'over their limit in u_slice3' -- \
	  env CORNER=SS SDC_FILE=tests/cases/measure_bad_timing.sdc FLAT_MAX=1 FLAT_SKEW=0 PARTITION_MAX=1 MAX_SLEW=1 \
	  TOP_NETLIST=$(MEASURE_TEST)/late_clock.v SLICE_NETLIST=$(MEASURE_DEV)/rob_slice.3_place.v \
	  SCHEDULER_NETLIST=$(MEASURE_DEV)/rob_scheduler.3_place.v DEVELOPMENT=1 \
	  $(MEASURE_STA) scripts/measure/flat_timing.tcl || status=1; \
	$(MAKE) --no-print-directory clock-slew-test CLOCK_SLEW_TEST_ODB=$(MEASURE_DEV)/rob_slice.3_place.odb || status=1; \
	$(MEASURE_EXPECT) $(MEASURE_TEST)/timing_no_spef.txt 'TOP_SPEF' -- \
	  env CORNER=SS TOP_NETLIST=$(MEASURE_DEV)/rob_top.3_place.v SLICE_NETLIST=$(MEASURE_DEV)/rob_slice.3_place.v \
	  SCHEDULER_NETLIST=$(MEASURE_DEV)/rob_scheduler.3_place.v TOP_SPEF= \
	  $(MEASURE_STA) scripts/measure/flat_timing.tcl || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# B0 revision: limits files and instances touched by the ECO (outside CI)
# ----------------------------------------------------------------------------
.PHONY: check-b0-limits touched test-touched

check-b0-limits:
	python3 scripts/check_b0_limits.py
	@expect() { output=$$(python3 scripts/check_b0_limits.py $$1 $$2); status=$$?; \
	  echo "$$output" | grep '^FAIL'; \
	  if [ $$status -ne 0 ] && [ $$(echo "$$output" | grep -c '^FAIL') -eq 1 ] \
	     && echo "$$output" | grep -q "^FAIL $$2: $$3:"; then \
	    echo "TEST PASS: check_b0_limits failed on $$2 alone, as it must"; \
	  else \
	    echo "TEST FAIL: check_b0_limits did not fail on $$2 as it must"; return 1; \
	  fi; }; \
	expect signoff/rob_slice.limits.toml tests/cases/b0_limits_changed_period.toml 'timing.clock\[0\].period_ns' && \
	expect signoff/rob_scheduler.limits.toml tests/cases/b0_limits_hold_unchanged.toml \
	  'timing.clock\[1\].uncertainty_ns\[0\]'

# The ECO run's frozen figures against the A0 run's placed cells
touched:
	python3 scripts/count_touched.py build/signoff/$(LEVEL)_b0.full --a0 build/signoff/$(LEVEL).full \
	  --config signoff/$(LEVEL)_b0.toml

test-touched:
	@touched="python3 scripts/count_touched.py --a0 tests/cases/touched_a0.json --config signoff/rob_slice_b0.toml"; \
	$$touched tests/cases/touched_within_limit.json || { echo "TEST FAIL: count_touched failed within the limit"; exit 1; }; \
	for case in over_limit:'^FAIL touched: 1042 of 20000' missing_figure:'^FAIL touched: .* gives no cells_moved'; do \
	  output=$$($$touched tests/cases/touched_$${case%%:*}.json); status=$$?; \
	  echo "$$output" | grep '^FAIL'; \
	  if [ $$status -ne 0 ] && echo "$$output" | grep -q "$${case#*:}"; then \
	    echo "TEST PASS: count_touched failed on touched_$${case%%:*}.json, as it must"; \
	  else \
	    echo "TEST FAIL: count_touched did not fail on touched_$${case%%:*}.json"; exit 1; \
	  fi; \
	done
