# ============================================================================
# report_modes.tcl  Timing of one stage, mode and corner
# ============================================================================

set top_build $::env(TOP_BUILD)
set mode      $::env(TOP_MODE)
set stage     $::env(TOP_STAGE)

read_db $top_build/$stage.odb
source flow/top/load.tcl
source flow/top/clock_report.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M6 M7}
set corner $top_corners

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extracted SPEF where the final stage wrote one, extraction of a routed
# database, the global routes, or the placement estimate, in that order.
proc detail_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

set spef $top_build/${stage}_$corner.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} elseif {[detail_routed]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $top_build/reports/${stage}_${mode}_$corner.spef
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "no parasitics extracted from $stage"
  }
  read_spef $spef
  set parasitics "extracted"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# With the tree built, the SDC propagates the clocks and counts the port
# budgets from the registers' mean arrival.
set tree_built [expr {[[ord::get_db_block] findInst clk_trunk_root] ne "NULL"}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc flow/sdc/fse_top_$mode.sdc

puts "mode $mode, stage $stage, corner $corner, $parasitics"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "max slew violations [sta::max_slew_violation_count]"
puts "max capacitance violations [sta::max_capacitance_violation_count]"
check_setup -verbose

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$tree_built} {
  report_clock_balance [slice_clock_latency $corner]
  report_clock_skew -include_internal_latency
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Paths to and from the slices are left out here before the tree, because
# the slice views carry the clock latency of an unbuilt tree.
set top_registers [get_cells -filter "ref_name != fse_slice" [all_registers -cells]]
puts "top registers: [llength $top_registers]"
report_checks -path_delay max -from $top_registers -to $top_registers \
  -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -from $top_registers -to $top_registers -format end -group_path_count 100000 \
  > $top_build/reports/${stage}_${mode}_${corner}_reg2reg_ends.rpt
report_checks -path_delay max -format end -group_path_count 100000 -slack_max 0 \
  > $top_build/reports/${stage}_${mode}_${corner}_setup_ends.rpt
report_checks -path_delay min -format end -group_path_count 100000 -slack_max 0 \
  > $top_build/reports/${stage}_${mode}_${corner}_hold_ends.rpt
