# ============================================================================
# groute.tcl  Global route and congestion in the macro field
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/views.tcl

set build $::env(SLICE_BUILD)
read_db $build/7_cts.odb
read_corner_libraries
set ::clock_tree_built 1
read_flow_constraints
set_flow_parasitics

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

set congestion_file $build/reports/8_groute.congestion.rpt
file delete $congestion_file
global_route -allow_congestion -congestion_iterations 20 -congestion_report_file $congestion_file -verbose

# ----------------------------------------------------------------------------
# Overflow by region
# ----------------------------------------------------------------------------

# The bus strip lies between the two macro rows. A pin channel is the gap
# west of each macro column, over the height of the macro rows.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set columns {}
set rows    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  lappend columns [expr {[$box xMin] / double($dbu)}]
  lappend rows    [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  set macro_width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
}
set columns [lsort -real -unique $columns]
set channel [expr {[lindex $columns 1] - [lindex $columns 0] - $macro_width}]
set rows    [lsort -real -index 0 -unique $rows]
set strip_bottom [lindex $rows 0 1]
set strip_top    [lindex $rows end 0]
set field_bottom [lindex $rows 0 0]
set field_top    [lindex $rows end 1]

set regions [dict create bus_strip 0 pin_channels 0 elsewhere 0]
if {[file exists $congestion_file]} {
  set report [open $congestion_file]
  while {[gets $report line] >= 0} {
    if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+)} $line -> x0 y0 x1 y1]} continue
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set region elsewhere
    if {$y > $strip_bottom && $y < $strip_top && $x > [lindex $columns 0] - $channel} {
      set region bus_strip
    } elseif {$y > $field_bottom && $y < $field_top} {
      foreach left $columns {
        if {$x > $left - $channel && $x < $left} { set region pin_channels }
      }
    }
    dict incr regions $region
  }
  close $report
}

set summary [open $build/reports/8_groute.overflow w]
dict for {region count} $regions {
  puts $summary [format "%-13s %6d" $region $count]
}
close $summary
puts "congested gcells by region:"
puts [exec cat $build/reports/8_groute.overflow]

# ----------------------------------------------------------------------------
# Timing on routed wires
# ----------------------------------------------------------------------------

# Repair here, followed by an incremental route of the changed nets, ran for
# over an hour without ending, so the remaining misses go to the ECO on
# extracted parasitics after detailed routing.
estimate_parasitics -global_routing
report_stage groute
write_db $build/8_groute.odb
