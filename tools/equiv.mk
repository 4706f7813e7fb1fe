# Only exit 0 of eqcheck passes (exit 1 for equiv-bad). A missing input, a refusal, a time-out or an undecided
# proof (exit 2) fails the target, unless signoff/pending lists the undecided proof under equiv/REVISION/routed.

EQUIV_EXE ?= eqcheck
EQUIV_DIR = $(if $(filter trailer,$(REVISION)),build/trailer/equiv,build/equiv)
EQUIV_THREADS ?= $(THREADS)
EQUIV_WALL_S ?= 600
EQUIV_MEMORY_GB ?= 16

# the last database of the CI flow: the routed one after the timing ECO
EQUIV_DBS ?= $(FLOW_ECO_RESULTS)/5_route.odb

# functional mode, with the stitched chain outputs left out of the layout netlist and the reference
EQUIV_HOLD = --constant scan_en=0 --constant test_mode=0
EQUIV_SCAN_OUTPUTS = --remove-port scan_out

EQUIV = SYNTH_EXE='$(SYNTH_EXE)' PNR_EXE='$(PNR_EXE)' EQUIV_EXE='$(EQUIV_EXE)' SYNTH_LIBS='$(SYNTH_LIBS)' \
        $(PYTHON) tools/equiv.py --design $(DESIGN_JSON) --stages $(SYNTH_DIR)/stages $(EQUIV_HOLD) \
        $(addprefix --box ,$(SYNTH_BOXES)) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --memory $(EQUIV_MEMORY_GB)

.PHONY: equiv equiv-synth equiv-bad

# routed netlist against the RTL, scan chains stitched
equiv:
	@$(EQUIV) --run $(EQUIV_DIR)/routed --db $(EQUIV_DBS) $(EQUIV_SCAN_OUTPUTS) --synthesized $(FLOW_NETLIST) \
	    --pending signoff/pending --key equiv/$(REVISION)/routed

# synthesized netlist against the RTL, scan outputs included (tied low in both)
equiv-synth:
	@$(EQUIV) --run $(EQUIV_DIR)/synth --netlist $(FLOW_NETLIST)

# the check must find the layout netlist with two address bits of one book bank swapped to differ
equiv-bad:
	@$(EQUIV) --run $(EQUIV_DIR)/bad --db $(EQUIV_DBS) $(EQUIV_SCAN_OUTPUTS) --synthesized $(FLOW_NETLIST) \
	    --mutate fakeram_256x128 addr_in --expect differ
