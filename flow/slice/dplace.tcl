# ============================================================================
# dplace.tcl  Detailed placement and setup repair
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/views.tcl

set build $::env(SLICE_BUILD)
read_db $build/5_gplace.odb
read_corner_libraries
read_flow_constraints
set_flow_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Hold is left to the stage after the clock tree, where the arrivals are
# known.
repair_timing -setup -setup_margin 10 -max_passes 10
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_stage dplace
write_db $build/6_dplace.odb
