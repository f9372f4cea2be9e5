# ============================================================================
# config.mk  ORFS synthesis settings for fse_top
# ============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_VIEWS  ?= $(PROJECT_ROOT)/build/slice/views

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = fse_top
export DESIGN_NICKNAME = fse_top

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE       = $(PROJECT_ROOT)/flow/sdc/fse_top_func.sdc

export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Hardened slice
# ----------------------------------------------------------------------------

# The slice is read only as its abstract and Liberty view, so Yosys keeps
# every fse_slice instance as a black box.
export SYNTH_BLACKBOXES = fse_slice
export ADDITIONAL_LEFS  = $(SLICE_VIEWS)/fse_slice.lef
export ADDITIONAL_LIBS  = $(SLICE_VIEWS)/fse_slice_SS.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Slow corner for mapping. The platform's default corner is the fast one.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# The stock adder map (FAx1, HAxp5) builds slow carry chains on ASAP7, so
# adders are left to the main ABC run.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export NUM_CORES = 4
