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
