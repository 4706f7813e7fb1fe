# Four-state reset check, scan flush and the checks of a finished layout, for the revision that REVISION names

ifndef TOOLS_MK
include tools/tools.mk
endif
include tools/sim.mk

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

REVISION ?= base
CHECKS_DIR = $(if $(filter trailer,$(REVISION)),build/trailer/checks,build/checks)
XCHECK_DIR = $(CHECKS_DIR)/xcheck
SCAN_DIR = $(CHECKS_DIR)/scan

CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
              OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS = $(abspath tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v)
design_json = $(or $(DESIGN_JSON),design.json)
design_files := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(design_json)'))['files']))")
design_defines := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(design_json)')).get('defines') or []))")

# The kit has Verilog models of its RVT cells alone, so a netlist is simulated from a copy that gives every LVT
# and SLVT cell its RVT name.
rvt_copy = sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)

# run a check in its own folder: it passes on exit 0 with its pass line and no fail line
# $(call check_run,WORD,FOLDER,COMMAND)
check_run = (cd $(2) && $(3)) > $(2)/run.log 2>&1; status=$$?; \
    grep -E '^$(1) ' $(2)/run.log | grep -v -E '^$(1) (PASS|FAIL)' | tail -n 20; \
    if [ $$status -ne 0 ] || ! grep -q -x '$(1) PASS' $(2)/run.log || grep -q '^$(1) FAIL' $(2)/run.log; then \
        tail -n 5 $(2)/run.log; echo "$(1) failed, see $(2)/run.log"; exit 1; \
    fi; echo "$(1) passed ($(2))"

# a bad input must fail with the given lines: $(call check_fails,WORD,FOLDER,COMMAND,PATTERN,FAIL_PATTERN)
check_fails = (cd $(2) && $(3)) > $(2)/run.log 2>&1; status=$$?; \
    grep -E '$(4)' $(2)/run.log | head -n 3; grep '^$(1) FAIL' $(2)/run.log; \
    if [ $$status -eq 0 ] || ! grep -q -E '$(4)' $(2)/run.log || ! grep -q -E '^$(1) FAIL$(5)' $(2)/run.log; then \
        echo "$(1) did not fail as expected on the bad input, see $(2)/run.log"; exit 1; \
    fi; echo "$(1) failed on the bad input, as it must ($(2))"

.PHONY: workload-probe xcheck xcheck-rtl xcheck-netlist xcheck-bad xcheck-final scan-flush scan-flush-bad scan-flush-ci \
        scan-flush-final crossing crossing-bad check-routed check-routed-bad vt-share-final vt-share-bad macro-match \
        macro-match-bad

xcheck: xcheck-rtl xcheck-netlist

# RTL with the macros' simulation models; the design's defines go first as a source of their own
xcheck-rtl:
	@rm -rf $(XCHECK_DIR)/rtl && mkdir -p $(XCHECK_DIR)/rtl
	@printf '$(foreach define,$(design_defines),`define $(define)\n)' > $(XCHECK_DIR)/rtl/defines.sv
	@$(call check_run,XCHECK,$(XCHECK_DIR)/rtl,$(call sim_fourstate_cmd,xcheck_tb,$(abspath tests/xcheck/xcheck_tb.sv) \
	    defines.sv $(addprefix $(CURDIR)/,$(design_files)) $(MACRO_MODELS),$(CELL_MODELS)))

# synthesized netlist with the kit's cell models; XCHECK_NETLIST names another netlist and skips synthesis
XCHECK_NETLIST ?=
xcheck_netlist = $(or $(XCHECK_NETLIST),$(or $(FLOW_NETLIST),build/synth/snap_cycler.v))

xcheck-netlist: $(if $(XCHECK_NETLIST),,synth)
	@rm -rf $(XCHECK_DIR)/netlist && mkdir -p $(XCHECK_DIR)/netlist
	@test -s $(xcheck_netlist) || { echo "XCHECK no netlist $(xcheck_netlist)"; exit 1; }
	@$(call rvt_copy,$(xcheck_netlist),$(XCHECK_DIR)/netlist/snap_cycler.v)
	@$(call check_run,XCHECK,$(XCHECK_DIR)/netlist,$(call sim_gate_cmd,xcheck_tb,$(abspath tests/xcheck/xcheck_tb.sv) \
	    snap_cycler.v $(MACRO_MODELS),$(CELL_MODELS)))

# the RTL with one register's reset removed must fail
xcheck-bad:
	@rm -rf $(XCHECK_DIR)/bad && mkdir -p $(XCHECK_DIR)/bad
	@cp -r rtl $(XCHECK_DIR)/bad/rtl
	@patch -s -p1 -d $(XCHECK_DIR)/bad < tests/cases/xcheck_upd_port_no_reset.patch
	@printf '$(foreach define,$(design_defines),`define $(define)\n)' > $(XCHECK_DIR)/bad/defines.sv
	@$(call check_fails,XCHECK,$(XCHECK_DIR)/bad,$(call sim_fourstate_cmd,xcheck_tb,$(abspath tests/xcheck/xcheck_tb.sv) \
	    defines.sv $(design_files) $(MACRO_MODELS),$(CELL_MODELS)),^XCHECK upd_ready is x)

# stitched netlist written from the newest database of placement or later, or from SCAN_DB, with the chain
# description that the stitch leaves beside it
SCAN_DB ?=
SCAN_RESULTS = $(or $(FLOW_RESULTS),build/flow/orfs/results/asap7/snap_cycler/base)
SCAN_STAGES = 6_final 5_route 4_cts 3_place

scan-flush: $(if $(SCAN_DB),,place)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)/flush
	@db='$(SCAN_DB)'; \
	if [ -z "$$db" ]; then db=$$(ls -t $(addprefix $(SCAN_RESULTS)/,$(addsuffix .odb,$(SCAN_STAGES))) 2>/dev/null | head -n 1); fi; \
	test -s "$$db" || { echo "SCAN no stitched database '$$db' (placement results in $(SCAN_RESULTS))"; exit 1; }; \
	chains=$$(dirname $$db)/scan_chains.txt; \
	test -s $$chains || { echo "SCAN no chain description $$chains"; exit 1; }; \
	echo "SCAN database $$db"; \
	SCAN_DB=$$db SCAN_NETLIST=$(SCAN_DIR)/stitched.v $(PNR_EXE) -exit -no_init tests/scan/write_netlist.tcl \
	    > $(SCAN_DIR)/write_netlist.log 2>&1 && test -s $(SCAN_DIR)/stitched.v \
	    || { tail -n 5 $(SCAN_DIR)/write_netlist.log; echo "SCAN no netlist written"; exit 1; }; \
	cp $$chains $(SCAN_DIR)/scan_chains.txt
	@$(PYTHON) tests/scan/chain_plusargs.py --chains $(SCAN_DIR)/scan_chains.txt --netlist $(SCAN_DIR)/stitched.v \
	    --out $(SCAN_DIR)/chains.f > $(SCAN_DIR)/chains.log || { cat $(SCAN_DIR)/chains.log; exit 1; }
	@tail -n 1 $(SCAN_DIR)/chains.log
	@$(call rvt_copy,$(SCAN_DIR)/stitched.v,$(SCAN_DIR)/flush/snap_cycler.v)
	@$(call check_run,SCAN,$(SCAN_DIR)/flush,$(call sim_gate_cmd,scan_flush_tb,$(abspath tests/scan/scan_flush_tb.sv) \
	    snap_cycler.v $(MACRO_MODELS),$(CELL_MODELS)) $$(cat ../chains.f))

# the same netlist with one scan input left open must fail on that chain alone
SCAN_CUT_CHAIN = 5
SCAN_CUT_POSITION = 100

scan-flush-bad: scan-flush
	@rm -rf $(SCAN_DIR)/bad && mkdir -p $(SCAN_DIR)/bad
	@$(PYTHON) tests/scan/cut_chain.py --chains $(SCAN_DIR)/scan_chains.txt --netlist $(SCAN_DIR)/flush/snap_cycler.v \
	    --chain $(SCAN_CUT_CHAIN) --position $(SCAN_CUT_POSITION) --out $(SCAN_DIR)/bad/snap_cycler.v
	@$(call check_fails,SCAN,$(SCAN_DIR)/bad,$(call sim_gate_cmd,scan_flush_tb,$(abspath tests/scan/scan_flush_tb.sv) \
	    snap_cycler.v $(MACRO_MODELS),$(CELL_MODELS)) $$(cat ../chains.f),^SCAN chain $(SCAN_CUT_CHAIN): .* bits wrong, 1 of 16 chains)

# scan flush of the last database of the CI flow
scan-flush-ci:
	@$(MAKE) --no-print-directory scan-flush SCAN_DB=$(FLOW_ECO_RESULTS)/5_route.odb

# scan flush of the finished layout
scan-flush-final:
	@$(MAKE) --no-print-directory scan-flush SCAN_DB=$(FLOW_ECO_RESULTS)/6_final.odb

# four-state check of the RTL and of the synthesized netlist that the layout was built from
# The stitched netlist is left out, because there each scan_out shows its chain's last flop, which need not be
# reset.
xcheck-final:
	@$(MAKE) --no-print-directory xcheck-rtl xcheck-netlist XCHECK_NETLIST=$(FLOW_NETLIST)

# SLVT share of the finished layout; the four-cell netlist with two SLVT cells must fail
vt-share-final:
	@test -s $(FLOW_FINAL)/snap_cycler.def || { echo "vt_share: no finished layout $(FLOW_FINAL)/snap_cycler.def"; exit 1; }
	$(PYTHON) flow/vt_share.py $(FLOW_FINAL)/snap_cycler.def

comma = ,
vt-share-bad:
	@mkdir -p $(CHECKS_DIR)/vt_share
	@$(call check_fails,vt_share:,$(CHECKS_DIR)/vt_share,$(PYTHON) $(CURDIR)/flow/vt_share.py \
	    $(CURDIR)/tests/cases/vt_share_over.v,SLVT 50.0%,$(comma) SLVT share over the limit)

# crossing balance of the finished layout at each corner: the mean clock arrival at the registers on either
# side of each clk and axi_clk crossing
CROSSING_DIR = $(CHECKS_DIR)/crossing
CROSSING_LIMIT_PS = 30
FINAL_VARIANT ?= eco
crossing_cmd = $(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/check_crossing.tcl RUN_LOG_NAME_STEM=6_$(1) \
    CROSSING_DB=6_final.odb CROSSING_SDC=6_final.sdc CROSSING_SPEF=$(abspath $(FLOW_ECO_RESULTS)/6_final.spef) \
    CROSSING_LIMIT_PS=$(CROSSING_LIMIT_PS) CROSSING_EXTRA_SDC='$(2)' run

crossing:
	@rm -rf $(CROSSING_DIR)/final && mkdir -p $(CROSSING_DIR)/final
	@$(call check_run,CROSSING,$(CROSSING_DIR)/final,$(call crossing_cmd,crossing,))

# the same layout with axi_clk arriving 60 ps late at its port must fail
crossing-bad:
	@rm -rf $(CROSSING_DIR)/bad && mkdir -p $(CROSSING_DIR)/bad
	@$(call check_fails,CROSSING,$(CROSSING_DIR)/bad,$(call crossing_cmd,crossing_bad,$(abspath \
	    tests/cases/crossing_axi_clk_late.sdc)),^CROSSING .* beyond)

# setup and hold slack of the routed database in both sign-off modes at both corners, on its extracted wires,
# and the DRC markers that the router left in the route and in the ECO; a miss passes only where signoff/pending
# lists it
ROUTED_DIR = $(CHECKS_DIR)/routed
ROUTED_DB ?= $(FLOW_ECO_RESULTS)/5_route.odb
ROUTED_MODES = func shift
routed_session = $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/routed_timing.tcl RUN_LOG_NAME_STEM=5_5_routed_$(1) \
    ROUTED_DB=$(abspath $(ROUTED_DB)) ROUTED_SPEF=$(abspath $(ROUTED_DIR))/5_route.spef ROUTED_MODE=$(1) \
    ROUTED_SDC=constraints/$(1).sdc ROUTED_REPORTS=$(abspath $(ROUTED_DIR)) $(2) run \
    > $(ROUTED_DIR)/$(1).log 2>&1 || { tail -n 5 $(ROUTED_DIR)/$(1).log; echo "ROUTED timing of mode $(1) did not run"; exit 1; }
routed_cmd = $(PYTHON) $(CURDIR)/flow/check_routed.py --revision $(REVISION) --modes $(ROUTED_MODES) \
    --corners slow fast --pending $(1) --timing $(2) --drc route $(3) --drc eco $(4)

# The ECO routes once more after its late hold repair, if that runs, and the newer of its two reports is its last.
check-routed:
	@rm -rf $(ROUTED_DIR) && mkdir -p $(ROUTED_DIR)
	@test -s $(ROUTED_DB) || { echo "ROUTED no routed database $(ROUTED_DB)"; exit 1; }
	@$(call routed_session,func,ROUTED_EXTRACT=1)
	@$(call routed_session,shift,)
	@reports=$(abspath $(FLOW_REPORTS)); logs=$(abspath $(FLOW_LOGS)); \
	eco_drc=$$(ls -t $$reports/eco_late_drc.rpt $$reports/eco_drc.rpt 2>/dev/null | head -n 1); \
	$(call check_run,ROUTED,$(ROUTED_DIR),$(call routed_cmd,$(CURDIR)/signoff/pending,$(ROUTED_MODES:%=%.log), \
	    $$reports/5_route_drc.rpt $$logs/5_2_route.log,$${eco_drc:-$$reports/eco_drc.rpt} $$logs/5_4_eco.log))

# the check on altered copies of the real results: a setup miss, a hold miss listed in a pending copy that also
# holds a row under which nothing fails, a lost corner, an unparsed slack line and a router DRC marker; and on a
# missing timing log and DRC report
ROUTED_BAD = $(ROUTED_DIR)/bad
check-routed-bad:
	@test -s $(ROUTED_DIR)/func.log || { echo "ROUTED run make check-routed first"; exit 1; }
	@rm -rf $(ROUTED_BAD) && mkdir -p $(ROUTED_BAD)
	@sed -E -f tests/cases/routed_timing_bad.sed $(ROUTED_DIR)/func.log > $(ROUTED_BAD)/func.log
	@cp $(ROUTED_DIR)/shift.log $(ROUTED_BAD)/shift.log
	@cat $(FLOW_REPORTS)/5_route_drc.rpt tests/cases/routed_drc_marker.rpt > $(ROUTED_BAD)/drc.rpt
	@sed -E 's/(Number of violations = )[0-9]+\./\11./' $(FLOW_LOGS)/5_2_route.log > $(ROUTED_BAD)/route.log
	@sed 's/REVISION/$(REVISION)/' tests/cases/routed_pending > $(ROUTED_BAD)/pending
	@$(call check_fails,ROUTED,$(ROUTED_BAD),$(call routed_cmd,pending,func.log shift.log,drc.rpt route.log, \
	    $(abspath $(FLOW_REPORTS))/eco_drc.rpt $(abspath $(FLOW_LOGS))/5_4_eco.log),^ROUTED func setup slow: -[0-9.]+ ps.* not listed)
	@for line in 'func hold fast: .*, listed as routed/$(REVISION)/func/hold/fast' 'unparsed line in func.log' \
	    'no setup slack of mode func at fast' 'router DRC markers, route: 1, not listed' \
	    'pending line 2 lists routed/$(REVISION)/shift/setup/slow, under which nothing fails'; do \
	    grep -E -q "^ROUTED $$line" $(ROUTED_BAD)/run.log || { echo "ROUTED bad input: no line '$$line'"; exit 1; }; \
	done; echo "ROUTED failed on each fault of the bad input"
	@mkdir -p $(ROUTED_BAD)/missing && cp $(ROUTED_DIR)/func.log $(ROUTED_BAD)/missing/
	@$(call check_fails,ROUTED,$(ROUTED_BAD)/missing,$(call routed_cmd,$(CURDIR)/signoff/pending,func.log shift.log, \
	    $(abspath $(FLOW_REPORTS))/5_route_drc.rpt $(abspath $(FLOW_LOGS))/5_2_route.log,no_report.rpt \
	    $(abspath $(FLOW_LOGS))/5_4_eco.log),^ROUTED no timing log shift.log)
	@grep -q '^ROUTED no router DRC report no_report.rpt' $(ROUTED_BAD)/missing/run.log \
	    || { echo "ROUTED passed over a missing DRC report"; exit 1; }

# macros and supply pins of the trailer revision where the base revision has them; sign-off's frozen check
# holds the signal pins and the outline
MATCH_DIR = build/trailer/checks/match
MATCH_START = build/flow/final/snap_cycler.def
MATCH_FINAL = build/trailer/flow/final/snap_cycler.def
MATCH_BAD_MACRO = u_bank_g1_k2.u_macro
match_cmd = $(PYTHON) $(CURDIR)/flow/check_macro_match.py --start $(abspath $(MATCH_START)) --final $(1) \
    $(addprefix --lef $(ASAP7_LEF_DIR)/,$(addsuffix .lef,$(SYNTH_MACROS)))

macro-match:
	@mkdir -p $(MATCH_DIR)
	@$(call check_run,MATCH,$(MATCH_DIR),$(call match_cmd,$(abspath $(MATCH_FINAL))))

# one bank moved by one site must fail
macro-match-bad:
	@rm -rf $(MATCH_DIR)/bad && mkdir -p $(MATCH_DIR)/bad
	@$(PYTHON) tests/cases/macro_moved.py $(MATCH_FINAL) $(MATCH_DIR)/bad/snap_cycler.def $(MATCH_BAD_MACRO) 0.054
	@$(call check_fails,MATCH,$(MATCH_DIR)/bad,$(call match_cmd,snap_cycler.def),^MATCH macro $(MATCH_BAD_MACRO) moved)

# causes of held ingest and of long full-book snapshots in the workload, by load phase and its traffic seed
# The probe reads the design's internals, so it builds in its own folder and is no part of the sign-off bench. It
# is built with Verilator, as sign-off builds the bench, because the four-state simulator runs the bench's
# nonblocking assignments in initial blocks as written and shifts every seed's traffic by a few cycles.
VERILATOR ?= verilator
PROBE_DIR = $(CHECKS_DIR)/workload_probe
PROBE_SEEDS ?= 1
bench_files := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(design_json)'))['bench']['files']))")

workload-probe:
	@rm -rf $(PROBE_DIR) && mkdir -p $(PROBE_DIR)
	@$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY --x-initial unique \
	    --x-assign unique $(addprefix -D,$(design_defines)) -j 4 --top-module workload_probe_top \
	    -Mdir $(PROBE_DIR)/obj -o probe tests/workload_probe/workload_probe.sv $(bench_files) $(design_files) \
	    $(MACRO_MODELS) -v $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(PROBE_DIR)/build.log 2>&1 \
	    || { tail -n 20 $(PROBE_DIR)/build.log; echo "workload probe did not build"; exit 1; }
	@for seed in $(PROBE_SEEDS); do \
	    $(PROBE_DIR)/obj/probe +verilator+seed+$$seed +test=workload +seed=$$seed > $(PROBE_DIR)/seed_$$seed.log 2>&1; \
	    grep -q '^PROBE LOAD ' $(PROBE_DIR)/seed_$$seed.log && grep -q '^BENCH ' $(PROBE_DIR)/seed_$$seed.log \
	        || { tail -n 5 $(PROBE_DIR)/seed_$$seed.log; echo "seed $$seed did not finish its load phase"; exit 1; }; \
	    grep -E '^PROBE (PHASE|LOAD) ' $(PROBE_DIR)/seed_$$seed.log | sed "s/^PROBE /run $$seed: /"; \
	done; echo "causes in $(PROBE_DIR)/seed_*.log"
