# Unit benches of the ingest, queue, drain, engine and walker units, in the
# four-state simulator and in Verilator, and a lint of the whole RTL.

include tools/unit_sim.mk

CORE_OUT = build/rtl/unit
CORE_BENCHES = bank_engine
CORE_SEEDS = 1 2 3
VERILATOR ?= verilator

.PHONY: core core-lint core-fourstate core-verilator core-top

core: core-lint core-fourstate core-verilator core-top

core-lint:
	$(VERILATOR) --lint-only --quiet -Wall tb/unit/core.vlt --top-module snap_cycler \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	    tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v -v $(UNIT_CELL_MODELS)
	@echo "lint snap_cycler clean"

core-fourstate:
	@set -e; for bench in $(CORE_BENCHES); do \
	    for seed in $(CORE_SEEDS); do \
	        mkdir -p $(CORE_OUT)/$$bench/fourstate_$$seed; \
	        files=$$(sed "s|^|$(CURDIR)/|" tb/unit/$$bench.f); \
	        ( $(call unit_sim_cmd,$${bench}_tb,$$files,$(CORE_OUT)/$$bench/fourstate_$$seed,$$seed) ) \
	            > $(CORE_OUT)/$$bench/fourstate_$$seed/run.log 2>&1 \
	            || { tail -20 $(CORE_OUT)/$$bench/fourstate_$$seed/run.log; exit 1; }; \
	        grep -q "^UNIT PASS $$bench" $(CORE_OUT)/$$bench/fourstate_$$seed/run.log \
	            || { tail -20 $(CORE_OUT)/$$bench/fourstate_$$seed/run.log; exit 1; }; \
	        echo "$$bench four-state seed $$seed passed"; \
	    done; \
	done

core-verilator:
	@set -e; for bench in $(CORE_BENCHES); do \
	    mkdir -p $(CORE_OUT)/$$bench/verilator; \
	    $(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	        --top-module $${bench}_tb -Mdir $(CORE_OUT)/$$bench/verilator/obj \
	        $$(cat tb/unit/$$bench.f) $(UNIT_CELL_MODELS) > $(CORE_OUT)/$$bench/verilator/build.log 2>&1 \
	        || { tail -20 $(CORE_OUT)/$$bench/verilator/build.log; exit 1; }; \
	    $(CORE_OUT)/$$bench/verilator/obj/V$${bench}_tb > $(CORE_OUT)/$$bench/verilator/run.log 2>&1 \
	        || { tail -20 $(CORE_OUT)/$$bench/verilator/run.log; exit 1; }; \
	    grep -q "^UNIT PASS $$bench" $(CORE_OUT)/$$bench/verilator/run.log \
	        || { tail -20 $(CORE_OUT)/$$bench/verilator/run.log; exit 1; }; \
	    echo "$$bench Verilator passed"; \
	done

# whole block under random traffic; the reference model judges each log
CORE_SCENARIOS = 0 1 2 3 4 5 6 7 8 9 10

core-top:
	@failed=0; for scenario in $(CORE_SCENARIOS); do \
	    out=$(CORE_OUT)/core/scenario_$$scenario; mkdir -p $$out; \
	    files=$$(sed "s|^|$(CURDIR)/|" tb/unit/core.f); \
	    if ! ( $(call unit_sim_cmd,core_tb,$$files,$$out,$$scenario) +scenario=$$scenario ) > $$out/run.log 2>&1 \
	        || ! grep -q "^UNIT PASS core" $$out/run.log; then \
	        tail -20 $$out/run.log; failed=1; continue; \
	    fi; \
	    if ! python3 model/check_log.py $$out/run.log > $$out/check.log 2>&1; then \
	        grep -v "^cycle .*passed" $$out/check.log | tail -6; failed=1; \
	    fi; \
	    echo "core scenario $$scenario: $$(tail -1 $$out/check.log)"; \
	done; \
	exit $$failed
