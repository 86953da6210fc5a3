# ============================================================================
# Makefile : partition runs through ORFS, with reports and checks
# ============================================================================

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD     := build/flow
OPENROAD  := openroad -exit -no_init -no_splash -threads $(NUM_CORES)
export FLOW_HOME

# The platform overwrites DONT_USE_CELLS from a design's config, so the full
# list is given on the command line. DFFHQx4 has no scan twin.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# ORFS's own Makefile is not safe with several goals at once, so it runs
# with one job whatever make's caller asked for.
orfs    = cd $(ROOT) && $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
          DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(if $(2),$(2),$(BUILD))/$(1) \
          NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
results = $(if $(2),$(2),$(BUILD))/$(1)/results/asap7/$(1)/base

# A stage reruns when the content of its inputs changes, whatever their
# dates (scripts/flow_stamp.py). $(1) level, $(2) ORFS targets, $(3) work.
# The inputs are recorded also when ORFS stops, since the stages it ended
# were run on them: without a record the next run goes by dates, and views
# written again after a stop reran the top from synthesis (run rob_top-24).
flow    = cd $(ROOT) && python3 scripts/flow_stamp.py check $(1) $(call results,$(1),$(3)) && \
          { $(call orfs,$(1),$(3)) $(2); status=$$?; \
            python3 scripts/flow_stamp.py record $(1) $(call results,$(1),$(3)); exit $$status; }
summary = $(BUILD)/$(1)/summary
configs = flow/common.mk flow/$(1)/config.mk

# CI builds apart from the full runs
CI_BUILD := $(BUILD)/ci

.PHONY: all slice scheduler ci-slice test-check-floorplan

all: slice scheduler

slice: place-rob_slice report-rob_slice check-rob_slice
scheduler: place-rob_scheduler report-rob_scheduler check-rob_scheduler

# ----------------------------------------------------------------------------
# Synthesis, floorplan and placement
# ----------------------------------------------------------------------------
synth-%:
	$(call flow,$*,synth)

floorplan-%:
	$(call flow,$*,synth floorplan)

place-%:
	$(call flow,$*,synth floorplan place)

# Clock tree and global route, to judge a run before detailed routing
grt-%:
	$(call flow,$*,synth floorplan place cts grt)

# Detailed route, fill, GDS and the final reports, then the ECO stage and
# the clock-gate enable swap
final-%:
	$(call flow,$*,synth floorplan place cts grt route finish)
	cd $(ROOT) && $(TOP_STACK) && NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" scripts/eco_stage.sh $*
	cd $(ROOT) && $(TOP_STACK) && NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" scripts/gate_swap_stage.sh $*

# The ECO stage and the swap alone, on a partition routed and filled
eco-%:
	cd $(ROOT) && $(TOP_STACK) && NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" scripts/eco_stage.sh $*
	cd $(ROOT) && $(TOP_STACK) && NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" scripts/gate_swap_stage.sh $*

# B0 revision of a finished partition, by ECO on its routed database
b0-%:
	cd $(ROOT) && $(TOP_STACK) && NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" flow/eco/b0_stage.sh $*

# ----------------------------------------------------------------------------
# Reports: cells and utilization per stage, SS timing from the floorplan on
# ----------------------------------------------------------------------------
report-%:
	mkdir -p $(ROOT)/$(call summary,$*)
	cd $(ROOT) && for stage in 1_synth 2_floorplan 3_3_place_gp 3_place; do \
	  ODB_FILE=$(call results,$*)/$$stage.odb \
	    $(OPENROAD) flow/scripts/report_cells.tcl \
	    > $(call summary,$*)/$${stage}_cells.txt || exit 1; \
	done
	cd $(ROOT) && for stage in 1_synth 2_floorplan 3_3_place_gp 3_place; do \
	  ODB_FILE=$(call results,$*)/$$stage.odb CORNER=SS \
	  SDC_FILE=constraints/$*_func.sdc PATH_FILE=$(call summary,$*)/$${stage}_paths.txt \
	    $(OPENROAD) flow/scripts/report_timing.tcl \
	    > $(call summary,$*)/$${stage}_timing.txt || exit 1; \
	done
	cd $(ROOT) && ODB_FILE=$(call results,$*)/3_place.odb CORNER=FF \
	  SDC_FILE=constraints/$*_func.sdc PATH_FILE=$(call summary,$*)/3_place_ff_paths.txt \
	  $(OPENROAD) flow/scripts/report_timing.tcl > $(call summary,$*)/3_place_ff_timing.txt
	cd $(ROOT) && ODB_FILE=$(call results,$*)/3_place.odb IMAGE_FILE=runs/$*_placed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/scripts/save_image.tcl

# A global route of the placed database, for its overflow only
trial-route-%:
	cd $(ROOT) && ODB_FILE=$(call results,$*)/3_place.odb \
	  REPORT_FILE=$(call summary,$*)/3_place_congestion.rpt \
	  $(OPENROAD) flow/scripts/trial_route.tcl > $(call summary,$*)/3_place_route.txt
	grep -A8 "Final congestion report" $(ROOT)/$(call summary,$*)/3_place_route.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-%:
	cd $(ROOT) && DESIGN=$* CONFIGS="$(call configs,$*)" \
	  ODB_FILE=$(call results,$*)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	cd $(ROOT) && for mode in func shift; do \
	  MODE=$$mode CORNER=SS ODB_FILE=$(call results,$*)/3_place.odb \
	  SDC_FILE=constraints/$*_$$mode.sdc $(OPENROAD) flow/scripts/ci_check.tcl || exit 1; \
	done

# CI: rob_slice through global placement only
ci-slice:
	$(call flow,rob_slice,synth floorplan 3_3_place_gp,$(CI_BUILD))
	cd $(ROOT) && for mode in func shift; do \
	  MODE=$$mode CORNER=SS ODB_FILE=$(call results,rob_slice,$(CI_BUILD))/3_3_place_gp.odb \
	  SDC_FILE=constraints/rob_slice_$$mode.sdc $(OPENROAD) flow/scripts/ci_check.tcl || exit 1; \
	done
	cd $(ROOT) && DESIGN=rob_slice CONFIGS="$(call configs,rob_slice)" \
	  ODB_FILE=$(call results,rob_slice,$(CI_BUILD))/3_3_place_gp.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The floorplan check must fail on each bad input in tests/cases
CHECK_ODB ?= $(call results,rob_slice)/3_place.odb

test-check-floorplan:
	mkdir -p $(ROOT)/$(BUILD)/tests
	cd $(ROOT) && ODB_FILE=$(CHECK_ODB) \
	  BAD_ODB_FILE=$(BUILD)/tests/bad_floorplan.odb \
	  $(OPENROAD) tests/cases/check_floorplan_bad_db.tcl
	cd $(ROOT) && ! DESIGN=rob_slice CONFIGS="$(call configs,rob_slice)" \
	  ODB_FILE=$(BUILD)/tests/bad_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/tests/bad_db.log
	cd $(ROOT) && grep -q "g_bank.*is R0" $(BUILD)/tests/bad_db.log
	cd $(ROOT) && grep -q "pin egr_valid .* is not on its side" $(BUILD)/tests/bad_db.log
	cd $(ROOT) && grep -q "7 chains traced" $(BUILD)/tests/bad_db.log
	cd $(ROOT) && ! DESIGN=rob_slice \
	  CONFIGS="$(call configs,rob_slice) tests/cases/check_floorplan_bad_settings.mk" \
	  ODB_FILE=$(CHECK_ODB) \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/tests/bad_settings.log
	cd $(ROOT) && grep -q "MAX_ROUTING_LAYER is 'M7'" $(BUILD)/tests/bad_settings.log
	cd $(ROOT) && grep -q "SCAN_CHAINS is '4'" $(BUILD)/tests/bad_settings.log
	cd $(ROOT) && grep -q "MACRO_ROWS_HALO_X is '0.5'" $(BUILD)/tests/bad_settings.log
	@echo "check_floorplan failed on every bad input, as it must"

# ============================================================================
# rob_top
# ============================================================================
# Partition views come from each partition's latest database. TOP_VARIANT
# keeps a trial run apart from the base run.
TOP_VIEWS_DIR ?= build/flow/views
TOP_VARIANT   ?= base
TOP_RESULTS   := $(BUILD)/rob_top/results/asap7/rob_top/$(TOP_VARIANT)
TOP_REPORTS   := $(BUILD)/rob_top/reports/asap7/rob_top/$(TOP_VARIANT)

# The timing graph's levelization recurses once per pin along the longest
# path: on the placement of run rob_top-10 it went 34,600 frames deep in the
# placement stage's slew repair and overflowed the default 8 MB stack
# (signal 11 twice at the same net, backtrace under gdb), so the top's
# OpenROAD runs get 256 MB.
TOP_STACK := ulimit -s 262144
top_orfs = $(call orfs,rob_top) TOP_VIEWS_DIR=$(TOP_VIEWS_DIR) FLOW_VARIANT=$(TOP_VARIANT)
top_flow = cd $(ROOT) && $(TOP_STACK) && python3 scripts/flow_stamp.py check rob_top $(TOP_RESULTS) && \
           { $(top_orfs) $(1); status=$$?; \
             python3 scripts/flow_stamp.py record rob_top $(TOP_RESULTS); exit $$status; }

.PHONY: views views-scheduler views-slice synth-top top top-grt top-final report-top

views-scheduler:
	cd $(ROOT) && TOP_VIEWS_DIR=$(TOP_VIEWS_DIR) NUM_CORES=$(NUM_CORES) scripts/top_views.sh rob_scheduler

views-slice:
	cd $(ROOT) && TOP_VIEWS_DIR=$(TOP_VIEWS_DIR) NUM_CORES=$(NUM_CORES) scripts/top_views.sh rob_slice

views: views-scheduler views-slice

# B0 views, from each partition's B0 variant
views-b0:
	cd $(ROOT) && for partition in rob_scheduler rob_slice; do \
	  TOP_VIEWS_DIR=build/flow/views_b0 VIEWS_VARIANT=b0 NUM_CORES=$(NUM_CORES) \
	    scripts/top_views.sh $$partition || exit 1; \
	done

synth-top:
	$(call top_flow,synth)

top:
	$(call top_flow,synth floorplan place)

top-grt:
	$(call top_flow,synth floorplan place cts grt)

top-final:
	$(call top_flow,synth floorplan place cts grt route finish)
	cd $(ROOT) && $(TOP_STACK) && NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" TOP_VIEWS_DIR=$(TOP_VIEWS_DIR) \
	  scripts/eco_stage.sh rob_top

# Cells and SS timing by stage as sign-off reads the SDC, FF at placement
TOP_STAGES := 1_synth 2_floorplan 3_3_place_gp 3_place

report-top:
	cd $(ROOT) && for stage in $(TOP_STAGES); do \
	  ODB_FILE=$(TOP_RESULTS)/$$stage.odb \
	  openroad -exit -no_init flow/scripts/report_cells.tcl \
	    > $(TOP_REPORTS)/$${stage}_cells.txt || exit 1; \
	  ODB_FILE=$(TOP_RESULTS)/$$stage.odb SDC_FILE=constraints/rob_top_func.sdc \
	  CORNER=SS TOP_VIEWS_DIR=$(TOP_VIEWS_DIR) PATH_FILE=$(TOP_REPORTS)/$${stage}_paths.txt \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/rob_top/report_timing.tcl \
	    > $(TOP_REPORTS)/$${stage}_timing.txt || exit 1; \
	done
	cd $(ROOT) && ODB_FILE=$(TOP_RESULTS)/3_place.odb SDC_FILE=constraints/rob_top_func.sdc \
	  CORNER=FF TOP_VIEWS_DIR=$(TOP_VIEWS_DIR) PATH_FILE=$(TOP_REPORTS)/3_place_ff_paths.txt \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/rob_top/report_timing.tcl \
	    > $(TOP_REPORTS)/3_place_ff_timing.txt
	cd $(ROOT) && ODB_FILE=$(TOP_RESULTS)/3_place.odb TOP_VIEWS_DIR=$(TOP_VIEWS_DIR) \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/top_band_report.tcl \
	    > $(TOP_REPORTS)/3_place_band.txt
	cd $(ROOT) && ODB_FILE=$(TOP_RESULTS)/2_floorplan.odb \
	  openroad -exit -no_init scripts/top_repeater_table.tcl > $(TOP_REPORTS)/repeater_table.txt
	cd $(ROOT) && ODB_FILE=$(TOP_RESULTS)/3_place.odb REPORT_FILE=$(TOP_REPORTS)/3_place_congestion.rpt \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/rob_top/trial_route.tcl \
	    > $(TOP_REPORTS)/3_place_route.txt
	cd $(ROOT) && ODB_FILE=$(TOP_RESULTS)/3_place.odb IMAGE_FILE=$(TOP_REPORTS)/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/rob_top/save_image.tcl

# ============================================================================
# CI inputs for the early sign-off checks
# ============================================================================
# The scheduler and the top are not placed in CI. The early checks read
# their synthesized netlists, the top's with the partitions as black boxes.
BARE_TOP_FILES := rtl/rob_pkg.sv $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) \
                  $(sort $(wildcard $(ROOT)/rtl/scheduler/*.sv)) \
                  $(sort $(wildcard $(ROOT)/rtl/slice/*.sv)) \
                  $(sort $(wildcard $(ROOT)/rtl/top/*.sv)) \
                  $(sort $(wildcard $(ROOT)/models/*.sv))

.PHONY: early-inputs synth-top-bare

BARE_TOP := $(BUILD)/rob_top_bare/results/asap7/rob_top/base

# yosys-slang hands a black box its module's genvars as parameters, which
# OpenSTA cannot read, so they are stripped from the instances.
synth-top-bare:
	$(call orfs,rob_top) WORK_HOME=$(BUILD)/rob_top_bare TOP_PARTITIONS= \
	  SYNTH_BLACKBOXES="rob_scheduler rob_slice" SYNTH_HIERARCHICAL=0 \
	  VERILOG_FILES="$(subst $(ROOT)/,,$(BARE_TOP_FILES))" $(BARE_TOP)/1_2_yosys.v
	cd $(ROOT) && perl -0pi -e 's/\b(rob_scheduler|rob_slice) #\(.*?\n  \) (u_\w+)/$$1 $$2/gs' \
	  $(BARE_TOP)/1_2_yosys.v
	! grep -n "rob_s[a-z]* #(" $(ROOT)/$(BARE_TOP)/1_2_yosys.v

early-inputs: ci-slice synth-rob_scheduler synth-top-bare
	echo $(call results,rob_slice,$(CI_BUILD))/3_3_place_gp.odb > $(ROOT)/$(BUILD)/rob_slice.early
	echo $(call results,rob_scheduler)/1_2_yosys.v > $(ROOT)/$(BUILD)/rob_scheduler.early
	echo $(BARE_TOP)/1_2_yosys.v > $(ROOT)/$(BUILD)/rob_top.early
