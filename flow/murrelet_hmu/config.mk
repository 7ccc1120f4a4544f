# ============================================================================
# config.mk : top-level synthesis settings
# ============================================================================

export DESIGN_NAME     = murrelet_hmu
export DESIGN_NICKNAME = murrelet_hmu
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# rtl/models holds simulation models of the SRAMs and is left out.
PROJECT_DIR         := $(realpath $(dir $(DESIGN_CONFIG))/../..)
RTL_DIR             ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_FILE      = $(PROJECT_DIR)/flow/sdc/murrelet_hmu_func.sdc

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The 1.0 GHz target holds at the slow corner, and the platform maps at the
# fast one unless told otherwise.
export CORNER       = WC

# The first flavour gives the flops, ties and clock buffers, so flops are LVT.
# SLVT serves the deepest logic paths. Its share is held under 28% after
# every synthesis, with SLVT buffers barred (see the project Makefile).
export ASAP7_USE_VT = LVT RVT SLVT

# Two report banks, one fakeram_256x64 each
PLATFORM_VIEWS         := $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS  = $(PLATFORM_VIEWS)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_VIEWS)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The partitions are hardened on their own and stay black boxes here, with
# no view read, so that the netlist does not depend on whether they are
# built yet. The slice RTL is elaborated before it becomes a black box, so
# the SRAM cell inside it must resolve.
export SYNTH_BLACKBOXES = hmu_ingress hmu_slice
ADDITIONAL_LIBS += $(PLATFORM_VIEWS)/lib/NLDM/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The stock adder map (FAx1, HAxp5) gives slow carry chains at this clock, so
# adders are left to the generic mapping. -noabc drops the generic ABC pass
# ahead of the technology mapping, which still runs ABC with the speed script
# against the SDC's clk period.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0
export SYNTH_HIERARCHICAL = 0

# DONT_USE_CELLS is given on make's command line by the project Makefile,
# because the platform sets it after this file. It adds DFFHQx4, which has
# no scan twin, and the SLVT buffers to the platform's list.

export NUM_CORES ?= 4
