# =============================================================================
# eco01.mk
# ECO 01 on the routed release 1.1 database
# =============================================================================

# The ECO starts from release 1.1's final database, which the stages of
# pnr.mk and route.mk build unchanged. Its own files go to ECO01_PNR.
ECO01_START       := $(PNR)/final.odb
ECO01_COPY_INPUTS := $(wildcard $(ECO01_PATCH_DIR)/*)
ECO01_UNCHANGED   := $(SYNTH_NETLIST)

$(eval $(call functional_eco,ECO01,eco01))
