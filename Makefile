# =============================================================================
# Makefile
# Build, check and sign off the kgrid block
# =============================================================================

BUILD   ?= build
THREADS ?= 8

.PHONY: all
all: resize

include flow/config.mk
include flow/synth.mk
include flow/pnr.mk
include flow/functional_eco.mk
include flow/eco01_function.mk
include flow/eco01.mk
include flow/eco02_function.mk
include flow/eco02.mk
include flow/route.mk
include flow/checks.mk

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/kgrid.toml
SIGNOFF_OUT    := $(BUILD)/signoff

# -----------------------------------------------------------------------------
# Model and sign-off groups on the sources
# -----------------------------------------------------------------------------

.PHONY: model-test function
model-test:
	$(PYTHON) -m pytest -q model

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/function -j $(THREADS)

# -----------------------------------------------------------------------------
# Pin plan table
# -----------------------------------------------------------------------------

# The table of the integration notes is generated from the pin plan. The bad
# case compares the plan with a copy of the table in which one position
# differs.
.PHONY: pin-table pin-table-check pin-table-check-bad
pin-table:
	$(PYTHON) scripts/pin_table.py > doc/pin_table.rst

pin-table-check:
	$(PYTHON) scripts/pin_table.py --check doc/pin_table.rst

pin-table-check-bad:
	@mkdir -p $(BUILD)
	sed 's/ 46.860 / 46.908 /' doc/pin_table.rst > $(BUILD)/pin_table_bad.rst
	! cmp -s doc/pin_table.rst $(BUILD)/pin_table_bad.rst
	! $(PYTHON) scripts/pin_table.py --check $(BUILD)/pin_table_bad.rst
	@echo "pin-table-check-bad: the check refused the changed table"

# -----------------------------------------------------------------------------
# Constraints on the placed database
# -----------------------------------------------------------------------------

.PHONY: early
early: $(PNR)/4_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR)/4_place.odb \
	    --out $(SIGNOFF_OUT)/early -j $(THREADS)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

.PHONY: ci
ci:
	$(MAKE) model-test
	$(MAKE) eco01-ci
	$(MAKE) eco02-ci
	$(MAKE) audit-selftest
	$(MAKE) function
	$(MAKE) place
	$(MAKE) fourstate-rtl
	$(MAKE) pin-table-check pin-table-check-bad
	$(MAKE) check-floorplan check-floorplan-bad
	$(MAKE) early

# -----------------------------------------------------------------------------
# Sign-off from a clean checkout
# -----------------------------------------------------------------------------

.PHONY: signoff
signoff: signoff-full
