# ============================================================================
# scan_mode_tree.tcl  Placed buffer tree for the static scan_mode net
# ============================================================================

# scan_mode holds still in every mode, so timing never asks for its tree,
# and the buffers that synthesis gave it follow the logic, not the layout.
# Left to repair, its nets crossed the field, and the bypass clock gates
# read up to 510 ps of slew at SS (S8). The synthesized buffers are
# removed, and a tree is built by splitting the placed loads in halves
# across their longer side.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set leaf_master   [$db findMaster BUFx4f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx8_ASAP7_75t_L]
set leaf_loads    16
set branch_loads  6

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

proc tree_loads {net} {
  global block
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

set root_net [[$block findBTerm scan_mode] getNet]
set loads [tree_loads $root_net]
foreach iterm $loads {
  if {[$iterm getNet] ne $root_net} {
    $iterm disconnect
    $iterm connect $root_net
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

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

set buffer_count 0
proc drive_groups {groups master level} {
  global block root_net buffer_count
  set parents {}
  foreach group $groups {
    set name "scan_mode_tree_${level}_$buffer_count"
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

set nodes [lmap iterm $loads {node_of_iterm $iterm}]
set level 0
set nodes [drive_groups [split_nodes $nodes $leaf_loads] $leaf_master $level]
while {[llength $nodes] > $branch_loads} {
  incr level
  set nodes [drive_groups [split_nodes $nodes $branch_loads] $branch_master $level]
}

# ----------------------------------------------------------------------------
# Root and long branches
# ----------------------------------------------------------------------------

# buffer_ports passes over scan_mode, which the flow holds at 0, so the port
# gets its buffer here. The upper branches span the slice, and the root net
# alone read 288 ps of slew at SS on the placement estimate, so every load
# more than 40 um from its driver gets a repeater halfway, until none is.
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net scan_mode -buffer_name scan_mode_port_buffer

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set reach    [expr {int(40.0 * $dbu)}]
set repeater 0
for {set pass 0} {$pass < 4} {incr pass} {
  set long {}
  foreach inst [$block getInsts] {
    if {![string match scan_mode_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    lassign [centre $inst] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [centre [$iterm getInst]] load_x load_y
      if {abs($load_x - $driver_x) + abs($load_y - $driver_y) > $reach} {
        lappend long [list [$net getName] [$iterm getInst] [[$iterm getMTerm] getName] \
          [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]]
      }
    }
  }
  if {[llength $long] == 0} break
  foreach entry $long {
    lassign $entry net_name load pin x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net_name \
      -load_pins [get_pins [$load getName]/$pin] -location [list $x $y] \
      -buffer_name scan_mode_repeater_$repeater
    incr repeater
  }
}

# Repair would see no reason to keep these buffers, so they are marked
# dont_touch. Marked nets would stop repair from cloning or buffering the
# gates that they drive. global_connect passes over a marked cell, so the
# supplies are connected first.
global_connect
foreach inst [$block getInsts] {
  if {[string match scan_mode_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "scan_mode tree: [llength $loads] loads, $buffer_count buffers, [expr {$level + 2}] levels, $repeater repeaters"
