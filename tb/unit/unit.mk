# Unit benches of the read path, the register slave and the wrappers, in the
# four-state simulator and in Verilator, and a lint of the same modules.

include tools/unit_sim.mk

UNIT_OUT = build/rtl_out/unit
UNIT_BENCHES = read_path axi_regs wrappers
UNIT_SEEDS = 1 2 3
VERILATOR ?= verilator

UNIT_LINT_TOPS = walk_datapath snap_packer axi_regs oe_pass reset_sync book_bank queue_ram
UNIT_LINT_FILES = rtl/walk_datapath.sv rtl/walk_mux.sv rtl/walk_lane.sv rtl/snap_packer.sv rtl/metal_id.sv rtl/axi_regs.sv \
                  rtl/oe_pass.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/book_bank.sv rtl/queue_ram.sv \
                  tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v

.PHONY: unit unit-lint unit-fourstate unit-verilator

unit: unit-lint unit-fourstate unit-verilator

unit-lint:
	@set -e; for top in $(UNIT_LINT_TOPS); do \
	    $(VERILATOR) --lint-only --quiet -Wall tb/unit/lint.vlt $(UNIT_LINT_FILES) -v $(UNIT_CELL_MODELS) --top-module $$top; \
	    echo "lint $$top clean"; \
	done

unit-fourstate:
	@set -e; for bench in $(UNIT_BENCHES); do \
	    for seed in $(UNIT_SEEDS); do \
	        mkdir -p $(UNIT_OUT)/$$bench/fourstate_$$seed; \
	        files=$$(sed "s|^|$(CURDIR)/|" tb/unit/$$bench.f); \
	        ( $(call unit_sim_cmd,$${bench}_tb,$$files,$(UNIT_OUT)/$$bench/fourstate_$$seed,$$seed) ) \
	            > $(UNIT_OUT)/$$bench/fourstate_$$seed/run.log 2>&1 \
	            || { tail -20 $(UNIT_OUT)/$$bench/fourstate_$$seed/run.log; exit 1; }; \
	        grep -q "^UNIT PASS $$bench" $(UNIT_OUT)/$$bench/fourstate_$$seed/run.log \
	            || { tail -20 $(UNIT_OUT)/$$bench/fourstate_$$seed/run.log; exit 1; }; \
	        echo "$$bench four-state seed $$seed passed"; \
	    done; \
	done

unit-verilator:
	@set -e; for bench in $(UNIT_BENCHES); do \
	    mkdir -p $(UNIT_OUT)/$$bench/verilator; \
	    $(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	        --top-module $${bench}_tb -Mdir $(UNIT_OUT)/$$bench/verilator/obj \
	        $$(cat tb/unit/$$bench.f) $(UNIT_CELL_MODELS) > $(UNIT_OUT)/$$bench/verilator/build.log 2>&1 \
	        || { tail -20 $(UNIT_OUT)/$$bench/verilator/build.log; exit 1; }; \
	    $(UNIT_OUT)/$$bench/verilator/obj/V$${bench}_tb > $(UNIT_OUT)/$$bench/verilator/run.log 2>&1 \
	        || { tail -20 $(UNIT_OUT)/$$bench/verilator/run.log; exit 1; }; \
	    grep -q "^UNIT PASS $$bench" $(UNIT_OUT)/$$bench/verilator/run.log \
	        || { tail -20 $(UNIT_OUT)/$$bench/verilator/run.log; exit 1; }; \
	    echo "$$bench Verilator passed"; \
	done
