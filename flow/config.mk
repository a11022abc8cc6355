# =============================================================================
# config.mk
# Kit views, build folders and shared flow settings
# =============================================================================

BUILD   ?= build
THREADS ?= 8

DESIGN := kgrid

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Standard-cell Liberty of one corner (SS, TT or FF) for the Vt flavours given
std_libs = $(foreach vt,$(2), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

VT_FLAVOURS := LVT RVT SLVT

SS_LIBS := $(call std_libs,SS,$(VT_FLAVOURS))
TT_LIBS := $(call std_libs,TT,$(VT_FLAVOURS))
FF_LIBS := $(call std_libs,FF,$(VT_FLAVOURS))

# The macro views are typical only, so the SDC derates them by 10%.
MACROS     := fakeram_256x64 fakeram7_64x28
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS  := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE  := constraints/kgrid.sdc
FUNC_SDC  := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

CORE_PERIOD_PS := 943
SLVT_MAX_PCT   := 32

# -----------------------------------------------------------------------------
# Build folders
# -----------------------------------------------------------------------------

CELLS_DIR := $(BUILD)/cells
SYNTH_DIR := $(BUILD)/synth

DONT_USE_FILE := $(CELLS_DIR)/dont_use.txt
SYNTH_NETLIST := $(SYNTH_DIR)/kgrid.v

PYTHON   ?= python3
YOSYS    ?= yosys
OPENROAD ?= openroad
