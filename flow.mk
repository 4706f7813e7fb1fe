# Physical flow of the snapshot cycler: synthesis, floorplan, placement, clock tree, routing and GDS.
# Every stage is redone only when the content of its inputs changes (flow/stamp.py).

ifndef TOOLS_MK
include tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
THREADS ?= 8

# revision: base (design.json) or trailer, which shares the outline, pins and macro placement
REVISION ?= base
ifeq ($(REVISION),trailer)
DESIGN_JSON = designs/snap_cycler_trailer.json
SYNTH_DIR = build/trailer/synth
FLOW_DIR = build/trailer/flow
else
DESIGN_JSON = design.json
SYNTH_DIR = build/synth
FLOW_DIR = build/flow
endif
FLOW_RESULTS = $(FLOW_DIR)/orfs/results/asap7/snap_cycler/base
FLOW_REPORTS = $(FLOW_DIR)/orfs/reports/asap7/snap_cycler/base
FLOW_LOGS = $(FLOW_DIR)/orfs/logs/asap7/snap_cycler/base
FLOW_STAMPS = $(FLOW_DIR)/stamps
FLOW_NETLIST = $(SYNTH_DIR)/snap_cycler.v
FLOW_FLOORPLAN_DIR = $(FLOW_DIR)/floorplan

# design sources from design.json
design_key = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)')).get('$(1)') or []))" 2>/dev/null)
FLOW_TOP := $(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN_JSON)'))['top'])" 2>/dev/null)
FLOW_RTL := $(call design_key,files)
FLOW_INCLUDES := $(call design_key,inc)
FLOW_DEFINES := $(call design_key,defines)

# boxes kept by synthesis and mapped to the kit's tie cells by flow/map_ties.py (rtl/metal_id.sv)
SYNTH_BOXES = metal_tie_lo metal_tie_hi

# cells that placement and repair must not add
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

STAMP = $(PYTHON) flow/stamp.py
ORFS = env PROJECT_ROOT=$(CURDIR) FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
       FLOW_FLOORPLAN_DIR=$(abspath $(FLOW_FLOORPLAN_DIR)) \
       $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(abspath $(FLOW_DIR)/orfs) NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) \
       DONT_USE_CELLS='$(FLOW_DONT_USE)' CTS_ARGS='$(PNR_CTS_ARGS)' ECO_REPAIR_TCL=$(PNR_ECO_REPAIR) \
       POST_PDN_TCL=$(PNR_POST_PDN)
FLOW_SETTINGS = --set THREADS=$(THREADS) DONT_USE='$(FLOW_DONT_USE)' CTS='$(PNR_CTS_ARGS)'
write_def = FLOW_DB=$(1) $(PNR_EXE) -exit -no_init flow/write_def.tcl

.PHONY: synth synth-by-module outline floorplan place spares spares-map cts route eco gds flow flow-ci picture vt-share check-floorplan check-floorplan-bad \
        timing-triage congestion-map flow-clean clock-groups check-clock-groups check-clock-groups-bad

# synthesis at the slow corner
synth:
	@test -n "$(FLOW_TOP)" || { echo "synth: design.json gives no top module and file list"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@$(STAMP) $(FLOW_STAMPS)/synth --in $(FLOW_RTL) $(SYNTH_SCRIPT) tools/tools.mk constraints/func.sdc \
	    flow/map_ties.py --set TOP=$(FLOW_TOP) DEFINES='$(FLOW_DEFINES)' BOXES='$(SYNTH_BOXES)' $(FLOW_SETTINGS) \
	    --out $(FLOW_NETLIST) -- \
	    sh -c "$(call synth_env,$(SYNTH_DIR)) $(call SYNTH_CMD,$(SYNTH_DIR)) > $(SYNTH_DIR)/synth.log 2>&1 \
	           && $(PYTHON) flow/map_ties.py $(SYNTH_DIR)/synth.v $(FLOW_NETLIST) && tail -12 $(SYNTH_DIR)/synth.log"
	@$(PYTHON) flow/vt_share.py $(FLOW_NETLIST)

# the same synthesis kept by module, for the cell count of each unit
synth-by-module:
	@mkdir -p $(SYNTH_DIR)/by_module
	$(call synth_env,$(SYNTH_DIR)/by_module) SYNTH_BY_MODULE=1 $(call SYNTH_CMD,$(SYNTH_DIR)/by_module) \
	    > $(SYNTH_DIR)/by_module/synth.log 2>&1
	@grep -A40 "=== snap_cycler ===" $(SYNTH_DIR)/by_module/cell_usage.rpt | head -40

# outline from the synthesis of both revisions; OUTLINE_WRITE=1 records it in flow/floorplan.json
outline:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth REVISION=base
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth REVISION=trailer
	$(PYTHON) flow/floorplan.py size --netlist build/synth/snap_cycler.v \
	    --trailer-netlist build/trailer/synth/snap_cycler.v --liberty $(SYNTH_LIBS) $(if $(OUTLINE_WRITE),--write)

vt-share: synth
	$(PYTHON) flow/vt_share.py $(FLOW_NETLIST)

# floorplan: outline, macros, pins, scan swap, taps and power grid
floorplan: synth
	@mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	@$(STAMP) $(FLOW_STAMPS)/floorplan --in $(FLOW_NETLIST) flow/floorplan.py flow/floorplan.json \
	    $(wildcard flow/bank_map.json flow/regfile_map.json) flow/config.mk flow/footprint.tcl flow/scan_swap.tcl flow/tapcell.tcl \
	    flow/pdn.tcl $(PNR_POST_PDN) constraints/func.sdc $(FLOW_SETTINGS) --out $(FLOW_RESULTS)/2_floorplan.odb -- \
	    sh -c "$(PYTHON) flow/floorplan.py generate --netlist $(FLOW_NETLIST) --out $(FLOW_FLOORPLAN_DIR) \
	           && cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v && cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc \
	           && $(ORFS) do-1_synth do-floorplan && $(call write_def,$(FLOW_RESULTS)/2_floorplan)"

# placement, with the scan chains stitched after global placement and setup repaired on ideal clocks
place: floorplan
	@$(STAMP) $(FLOW_STAMPS)/place --in $(FLOW_RESULTS)/2_floorplan.odb flow/config.mk flow/scan_stitch.tcl \
	    $(FLOW_SETTINGS) --out $(FLOW_RESULTS)/3_6_place_repair_timing.odb -- \
	    sh -c "$(ORFS) do-place do-3_6_place_repair_timing"

# spare cells in clusters by region, tied off, and the other tie cell of every METAL_ID bit
spares: place
	@$(STAMP) $(FLOW_STAMPS)/spares --in $(FLOW_RESULTS)/3_6_place_repair_timing.odb flow/config.mk flow/spares.tcl \
	    $(FLOW_SETTINGS) --out $(FLOW_RESULTS)/3_place.odb -- \
	    sh -c "$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/spares.tcl RUN_LOG_NAME_STEM=3_7_spares run \
	           && cp $(FLOW_RESULTS)/3_7_spares.odb $(FLOW_RESULTS)/3_place.odb \
	           && $(call write_def,$(FLOW_RESULTS)/3_place)"

# clock trees, the macros hung on the register tree, the crossing balanced, then timing repair
cts: spares
	@$(STAMP) $(FLOW_STAMPS)/cts --in $(FLOW_RESULTS)/3_place.odb flow/config.mk flow/cts_pre.tcl \
	    flow/cts_post.tcl flow/clock_skew.tcl flow/clock_gate_split.tcl flow/macro_clock.tcl flow/clock_groups.tcl \
	    flow/port_balance.tcl flow/scan_reorder.tcl \
	    constraints/func.sdc $(FLOW_SETTINGS) \
	    --out $(FLOW_RESULTS)/4_cts.odb -- \
	    sh -c "$(ORFS) do-cts && $(call write_def,$(FLOW_RESULTS)/4_cts)"

# global and detailed routing on M2 to M7, with antenna repair after each
route: cts
	@$(STAMP) $(FLOW_STAMPS)/route --in $(FLOW_RESULTS)/4_cts.odb flow/config.mk $(FLOW_SETTINGS) \
	    --out $(FLOW_RESULTS)/5_route.odb -- \
	    sh -c "$(ORFS) do-route && $(call write_def,$(FLOW_RESULTS)/5_route)"

# timing ECO on the routed database; the finished layout is built from its result
FLOW_ECO_RESULTS = $(FLOW_DIR)/orfs/results/asap7/snap_cycler/eco
eco: route
	@$(STAMP) $(FLOW_STAMPS)/eco --in $(FLOW_RESULTS)/5_route.odb flow/eco.tcl $(PNR_ECO_REPAIR) flow/config.mk \
	    flow/clock_skew.tcl flow/macro_clock.tcl flow/useful_skew.tcl \
	    $(FLOW_SETTINGS) \
	    --out $(FLOW_ECO_RESULTS)/5_route.odb -- \
	    sh -c "$(ORFS) FLOW_ECO_RESULTS=$(abspath $(FLOW_ECO_RESULTS)) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	           RUN_LOG_NAME_STEM=5_4_eco run && $(call write_def,$(FLOW_ECO_RESULTS)/5_route) \
	           && cp $(FLOW_RESULTS)/scan_chains.txt $(FLOW_ECO_RESULTS)/scan_chains.txt"

# final report, GDS merged by KLayout, and the hand-off views of the layout
FLOW_FINAL = $(FLOW_DIR)/final
gds: eco
	@$(STAMP) $(FLOW_STAMPS)/gds --in $(FLOW_ECO_RESULTS)/5_route.odb flow/config.mk flow/final_pre.tcl \
	    $(FLOW_SETTINGS) --out $(FLOW_ECO_RESULTS)/6_final.gds -- \
	    sh -c "$(ORFS) FLOW_VARIANT=eco do-finish do-gds && $(call write_def,$(FLOW_ECO_RESULTS)/6_final)"
	@mkdir -p $(FLOW_FINAL)
	@for view in def gds v sdc spef; do \
	    cp $(FLOW_ECO_RESULTS)/6_final.$$view $(FLOW_FINAL)/snap_cycler.$$view; done
	@cp $(FLOW_ECO_RESULTS)/6_final.odb $(FLOW_FINAL)/snap_cycler.odb

# clock arrival by group of sinks on the finished layout
FINAL_VARIANT ?= eco
clock_groups_cmd = $(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/clock_groups_report.tcl \
    RUN_LOG_NAME_STEM=6_clock_groups CLOCK_GROUPS_DB=6_final.odb CLOCK_GROUPS_SDC=6_final.sdc \
    CLOCK_GROUPS_SPEF=$(abspath $(FLOW_ECO_RESULTS)/6_final.spef) CLOCK_GROUPS_REPORT=$(abspath $(1)) run
clock-groups: gds
	$(call clock_groups_cmd,$(FLOW_REPORTS)/clock_groups.rpt)

# the tree's aims on the finished layout: port registers near the mean, macros at their targets
CLOCK_GROUPS_CHECK = $(PYTHON) flow/check_clock_groups.py --design $(DESIGN_JSON) --pending signoff/pending \
    --revision $(REVISION)
check-clock-groups: clock-groups
	$(CLOCK_GROUPS_CHECK) $(FLOW_REPORTS)/clock_groups.rpt

# the check must fail on the report with one register file clocked 40 ps past its target
check-clock-groups-bad: clock-groups
	@mkdir -p $(FLOW_REPORTS)/bad
	@awk '/^macro clock u_queue_m0.u_macro\/rclk/ { $$4 = sprintf("%.1f", $$7 + 40.0) } { print }' \
	    $(FLOW_REPORTS)/clock_groups.rpt > $(FLOW_REPORTS)/bad/clock_groups.rpt
	@if $(CLOCK_GROUPS_CHECK) $(FLOW_REPORTS)/bad/clock_groups.rpt > $(FLOW_REPORTS)/bad/check.log; then \
	    cat $(FLOW_REPORTS)/bad/check.log; echo "check-clock-groups passed a register file 40 ps late"; exit 1; fi
	@grep '^CLOCKS FAIL macro clock u_queue_m0.u_macro/rclk' $(FLOW_REPORTS)/bad/check.log \
	    && echo "check-clock-groups failed on the bad report, as it must"

picture: gds
	FLOW_DEF=$(FLOW_FINAL)/snap_cycler.def FLOW_PNG=$(FLOW_FINAL)/snap_cycler.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl

# map of the spare cells and METAL_ID tie pairs over the finished layout
spares-map: gds
	$(PYTHON) flow/spares_map.py --def $(FLOW_FINAL)/snap_cycler.def --png $(FLOW_FINAL)/spares.png

flow: gds picture spares-map check-floorplan views check-clock-groups
	$(PYTHON) flow/timing_triage.py $(FLOW_DIR)/orfs/reports/asap7/snap_cycler/base/routed_paths.rpt

# continuous integration: the whole flow through detailed routing and the timing ECO on the routed database,
# and the checks on its placement
PLACED_DEF = $(FLOW_RESULTS)/3_place.def
flow-ci: eco check-floorplan
	$(PYTHON) flow/vt_share.py $(FLOW_ECO_RESULTS)/5_route.def

# checks on the placed design
check-floorplan: spares
	$(PYTHON) flow/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def --chains $(FLOW_RESULTS)/scan_chains_place.txt \
	    --netlist $(FLOW_NETLIST) --revision $(REVISION) --pending signoff/pending \
	    --json $(FLOW_REPORTS)/check_floorplan.json

# the check fails on a pending row under which nothing fails, and on a missed check that no row lists
check-floorplan-bad: spares
	@! $(PYTHON) flow/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def --chains $(FLOW_RESULTS)/scan_chains_place.txt \
	    --netlist $(FLOW_NETLIST) --revision $(REVISION) --pending tests/cases/floorplan_pending_unused
	@! $(PYTHON) flow/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def --chains $(FLOW_RESULTS)/scan_chains_place.txt \
	    --netlist $(FLOW_NETLIST) --revision $(REVISION) --pending /dev/null
	@echo "check-floorplan-bad: both bad inputs failed, as they must"

FLOW_TIMING_LIBS = $(SYNTH_LIBS)
timing-triage: spares
	FLOW_LIBS='$(FLOW_TIMING_LIBS)' FLOW_DB=$(FLOW_RESULTS)/3_place FLOW_SDC=constraints/func.sdc \
	    FLOW_REPORT=$(FLOW_REPORTS)/placed_paths.rpt $(PNR_EXE) -exit -no_init flow/report_timing.tcl
	$(PYTHON) flow/timing_triage.py $(FLOW_REPORTS)/placed_paths.rpt

# overflow of the first global route by floorplan region, and its map
congestion-map: route
	$(PYTHON) flow/congestion_map.py --def $(FLOW_RESULTS)/3_place.def --congestion $(FLOW_REPORTS)/congestion.rpt \
	    --png $(FLOW_REPORTS)/congestion.png

flow-clean:
	rm -rf $(FLOW_DIR)/orfs $(FLOW_STAMPS) $(FLOW_FLOORPLAN_DIR) $(SYNTH_DIR)

include flow/views.mk
include flow/handoff.mk
