# ============================================================================
# sched_paths.tcl  The return scheduler's paths at one stage, mode and corner
# ============================================================================
#
# Sets up timing as report_modes.tcl does and reports the worst setup and
# hold paths that end at a register of u_rsp_sched, and those that start at
# one, with the count of failing endpoints among them. Fails when the
# scheduler has no registers in the database.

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

set sched_registers {}
foreach register [all_registers -cells] {
  if {[string match u_rsp_sched.* [get_full_name $register]]} {
    lappend sched_registers $register
  }
}
puts "scheduler registers: [llength $sched_registers]"
if {[llength $sched_registers] == 0} {
  error "no scheduler registers in $stage"
}

foreach {kind option} {to -to from -from} {
  foreach delay {max min} {
    set paths [find_timing_paths $option $sched_registers -path_delay $delay \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set first [find_timing_paths $option $sched_registers -path_delay $delay]
    set slack [expr {[llength $first] ? [format %.1f [expr {[[lindex $first 0] slack] * 1e12}]] : "none"}]
    puts "scheduler $kind, $delay: worst slack $slack ps, failing endpoints [llength $paths]"
  }
}
report_checks -to $sched_registers -path_delay max -fields {slew cap fanout} -digits 1
report_checks -from $sched_registers -path_delay max -fields {slew cap fanout} -digits 1
report_checks -to $sched_registers -path_delay min -digits 1
