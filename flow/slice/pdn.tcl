# ============================================================================
# pdn.tcl  Slice power grid with M5 straps as pins
# ============================================================================

set build $::env(SLICE_BUILD)
read_db $build/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M1 and M2 follow the rails, since ASAP7 reaches an M1 rail only from M2.
# The M5 straps are the slice's supply pins, and the top lands on them.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Channel row ends
# The 5.4 um straps fall up to 5 um short of some channel rows' ends, and
# the column repeaters at those ends, beside the bus strip, then dropped
# 0.89% on M1 and M2 rails fed from one side. A pair is added 0.6 um inside
# each row end that lies more than 1.6 um from the strap grid. Only rows in
# the macro field are treated, since no signal pin lies over it.
set block      [ord::get_db_block]
set dbu        [$block getDefUnits]
set core_left  [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set grid_pitch 5.4
set grid_first [expr {$core_left + 0.3}]
set pair_width 0.312
set pair_inset 0.6

set field_left 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set field_left [expr {min($field_left, [[$inst getBBox] xMin] / double($dbu))}]
  }
}

set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set left  [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  if {$left > $field_left} { lappend row_ends [list $left 1 [expr {$left + $pair_inset}]] }
  if {$right > $field_left} { lappend row_ends [list $right -1 [expr {$right - $pair_inset - $pair_width}]] }
}

set added_straps {}
foreach end [lsort -unique -real -index 0 $row_ends] {
  lassign $end edge inward position
  set phase    [expr {fmod($edge - $grid_first + 100 * $grid_pitch, $grid_pitch)}]
  set distance [expr {$inward > 0 ? $grid_pitch - $phase : $phase}]
  if {$distance <= 1.6} continue
  set offset [expr {round(($position - $core_left) / 0.048) * 0.048}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $grid_pitch \
    -offset $offset -number_of_straps 1 -extend_to_boundary
  lappend added_straps [format %.3f [expr {$core_left + $offset}]]
}
puts "channel straps added at: $added_straps"

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Both fakerams bring VDD and VSS as M4 stripes across their full width,
# so the core M5 straps that pass over them connect by V4 alone.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_64x28} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
