# ============================================================================
# placed_tree.tcl  Buffer tree of a placed high-fanout net, built by location
# ============================================================================

# Sourced by scan_mode_tree.tcl and bist_sel_tree.tcl. build_placed_tree
# removes the buffers between a net's driver and its loads, splits the
# placed loads in halves across their longer side until a group fits a
# leaf buffer, and drives the groups' centres the same way with branch
# buffers until the root net drives few enough. Its buffers are named
# PREFIX_tree_LEVEL_N and their output nets PREFIX_tree_LEVEL_N_out.

# Every load of a net, through the buffers that follow it, which are
# removed on the way.
proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUFx* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend loads {*}[tree_loads $output]
      $iterm disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# A node is {x y object}, where the object is a load pin or a buffer.
proc node_of_iterm {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

proc split_nodes {nodes limit} {
  if {[llength $nodes] <= $limit} {
    return [list $nodes]
  }
  set xs [lsort -integer [lmap node $nodes {lindex $node 0}]]
  set ys [lsort -integer [lmap node $nodes {lindex $node 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $nodes]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_nodes [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_nodes [lrange $sorted $half end] $limit]]
}

# One buffer for each group, at the group's centre, fed by the root net.
proc drive_groups {block root_net prefix groups master level counter} {
  upvar $counter buffer_count
  set parents {}
  foreach group $groups {
    set name "${prefix}_tree_${level}_$buffer_count"
    set buffer [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $root_net
    set x 0
    set y 0
    foreach node $group {
      lassign $node node_x node_y object
      incr x $node_x
      incr y $node_y
      set iterm [expr {[string match *dbITerm* $object] ? $object : [$object findITerm A]}]
      $iterm disconnect
      $iterm connect $net
    }
    set x [expr {$x / [llength $group] - [$master getWidth] / 2}]
    set y [expr {$y / [llength $group] - [$master getHeight] / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend parents [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] $buffer]
    incr buffer_count
  }
  return $parents
}

# Returns {loads buffers levels}.
proc build_placed_tree {block root_net prefix leaf_master branch_master leaf_loads branch_loads} {
  set loads [tree_loads $root_net]
  foreach iterm $loads {
    if {[$iterm getNet] ne $root_net} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  set buffer_count 0
  set nodes [lmap iterm $loads {node_of_iterm $iterm}]
  set level 0
  set nodes [drive_groups $block $root_net $prefix [split_nodes $nodes $leaf_loads] $leaf_master $level buffer_count]
  while {[llength $nodes] > $branch_loads} {
    incr level
    set nodes [drive_groups $block $root_net $prefix [split_nodes $nodes $branch_loads] $branch_master $level buffer_count]
  }
  return [list [llength $loads] $buffer_count [expr {$level + 1}]]
}

proc tree_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every load more than REACH um from its driver, among the cells whose
# names match PATTERN, gets a repeater halfway, until none is. Returns the
# number of repeaters.
proc add_tree_repeaters {block pattern reach_um master prefix} {
  set reach    [expr {int($reach_um * [$block getDefUnits])}]
  set dbu      [$block getDefUnits]
  set repeater 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set long {}
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      set net [[$inst findITerm Y] getNet]
      lassign [tree_centre $inst] driver_x driver_y
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [tree_centre [$iterm getInst]] load_x load_y
        if {abs($load_x - $driver_x) + abs($load_y - $driver_y) > $reach} {
          lappend long [list [$net getName] [$iterm getInst] [[$iterm getMTerm] getName] \
            [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]]
        }
      }
    }
    if {[llength $long] == 0} break
    foreach entry $long {
      lassign $entry net_name load pin x y
      insert_buffer -buffer_cell [$master getName] -net $net_name \
        -load_pins [get_pins [$load getName]/$pin] -location [list $x $y] \
        -buffer_name ${prefix}_repeater_$repeater
      incr repeater
    }
  }
  return $repeater
}
