SHELL := /bin/bash
THREADS ?= 8
PYTHON ?= python3

include tools/tools.mk
include flow.mk
include model/model.mk
include murphi/model.mk
include tests/checks.mk
include tools/equiv.mk
include flow/drop_note.mk

SIGNOFF ?= signoff
CONFIG := signoff/snap_cycler.toml
TRAILER_CONFIG := signoff/snap_cycler_trailer.toml

# configuration of the revision that REVISION names, and the name of its sign-off folder
revision_config = $(if $(filter trailer,$(REVISION)),$(TRAILER_CONFIG),$(CONFIG))
revision_name = $(basename $(notdir $(revision_config)))

.DEFAULT_GOAL := flow
.PHONY: ci ci-function ci-function-base ci-function-trailer ci-layout ci-layout-base ci-layout-trailer \
        signoff-function check-early signoff signoff-revision signoff-trailer

# every landing: function checks and model tests, then both revisions' flows through detailed routing side by
# side, each followed by the checks on its results
# The two jobs of each pair run at once, so their thread counts add up: 8 and 4 of the machine's 15 cores.
CI_THREADS_base = $(THREADS)
CI_THREADS_trailer = 4
CI_LOGS = build/ci
ci_job = $(MAKE) -j1 --no-print-directory $(2) > $(CI_LOGS)/$(1).log 2>&1; status=$$?; \
    tail -n 25 $(CI_LOGS)/$(1).log; echo "$(1): exit $$status, see $(CI_LOGS)/$(1).log"; exit $$status

ci: ci-function model-test ci-layout

ci-function:
	@mkdir -p $(CI_LOGS)
	@$(MAKE) -j2 --no-print-directory ci-function-base ci-function-trailer

# Goals are left to the runs that have the routed layout and the bench figures, because a goal whose figure
# a run did not measure fails.
ci-function-base ci-function-trailer: ci-function-%:
	@$(call ci_job,function_$*,signoff-function REVISION=$* THREADS=$(CI_THREADS_$*))

signoff-function:
	$(SIGNOFF) run $(revision_config) -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/function$(if $(filter trailer,$(REVISION)),_trailer)

ci-layout:
	@mkdir -p $(CI_LOGS)
	@$(MAKE) -j2 --no-print-directory ci-layout-base ci-layout-trailer

# Each layout job runs its revision's flow through detailed routing and the timing ECO, the early sign-off on its
# placed DEF, and then the checks on the routed database: slack in both modes at both corners with the router's
# DRC markers, the proof of its netlist against the RTL, and the scan flush through its chains.
CI_LAYOUT_CHECKS = xcheck-rtl flow-ci check-early check-routed equiv scan-flush-ci

ci-layout-base ci-layout-trailer: ci-layout-%:
	@$(call ci_job,layout_$*,$(CI_LAYOUT_CHECKS) REVISION=$* THREADS=$(CI_THREADS_$*))

check-early: spares
	$(SIGNOFF) run $(revision_config) -j $(THREADS) --early $(PLACED_DEF) \
	    --out build/signoff/early$(if $(filter trailer,$(REVISION)),_trailer)

# Every revision from a clean checkout: both layouts, the whole sign-off of each, and the own checks of each.
# Every step runs even when an earlier one failed, so that one run reports them all. Only SIGNOFF PASS passes a
# sign-off step. RECORD=1 makes both sign-offs renew runs/signoff.csv, and RELEASE=1 runs them under the release
# bars, which fail any open item and compare the figures with runs/signoff.csv. The sign-off command refuses the two
# in one run: record first, commit runs/signoff.csv, then run the release bars.
SIGNOFF_SUMMARY = build/signoff/summary.txt
SIGNOFF_CHECKS = xcheck-final scan-flush-final check-floorplan crossing vt-share-final check-clock-groups
signoff_step = $(MAKE) -j1 --no-print-directory $(2) && echo "pass  $(1)" >> $(SIGNOFF_SUMMARY) \
    || echo "FAIL  $(1)" >> $(SIGNOFF_SUMMARY)

signoff:
	@mkdir -p build/signoff && rm -f $(SIGNOFF_SUMMARY)
	@$(call signoff_step,base layout,-k flow REVISION=base)
	@$(call signoff_step,trailer layout,-k flow REVISION=trailer)
	@$(call signoff_step,base sign-off,signoff-revision REVISION=base)
	@$(call signoff_step,trailer sign-off,signoff-revision REVISION=trailer)
	@for revision in base trailer; do for check in $(SIGNOFF_CHECKS); do \
	    $(call signoff_step,$$revision $$check,$$check REVISION=$$revision); done; done
	@$(call signoff_step,trailer macro-match,macro-match)
	@echo "make signoff: steps"; cat $(SIGNOFF_SUMMARY)
	@! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

signoff-revision:
	@mkdir -p build/signoff
	set -o pipefail; $(SIGNOFF) run $(revision_config) -j $(THREADS) $(if $(RECORD),--record) $(if $(RELEASE),--release) \
	    --out build/signoff/$(revision_name) \
	    | tee build/signoff/$(revision_name).log
	@tail -n 1 build/signoff/$(revision_name).log | grep '^SIGNOFF PASS'

# function checks of the trailer revision alone
signoff-trailer:
	$(SIGNOFF) run $(TRAILER_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/trailer
