# ============================================================================
# config.mk  ORFS synthesis settings for fse_slice
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME        = fse_slice
export DESIGN_NICKNAME    = fse_slice
export PLATFORM           = asap7

export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))
export SDC_FILE           = $(PROJECT_ROOT)/flow/sdc/fse_slice_func.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Macros (black boxes)
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                            $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Slow corner, so that ABC maps for the corner that closes timing.
export CORNER             = WC

# LVT comes first and gives the flops and clock buffers. SLVT is held
# under 35% of cells by the check in flow.mk.
export ASAP7_USE_VT       = LVT RVT SLVT

# Adders are left to ABC instead of the stock FAx1 and HAxp5 map, and synth
# runs no ABC pass of its own, so ABC maps the whole netlist once for delay.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0

export SYNTH_HIERARCHICAL     = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/slice/synth_keep.tcl
export SKIP_REPORT_METRICS    = 1
