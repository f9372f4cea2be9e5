# ============================================================================
# eco_vt.tcl  Threshold-voltage ECO on the routed top, no routing change
# ============================================================================

# The setup repair may only swap a cell for its twin of another threshold
# voltage. The three flavours of a cell share their outline and pin shapes,
# so no cell moves and no wire changes, and the route is kept as it is.
# The repair swaps cells for faster twins, except on paths within
# TOP_ECO_HOLD_GUARD ps of a hold miss at either corner and in hold
# buffers, so that no swap makes hold worse; it repairs no hold miss. The
# stage fails when a cell was added, removed, moved or given another
# outline, when the SLVT share rises above 35% of the logic cells, or when
# setup is worse after the swaps than before. Swaps made by hand around
# the repair (hold misses to the slow twin, or a hold buffer put back)
# stopped OpenROAD in trials on the placed top, so there are none.

set top_build $::env(TOP_BUILD)
set top_corners {SS FF}

set eco_input 7_route
if {[info exists ::env(TOP_ECO_INPUT)] && $::env(TOP_ECO_INPUT) ne ""} {
  set eco_input $::env(TOP_ECO_INPUT)
}
set hold_guard 15
if {[info exists ::env(TOP_ECO_HOLD_GUARD)] && $::env(TOP_ECO_HOLD_GUARD) ne ""} {
  set hold_guard $::env(TOP_ECO_HOLD_GUARD)
}
set slvt_limit 0.35

read_db $top_build/$eco_input.odb
source flow/top/load.tcl
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# A routed input is extracted. An input without detailed routes (a trial
# on a placed database) takes the placement estimate, which is named in
# the log.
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

proc routed_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

set routed [expr {[routed_wires] > 0}]
proc load_parasitics {name} {
  global routed
  if {$routed} {
    read_extracted $name
  } else {
    puts "parasitics: placement estimate (the input has no detailed routes)"
    estimate_parasitics -placement
  }
}
load_parasitics 8_eco_before

set ::clock_tree_built 1
# The functional constraints as sign-off reads them, scan_en and scan_mode
# held: the swaps serve the func paths, and shift paths keep their cells.
read_sdc flow/sdc/fse_top_func.sdc
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*]

proc report_state {label} {
  puts "$label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  foreach corner {SS FF} {
    puts [format "%s %s: setup %.1f ps, hold %.1f ps" $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
}

# ----------------------------------------------------------------------------
# Cells before the swaps
# ----------------------------------------------------------------------------

proc vt_base {name} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

proc inst_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict set state [$inst getName] [list [$master getName] [$inst getLocation] \
                                         [$inst getOrient] [$master getWidth] [$master getHeight]]
  }
  return $state
}

proc slvt_share {} {
  set logic 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|DECAP|FILLER)} $name]} continue
    incr logic
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  if {$logic == 0} {
    error "no logic cells counted"
  }
  return [list $slvt $logic [expr {double($slvt) / $logic}]]
}

report_state "before ECO"
set setup_before [sta::worst_slack_cmd max]
set tns_before   [sta::total_negative_slack_cmd max]
lassign [slvt_share] slvt logic share
puts [format "before ECO: SLVT %d of %d logic cells (%.1f%%)" $slvt $logic [expr {100 * $share}]]

if {$setup_before >= 0} {
  puts "no setup violation, no ECO"
  write_db $top_build/8_eco.odb
  exit
}
set state_before [inst_state]

# ----------------------------------------------------------------------------
# Hold guard
# ----------------------------------------------------------------------------

# Every cell on a path that is within the guard of a hold miss, at either
# corner, keeps its flavour.
set guarded [dict create]
set paths [find_timing_paths -path_delay min -slack_max $hold_guard -group_path_count 100000 -endpoint_path_count 1]
foreach path_end $paths {
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    dict set guarded [get_full_name [$pin instance]] 1
  }
}
# Hold buffers are kept too: the repair counts a BUFx4 of another flavour
# as a twin of HB4xp67, whose delay the hold repair chose. A trial on the
# placed top swapped 263 of them, and putting them back by hand after the
# repair left the timer's graph broken (the session stopped at its next
# update).
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    dict set guarded [$inst getName] 1
  }
}
foreach name [dict keys $guarded] {
  set_dont_touch [get_cells $name]
}
puts [format "hold guard: %d paths within %.1f ps, %d cells kept" [llength $paths] $hold_guard [dict size $guarded]]

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100 -max_passes 10 \
  -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal

foreach name [dict keys $guarded] {
  unset_dont_touch [get_cells $name]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set state_after [inst_state]
set errors {}
if {[dict size $state_after] != [dict size $state_before]} {
  lappend errors "cell count changed: [dict size $state_before] before, [dict size $state_after] after"
}
set swaps 0
dict for {name after} $state_after {
  if {![dict exists $state_before $name]} {
    lappend errors "new cell $name ([lindex $after 0])"
    continue
  }
  set before [dict get $state_before $name]
  lassign $before master0 location0 orient0 width0 height0
  lassign $after  master1 location1 orient1 width1 height1
  if {$location0 ne $location1 || $orient0 ne $orient1} {
    lappend errors "cell $name moved"
  }
  if {$width0 != $width1 || $height0 != $height1} {
    lappend errors "cell $name changed its outline ($master0 to $master1)"
  }
  if {$master0 ne $master1} {
    set base0 [vt_base $master0]
    set base1 [vt_base $master1]
    if {$base0 eq {} || $base1 eq {} || [lindex $base0 0] ne [lindex $base1 0]} {
      lappend errors "cell $name changed function or size ($master0 to $master1)"
    }
    incr swaps
  }
}
dict for {name before} $state_before {
  if {![dict exists $state_after $name]} {
    lappend errors "cell $name removed"
  }
}
if {[llength $errors] > 0} {
  foreach line [lrange $errors 0 19] {
    puts "ECO check: $line"
  }
  error "ECO check: [llength $errors] changes other than a flavour swap"
}
puts "ECO: $swaps cells swapped to another flavour, no cell moved, no wire changed"

lassign [slvt_share] slvt logic share
puts [format "after ECO: SLVT %d of %d logic cells (%.1f%%)" $slvt $logic [expr {100 * $share}]]
if {$share > $slvt_limit} {
  error [format "ECO check: SLVT share %.1f%% above %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

load_parasitics 8_eco_after
report_state "after ECO"
set setup_after [sta::worst_slack_cmd max]
if {$setup_after < $setup_before} {
  error [format "ECO check: setup %.1f ps after the swaps, %.1f ps before" $setup_after $setup_before]
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $top_build/8_eco.odb
