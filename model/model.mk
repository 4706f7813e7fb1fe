# keep the including makefile's default goal
model_default_goal := $(.DEFAULT_GOAL)

PYTHON ?= python3
MODEL_REVISION ?= 0
MODEL_LOG_DIR ?= build/model

.PHONY: model-test model-check

model-test:
	$(PYTHON) -c 'import pytest' 2>/dev/null || $(PYTHON) -m pip install -q -r tests/requirements.txt
	$(PYTHON) -m pytest -q tests/test_model.py

# the bench command is SIM_BENCH_RUN from tools/tools.mk, which takes plusargs after it; the target
# fails without it, because a check that cannot run is no pass
model-check:
	@test -n '$(SIM_BENCH_RUN)' || { echo 'model-check: SIM_BENCH_RUN is not set (tools/tools.mk)' >&2; exit 1; }
	mkdir -p $(MODEL_LOG_DIR)
	set -o pipefail; $(SIM_BENCH_RUN) +log +test=workload | tee $(MODEL_LOG_DIR)/workload.log | \
		$(PYTHON) model/check_log.py --revision $(MODEL_REVISION)

.DEFAULT_GOAL := $(model_default_goal)
