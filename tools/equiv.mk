# Only exit 0 of eqcheck passes (exit 1 for equiv-bad). A missing input, a refusal, a time-out or an undecided
# proof (exit 2) fails the target.

EQUIV_DIR = $(if $(filter trailer,$(REVISION)),build/trailer/equiv,build/equiv)
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
EQUIV_MEMORY_GB ?= 16

# the last layout of the flow: final, routed, then placed
# The ECO variant is left out because it can be older than a newer route of the base variant. Check it by
# naming it (EQUIV_DBS=$(FLOW_ECO_RESULTS)/6_final.odb).
EQUIV_DBS = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/3_place.odb

# functional mode, with the stitched chain outputs left out of the layout netlist and the reference
EQUIV_HOLD = --constant scan_en=0 --constant test_mode=0
EQUIV_SCAN_OUTPUTS = --remove-port scan_out

EQUIV = SYNTH_EXE='$(SYNTH_EXE)' PNR_EXE='$(PNR_EXE)' EQUIV_EXE='$(EQUIV_EXE)' SYNTH_LIBS='$(SYNTH_LIBS)' \
        $(PYTHON) tools/equiv.py --design $(DESIGN_JSON) --stages $(SYNTH_DIR)/stages $(EQUIV_HOLD) \
        --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --memory $(EQUIV_MEMORY_GB)

.PHONY: equiv equiv-placed equiv-synth equiv-bad

# placed or routed netlist against the RTL, after the flow
equiv:
	@$(EQUIV) --run $(EQUIV_DIR)/layout --db $(EQUIV_DBS) $(EQUIV_SCAN_OUTPUTS)

# placed netlist against the RTL, scan chains stitched
# eqcheck leaves the routed database undecided since the tree step copies clock gates by the place of their
# registers (route-16, 466 copies: INCONCLUSIVE after 794 s, also with cloned_gates: allow, with
# clock_gates: as_enables and in mode settled), while the placed one proves in 15 to 19 s. CI proves this one; the
# routed proof (equiv) stays a listed miss.
equiv-placed:
	@$(EQUIV) --run $(EQUIV_DIR)/placed --db $(FLOW_RESULTS)/3_place.odb $(EQUIV_SCAN_OUTPUTS)

# synthesized netlist against the RTL, scan outputs included (tied low in both)
equiv-synth:
	@$(EQUIV) --run $(EQUIV_DIR)/synth --netlist $(FLOW_NETLIST)

# the check must fail on the layout netlist with the A1 and B inputs of one AO21 gate swapped
equiv-bad:
	@$(EQUIV) --run $(EQUIV_DIR)/bad --db $(EQUIV_DBS) $(EQUIV_SCAN_OUTPUTS) --mutate --expect differ
