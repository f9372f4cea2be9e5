# ============================================================================
# timing.tcl  Slack of one mode of a slice database at SS
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/views.tcl

set build $::env(SLICE_BUILD)
set stage $::env(TIMING_STAGE)
set mode  $::env(TIMING_MODE)

read_db $build/$stage.odb
read_corner_libraries slow
set sdc_dir [expr {[info exists ::env(TIMING_SDC_DIR)] ? $::env(TIMING_SDC_DIR) : "$::env(FLOW_ROOT)/flow/sdc"}]
read_sdc $sdc_dir/fse_slice_$mode.sdc
puts "held clock gates: [clock_held_gates]"
set_flow_parasitics
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report_dir [expr {[info exists ::env(TIMING_REPORTS)] ? $::env(TIMING_REPORTS) : "$build/reports"}]
set prefix $report_dir/$stage.$mode
file mkdir $report_dir
report_checks -path_delay max -group_path_count 20 -fields {fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold.rpt
check_setup -verbose > $prefix.check_setup.rpt

set line [format "%-8s %9.1f %11.1f %9.1f %8d" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::endpoint_violation_count max]]
set summary [open $report_dir/$stage.modes a]
puts $summary $line
close $summary
puts $line
