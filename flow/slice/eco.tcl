# ============================================================================
# eco.tcl  Timing ECO on the routed slice
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/views.tcl

set build $::env(SLICE_BUILD)
read_db $build/9_route.odb
read_corner_libraries
set ::clock_tree_built 1
read_flow_constraints
set_flow_parasitics

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells are recorded first, so that only the nets of new, resized or moved
# cells lose their wires and are routed again.
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}
set before [cell_state $block]

set_routing_layers -signal M2-M5 -clock M4-M5
global_route -start_incremental
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
repair_timing -setup -setup_margin 5 -max_passes 5 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 20

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets to route again"

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {[dict size $touched] > 0} {
  detailed_route \
    -output_drc $build/reports/10_eco.drc.rpt \
    -droute_end_iter 32 \
    -verbose 1
  check_antennas -report_file $build/reports/10_eco.antenna.rpt
}

global_connect
write_db $build/10_eco.odb
