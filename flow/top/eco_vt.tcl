# ============================================================================
# eco_vt.tcl  Flavour swaps chosen on the routed top
# ============================================================================

# The setup repair may only swap a cell for its twin of another threshold
# voltage. The three flavours of a cell share their outline and pin shapes,
# so no cell moves and no wire changes. The repair swaps cells for faster
# twins, except on paths within TOP_ECO_HOLD_GUARD ps of a hold miss at
# either corner and in hold buffers, so that no swap makes hold worse; it
# repairs no hold miss.
#
# This session only chooses the swaps and writes them to 8_eco_swaps.txt;
# eco_vt_apply.tcl makes them on the routed database in a session of its
# own. On a routed top the repair stops with a segmentation fault in the
# global router's callback of each swap (run T29) unless the router is in
# incremental mode, and in that mode it destroys the detailed wires of
# every net that a swap touches (8,069 nets in a trial on T29).

source flow/top/eco_vt_common.tcl
load_parasitics 8_eco_before

report_state "before ECO"
set setup_before [sta::worst_slack_cmd max]
set tns_before   [sta::total_negative_slack_cmd max]
lassign [slvt_share] slvt logic share
puts [format "before ECO: SLVT %d of %d logic cells (%.1f%%)" $slvt $logic [expr {100 * $share}]]

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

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
# as a twin of HB4xp67, whose delay the hold repair chose.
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

set swaps {}
if {$setup_before < 0} {
  if {$routed} {
    global_route -start_incremental
  }
  repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100 -max_passes 10 \
    -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal

  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters_before $name]} {
      error "ECO choice: new cell $name ($master)"
    }
    if {[dict get $masters_before $name] ne $master} {
      lappend swaps [list $name $master]
    }
  }
} else {
  puts "no setup violation, no swap"
}

# One line a swap, the instance name and the new master, split at the last
# space, since instance names hold brackets and backslashes
set handle [open $swap_file w]
puts $handle "# setup_before $setup_before"
puts $handle "# tns_before $tns_before"
foreach swap $swaps {
  puts $handle "[lindex $swap 0] [lindex $swap 1]"
}
close $handle
puts "ECO choice: [llength $swaps] swaps written to $swap_file"
