# ============================================================================
# gplace.tcl  Global placement, scan stitching and design repair
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/views.tcl

set build $::env(SLICE_BUILD)
read_db $build/4_scan.odb
read_corner_libraries
read_flow_constraints
set_flow_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Column repeaters
# ----------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/slice/column_repeaters.tcl
source $::env(FLOW_ROOT)/flow/slice/read_registers.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Timing-driven mode is left off, because its rebuffering stopped this
# build with RSZ-2008 (wire step options empty). Setup is repaired after
# detailed placement instead.
global_placement -density 0.60 -routability_driven -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/slice/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# scan_mode tree
# ----------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/slice/scan_mode_tree.tcl

# ----------------------------------------------------------------------------
# MBIST select tree and drivers of nets across the macro columns
# ----------------------------------------------------------------------------

# Only with SLICE_COLUMN_DRIVERS=1 (see flow/flow.mk).
if {[info exists ::env(SLICE_COLUMN_DRIVERS)] && $::env(SLICE_COLUMN_DRIVERS) eq "1"} {
  source $::env(FLOW_ROOT)/flow/slice/bist_sel_tree.tcl
  source $::env(FLOW_ROOT)/flow/slice/crossing_drivers.tcl
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

global_connect
report_stage gplace
write_db $build/5_gplace.odb
