# ============================================================================
# route.tcl  Slice detailed routing and antenna check
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/views.tcl

set build $::env(SLICE_BUILD)
read_db $build/8_groute.odb
read_corner_libraries
set ::clock_tree_built 1
read_flow_constraints
set_flow_parasitics

if {![grt::have_routes]} {
  error "8_groute.odb holds no global routes"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M5 -clock M4-M5
detailed_route \
  -output_drc $build/reports/9_route.drc.rpt \
  -droute_end_iter 64 \
  -drc_report_iter_step 8 \
  -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

check_antennas -report_file $build/reports/9_route.antenna.rpt

write_db $build/9_route.odb
