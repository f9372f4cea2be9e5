# ============================================================================
# read_registers.tcl  Read chain registers held in their pin channels
# ============================================================================

# Sourced by gplace.tcl after column_repeaters.tcl, before global placement.
# The read chain registers one word in channel 2 (columns 3 and 2 merged),
# and one in each of channels 1 and 0 (Cinclodes-FSE specification, section
# 6.1 Slice). Left to wire length, the placer spread them over channels 1
# and 2 and the rows above the strip (run S13). An inclusive region for each
# group made the global placer diverge (GPL-0307), so the registers are
# placed here and fixed: in their channel, in every other row of a band
# some way from the strip, nearest rows first.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Field geometry
# ----------------------------------------------------------------------------

set read_column_left {}
foreach inst [$block getInsts] {
  if {![regexp {u_mem_w([01])_p([0-3])[./]} [$inst getName] -> window page]} continue
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict set read_column_left $page [$box xMin]
  set read_macro_width [expr {[$box xMax] - [$box xMin]}]
  if {$window == 0} { set read_strip_bottom [$box yMax] } else { set read_strip_top [$box yMin] }
}
if {[dict size $read_column_left] != 4} {
  error "read registers: found [dict size $read_column_left] macro columns, expected 4"
}
set read_channel_width [expr {[dict get $read_column_left 1] - [dict get $read_column_left 0] - $read_macro_width}]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Flat synthesis keeps the register names, with escaped brackets;
# column_word[1] is bits 128 to 255.
set read_groups {2 {} 1 {} 0 {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_rd\.pair_word\\?\[([0-9]+)\\?\]} $name -> bit]} {
    set channel 2
  } elseif {[regexp {^u_rd\.column_word\\?\[([0-9]+)\\?\]} $name -> bit]} {
    set channel [expr {$bit >= 128 ? 1 : 0}]
  } else {
    continue
  }
  if {![[$inst getMaster] isSequential]} {
    error "read registers: $name is not a flop"
  }
  dict lappend read_groups $channel $inst
}
dict for {channel insts} $read_groups {
  if {[llength $insts] != 128} {
    error "read registers: [llength $insts] registers for channel $channel, expected 128"
  }
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

# Rows between reach_near and reach_far beyond the strip edge, every other
# one, with a gap of gap_sites between registers. Placed cells (macros, taps,
# column repeaters) are avoided. The rows next to the strip stay free for the
# nets that come down into it: with the registers 4.3 to 12 um from the strip
# edge, global routing sent 82 gcells' worth of them over the macros beside
# (run S14c), and with 9 to 20 um, 26 (run S14g).
set read_margin     [expr {int(1.2 * $dbu)}]
set read_reach_near [expr {int(9.0 * $dbu)}]
set read_reach_far  [expr {int(20.0 * $dbu)}]
set read_gap_sites  5

proc read_row_sites {row left right width taken} {
  global read_gap_sites
  set box  [$row getBBox]
  set step [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (max(0, $left - [$box xMin]) + $step - 1) / $step * $step}]
  set sites {}
  while {$x + $width <= min($right, [$box xMax])} {
    set free 1
    foreach span $taken {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0; break }
    }
    if {$free} {
      lappend sites [list $x [$box yMin] [$row getOrient]]
      set x [expr {$x + $width + $read_gap_sites * $step}]
    } else {
      set x [expr {$x + $step}]
    }
  }
  return $sites
}

set read_fixed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { lappend read_fixed [$inst getBBox] }
}

set read_total 0
dict for {channel insts} $read_groups {
  set right [expr {[dict get $read_column_left $channel] - $read_margin}]
  set left  [expr {[dict get $read_column_left $channel] - $read_channel_width + $read_margin}]
  set width 0
  foreach inst $insts { set width [expr {max($width, [[$inst getMaster] getWidth])}] }

  # Rows by distance from the strip, below and above taken in turn
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right} continue
    if {[$box yMax] <= $read_strip_bottom - $read_reach_near && [$box yMin] >= $read_strip_bottom - $read_reach_far} {
      lappend rows [list [expr {$read_strip_bottom - [$box yMax]}] $row]
    } elseif {[$box yMin] >= $read_strip_top + $read_reach_near && [$box yMax] <= $read_strip_top + $read_reach_far} {
      lappend rows [list [expr {[$box yMin] - $read_strip_top}] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set sites {}
  set index 0
  foreach entry $rows {
    set row [lindex $entry 1]
    # every other row on each side: rows come in pairs of equal distance
    if {($index / 2) % 2 == 0} {
      set box [$row getBBox]
      set taken {}
      foreach other $read_fixed {
        if {[$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} continue
        lappend taken [list [$other xMin] [$other xMax]]
      }
      lappend sites {*}[read_row_sites $row $left $right $width $taken]
    }
    incr index
  }
  if {[llength $sites] < [llength $insts]} {
    error "read registers: channel $channel has [llength $sites] sites for [llength $insts] registers"
  }
  set insts [lsort -command {apply {{a b} {
    regexp {([0-9]+)\\?\]} [$a getName] -> x; regexp {([0-9]+)\\?\]} [$b getName] -> y; expr {$x - $y}}}} $insts]
  foreach inst $insts site [lrange $sites 0 [expr {[llength $insts] - 1}]] {
    lassign $site x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr read_total
  }
  puts [format "read registers: channel %d, 128 registers in x %.3f to %.3f um, %d sites" \
          $channel [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] [llength $sites]]
}
if {$read_total != 384} {
  error "read registers: $read_total placed, expected 384"
}
