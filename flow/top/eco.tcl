# ============================================================================
# eco.tcl  Timing ECO on the routed top, extracted parasitics
# ============================================================================

set top_build $::env(TOP_BUILD)
set top_corners {SS FF}

read_db $top_build/7_route.odb
source flow/top/load.tcl
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read the same
# SPEF, each by its own read_spef.
define_process_corner -ext_model_index 0 X
proc read_extracted {name} {
  global platform_dir top_build top_corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file delete $top_build/$name.spef
  write_spef $top_build/$name.spef
  if {![file exists $top_build/$name.spef] || [file size $top_build/$name.spef] == 0} {
    error "no parasitics extracted for $name.spef"
  }
  foreach corner $top_corners {
    read_spef -corner $corner $top_build/$name.spef
  }
}
read_extracted 8_eco_before

set ::clock_tree_built 1
read_sdc flow/sdc/fse_top_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*]
set_max_transition 320 [current_design]
set_routing_layers -signal M2-M7 -clock M4-M7

puts "before ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
if {$setup_slack >= 0 && $hold_slack >= 0} {
  puts "no violation, no ECO"
  write_db $top_build/8_eco.odb
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every net's pins are recorded, so that after the repair only the nets it
# changed lose their wires and are routed again.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc inst_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

remove_fillers
set pins_before   [net_pins]
set places_before [inst_places]

global_route -start_incremental
# Buffer removal and rebuffering are left out. On the routed top (run T27)
# OpenROAD's UnbufferMove crashed with a segmentation fault in
# Resizer::stitchTrees, and with that move skipped the rebuffering stopped
# with RSZ-0074 (a tree from global routes that reaches one pin of two),
# after RSZ-0075 warnings on the crossbar's repeaters. Threshold-voltage
# swaps, sizing, pin swaps and cloning remain.
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 5 -skip_buffer_removal -skip_buffering
repair_timing -hold -hold_margin 5

# Only new and resized cells are legalized, the rest stay where they are
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] &&
      [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    dict set changed $name 1
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO: [dict size $changed] new or resized cells"

set pins_after [net_pins]
set rerouted 0
dict for {name names} $pins_after {
  set moved 0
  foreach pin $names {
    set inst_name [lindex [split $pin /] 0]
    if {[dict exists $changed $inst_name]} {
      set moved 1
      break
    }
  }
  if {$moved || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "ECO: $rerouted nets to route again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# TOP_ECO_DROUTE_END_ITER bounds the ECO's route: on a route that did not
# converge the router would otherwise work again on every violation left.
set end_iter {}
if {[info exists ::env(TOP_ECO_DROUTE_END_ITER)] && $::env(TOP_ECO_DROUTE_END_ITER) ne ""} {
  set end_iter [list -droute_end_iter $::env(TOP_ECO_DROUTE_END_ITER)]
}
detailed_route \
  -output_drc           $top_build/reports/8_eco_drc.rpt \
  -verbose              1 \
  {*}$end_iter

set fill_masters {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect
check_antennas -report_file $top_build/reports/8_eco_antennas.rpt

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

read_extracted 8_eco_after
puts "after ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $top_build/8_eco.odb
