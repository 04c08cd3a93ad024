# huila_sre build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

THREADS ?= 4
BUILD ?= build/huila_sre
FLOW_HOME ?= /opt/orfs/flow
TIMING_DRIVEN ?= 1
export FLOW_HOME THREADS TIMING_DRIVEN
export BUILD_DIR := $(BUILD)

# The platform overwrites DONT_USE_CELLS, so synthesis gets it on the command line.
# DFFHQx4 has no scan twin, and an asynchronous flop would have none either.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
ORFS_WORK := $(abspath $(BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/huila_sre/base
export SYNTH_ODB := $(ORFS_RESULTS)/1_synth.odb
OPENROAD := /usr/bin/time -f 'elapsed %e s, peak %M KB' openroad -exit -no_init -threads $(THREADS)
STAMP := flow/stamp.sh
SDC_COMMON := constraints/huila_sre_common.sdc

.PHONY: all synth floorplan place cts global_route route ci-place check-floorplan check-floorplan-bad check-place-bad FORCE
all: synth place route

# Synthesis
$(BUILD)/synth.sha: FORCE
	@$(STAMP) $@ flow/config.mk flow/stamp.sh constraints/huila_sre_flow.sdc $(SDC_COMMON) $(RTL) -- "$(DONT_USE)"

$(SYNTH_ODB): $(BUILD)/synth.sha
	rm -rf $(ORFS_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS_WORK) \
	  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v

$(BUILD)/reports/synth_summary.txt: $(SYNTH_ODB) flow/report_synth.tcl
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/report_synth.tcl 2>&1 | tee $(BUILD)/logs/report_synth.log

synth: $(SYNTH_ODB) $(BUILD)/reports/synth_summary.txt

# Project stages, each reading the previous database
# Stage name, script, previous stage
STAGES := \
  2_1_floorplan:floorplan:synth \
  2_2_pdn:pdn:2_1_floorplan \
  2_3_scan_swap:scan_swap:2_2_pdn \
  3_1_global_place:global_place:2_3_scan_swap \
  3_2_scan_stitch:scan_stitch:3_1_global_place \
  3_3_repair:repair:3_2_scan_stitch \
  3_4_place:detail_place:3_3_repair \
  4_1_cts:cts:3_4_place \
  5_1_global_route:global_route:4_1_cts \
  5_2_detail_route:detail_route:5_1_global_route \
  5_3_eco:eco:5_2_detail_route \
  final:fill:5_3_eco

define stage
$(BUILD)/$(1).sha: $(BUILD)/$(3).sha FORCE
	@$(STAMP) $$@ $(BUILD)/$(3).sha flow/$(2).tcl flow/settings.tcl constraints/huila_sre_flow.sdc $(SDC_COMMON) \
	  $(if $(filter 5_3_eco,$(1)),flow/extract.tcl) \
	  -- $(if $(filter 3_1_global_place,$(1)),"timing_driven=$$(TIMING_DRIVEN)")

$(BUILD)/$(1).odb: $(BUILD)/$(1).sha | $(if $(filter synth,$(3)),$(SYNTH_ODB),$(BUILD)/$(3).odb)
	@mkdir -p $(BUILD)/logs
	TIMING_DRIVEN=$$(TIMING_DRIVEN) $(OPENROAD) flow/$(2).tcl 2>&1 | tee $(BUILD)/logs/$(1).log
endef
# The ECO's build folder has stages of its own, below
ECO_BUILD := build/huila_sre_eco
ifneq ($(BUILD),$(ECO_BUILD))
$(foreach entry,$(STAGES),$(eval $(call stage,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))),$(word 3,$(subst :, ,$(entry))))))
endif

floorplan: $(BUILD)/2_3_scan_swap.odb
cts: $(BUILD)/4_1_cts.odb
global_route: $(BUILD)/5_1_global_route.odb
route: $(BUILD)/final.odb

# Placed timing at the slow corner in the functional and memory test modes
$(BUILD)/place_timing_%.sha: $(BUILD)/3_4_place.sha FORCE
	@$(STAMP) $@ $(BUILD)/3_4_place.sha flow/report_place.tcl flow/settings.tcl constraints/huila_sre_$*.sdc $(SDC_COMMON)

$(BUILD)/reports/place_timing_%.rpt: $(BUILD)/place_timing_%.sha | $(BUILD)/3_4_place.odb
	MODE=$* $(OPENROAD) flow/report_place.tcl 2>&1 | tee $(BUILD)/logs/place_timing_$*.log

place: $(BUILD)/reports/place_timing_func.rpt $(BUILD)/reports/place_timing_mbist.rpt

.PRECIOUS: $(BUILD)/place_timing_%.sha

# Continuous integration: through global placement (without its timing-driven
# rounds) and scan stitching, then every mode's constraints, endpoints,
# macros and supplies on that database
CI_DB := $(BUILD)/3_2_scan_stitch.odb

ci-place: TIMING_DRIVEN = 0
ci-place: $(BUILD)/reports/synth_summary.txt $(CI_DB)
	@failed=0; \
	for mode in func mbist shift; do \
	  PLACED_DB=$(CI_DB) MODE=$$mode $(OPENROAD) scripts/check_place.tcl > $(BUILD)/logs/check_place_$$mode.log 2>&1 || failed=1; \
	  grep -E '^(Checking|PASS|FAIL|PLACE|Error)' $(BUILD)/logs/check_place_$$mode.log; \
	done; \
	exit $$failed

# Floorplan and scan check, and its run on a faulty database that must fail
# The checks read the database that ci-place left and never rebuild it, so
# that they judge exactly what CI placed.
check-floorplan:
	FLOORPLAN_DB=$(BUILD)/2_3_scan_swap.odb PLACED_DB=$(CI_DB) \
	  $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-bad:
	PLACED_DB=$(CI_DB) tests/cases/expect_floorplan_failure.sh

# The placed design check on faulty constraints and databases, which must fail
check-place-bad:
	PLACED_DB=$(CI_DB) tests/cases/expect_place_failure.sh

# Hand-off views from the routed database
FINAL_ODB := $(BUILD)/final.odb
VIEWS_DIR := $(BUILD)/views
VIEW_MODES := func mbist shift
VIEWS := $(VIEWS_DIR)/huila_sre.gds $(VIEWS_DIR)/huila_sre.lef \
  $(VIEWS_DIR)/huila_sre.v $(VIEWS_DIR)/huila_sre_pg.v $(VIEWS_DIR)/huila_sre.spef \
  $(VIEWS_DIR)/huila_sre_SS.lib $(VIEWS_DIR)/huila_sre_FF.lib \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/huila_sre_$(mode).sdc) \
  $(VIEWS_DIR)/huila_sre_scan_chains.txt $(VIEWS_DIR)/huila_sre_mbist.txt

.PHONY: views
views: $(VIEWS)

# Layout: stream the database and merge the kit's cell layouts
$(BUILD)/final.gds: $(FINAL_ODB) flow/finish_gds.py
	@mkdir -p $(BUILD)/logs
	/usr/bin/time -f 'elapsed %e s, peak %M KB' $(PYTHON_EXE) flow/finish_gds.py $(FINAL_ODB) $@ 2>&1 | tee $(BUILD)/logs/final_gds.log

$(VIEWS_DIR)/huila_sre.gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Netlists, abstract and parasitics, in one session
$(VIEWS_DIR)/huila_sre.v $(VIEWS_DIR)/huila_sre_pg.v $(VIEWS_DIR)/huila_sre.lef $(VIEWS_DIR)/huila_sre.spef &: \
    $(FINAL_ODB) flow/write_views.tcl flow/abstract_keepout.py flow/settings.tcl
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/write_views.tcl 2>&1 | tee $(BUILD)/logs/views.log

# Liberty at each corner, each in a session with only that corner's libraries
$(VIEWS_DIR)/huila_sre_SS.lib: $(VIEWS_DIR)/huila_sre.spef flow/write_timing_view.tcl flow/settings.tcl \
    constraints/huila_sre_views.sdc constraints/huila_sre_flow.sdc $(SDC_COMMON)
	CORNER=slow $(OPENROAD) flow/write_timing_view.tcl 2>&1 | tee $(BUILD)/logs/view_SS.log

$(VIEWS_DIR)/huila_sre_FF.lib: $(VIEWS_DIR)/huila_sre.spef flow/write_timing_view.tcl flow/settings.tcl \
    constraints/huila_sre_views.sdc constraints/huila_sre_flow.sdc $(SDC_COMMON)
	CORNER=fast $(OPENROAD) flow/write_timing_view.tcl 2>&1 | tee $(BUILD)/logs/view_FF.log

# Constraints of each mode as OpenSTA reads them at the slow corner
$(VIEWS_DIR)/huila_sre_%.sdc: $(VIEWS_DIR)/huila_sre.spef flow/write_timing_view.tcl flow/settings.tcl \
    constraints/huila_sre_%.sdc $(SDC_COMMON)
	CORNER=slow MODE=$* $(OPENROAD) flow/write_timing_view.tcl 2>&1 | tee $(BUILD)/logs/view_$*_sdc.log

# Scan chains and memory test controllers, traced in the database
$(VIEWS_DIR)/huila_sre_scan_chains.txt: $(FINAL_ODB) scripts/describe_scan.tcl flow/settings.tcl
	$(OPENROAD) scripts/describe_scan.tcl 2>&1 | tee $(BUILD)/logs/describe_scan.log

$(VIEWS_DIR)/huila_sre_mbist.txt: $(FINAL_ODB) scripts/describe_bist.tcl flow/settings.tcl
	$(OPENROAD) scripts/describe_bist.tcl 2>&1 | tee $(BUILD)/logs/describe_bist.log

# Worst setup and hold path of each mode at each corner, on the extracted final database
.PHONY: worst-paths
worst-paths: $(VIEWS_DIR)/huila_sre.spef
	@mkdir -p $(BUILD)/logs
	@for corner in slow fast; do \
	  CORNER=$$corner WORST_DB=$(FINAL_ODB) SPEF=$(VIEWS_DIR)/huila_sre.spef $(OPENROAD) scripts/worst_paths.tcl \
	    > $(BUILD)/logs/worst_paths_$$corner.log 2>&1 || { tail -n 5 $(BUILD)/logs/worst_paths_$$corner.log; exit 1; }; \
	  grep '^WORST' $(BUILD)/reports/worst_paths_$$corner.txt; \
	done
	python3 scripts/worst_paths_excerpt.py $(BUILD)/reports/worst_paths_slow.txt $(BUILD)/reports/worst_paths_fast.txt \
	  > $(BUILD)/reports/worst_paths.rst

# Hold buffers by the stage that added them, the pin that each chain of them
# reaches and the clock leaves of each scan link, held to the 2,000 of the
# release 1.1 target; and the same count held to a limit of 100, which must fail
HOLD_BUFFER_LIMIT := 2000
HOLD_STAGES := cts=$(BUILD)/4_1_cts.odb global_route=$(BUILD)/5_1_global_route.odb eco=$(BUILD)/5_3_eco.odb
.PHONY: hold-buffers hold-buffers-bad
hold-buffers: | $(FINAL_ODB)
	@mkdir -p $(BUILD)/logs
	HOLD_DB=$(FINAL_ODB) HOLD_STAGE=final HOLD_EARLIER='$(HOLD_STAGES)' HOLD_LIMIT=$(HOLD_BUFFER_LIMIT) \
	  HOLD_REPORT=$(BUILD)/reports/hold_buffers.txt $(OPENROAD) scripts/hold_buffers.tcl > $(BUILD)/logs/hold_buffers.log 2>&1 || \
	  { tail -n 30 $(BUILD)/logs/hold_buffers.log; exit 1; }
	@cat $(BUILD)/reports/hold_buffers.txt
	@grep '^HOLD BUFFERS' $(BUILD)/logs/hold_buffers.log

hold-buffers-bad: | $(FINAL_ODB)
	@if HOLD_DB=$(FINAL_ODB) HOLD_STAGE=final HOLD_EARLIER='$(HOLD_STAGES)' HOLD_LIMIT=100 \
	    HOLD_REPORT=$(BUILD)/reports/hold_buffers_bad.txt $(OPENROAD) scripts/hold_buffers.tcl > $(BUILD)/logs/hold_buffers_bad.log 2>&1; then \
	  echo "hold-buffers passed at a limit of 100"; exit 1; \
	elif grep -q '^HOLD BUFFERS FAIL' $(BUILD)/logs/hold_buffers_bad.log; then \
	  echo "hold-buffers failed at a limit of 100, as it must"; \
	else echo "hold-buffers stopped without a verdict"; tail -n 5 $(BUILD)/logs/hold_buffers_bad.log; exit 1; fi

# Hold slack gap between the repair stages' wire estimates and the extracted
# wires, which the hold margin of the flow stands for (a measurement, not a check)
.PHONY: hold-gap
hold-gap: $(VIEWS_DIR)/huila_sre.spef
	@mkdir -p $(BUILD)/logs
	GAP_DB=$(BUILD)/5_3_eco.odb GAP_ESTIMATE=placement GAP_SPEF=$(VIEWS_DIR)/huila_sre.spef \
	  GAP_REPORT=$(BUILD)/reports/hold_gap_placement.txt $(OPENROAD) scripts/hold_gap.tcl > $(BUILD)/logs/hold_gap_placement.log 2>&1 || \
	  { tail -n 20 $(BUILD)/logs/hold_gap_placement.log; exit 1; }
	GAP_DB=$(BUILD)/5_1_global_route.odb GAP_ESTIMATE=global_route GAP_SPEF=$(VIEWS_DIR)/huila_sre.spef \
	  GAP_REPORT=$(BUILD)/reports/hold_gap_global_route.txt $(OPENROAD) scripts/hold_gap.tcl > $(BUILD)/logs/hold_gap_global_route.log 2>&1 || \
	  { tail -n 20 $(BUILD)/logs/hold_gap_global_route.log; exit 1; }
	@cat $(BUILD)/reports/hold_gap_placement.txt $(BUILD)/reports/hold_gap_global_route.txt

# Abstract and port agreement of the hand-off views, and both checks on faulty copies
.PHONY: check-views check-views-bad
check-views:
	@status=0; \
	scripts/check_lef.py $(VIEWS_DIR) || status=1; \
	scripts/check_views.py $(VIEWS_DIR) || status=1; \
	exit $$status

check-views-bad:
	@status=0; \
	tests/cases/expect_lef_failure.sh $(VIEWS_DIR) || status=1; \
	tests/cases/expect_views_failure.sh $(VIEWS_DIR) || status=1; \
	exit $$status

# Release 1.2: functional ECO on release 1.1's routed database
# The RTL, flow and constraints stay as release 1.1 built them. The patches
# in eco/ apply to a copy under build/eco, whose synthesis gives the new
# netlist, and the ECO stages work on release 1.1's database before fill.
BASE_BUILD := build/huila_sre
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_ORFS := $(abspath $(ECO_DIR))/orfs
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_SOURCES := design.json $(RTL) $(wildcard tb/*.sv)

# Patched sources and their design description for signoff
$(ECO_DIR)/src.sha: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_SOURCES) eco/patched_design.py

$(ECO_DIR)/design.json: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/patched_design.py $(ECO_SRC) > $@

# Synthesis of the patched RTL with release 1.1's settings, from a copy of
# its own, so that a testbench patch leaves the layout as it is
ECO_SYNTH_SRC := $(ECO_DIR)/synth_src
$(ECO_DIR)/synth.sha: FORCE
	@$(STAMP) $@ eco/rtl.patch $(RTL) eco/patched_design.py flow/config.mk flow/stamp.sh \
	  constraints/huila_sre_flow.sdc $(SDC_COMMON) -- "$(DONT_USE)"

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/synth.sha
	rm -rf $(ECO_ORFS) $(ECO_SYNTH_SRC)
	mkdir -p $(ECO_SYNTH_SRC)
	cp -r rtl design.json $(ECO_SYNTH_SRC)/
	patch -d $(ECO_SYNTH_SRC) -p1 --no-backup-if-mismatch < eco/rtl.patch
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO_ORFS) \
	  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' \
	  VERILOG_FILES="$$(python3 eco/patched_design.py --files $(abspath $(ECO_SYNTH_SRC)))" synth
	cp $(ECO_ORFS)/results/asap7/huila_sre/base/1_2_yosys.v $@

# Functional patch: the changed registers' cones, by simulation of both netlists
$(ECO_BUILD)/patch.sha: $(BASE_BUILD)/5_3_eco.sha $(ECO_DIR)/synth.sha FORCE
	@$(STAMP) $@ $(BASE_BUILD)/5_3_eco.sha $(ECO_DIR)/synth.sha eco/functional_patch.py eco/start_netlist.tcl

$(ECO_BUILD)/patch.txt: $(ECO_BUILD)/patch.sha | $(BASE_BUILD)/5_3_eco.odb $(ECO_DIR)/1_synth.v
	@mkdir -p $(ECO_BUILD)/logs
	ECO_START=$(BASE_BUILD)/5_3_eco.odb ECO_NETLIST=$(ECO_BUILD)/start.v openroad -exit -no_init eco/start_netlist.tcl \
	  > $(ECO_BUILD)/logs/start_netlist.log 2>&1
	/usr/bin/time -f 'elapsed %e s, peak %M KB' python3 eco/functional_patch.py $(ECO_BUILD)/start.v $(ECO_DIR)/1_synth.v $@ \
	  2>&1 | tee $(ECO_BUILD)/logs/patch.log

# Patch, place and global route the new cells, with every start cell held in
# place. Its stamp takes the patch's content, so that a change of the patch
# script that leaves the patch as it is routes nothing again
$(ECO_BUILD)/5_1_patched.sha: $(ECO_BUILD)/patch.txt FORCE
	@$(STAMP) $@ $(BASE_BUILD)/5_3_eco.sha $(ECO_BUILD)/patch.txt eco/patch.tcl flow/settings.tcl \
	  constraints/huila_sre_flow.sdc $(SDC_COMMON)

$(ECO_BUILD)/5_1_patched.odb: $(ECO_BUILD)/5_1_patched.sha
	ECO_START=$(BASE_BUILD)/5_3_eco.odb ECO_PATCH=$(ECO_BUILD)/patch.txt BUILD_DIR=$(ECO_BUILD) \
	  $(OPENROAD) eco/patch.tcl 2>&1 | tee $(ECO_BUILD)/logs/5_1_patched.log
	@test -s $(ECO_BUILD)/reroute.txt

# Detailed route of the patched nets only: every other net's wires are held
# as fixed shapes while the router runs, and given back unchanged after it;
# then the router's check around the new wires, and repair rounds
$(ECO_BUILD)/5_2_detail_route.sha: $(ECO_BUILD)/5_1_patched.sha FORCE
	@$(STAMP) $@ $(ECO_BUILD)/5_1_patched.sha eco/hold_wires.py eco/route.sh eco/route.tcl \
	  eco/route_check.py eco/route_check.tcl flow/settings.tcl \
	  constraints/huila_sre_flow.sdc $(SDC_COMMON)

$(ECO_BUILD)/5_2_detail_route.odb: $(ECO_BUILD)/5_2_detail_route.sha | $(ECO_BUILD)/5_1_patched.odb
	/usr/bin/time -f 'ECO route elapsed %e s' eco/route.sh $(ECO_BUILD) $(THREADS) 2>&1 | tee $(ECO_BUILD)/logs/5_2_detail_route.log

# Timing ECO and fill: release 1.1's own stages, run in the ECO's folder
$(ECO_BUILD)/5_3_eco.sha: $(ECO_BUILD)/5_2_detail_route.sha FORCE
	@$(STAMP) $@ $(ECO_BUILD)/5_2_detail_route.sha flow/eco.tcl flow/extract.tcl flow/settings.tcl \
	  constraints/huila_sre_flow.sdc $(SDC_COMMON)

$(ECO_BUILD)/5_3_eco.odb: $(ECO_BUILD)/5_3_eco.sha | $(ECO_BUILD)/5_2_detail_route.odb
	BUILD_DIR=$(ECO_BUILD) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_BUILD)/logs/5_3_eco.log

$(ECO_BUILD)/final.sha: $(ECO_BUILD)/5_3_eco.sha FORCE
	@$(STAMP) $@ $(ECO_BUILD)/5_3_eco.sha flow/fill.tcl flow/settings.tcl

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.sha | $(ECO_BUILD)/5_3_eco.odb
	BUILD_DIR=$(ECO_BUILD) $(OPENROAD) flow/fill.tcl 2>&1 | tee $(ECO_BUILD)/logs/final.log

# The patch check on a patch with one register group left out, which must fail
.PHONY: eco-patch-bad
eco-patch-bad: | $(ECO_BUILD)/patch.txt
	@if python3 eco/functional_patch.py --leave-out u_event_xbar.bad_bank_count $(ECO_BUILD)/start.v $(ECO_DIR)/1_synth.v \
	    $(ECO_BUILD)/patch_bad.txt > $(ECO_BUILD)/logs/patch_bad.log 2>&1; then \
	  echo "the patch check passed with the bad-bank counter left out"; exit 1; \
	elif grep -q 'differs from the new one' $(ECO_BUILD)/logs/patch_bad.log; then \
	  echo "the patch check failed with the bad-bank counter left out, as it must"; \
	else echo "the patch check stopped without a verdict"; tail -n 5 $(ECO_BUILD)/logs/patch_bad.log; exit 1; fi

# The own checks read some earlier stages, which the ECO shares with release 1.1,
# and the scan chain listing (the ECO adds no flip-flop; run 13 found it missing)
ECO_SHARED := 2_3_scan_swap 4_1_cts 5_1_global_route

.PHONY: eco-src eco eco-views
eco-src: $(ECO_DIR)/design.json

eco: $(ECO_BUILD)/final.odb
	@for stage in $(ECO_SHARED); do ln -sfn ../$(notdir $(BASE_BUILD))/$$stage.odb $(ECO_BUILD)/$$stage.odb; done
	@mkdir -p $(ECO_BUILD)/reports
	@ln -sfn ../../$(notdir $(BASE_BUILD))/reports/scan_chains.txt $(ECO_BUILD)/reports/scan_chains.txt

eco-views: eco
	$(MAKE) BUILD=$(ECO_BUILD) SIM_DIR=build/simwork_eco $(ECO_BUILD)/final.gds views

# Full sign-off: rebuild release 1.1 from clean, apply the ECO, run signoff
# on the ECO's configuration, then the project's own checks on the ECO's
# database. Every step runs even after a failure, and the target fails if
# any did. It takes hours and stays out of CI.
# OWN_CHECKS lists the project's own scripts that signoff does not cover.
OWN_CHECKS := check-floorplan-final check-vt check-vt-bad scan-sim four-state-netlist clock-report \
  check-views check-views-bad worst-paths hold-buffers hold-buffers-bad
ECO_CHECKS := eco-patch-bad saturation-sim

# SIGNOFF_FLAGS passes flags to signoff run: --record renews runs/signoff.csv
# from this run, after a change that moves the main figures.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-checks signoff-base
signoff:
	rm -rf $(BASE_BUILD) $(ECO_BUILD) $(ECO_DIR) build/bench build/signoff_eco build/simwork_eco
	$(MAKE) eco-views
	$(MAKE) signoff-checks

# signoff run and the own checks side by side on the built ECO database,
# after the patched sources and design description that signoff reads (run
# 13 found them missing after make eco-views alone),
# the own checks at four threads; signoff's output goes to
# build/signoff_eco.log and is printed at the end
signoff-checks:
	@failed=0; \
	$(MAKE) eco-src || failed=1; \
	signoff run signoff/huila_sre_eco.toml --out build/signoff_eco $(SIGNOFF_FLAGS) > build/signoff_eco.log 2>&1 & \
	signoff_pid=$$!; \
	for check in $(OWN_CHECKS) $(ECO_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) THREADS=4 BUILD=$(ECO_BUILD) SIM_DIR=build/simwork_eco $$check || failed=1; \
	done; \
	echo "== signoff run signoff/huila_sre_eco.toml"; \
	wait $$signoff_pid || failed=1; \
	cat build/signoff_eco.log; \
	exit $$failed

# Release 1.1's own sign-off, on its database without the ECO
signoff-base:
	rm -rf $(BASE_BUILD) build/bench build/signoff_full build/simwork
	$(MAKE) $(BASE_BUILD)/final.gds views
	@failed=0; \
	signoff run signoff/huila_sre.toml --out build/signoff_full $(SIGNOFF_FLAGS) || failed=1; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) $$check || failed=1; \
	done; \
	exit $$failed

# Scan shift simulation through every chain, and four-state simulation after
# reset on the RTL and on the netlist that the scan simulation writes
SIM_DIR := build/simwork
SCAN_DB ?= $(BUILD)/final.odb
export SIM_DIR

.PHONY: scan-sim scan-sim-bad four-state four-state-netlist four-state-bad
scan-sim: | $(SCAN_DB)
	scripts/scan_shift_sim.sh --db $(SCAN_DB)

scan-sim-bad: scan-sim
	tests/cases/expect_scan_shift_failure.sh

four-state:
	scripts/four_state_sim.sh

four-state-netlist: scan-sim
	scripts/four_state_sim.sh --netlist $(SIM_DIR)/scan/huila_sre.v

four-state-bad:
	tests/cases/expect_four_state_failure.sh

# Clock skew and insertion delay at each corner, on the extracted final database
.PHONY: clock-report check-floorplan-final
clock-report: $(VIEWS_DIR)/huila_sre.spef
	@for corner in slow fast; do \
	  CLOCK_DB=$(FINAL_ODB) SPEF=$(VIEWS_DIR)/huila_sre.spef CORNER=$$corner $(OPENROAD) scripts/report_clock.tcl \
	    > $(BUILD)/logs/clock_$$corner.log 2>&1 || exit 1; \
	  grep '^CLOCK' $(BUILD)/logs/clock_$$corner.log; \
	done

# SLVT share of cells on the final database, and the same check held to a
# limit below the design's share, which must fail
.PHONY: check-vt check-vt-bad
check-vt:
	VT_DB=$(FINAL_ODB) $(OPENROAD) scripts/check_vt.tcl

check-vt-bad:
	@if VT_DB=$(FINAL_ODB) SLVT_LIMIT=1 $(OPENROAD) scripts/check_vt.tcl; then \
	  echo "check-vt passed at a 1% limit"; exit 1; \
	else echo "check-vt failed at a 1% limit, as it must"; fi

# The floorplan and scan targets on the final database
check-floorplan-final:
	FLOORPLAN_DB=$(BUILD)/2_3_scan_swap.odb PLACED_DB=$(FINAL_ODB) \
	  $(OPENROAD) scripts/check_floorplan.tcl

FORCE:

# Testbench: one Verilator build, then one run per plusargs entry of design.json.
# The C++ is compiled at -O0 because the test sequence becomes one coroutine of
# about 200,000 lines, which takes over ten minutes at -O1.
BENCH_DIR := build/bench
BENCH_SOURCES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: bench
bench:
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' '// Clock gate model for simulation' \
	  'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic enable;' '  always_latch if (!CLK) enable = ENA | SE;' '  assign GCLK = CLK & enable;' \
	  'endmodule' > $(BENCH_DIR)/cells.sv
	verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  --output-groups $(THREADS) --output-split-cfuncs 1000 --top-module huila_sre_tb -Mdir $(BENCH_DIR)/obj -o huila_sre_tb \
	  $(BENCH_SOURCES) sim/*.sv $(BENCH_DIR)/cells.sv > $(BENCH_DIR)/build.log 2>&1 || (tail -20 $(BENCH_DIR)/build.log; false)
	$(MAKE) -s -C $(BENCH_DIR)/obj -f Vhuila_sre_tb.mk -j $(THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O1 >> $(BENCH_DIR)/build.log 2>&1 || \
	  (tail -20 $(BENCH_DIR)/build.log; false)
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  $(BENCH_DIR)/obj/huila_sre_tb $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/run.$$name.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/run.$$name.log | tail -1); \
	  grep -E '^FIGURE ' $(BENCH_DIR)/run.$$name.log | sed "s/^/$$name: /"; \
	  echo "$$name: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	exit $$failed

# Release 1.2 counter saturation, outside the bench runs: both patches of
# eco/ on a copy of the sources, then +test=saturation (15 to 20 minutes)
SATURATION_DIR := build/saturation

.PHONY: saturation-sim
saturation-sim:
	rm -rf $(SATURATION_DIR)/source
	mkdir -p $(SATURATION_DIR)/source
	cp -r design.json rtl sim tb $(SATURATION_DIR)/source/
	patch -p1 -s -d $(SATURATION_DIR)/source < eco/rtl.patch
	patch -p1 -s -d $(SATURATION_DIR)/source < eco/tb.patch
	SIM_DIR=$(SATURATION_DIR) THREADS=$(THREADS) scripts/saturation_sim.sh $(SATURATION_DIR)/source

# Protocol models, outside CI
.PHONY: model
model:
	MODEL_DIR=build/models THREADS=$(THREADS) scripts/run_models.sh

# Layout picture of the placed design
.PHONY: picture
picture: $(BUILD)/3_4_place.odb
	PICTURE_DB=$(BUILD)/3_4_place.odb PICTURE_DUMP=$(BUILD)/reports/place_shapes.txt \
	  openroad -exit -no_init scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/reports/place_shapes.txt $(BUILD)/reports/place.png

# Layout picture of the ECO's final database, with the ECO's cells marked
.PHONY: eco-picture
eco-picture: | $(ECO_BUILD)/final.odb
	PICTURE_DB=$(ECO_BUILD)/final.odb PICTURE_DUMP=$(ECO_BUILD)/reports/eco_shapes.txt PICTURE_MARK='eco_sat_*' \
	  openroad -exit -no_init scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO_BUILD)/reports/eco_shapes.txt $(ECO_BUILD)/reports/eco.png
