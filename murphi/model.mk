MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_OUT ?= build/murphi
MODEL_THREADS ?= 2
MODEL_RUN = python3 $(MODEL_DIR)/run_model.py --out $(MODEL_OUT) --threads $(MODEL_THREADS)

.PHONY: model model-faults

# fixed design, every property must hold
model:
	$(MODEL_RUN) $(MODEL_DIR)/protocol.m
	$(MODEL_RUN) $(MODEL_DIR)/pipeline.m

# unfixed variants, each run must stop on its own property
model-faults:
	$(MODEL_RUN) $(MODEL_DIR)/protocol.m --fault 1 --expect "book equals every accepted update"
	$(MODEL_RUN) $(MODEL_DIR)/protocol.m --fault 5 --expect "aborted rewalk repeated before another walk"
	$(MODEL_RUN) $(MODEL_DIR)/protocol.m --fault 6 --expect "update lost or applied out of order"
	$(MODEL_RUN) $(MODEL_DIR)/pipeline.m --fault 1 --expect "deltas replayed out of order"
	$(MODEL_RUN) $(MODEL_DIR)/pipeline.m --fault 4 --expect "drain ends within its bound"
