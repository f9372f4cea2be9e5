# ============================================================================
# groute_repair.tcl  Top setup and hold repair on global-route wires
# ============================================================================

set top_build $::env(TOP_BUILD)
set top_corners {SS FF}

# With TOP_GR_CLOCK_BALANCE=1 the clock taps were balanced again on the
# global routes first (groute_balance.tcl)
set repair_input 6_groute
if {[info exists ::env(TOP_GR_CLOCK_BALANCE)] && $::env(TOP_GR_CLOCK_BALANCE) eq "1"} {
  set repair_input 6_balanced
}
read_db $top_build/$repair_input.odb
source flow/top/load.tcl
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
read_sdc flow/sdc/fse_top_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]

set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*]
set_max_transition 320 [current_design]

source flow/top/route_layers.tcl

if {![grt::have_routes]} {
  error "$repair_input.odb holds no global routes"
}
estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only the paths are repaired. repair_design over all 77,000 nets had not
# ended its first pass after 25 minutes, while repair_timing on T19's global
# route took 6 minutes on four threads and the incremental route of the
# 4,113 changed nets 6 seconds. Buffers are not removed, since the route of
# a removed buffer's nets is not rebuilt incrementally.
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin 0 -max_passes 10 -skip_buffer_removal
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 0 -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $top_build/reports/6_repair_congestion.rpt

estimate_parasitics -global_routing
puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect
write_db $top_build/6_repaired.odb
