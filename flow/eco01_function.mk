# =============================================================================
# eco01_function.mk
# ECO 01 copy, model tests and function sign-off
# =============================================================================

ECO01_PATCH_DIR   := eco/01_round
ECO01_PATCHES     := rtl spec model model_test gen_cases bench
ECO01_PATCH_FILES := $(foreach name,$(ECO01_PATCHES),$(ECO01_PATCH_DIR)/$(name).patch)
ECO01             := $(BUILD)/eco01
ECO01_SRC         := $(ECO01)/src
ECO01_FIRST       := $(ECO01)/bench_first
ECO01_CONFIG      := signoff/kgrid_eco01.toml
ECO01_SIGNOFF     := $(BUILD)/signoff/eco01-function

.PHONY: eco01-copy eco01-model-test eco01-bench-first eco01-function eco01-ci

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

eco01-copy:
	$(call patched_copy,$(ECO01_SRC),$(ECO01_PATCH_FILES))
	$(PYTHON) $(ECO01_PATCH_DIR)/design_json.py $(ECO01_SRC) > $(ECO01_SRC)/design.json

eco01-model-test: eco01-copy
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO01_SRC)/model

# -----------------------------------------------------------------------------
# Test first
# -----------------------------------------------------------------------------

# The patched bench and cases on the release RTL must fail on a grid word, and
# the first error of the arith run must be a word of the half tile (tile 0).
# A copy of the configuration names a design.json with the release RTL.
eco01-bench-first: eco01-copy
	rm -rf $(ECO01_FIRST)
	mkdir -p $(ECO01_FIRST)
	$(PYTHON) $(ECO01_PATCH_DIR)/design_json.py $(ECO01_SRC) --release-rtl > $(ECO01_FIRST)/design.json
	sed 's|^design  = .*|design  = "$(ECO01_FIRST)/design.json"|' $(ECO01_CONFIG) > $(ECO01_FIRST)/kgrid_eco01_first.toml
	grep -qx 'design  = "$(ECO01_FIRST)/design.json"' $(ECO01_FIRST)/kgrid_eco01_first.toml

	status=0; \
	$(SIGNOFF) run $(ECO01_FIRST)/kgrid_eco01_first.toml -D build=$(BUILD) --only bench \
	    --out $(ECO01_FIRST)/signoff -j $(THREADS) > $(ECO01_FIRST)/signoff.log 2>&1 || status=$$?; \
	cat $(ECO01_FIRST)/signoff.log; \
	test $$status -eq 1 || { echo "eco01-bench-first: signoff exit $$status, expected 1"; exit 1; }

	! grep -l 'missing or unreadable' $(ECO01_FIRST)/signoff/bench/run.*.log
	@grep -m1 '^ERROR' $(ECO01_FIRST)/signoff/bench/run.*.log | sed 's|^.*/run\.||'
	@first=$$(grep -h '^ERROR arith ' $(ECO01_FIRST)/signoff/bench/run.test=arith,*.log | head -1); \
	echo "eco01-bench-first: $$first"; \
	echo "$$first" | grep -q ': tile 0 point [0-9]* (i [0-9]*, j [0-9]*): expected [0-9a-f]\{16\}, got [0-9a-f]\{16\}$$'

# -----------------------------------------------------------------------------
# Function sign-off of the copy
# -----------------------------------------------------------------------------

eco01-function: eco01-copy
	$(SIGNOFF) run $(ECO01_CONFIG) -D build=$(BUILD) --only design,bench,coverage,mutants \
	    --out $(ECO01_SIGNOFF) -j $(THREADS)

# The part that continuous integration runs
eco01-ci: eco01-model-test eco01-bench-first
	$(SIGNOFF) run $(ECO01_CONFIG) -D build=$(BUILD) --only lock,design,bench \
	    --out $(BUILD)/signoff/eco01-ci -j $(THREADS)
