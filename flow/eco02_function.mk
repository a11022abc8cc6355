# =============================================================================
# eco02_function.mk
# ECO 02 copy and function sign-off
# =============================================================================

ECO02_PATCH_DIR   := eco/02_status
ECO02_PATCHES     := rtl gen_cases bench
ECO02_BENCH_FILES := $(ECO01_PATCH_FILES) $(ECO02_PATCH_DIR)/gen_cases.patch $(ECO02_PATCH_DIR)/bench.patch
ECO02_PATCH_FILES := $(ECO01_PATCH_FILES) $(foreach name,$(ECO02_PATCHES),$(ECO02_PATCH_DIR)/$(name).patch)
ECO02             := $(BUILD)/eco02
ECO02_SRC         := $(ECO02)/src
ECO02_FIRST       := $(ECO02)/bench_first
ECO02_CONFIG      := signoff/kgrid_eco02.toml
ECO02_SIGNOFF     := $(BUILD)/signoff/eco02-function

.PHONY: eco02-copy eco02-bench-first eco02-function eco02-ci

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# ECO 01's patches come first, because ECO 02 is made on release 1.2.
eco02-copy:
	$(call patched_copy,$(ECO02_SRC),$(ECO02_PATCH_FILES))
	$(PYTHON) $(ECO01_PATCH_DIR)/design_json.py $(ECO02_SRC) > $(ECO02_SRC)/design.json

# -----------------------------------------------------------------------------
# Test first
# -----------------------------------------------------------------------------

# The new bench on release 1.2's RTL must fail in the hand-over part of
# kernel_busy and the queue-level part of core_reset, each with its first
# error there, and in no other run. Its copy has every patch but ECO 02's RTL,
# and a copy of the configuration names that copy's design.json.
eco02-bench-first: eco02-copy
	$(call patched_copy,$(ECO02_FIRST)/src,$(ECO02_BENCH_FILES))
	$(PYTHON) $(ECO01_PATCH_DIR)/design_json.py $(ECO02_FIRST)/src > $(ECO02_FIRST)/src/design.json
	sed 's|^design  = .*|design  = "$(ECO02_FIRST)/src/design.json"|' $(ECO02_CONFIG) > $(ECO02_FIRST)/kgrid_eco02_first.toml
	grep -qx 'design  = "$(ECO02_FIRST)/src/design.json"' $(ECO02_FIRST)/kgrid_eco02_first.toml

	status=0; \
	$(SIGNOFF) run $(ECO02_FIRST)/kgrid_eco02_first.toml -D build=$(BUILD) --only bench \
	    --out $(ECO02_FIRST)/signoff -j $(THREADS) > $(ECO02_FIRST)/signoff.log 2>&1 || status=$$?; \
	cat $(ECO02_FIRST)/signoff.log; \
	test $$status -eq 1 || { echo "eco02-bench-first: signoff exit $$status, expected 1"; exit 1; }

	! grep -l 'missing or unreadable' $(ECO02_FIRST)/signoff/bench/run.*.log
	@first=$$(grep -h -m1 '^ERROR' $(ECO02_FIRST)/signoff/bench/run.test=kernel_busy,*.log); \
	echo "eco02-bench-first: $$first"; \
	echo "$$first" | grep -q '^ERROR kernel_busy hand-over cycle [0-9]*: .* BUSY is 0, expected 1 '
	@first=$$(grep -h -m1 '^ERROR' $(ECO02_FIRST)/signoff/bench/run.test=core_reset,*.log); \
	echo "eco02-bench-first: $$first"; \
	echo "$$first" | grep -q '^ERROR core_reset queue level cycle [0-9]*: .* QUEUE_LEVEL 1, expected 0$$'
	failed=$$(grep -l '^ERROR' $(ECO02_FIRST)/signoff/bench/run.*.log | grep -v 'run\.test=\(kernel_busy\|core_reset\),'); \
	test -z "$$failed" || { echo "eco02-bench-first: other runs failed: $$failed"; exit 1; }

# -----------------------------------------------------------------------------
# Function sign-off of the copy
# -----------------------------------------------------------------------------

eco02-function: eco02-copy
	$(SIGNOFF) run $(ECO02_CONFIG) -D build=$(BUILD) --only design,bench,coverage,mutants \
	    --out $(ECO02_SIGNOFF) -j $(THREADS)

# The part that continuous integration runs
eco02-ci: eco02-bench-first
	$(SIGNOFF) run $(ECO02_CONFIG) -D build=$(BUILD) --only lock,design,bench \
	    --out $(BUILD)/signoff/eco02-ci -j $(THREADS)
