SHELL := /bin/bash
THREADS ?= 8
PYTHON ?= python3

include tools/tools.mk
include flow.mk
include model/model.mk
include murphi/model.mk
include tests/checks.mk
include tools/equiv.mk

SIGNOFF ?= signoff
CONFIG := signoff/snap_cycler.toml

.DEFAULT_GOAL := flow
.PHONY: ci ci-function check-early signoff signoff-trailer

# every landing: function checks, the flow at full size through detailed routing, and the checks on its results
ci: ci-function model-test xcheck-rtl flow-ci check-early scan-flush equiv

ci-function:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants,goals --out build/signoff/function

check-early: place
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out build/signoff/early

# full sign-off of the base revision, outside CI
signoff: flow
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --out build/signoff/snap_cycler

# function checks of the trailer revision, whose layout is not built yet
signoff-trailer:
	$(SIGNOFF) run signoff/snap_cycler_trailer.toml -j $(THREADS) --only lock,design,bench --out build/signoff/trailer
