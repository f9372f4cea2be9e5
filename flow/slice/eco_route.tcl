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

# An incremental route of the changed nets stopped twice: with DRT-0206 on
# the first ECO, and with DRT-1231 (u_mem_w0_p1.bypass[40]/D without an
# access point, a net the ECO had not touched) on this one. A second
# detailed_route in the same session then stalled at 170 violations. Every
# signal and clock wire is therefore destroyed, and the slice is routed in
# full on the updated guides, which took 559 s for the routed slice.
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set_routing_layers -signal M2-M5 -clock M4-M5
set drc_report $build/reports/eco${round}.drc.rpt
detailed_route \
  -output_drc $drc_report \
  -droute_end_iter 64 \
  -drc_report_iter_step 8 \
  -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set violations [llength [regexp -all -inline -line {^violation type} [exec cat $drc_report]]]
}
puts "eco: $violations router violations"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

check_antennas -report_file $build/reports/eco${round}.antenna.rpt

# Only the last round must route clean. An earlier round's wires are all
# destroyed and routed again by the round after it, so a violation that
# its router leaves is only a small error in the parasitics that the next
# repair reads. In S14u the first round's route ended with one spacing
# violation between u_rd.east_word[12] on M4 and u_mem_w1_p0's west edge,
# after 27 minutes, at the spot where S14s's route had stalled.
set last_round [expr {[info exists ::env(ECO_LAST)] && $::env(ECO_LAST) eq "1"}]
if {$violations > 0} {
  write_db $build/eco/round${round}_violations.odb
  if {$last_round} {
    error "the ECO route left $violations violations"
  }
  puts "eco: round $round leaves $violations router violations to the next round"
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
