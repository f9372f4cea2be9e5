# ============================================================================
# place.tcl  Global and detailed placement of the top's own cells
# ============================================================================

set top_build $::env(TOP_BUILD)

read_db $top_build/3_pdn.odb
source flow/top/load.tcl
source $platform_dir/setRC.tcl
read_sdc flow/sdc/fse_top_func.sdc

set block [ord::get_db_block]

# Repair draws on the same cells as synthesis
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7

# The free area is the bands and channels, about a fifth of the core. In
# these narrow strips the placer diverges once overflow falls near 0.2 and
# returns to its best snapshot, which detailed placement then legalizes.
# A coarser bin grid and a target of 0.65 gave the lowest wire length there.
# Timing-driven mode is left off: its virtual repair of 65,000 nets took over
# ten minutes an iteration, and the repair below does that work once.
global_placement -density 0.65 -bin_grid_count 256

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/top/scan.tcl

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

# Repeaters on wires that cross the slices land over them, up to 76 um from
# the nearest row. The legalizer fails on them with its default window
# (DPL-0036) and takes over twenty minutes with a window of the whole die,
# so each one is first moved just outside the nearest slice edge.
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fse_slice"} {
    lappend slice_boxes [$inst getBBox]
  }
}
set clearance [ord::microns_to_dbu 0.5]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  foreach box $slice_boxes {
    if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set choices [list \
      [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $width - $clearance}] $y] \
      [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $clearance}] $y] \
      [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $height - $clearance}]] \
      [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $clearance}]]]
    set nearest [lindex [lsort -integer -stride 2 -index 0 $choices] 1]
    $inst setLocation {*}$nearest
    incr moved
    break
  }
}
puts "moved $moved cells off the slices"

detailed_placement -max_displacement {200 100}
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 10 -max_passes 2
detailed_placement -max_displacement {200 100}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $top_build/4_place.odb
write_verilog $top_build/4_place.v
