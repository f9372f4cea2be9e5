# ============================================================================
# eco_final.tcl  Last slew repairs on the routed slice, routed in place
# ============================================================================

# Each ECO round destroys every wire and routes the slice in full, and each
# full route leaves a few pins a little over the slew limit somewhere else
# (S14z: three pins at SS, worst 331 ps against 320 ps, on the write-data
# trunk u_mem_w0_p0.access_wdata[92]). A threshold-voltage swap of its
# driver reached only 322 ps, since the wire dominates. This stage gives
# each such net a repeater on its routed wire, as the rounds do, and routes
# only the nets it changes, keeping every other wire.

source $::env(FLOW_ROOT)/flow/common/views.tcl

set build $::env(SLICE_BUILD)
set input $::env(ECO_INPUT)
set round final
read_db $build/$input.odb
read_corner_libraries
set ::clock_tree_built 1
read_flow_constraints
set_flow_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_case_analysis [get_ports scan_mode]
set_false_path -from [get_ports scan_en]

set block [ord::get_db_block]
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}
set old_nets {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  dict set old_nets [$net getName] [lsort $pins]
}

# ----------------------------------------------------------------------------
# Extracted slew
# ----------------------------------------------------------------------------

set spef $build/eco/[file tail $input].spef
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef

# The SS limit is 320 ps. Nets are taken from 10 ps under it, since
# sign-off extracts on its own.
set_max_transition 310 [current_design]
set slew_report $build/reports/eco_final_slew.rpt
report_check_types -max_slew -violators > $slew_report
set left_nets {}
set handle [open $slew_report]
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)$} $line -> pin_name limit slew]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "eco_final: slew report names $pin_name, which is no pin"
  }
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  set driver [$db_net getFirstOutput]
  if {$driver eq "NULL" || [$db_net isDoNotTouch] || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    puts "eco_final: $pin_name $slew ps on [get_full_name $net], not driven by a buffer, left"
    continue
  }
  puts "eco_final: $pin_name $slew ps on [get_full_name $net]"
  if {[lsearch -exact $left_nets $net] < 0} { lappend left_nets $net }
}
close $handle
if {[sta::max_slew_violation_count] > 0 && [llength $left_nets] == 0} {
  error "eco_final: [sta::max_slew_violation_count] slew misses, none read from $slew_report"
}
set_max_transition 320 [current_design]
puts "eco_final: [llength $left_nets] nets within 10 ps of the slew limit"

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
if {![grt::have_routes]} {
  error "$input.odb holds no global routes"
}
global_route -start_incremental -allow_congestion
source $::env(FLOW_ROOT)/flow/slice/route_repeaters.tcl
if {$route_repeaters != [llength $left_nets]} {
  error "eco_final: [llength $left_nets] nets, $route_repeaters repeaters"
}

# Only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $old_cells [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------

set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  if {![dict exists $old_nets [$net getName]] || [dict get $old_nets [$net getName]] ne [lsort $pins]} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend changed [$net getName]
  }
}
puts "eco_final: [llength $changed] nets routed again: $changed"
global_route -end_incremental -allow_congestion -verbose
global_connect

set drc_report $build/reports/eco_final.drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set violations [llength [regexp -all -inline -line {^violation type} [exec cat $drc_report]]]
}
puts "eco_final: $violations router violations"
if {$violations > 0} {
  write_db $build/eco/final_violations.odb
  error "the final ECO route left $violations violations"
}
check_antennas -report_file $build/reports/eco_final.antenna.rpt
write_db $build/$::env(ECO_OUTPUT).odb
