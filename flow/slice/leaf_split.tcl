# ============================================================================
# leaf_split.tcl  Register-tree leaves that reach round a macro
# ============================================================================
# Sourced by cts.tcl after the tree is built, with SLICE_LEAF_SPLIT=1
# (flow/flow.mk). The tree builder clusters a leaf's sinks by distance
# alone, so a leaf can take registers on both sides of a macro: in S15a
# clkbuf_leaf_100_clk_regs drove seven flops above and below the scoreboard
# macro over 78.8 um of wire, and one clock pin read 65.8 ps of slew at TT
# against 60 ps. The bypass leaves already end at macro edges
# (SLICE_BYPASS_TREE=2). Here each register-tree leaf whose sinks stand on
# both sides of a macro (above and below it, or left and right of it, within
# its span) keeps the sinks on its own side; those on the far side get a
# buffer of the leaf's master at their centre, fed from the leaf's input
# net, so they stay at the same tree depth.

proc leaf_split_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_split_run {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $macros] == 0} {
    error "leaf_split: no macro in the block"
  }
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_clk_regs [$inst getName]]} { lappend leaves $inst }
  }
  if {[llength $leaves] == 0} {
    error "leaf_split: no register tree leaf (clkbuf_leaf_*_clk_regs)"
  }
  set split 0
  set moved 0
  foreach leaf $leaves {
    set out [[$leaf findITerm Y] getNet]
    set in  [[$leaf findITerm A] getNet]
    lassign [leaf_split_centre [$leaf findITerm Y]] leaf_x leaf_y
    set sinks {}
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend sinks $iterm
    }
    foreach macro $macros {
      lassign $macro name x0 y0 x1 y1
      # Sides in y: sinks within the macro's x span, below and above it.
      # Sides in x: sinks within its y span, left and right of it.
      set below {}; set above {}; set left {}; set right {}
      foreach iterm $sinks {
        lassign [leaf_split_centre $iterm] x y
        if {$x >= $x0 && $x <= $x1} {
          if {$y < $y0} { lappend below $iterm }
          if {$y > $y1} { lappend above $iterm }
        }
        if {$y >= $y0 && $y <= $y1} {
          if {$x < $x0} { lappend left $iterm }
          if {$x > $x1} { lappend right $iterm }
        }
      }
      set far {}
      if {[llength $below] && [llength $above]} {
        set far [expr {$leaf_y < ($y0 + $y1) / 2 ? $above : $below}]
      } elseif {[llength $left] && [llength $right]} {
        set far [expr {$leaf_x < ($x0 + $x1) / 2 ? $right : $left}]
      }
      if {[llength $far] == 0} continue
      # The far side also takes every other sink of the leaf that is
      # nearer to the far group's centre than to the leaf.
      set fx 0; set fy 0
      foreach iterm $far {
        lassign [leaf_split_centre $iterm] x y
        incr fx $x; incr fy $y
      }
      set fx [expr {$fx / [llength $far]}]
      set fy [expr {$fy / [llength $far]}]
      set group {}
      foreach iterm $sinks {
        lassign [leaf_split_centre $iterm] x y
        if {$iterm in $far || abs($x - $fx) + abs($y - $fy) < abs($x - $leaf_x) + abs($y - $leaf_y)} {
          lappend group $iterm
        }
      }
      if {[llength $group] == [llength $sinks]} continue
      set gx 0; set gy 0
      foreach iterm $group {
        lassign [leaf_split_centre $iterm] x y
        incr gx $x; incr gy $y
      }
      set gx [expr {$gx / [llength $group]}]
      set gy [expr {$gy / [llength $group]}]
      set bname leaf_split_$split
      set buffer [odb::dbInst_create $block [$leaf getMaster] $bname]
      set bnet [odb::dbNet_create $block ${bname}_out]
      $bnet setSigType CLOCK
      [$buffer findITerm A] connect $in
      [$buffer findITerm Y] connect $bnet
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $bnet
      }
      $buffer setLocation $gx $gy
      $buffer setPlacementStatus PLACED
      puts "leaf split: [$leaf getName] round $name, [llength $group] of [llength $sinks] sinks to $bname"
      incr split
      incr moved [llength $group]
      set keep {}
      foreach iterm $sinks {
        if {$iterm ni $group} { lappend keep $iterm }
      }
      set sinks $keep
    }
  }
  puts "register tree leaves split at macros: $split, sinks moved: $moved"
  return $split
}

leaf_split_run [ord::get_db_block]
