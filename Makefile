# =============================================================================
# Makefile
# Build, check and sign off the kgrid block
# =============================================================================

BUILD   ?= build
THREADS ?= 8

.PHONY: all
all: place

include flow/config.mk
include flow/synth.mk
include flow/pnr.mk
include flow/checks.mk
