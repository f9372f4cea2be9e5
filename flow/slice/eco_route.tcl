# ============================================================================
# eco_route.tcl  Detailed route of the slice after its ECO
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/views.tcl

set build  $::env(SLICE_BUILD)
set round  $::env(ECO_ROUND)
set output $::env(ECO_OUTPUT)
read_db $build/eco/round${round}_placed.odb
read_corner_libraries
set ::clock_tree_built 1
read_flow_constraints
set_flow_parasitics
unset_case_analysis [get_ports scan_mode]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Without ECO_KEEP_WIRES every wire is destroyed and the slice is routed in
# full on the updated guides, since an incremental route stopped with
# DRT-0206 and DRT-1231 (a pin without an access point, on a net that the
# ECO had not touched) in earlier ECOs. With it only the nets that eco.tcl
# unwired are routed; a net that the router stops on loses its wires too
# and the route runs again, at most three times, before a full route.
proc unwire_named_nets {block message} {
  set count 0
  foreach name [regexp -all -inline {[^\s(),:]+/[^\s(),:.]+} $message] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

proc unwire_all {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set keep_wires [expr {[info exists ::env(ECO_KEEP_WIRES)] && $::env(ECO_KEEP_WIRES)}]
if {!$keep_wires} {
  unwire_all $block
}

set_routing_layers -signal M2-M5 -clock M4-M5
set drc_report $build/reports/eco${round}.drc.rpt
set route_options [list -output_drc $drc_report -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1]

set attempt 0
while {[catch {detailed_route {*}$route_options} message]} {
  incr attempt
  puts "eco: detailed route stopped: $message"
  set unwired [unwire_named_nets $block $message]
  puts "eco: $unwired nets named in the message lose their wires"
  if {!$keep_wires || $attempt >= 3 || $unwired == 0} {
    unwire_all $block
    puts "eco: every wire destroyed, full route"
    detailed_route {*}$route_options
    break
  }
}

set violations 0
if {[file exists $drc_report]} {
  set violations [llength [regexp -all -inline -line {^violation type} [exec cat $drc_report]]]
}
puts "eco: $violations router violations"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

check_antennas -report_file $build/reports/eco${round}.antenna.rpt

if {$violations > 0} {
  write_db $build/eco/round${round}_violations.odb
  error "the ECO route left $violations violations"
}
write_db $build/$output.odb

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows write_db.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco/[file tail $output].spef
read_spef -corner slow $build/eco/[file tail $output].spef
read_spef -corner fast $build/eco/[file tail $output].spef
report_stage eco${round}_routed
