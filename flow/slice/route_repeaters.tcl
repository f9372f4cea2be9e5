# ============================================================================
# route_repeaters.tcl  A repeater halfway along a routed detour
# ============================================================================

# Sourced by eco.tcl with SLICE_ROUTE_REPEATERS=1 (flow/flow.mk), after the
# drivers of the slew misses have been buffered; it reads left_nets, the
# timer's nets with a slew miss whose driver is a buffer. What is left are nets
# driven by buffers, most of them a BUFx6f that already drives a net across
# one or two macro columns which the router took round a macro row's end:
# in S14v, _08202_ ran 286 um from the logic column to two gates in
# channel 2 for 84 um between its pins, 449 ps of slew at SS. repair_design
# sees only its Steiner estimate and leaves such a net alone, so each one
# gets a BUFx6f on its routed wire, at half the wire's length from the
# driver to its farthest load, driving the loads beyond that point.
#
# The wire is read from the input database: each path segment joins two
# points, points of one net at the same place are one node (a via joins
# its layers there), segments are cut where another ends on them, and the
# nodes on one pin's shapes are joined. The
# search is Dijkstra's from the node nearest the driver's pin.

proc route_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $segments
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT} {
      set previous ""
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $point ne $previous} {
        lappend segments [list {*}$previous {*}$point]
      }
      set previous $point
    }
  }
  return $segments
}

# The node of the graph nearest to a pin's box centre.
proc route_nearest_node {nodes box} {
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach node $nodes {
    lassign [split $node ,] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# Returns {x y loads} for the repeater of one net, or "" when the wire from
# the driver to its farthest load is shorter than min_length (dbu).
proc route_split {net min_length macro_boxes} {
  set segments [route_segments $net]
  if {[llength $segments] == 0} {
    return ""
  }
  # The router writes each segment as a path of its own, and a branch may
  # leave a segment between its ends, so every segment is cut at each end
  # point of another that lies on it.
  set ends {}
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    dict set ends "$x0,$y0" [list $x0 $y0]
    dict set ends "$x1,$y1" [list $x1 $y1]
  }
  set adjacent {}
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    set cuts [list [list 0 $x0 $y0] [list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $x1 $y1]]
    dict for {key point} $ends {
      lassign $point px py
      if {$x0 == $x1 && $px == $x0 && $py > min($y0, $y1) && $py < max($y0, $y1)} {
        lappend cuts [list [expr {abs($py - $y0)}] $px $py]
      } elseif {$y0 == $y1 && $py == $y0 && $px > min($x0, $x1) && $px < max($x0, $x1)} {
        lappend cuts [list [expr {abs($px - $x0)}] $px $py]
      }
    }
    set cuts [lsort -integer -index 0 $cuts]
    for {set i 0} {$i < [llength $cuts] - 1} {incr i} {
      lassign [lindex $cuts $i] d0 ax ay
      lassign [lindex $cuts [expr {$i + 1}]] d1 bx by
      dict lappend adjacent "$ax,$ay" [list "$bx,$by" [expr {$d1 - $d0}]]
      dict lappend adjacent "$bx,$by" [list "$ax,$ay" [expr {$d1 - $d0}]]
    }
  }
  set nodes [dict keys $adjacent]
  # The router may end one wire on a pin and start the next from another
  # point of the same pin, so the nodes on each pin's shapes are joined.
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set on_pin {}
    foreach node $nodes {
      lassign [split $node ,] x y
      if {$x >= [$box xMin] - 50 && $x <= [$box xMax] + 50 && $y >= [$box yMin] - 50 && $y <= [$box yMax] + 50} {
        lappend on_pin $node
      }
    }
    foreach node [lrange $on_pin 1 end] {
      dict lappend adjacent [lindex $on_pin 0] [list $node 0]
      dict lappend adjacent $node [list [lindex $on_pin 0] 0]
    }
  }
  set driver [$net getFirstOutput]
  set source [route_nearest_node $nodes [$driver getBBox]]

  # Dijkstra's search; the graphs hold a few hundred nodes.
  set distance [dict create $source 0]
  set parent [dict create]
  set open [list $source]
  set done [dict create]
  while {[llength $open]} {
    set best ""
    foreach node $open {
      if {$best eq "" || [dict get $distance $node] < [dict get $distance $best]} {
        set best $node
      }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    dict set done $best 1
    foreach edge [dict get $adjacent $best] {
      lassign $edge next length
      if {[dict exists $done $next]} continue
      set through [expr {[dict get $distance $best] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $through
        dict set parent $next $best
      }
    }
  }

  # Loads and the farthest of them.
  set loads {}
  set far_node ""
  set far_length -1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set node [route_nearest_node $nodes [$iterm getBBox]]
    if {![dict exists $distance $node]} {
      # The wire joins this load through a pin's own shapes, which the
      # graph does not hold; the net is left to repair_design.
      puts "eco: [$net getName] reaches [[$iterm getInst] getName] through pin shapes, not split"
      return ""
    }
    lappend loads [list $iterm $node]
    if {[dict get $distance $node] > $far_length} {
      set far_length [dict get $distance $node]
      set far_node $node
    }
  }
  if {$far_length < $min_length} {
    return ""
  }

  # Walk back from the farthest load to half its length; points over a
  # macro are passed by, towards the driver, since no cell can stand there.
  set path [list $far_node]
  while {[lindex $path end] ne $source} {
    lappend path [dict get $parent [lindex $path end]]
  }
  set half [expr {$far_length / 2.0}]
  set split_x ""
  for {set i 0} {$i < [llength $path] - 1} {incr i} {
    set node [lindex $path $i]
    set above [lindex $path [expr {$i + 1}]]
    set d_node  [dict get $distance $node]
    set d_above [dict get $distance $above]
    if {$d_above > $half} continue
    # The split lies on the edge from $above to $node, or at $above.
    lassign [split $node ,] nx ny
    lassign [split $above ,] ax ay
    set step [expr {max(1, $d_node - $d_above)}]
    set fraction [expr {min(1.0, max(0.0, ($half - $d_above) / double($step)))}]
    for {set k 0} {$k <= 20} {incr k} {
      set f [expr {$fraction * (20 - $k) / 20.0}]
      set x [expr {int($ax + ($nx - $ax) * $f)}]
      set y [expr {int($ay + ($ny - $ay) * $f)}]
      set over 0
      foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} { set over 1 }
      }
      if {!$over} {
        set split_x $x
        set split_y $y
        set split_child $node
        break
      }
    }
    if {$split_x ne ""} break
    set half [expr {$d_above - 1}]
  }
  if {$split_x eq ""} {
    return ""
  }

  # The loads beyond the split: those whose path from the driver runs
  # through the split's far node.
  set beyond {}
  foreach load $loads {
    lassign $load iterm node
    set walk $node
    while {1} {
      if {$walk eq $split_child} {
        lappend beyond $iterm
        break
      }
      if {$walk eq $source} break
      set walk [dict get $parent $walk]
    }
  }
  return [list $split_x $split_y $beyond]
}

set route_macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend route_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# 100 um: a BUFx6f drives about that much of M2 to M3 within the slew
# limit at SS.
set route_min_length [expr {int(100.0 * [$block getDefUnits])}]
set route_repeaters 0
foreach net $left_nets {
  set name [get_full_name $net]
  set db_net [sta::sta_to_db_net $net]
  set split [route_split $db_net $route_min_length $route_macro_boxes]
  if {$split eq ""} {
    puts "eco: $name has no routed detour to split"
    continue
  }
  lassign $split x y beyond
  # The placed test trees' buffers are dont_touch, which keeps repair off
  # them, and insert_buffer refuses a load among them (RSZ-3006, S15b's
  # second round). They are released for the insertion alone.
  set fixed_loads {}
  foreach iterm $beyond {
    if {[[$iterm getInst] isDoNotTouch]} { lappend fixed_loads [$iterm getInst] }
  }
  foreach inst $fixed_loads { $inst setDoNotTouch 0 }
  if {[llength $beyond] == 0} {
    error "route repeaters: no load beyond the split of $name"
  }
  set load_pins {}
  foreach pin [get_pins -of_objects $net] {
    if {[lsearch -exact $beyond [sta::sta_to_db_pin $pin]] >= 0} {
      lappend load_pins $pin
    }
  }
  if {[llength $load_pins] != [llength $beyond]} {
    error "route repeaters: [llength $beyond] loads beyond the split of $name, [llength $load_pins] found in the timer"
  }
  # A clock net gets a clock buffer, and its new net stays a clock net
  set clock_net [expr {[$db_net getSigType] eq "CLOCK"}]
  set repeater_cell [expr {$clock_net ? "BUFx12f_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
  insert_buffer -buffer_cell $repeater_cell -net $net -load_pins $load_pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco${round}_route_$route_repeaters
  foreach inst $fixed_loads { $inst setDoNotTouch 1 }
  if {$clock_net} {
    set cells [get_cells -quiet eco${round}_route_${route_repeaters}*]
    set repeater [expr {[llength $cells] == 1 ? [sta::sta_to_db_inst $cells] : "NULL"}]
    if {$repeater eq "NULL"} {
      error "route repeaters: eco${round}_route_$route_repeaters not found after insert_buffer"
    }
    [[$repeater findITerm Y] getNet] setSigType CLOCK
  }
  puts "eco: $name split at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) for [llength $beyond] loads"
  incr route_repeaters
}
puts "eco: $route_repeaters repeaters on routed detours"
