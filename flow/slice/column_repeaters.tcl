# ============================================================================
# column_repeaters.tcl  One repeater a column for nets shared by the field
# ============================================================================

# No layer runs horizontally over the macros, so a net that reaches several
# columns crosses them in the bus strip. Left to repair_design it became one
# tree per macro row, each with its own strip track. A repeater a column,
# fixed at the strip edge, keeps it to one track.
#
# With SLICE_ROW_REPEATERS=1 (flow/flow.mk) each column gets one repeater
# for each macro row instead, below the strip for window 0's loads and
# above it for window 1's. One repeater a column drove both rows: in S14u
# its net ran from the strip edge to pins up to 70 um into each row, and
# where the channel was full the router took it round the macro rows' ends
# (column_repeater_2_136: 408 um of wire for 117 um between its pins,
# 649 ps of slew at SS, and the setup miss into u_mem_w1_p2 wd_in[117]).

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set repeater_master [$db findMaster BUFx6f_ASAP7_75t_L]
set repeater_width  [$repeater_master getWidth]

# ----------------------------------------------------------------------------
# Field geometry
# ----------------------------------------------------------------------------

set column_left {}
foreach inst [$block getInsts] {
  if {![regexp {u_mem_w([01])_p([0-3])[./]} [$inst getName] -> window page]} continue
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict set column_left $page [$box xMin]
  set macro_width [expr {[$box xMax] - [$box xMin]}]
  if {$window == 0} { set strip_bottom [$box yMax] } else { set strip_top [$box yMin] }
}
set channel_width [expr {[dict get $column_left 1] - [dict get $column_left 0] - $macro_width}]

# ----------------------------------------------------------------------------
# Shared nets
# ----------------------------------------------------------------------------

# A cell belongs to a column when its name is a wrapper's, or when it drives
# a pin of a wrapper cell or macro of that column.
# column_of returns the column and the window (macro row) as a pair.
proc column_of {inst} {
  if {[regexp {u_mem_w([01])_p([0-3])[./]} [$inst getName] -> window page]} { return [list $page $window] }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {[regexp {u_mem_w([01])_p([0-3])[./]} [[$sink getInst] getName] -> window page]} { return [list $page $window] }
    }
  }
  return ""
}

set row_repeaters [expr {[info exists ::env(SLICE_ROW_REPEATERS)] && $::env(SLICE_ROW_REPEATERS) eq "1"}]

# With SLICE_TRUNK_REPEATERS=1 (flow/flow.mk, row repeaters only) the
# repeaters of columns 2 and 3 hang on a trunk repeater at the strip edge in
# channel 1. From the logic column's west edge a write-data bit's trunk ran
# about 125 um of the strip to its eight row repeaters, close to the slew
# limit without any detour, and each ECO round's full route left one or
# two of them over (S14z: 3 pins at SS, worst 331 ps against 320 ps).
set trunk_repeaters [expr {$row_repeaters && [info exists ::env(SLICE_TRUNK_REPEATERS)] && $::env(SLICE_TRUNK_REPEATERS) eq "1"}]

# Scan enable, the reset and the MBIST select reach hundreds of pins and are
# left to repair_design.
set shared {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 5 || [llength $iterms] > 40 || [llength [$net getBTerms]]} continue
  set sinks {}
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} continue
    set place [column_of [$iterm getInst]]
    if {$place ne ""} { lappend sinks [list $iterm {*}$place] }
  }
  set pages {}
  foreach sink $sinks { dict set pages [lindex $sink 1] 1 }
  if {[dict size $pages] >= 3} { lappend shared [list $net $sinks] }
}

# ----------------------------------------------------------------------------
# Sites at the strip edges
# ----------------------------------------------------------------------------

# Free sites in the channel rows just below and just above the strip, in the
# same order in every channel, so that the repeaters of one net line up.
proc channel_sites {left right bottom top} {
  global block repeater_width fixed_boxes
  set sites {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $bottom || [$box yMax] > $top} continue
    if {[$box xMax] <= $left || [$box xMin] >= $right} continue
    set step [[$row getSite] getWidth]
    set taken {}
    foreach other $fixed_boxes {
      if {[$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} continue
      if {[$other xMax] <= $left || [$other xMin] >= $right} continue
      lappend taken [list [$other xMin] [$other xMax]]
    }
    set x [expr {[$box xMin] + (max(0, $left - [$box xMin]) + $step - 1) / $step * $step}]
    while {$x + $repeater_width <= min($right, [$box xMax])} {
      set free 1
      foreach span $taken {
        if {$x < [lindex $span 1] && $x + $repeater_width > [lindex $span 0]} { set free 0 }
      }
      if {$free} {
        lappend sites [list $x [$box yMin] [$row getOrient]]
        set x [expr {$x + $repeater_width}]
      } else {
        set x [expr {$x + $step}]
      }
    }
  }
  return [lsort -integer -index 1 $sites]
}

# Per-row repeaters need one site a net on each side of the strip.
set band [expr {int(($row_repeaters ? 6.0 : 4.0) * $dbu)}]
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box yMax] < $strip_bottom - $band || [$box yMin] > $strip_top + $band} continue
  lappend fixed_boxes $box
}
set margin [expr {int(1.2 * $dbu)}]
set column_sites {}
dict for {page left} $column_left {
  set channel_left  [expr {$left - $channel_width + $margin}]
  set channel_right [expr {$left - $margin}]
  set below [lreverse [channel_sites $channel_left $channel_right [expr {$strip_bottom - $band}] $strip_bottom]]
  set above [channel_sites $channel_left $channel_right $strip_top [expr {$strip_top + $band}]]
  dict set column_sites $page [list $below $above]
}

# ----------------------------------------------------------------------------
# Insert and fix
# ----------------------------------------------------------------------------

set index 0
dict for {page sites} $column_sites { dict set used $page {0 0} }
foreach entry $shared {
  lassign $entry net sinks
  # One group a column (both rows), or with row repeaters one a column and row.
  set groups {}
  foreach sink $sinks {
    lassign $sink iterm page window
    dict lappend groups [expr {$row_repeaters ? "$page $window" : $page}] $iterm
  }
  set created {}
  dict for {key iterms} $groups {
    lassign $key page window
    set side [expr {$row_repeaters ? $window : $index % 2}]
    set slot [lindex [dict get $used $page] $side]
    set site [lindex [dict get $column_sites $page] $side $slot]
    if {$site eq ""} {
      error "channel $page has no free site left for [$net getName]"
    }
    dict set used $page [lreplace [dict get $used $page] $side $side [expr {$slot + 1}]]

    set name [expr {$row_repeaters ? "column_repeater_${page}_${index}_w$window" : "column_repeater_${page}_$index"}]
    set repeater [odb::dbInst_create $block $repeater_master $name]
    set branch [odb::dbNet_create $block "${name}_out"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $branch
    lassign $site x y orient
    $repeater setOrient $orient
    $repeater setLocation $x $y
    $repeater setPlacementStatus FIRM
    lappend created [list $page $repeater]
  }
  if {$trunk_repeaters} {
    set far {}
    foreach entry $created {
      lassign $entry page repeater
      if {$page >= 2} { lappend far [$repeater findITerm A] }
    }
    if {[llength $far]} {
      set side [expr {$index % 2}]
      set slot [lindex [dict get $used 1] $side]
      set site [lindex [dict get $column_sites 1] $side $slot]
      if {$site eq ""} {
        error "channel 1 has no free site left for the trunk repeater of [$net getName]"
      }
      dict set used 1 [lreplace [dict get $used 1] $side $side [expr {$slot + 1}]]
      set name "trunk_repeater_$index"
      set repeater [odb::dbInst_create $block $repeater_master $name]
      set branch [odb::dbNet_create $block "${name}_out"]
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $branch
      }
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $branch
      lassign $site x y orient
      $repeater setOrient $orient
      $repeater setLocation $x $y
      $repeater setPlacementStatus FIRM
    }
  }
  incr index
}

global_connect
puts "column repeaters: [llength $shared] nets, [llength [get_cells column_repeater_*]] repeaters, [llength [get_cells -quiet trunk_repeater_*]] trunk repeaters"
