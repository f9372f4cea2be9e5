# ============================================================================
# repair_mode.tcl  Setup repair of the placed slice in one test mode
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/views.tcl

set build $::env(SLICE_BUILD)
set mode  $::env(REPAIR_MODE)

read_db $build/6_dplace.odb
read_corner_libraries
read_sdc $::env(FLOW_ROOT)/flow/sdc/fse_slice_$mode.sdc
clock_held_gates
set_max_fanout 20 [current_design]
set_flow_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
estimate_parasitics -placement

# The scan bypass drives the read chain only with scan_mode high, so its
# paths are repaired under the capture constraints as well as under func.
repair_timing -setup -setup_margin 10 -max_passes 10
detailed_placement
check_placement

global_connect
estimate_parasitics -placement
report_stage repair_$mode
write_db $build/6_dplace.odb
