# Function checks of the metal revision: the sources with eco/pass_number.patch applied, in a copy under build/,
# so the base layers keep building from the sources as they are

ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/pass_number.patch

# every source file, without git: build/, git's own files and the caches that tools leave
eco_find = find . \( -path ./build -o -name .git -o -name __pycache__ -o -name obj_dir -o -name .pytest_cache \) \
    -prune -o -type f ! -name '*.pyc'
eco_inputs := $(shell $(eco_find) -print)

.PHONY: eco-source eco-function eco-model-test

eco-source: $(ECO_DIR)/source.stamp

# A fresh copy each time, so that no hunk meets a file that an earlier run already patched. No fuzz is
# allowed, so a hunk whose context has changed fails instead of landing on lines that only look alike.
$(ECO_DIR)/source.stamp: $(eco_inputs)
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	$(eco_find) -print0 | tar -c --null -T - -f - | tar -x -C $(ECO_SRC)
	cd $(ECO_SRC) && patch -p1 --batch --forward --fuzz=0 -i $(ECO_PATCH) > $(abspath $(ECO_DIR))/patch.log 2>&1; status=$$?; \
	    cat $(abspath $(ECO_DIR))/patch.log; \
	    if [ $$status -ne 0 ]; then echo "eco-source: $(ECO_PATCH) does not apply, see $(ECO_DIR)/patch.log"; exit 1; fi
	touch $@

# The lock check is left out. It compares the project with the locked files next to its checkout, which a copy
# under build/ does not have, and the patch changes the locked model tests in any case.
eco-function: eco-source
	cd $(ECO_SRC) && $(SIGNOFF) run signoff/snap_cycler.toml -j $(THREADS) --only design,bench \
	    --out build/signoff/eco_function
	cd $(ECO_SRC) && $(SIGNOFF) run signoff/snap_cycler_trailer.toml -j $(THREADS) --only design,bench \
	    --out build/signoff/eco_function_trailer

eco-model-test: eco-source
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# design descriptions of the patched copy as seen from the project's root, for synthesis and sign-off
ECO_DESIGN_base = $(ECO_DIR)/design.json
ECO_DESIGN_trailer = $(ECO_DIR)/snap_cycler_trailer.json
ECO_DESIGN = $(ECO_DESIGN_$(REVISION))
ECO_REVISION_DIR = $(ECO_DIR)/$(REVISION)

.PHONY: eco-design eco-synth metal-eco metal-eco-stage signoff-eco

eco-design: eco-source
	@$(PYTHON) eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_DESIGN_base)
	@$(PYTHON) eco/design_json.py $(ECO_SRC)/designs/snap_cycler_trailer.json $(ECO_SRC) $(ECO_DESIGN_trailer)

# the patched RTL synthesized as the base layers' RTL was, which the metal revision's netlist is proved against
eco-synth: eco-design
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory synth REVISION=$(REVISION) \
	    DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_REVISION_DIR)/synth FLOW_DIR=$(ECO_REVISION_DIR)/flow

# Metal-only change on the routed base layers of the revision, which make flow builds from the committed
# sources. The stage runs with its own fixed thread count, so that its routing repeats exactly.
ECO_THREADS = 4
METAL_BASE_DIR_base = build/flow
METAL_BASE_DIR_trailer = build/trailer/flow
METAL_BASE_DIR = $(METAL_BASE_DIR_$(REVISION))
METAL_BASE = $(METAL_BASE_DIR)/final
METAL_BASE_CHAINS = $(METAL_BASE_DIR)/orfs/results/asap7/snap_cycler/eco/scan_chains.txt
METAL_RESULTS = $(FLOW_DIR)/orfs/results/asap7/snap_cycler/metal
METAL_FINAL = $(ECO_REVISION_DIR)/final

metal-eco:
	@for view in odb def sdc spef; do test -s $(METAL_BASE)/snap_cycler.$$view || { \
	    echo "metal-eco: no base layers in $(METAL_BASE) (make flow REVISION=$(REVISION) builds them)"; exit 1; }; done
	@test -s $(METAL_BASE_CHAINS) || { echo "metal-eco: no chain description $(METAL_BASE_CHAINS)"; exit 1; }
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory metal-eco-stage REVISION=$(REVISION) \
	    THREADS=$(ECO_THREADS) FLOW_DIR=$(ECO_REVISION_DIR)/flow FLOW_FLOORPLAN_DIR=$(abspath $(METAL_BASE_DIR)/floorplan)

metal-eco-stage:
	@mkdir -p $(METAL_RESULTS) $(METAL_FINAL)
	@$(STAMP) $(FLOW_STAMPS)/metal_eco --in $(addprefix $(METAL_BASE)/snap_cycler.,odb sdc spef) $(METAL_BASE_CHAINS) \
	    flow/metal_eco.tcl flow/config.mk flow/final_pre.tcl $(FLOW_SETTINGS) --set REVISION=$(REVISION) \
	    --out $(METAL_RESULTS)/6_final.gds -- \
	    sh -c "cp $(METAL_BASE)/snap_cycler.odb $(METAL_RESULTS)/6_base.odb \
	           && cp $(METAL_BASE)/snap_cycler.sdc $(METAL_RESULTS)/6_base.sdc \
	           && $(ORFS) FLOW_VARIANT=metal METAL_REVISION=$(REVISION) RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl \
	              METAL_BASE_SPEF=$(abspath $(METAL_BASE))/snap_cycler.spef \
	              METAL_CHAINS_IN=$(abspath $(METAL_BASE_CHAINS)) METAL_CHAINS_OUT=$(abspath $(METAL_RESULTS))/scan_chains.txt \
	              RUN_LOG_NAME_STEM=7_metal_eco run \
	           && $(ORFS) FLOW_VARIANT=metal do-gds"
	@for view in odb def gds v sdc spef; do cp $(METAL_RESULTS)/6_final.$$view $(METAL_FINAL)/snap_cycler.$$view; done
	@cp $(METAL_RESULTS)/scan_chains.txt $(METAL_FINAL)/scan_chains.txt

# the project's own checks on the metal revision: four-state reset of the patched RTL and its synthesis, scan
# flush through the chains with the new flops, crossing balance, SLVT share, clock groups and, in the trailer,
# the macro places
ECO_CHECKS_DIR = $(ECO_REVISION_DIR)/checks
ECO_METAL_RESULTS = $(ECO_REVISION_DIR)/flow/orfs/results/asap7/snap_cycler/metal
ECO_CHECK_SETTINGS = REVISION=$(REVISION) DESIGN_JSON=$(ECO_DESIGN) CHECKS_DIR=$(ECO_CHECKS_DIR) \
    FLOW_DIR=$(ECO_REVISION_DIR)/flow FLOW_FLOORPLAN_DIR=$(abspath $(METAL_BASE_DIR)/floorplan) \
    FLOW_ECO_RESULTS=$(ECO_METAL_RESULTS) FLOW_FINAL=$(METAL_FINAL) FINAL_VARIANT=metal
eco_check = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(1) $(ECO_CHECK_SETTINGS)

.PHONY: eco-checks eco-clock-groups
eco-checks:
	@test -s $(METAL_FINAL)/snap_cycler.odb || { echo "eco-checks: no metal revision in $(METAL_FINAL)"; exit 1; }
	$(call eco_check,xcheck-rtl xcheck-netlist XCHECK_NETLIST=$(ECO_REVISION_DIR)/synth/snap_cycler.v)
	$(call eco_check,scan-flush SCAN_DB=$(ECO_METAL_RESULTS)/6_final.odb)
	$(call eco_check,crossing vt-share-final eco-clock-groups)
	$(if $(filter trailer,$(REVISION)),$(call eco_check,macro-match MATCH_DIR=$(ECO_CHECKS_DIR)/match \
	    MATCH_FINAL=$(METAL_FINAL)/snap_cycler.def))

eco-clock-groups:
	@mkdir -p $(CHECKS_DIR)/clock_groups
	$(call clock_groups_cmd,$(CHECKS_DIR)/clock_groups/clock_groups.rpt)
	$(CLOCK_GROUPS_CHECK) $(CHECKS_DIR)/clock_groups/clock_groups.rpt

# note and map of what the metal-only change moved, from both layouts, the base layers' recorded sign-off figures
# and the sign-off run of the metal revision; ECO_NOTE_DRAFT=1 writes it without sign-off's figures
ECO_NOTE_base = doc/metal_changes.rst
ECO_NOTE_trailer = doc/metal_changes_trailer.rst
ECO_BASE_NAME_base = snap_cycler
ECO_BASE_NAME_trailer = snap_cycler-trailer
ECO_RUN_base = build/signoff/snap_cycler_eco
ECO_RUN_trailer = build/signoff/snap_cycler_eco_trailer
ECO_STAGE_LOG = $(ECO_REVISION_DIR)/flow/orfs/logs/asap7/snap_cycler/metal/7_metal_eco.log
eco_note = $(PYTHON) flow/eco_note.py --revision $(REVISION) --base-def $(METAL_BASE)/snap_cycler.def \
    --def $(METAL_FINAL)/snap_cycler.def --spares $(ECO_REVISION_DIR)/flow/orfs/reports/asap7/snap_cycler/metal/metal_eco_spares.txt

.PHONY: eco-note eco-note-bad
eco-note:
	$(eco_note) --stage-log $(ECO_STAGE_LOG) --png $(ECO_REVISION_DIR)/eco_map.png --rst $(ECO_NOTE_$(REVISION)) \
	    $(if $(ECO_NOTE_DRAFT),--draft,--base-record runs/signoff.csv --base-name $(ECO_BASE_NAME_$(REVISION)) \
	    --report $(ECO_RUN_$(REVISION))/report.json)

# the note must fail on a stage log that lost its slack lines
eco-note-bad:
	@mkdir -p $(ECO_REVISION_DIR)/bad
	@grep -v '^metal_eco: eco slow setup' $(ECO_STAGE_LOG) > $(ECO_REVISION_DIR)/bad/7_metal_eco.log
	@if $(eco_note) --stage-log $(ECO_REVISION_DIR)/bad/7_metal_eco.log --png $(ECO_REVISION_DIR)/bad/map.png \
	    --rst $(ECO_REVISION_DIR)/bad/note.rst --draft > $(ECO_REVISION_DIR)/bad/note.log 2>&1; then \
	    echo "eco-note: the note was written from a stage log without its slow setup slack"; exit 1; fi
	@grep '^eco_note: FAIL' $(ECO_REVISION_DIR)/bad/note.log && echo "eco-note: failed on the bad log, as it must"

# whole sign-off of the metal revision; RECORD=1 renews its rows of runs/signoff.csv, RELEASE=1 runs it under
# the release bars
ECO_CONFIG_base = signoff/snap_cycler_eco.toml
ECO_CONFIG_trailer = signoff/snap_cycler_eco_trailer.toml
ECO_CONFIG = $(ECO_CONFIG_$(REVISION))
eco_run_name = $(basename $(notdir $(ECO_CONFIG)))

.PHONY: signoff-eco
signoff-eco:
	@mkdir -p build/signoff
	set -o pipefail; $(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) $(if $(RECORD),--record) $(if $(RELEASE),--release) \
	    --out build/signoff/$(eco_run_name) | tee build/signoff/$(eco_run_name).log
	@tail -n 1 build/signoff/$(eco_run_name).log | grep '^SIGNOFF PASS'

# hand-off set of the metal revision, with the drop report of its whole sign-off run
.PHONY: eco-handoff
eco-handoff:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff REVISION=$(REVISION) FLOW_FINAL=$(METAL_FINAL) \
	    HANDOFF_DIR=build/handoff/metal_$(REVISION) HANDOFF_SIGNOFF_CONFIG=$(ECO_CONFIG) \
	    HANDOFF_SIGNOFF_RUN=build/signoff/$(eco_run_name)
