# =============================================================================
# eco02.mk
# ECO 02 on the routed release 1.2 database
# =============================================================================

# The ECO starts from ECO 01's final database, which is release 1.2. The
# bad case of its patch finder is ECO 01's own synthesis, with no change.
ECO02_START       := $(ECO01_FINAL)
ECO02_COPY_INPUTS := $(wildcard $(ECO01_PATCH_DIR)/* $(ECO02_PATCH_DIR)/*)
ECO02_UNCHANGED   := $(ECO01_SYNTH)/kgrid.v

# The read data of STATUS changes only where one register address meets a
# core reset, which the finder's default of 64 words of random vectors
# misses, so it draws 1,024.
ECO02_PATCH_ARGS  := --words 1024

$(eval $(call functional_eco,ECO02,eco02))
