# ============================================================================
# groute.tcl  Global route of the top
# ============================================================================

set top_build $::env(TOP_BUILD)
set top_corners {SS FF}

read_db $top_build/5_cts.odb
source flow/top/load.tcl
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
read_sdc flow/sdc/fse_top_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]

set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*]

# The slice views give their inputs no slew limit, so a net from one buffer
# to four slices reached 2.3 ns at the far pins unrepaired. The limit of
# the kit's own cells (320 ps) is applied to every pin for repair.
set_max_transition 320 [current_design]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

source flow/top/route_layers.tcl

# With the crossbar fenced, five rip-up passes left an overflow of 7,946,
# spread thinly over M6 (at most 3 a gcell), so the router gets more
# passes. It reports what overflow is left.
# The router's resistance-aware layer assignment takes the 10% most
# critical nets, ranked on the placement estimate, to the layers of least
# resistance. On T14's tree it moved the long nets' upright runs from M3
# and M5 to M7 (M7 from 8 to 12% of their length), and setup at global
# route went from -857.3 to -472.2 ps and TNS from -45.4 to -28.1 ns (run
# T16).
estimate_parasitics -placement
pin_access
global_route -congestion_iterations 20 -allow_congestion -verbose -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file $top_build/reports/6_groute_congestion.rpt

estimate_parasitics -global_routing
puts "after global route"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on global-route parasitics is the next stage (groute_repair.tcl).
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The kit's LEF has no antenna rules, so this finds nothing to check
check_antennas -report_file $top_build/reports/6_groute_antennas.rpt

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $top_build/6_groute.odb
