# ============================================================================
# cts.tcl  Core clock trunk, band trees and their balance
# ============================================================================

set top_build $::env(TOP_BUILD)

read_db $top_build/4_place.odb
source flow/top/load.tcl
source flow/top/clock_report.tcl
source flow/top/fence.tcl
source $platform_dir/setRC.tcl
read_sdc flow/sdc/fse_top_func.sdc

set block [ord::get_db_block]

set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*]
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's clock wire (51 ohm/um) is far above what the tree gets on
# M4 to M7, so clock nets are estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

set slice_latency [slice_clock_latency SS]
puts [format "slice clock latency %.1f ps" $slice_latency]

# ----------------------------------------------------------------------------
# Floorplan by query
# ----------------------------------------------------------------------------

set columns      {}
set channel_low  0
set channel_high [[$block getDieArea] yMax]
set south_edge   [[$block getDieArea] yMax]
set north_edge   0
set slice_pins   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fse_slice"} continue
  set box [$inst getBBox]
  set span [list [$box xMin] [$box xMax]]
  if {$span ni $columns} {
    lappend columns $span
  }
  if {[$inst getOrient] eq "MX"} {
    set channel_low [expr {max($channel_low, [$box yMax])}]
  } else {
    set channel_high [expr {min($channel_high, [$box yMin])}]
  }
  set south_edge [expr {min($south_edge, [$box yMin])}]
  set north_edge [expr {max($north_edge, [$box yMax])}]
  regexp {(\d+)\\?\]} [$inst getName] -> index
  dict set slice_pins $index [$inst findITerm clk]
}
set columns [lsort -integer -index 0 $columns]
set column_count [llength $columns]
set middle_y [expr {($channel_low + $channel_high) / 2}]
puts [format "slice columns %d, middle channel %.3f to %.3f um" $column_count \
  [ord::dbu_to_microns $channel_low] [ord::dbu_to_microns $channel_high]]

# A register belongs to the west or east band, to the vertical channel it
# stands in, or to the stretch of the middle channel or of the north or
# south edge rows along one slice column. The edge rows hold only a few
# registers each, but from a vertical band's tree they arrived up to 80 ps
# late, so they get trees of their own.
#
# The west band is cut into quarters of the die height. As one tree of
# 4,796 registers it was seven levels deep and spread 105 ps (run T8).
set die_height [[$block getDieArea] yMax]

proc quarter_of {y} {
  global die_height
  return [expr {min(3, int(4.0 * $y / $die_height))}]
}

proc band_of {x y} {
  global columns column_count south_edge north_edge
  if {$x < [lindex $columns 0 0]} {
    return west_[quarter_of $y]
  }
  if {$x >= [lindex $columns end 1]} {
    return east
  }
  for {set column 0} {$column < $column_count} {incr column} {
    lassign [lindex $columns $column] x1 x2
    if {$x < $x1} {
      return channel_$column
    }
    if {$x >= $x2} continue
    if {$y < $south_edge} {
      return south_$column
    }
    if {$y > $north_edge} {
      return north_$column
    }
    return middle_$column
  }
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]

# The registers behind the flash inputs get trees of their own, which
# arrive early by input_lead. Their inputs count from the mean arrival with
# no minimum delay, so at the band's late end (up to 68 ps past the mean
# in run T8) hold repair put 7,431 buffers on flash_rsp_data alone, in the
# crowded west band. The lead stays well inside the port register spread
# that the specification allows (5% of the period, 44.4 ps).
#
# A register counts when a flash input reaches its D pin through at most
# three cells (the port buffer and the enable mux): 1,223 registers in
# run T8, 1,096 of them in_data_q and in_tag_q.
set input_lead 25.0
set input_registers {}
set frontier {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [string match flash_* [$bterm getName]]} {
    lappend frontier [$bterm getNet]
  }
}
set traced {}
for {set depth 0} {$depth <= 3 && [llength $frontier] > 0} {incr depth} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set input_registers [$inst getName] 1
        }
        continue
      }
      if {[[$inst getMaster] getType] ne "CORE" || [dict exists $traced [$inst getName]]} continue
      dict set traced [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}
puts [format "flash input registers %d" [dict size $input_registers]]

set bands {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "fse_slice"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set band [band_of $x $y]
  if {[dict exists $input_registers [$inst getName]] && [string match west_* $band]} {
    set band input_[quarter_of $y]
  }
  dict lappend bands $band [list $iterm $x $y]
}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Every register is padded to the slices' path, so the buffers of that path
# set the insertion of the whole top. The trunk, spines and taps use the
# kit's fastest buffers: in SLVT the slices' pins are reached at 335 ps, in
# LVT at 390 ps (runs T14, T13). Runs are cut at 100 um, the length at which
# repair_clock_nets below splits a clock net.
set trunk_cell BUFx12f_ASAP7_75t_SL
set pad_cell   BUFx2_ASAP7_75t_L
set max_span   [ord::microns_to_dbu 100.0]

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc add_clock_buffer {name cell input x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  place_at $inst $x $y
  return $output
}

# Tap points, one for each band and one for each slice pin
set taps {}
dict for {band sinks} $bands {
  set total 0
  foreach sink $sinks {
    incr total [lindex $sink 1]
  }
  dict set taps clk_tap_$band [expr {$total / [llength $sinks]}]
  set total 0
  foreach sink $sinks {
    incr total [lindex $sink 2]
  }
  set tap_y(clk_tap_$band) [expr {$total / [llength $sinks]}]
}
dict for {index iterm} $slice_pins {
  dict set taps clk_tap_slice_$index [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
}

# The trunk is fed from the clock pin on the east edge to the middle of the
# slice rows. There it splits into two spines along the middle channel, one
# for the slice pins and one for the bands, so that the delay that one
# group needs over the other is added once, where its spine starts.
#
# A spine is a binary tree along the channel. Each node halves its stretch
# and drives the middle of each half that holds a tap, with repeaters
# where that run is long, down to stretches of about 70 um. Every tap then
# sees the same buffers and nearly the same wire, and the balance holds at
# both corners. A first trunk that ran repeaters from the middle outwards
# and padded the near taps was 34 ps apart at FF when balanced at SS,
# because wire delay does not scale with the corner and pads do.
#
# In run T11 the path to a slice had 12 buffers (425 ps to the pin). The
# spines split stretches rather than taps, which left hops of 31 um, and
# the slices' spine began behind the center buffer, 56 um east of its
# root. A node now stands midway between the taps it feeds, a node whose
# taps lie within leaf_span is a leaf, and the trunk ends at the slices'
# root, which it feeds directly. The bands' spine hangs from the center
# buffer there (9 buffers, 390 ps in run T13).
set root_x    [expr {[[$block getDieArea] xMax] - [ord::microns_to_dbu 3.0]}]
set leaf_span [ord::microns_to_dbu 170.0]

proc spine_taps {spine} {
  global taps
  set xs {}
  dict for {tap x} $taps {
    if {[string match clk_tap_slice_* $tap] == ($spine eq "slices")} {
      lappend xs $x
    }
  }
  return $xs
}

set slice_xs [spine_taps slices]
set center_x [expr {([tcl::mathfunc::min {*}$slice_xs] + [tcl::mathfunc::max {*}$slice_xs]) / 2}]

proc run_points {from to} {
  global max_span
  set count [expr {int(ceil(abs($to - $from) / double($max_span)))}]
  set points {}
  for {set step 1} {$step < $count} {incr step} {
    lappend points [expr {$from + ($to - $from) * $step / $count}]
  }
  return $points
}

set net [add_clock_buffer clk_trunk_root $trunk_cell $clock_net $root_x $middle_y]
set step 0
foreach x [run_points $root_x $center_x] {
  set net [add_clock_buffer clk_trunk_feed_[incr step] $trunk_cell $net $x $middle_y]
}
set trunk_end  $net
set center_net [add_clock_buffer clk_trunk_center $trunk_cell $trunk_end $center_x $middle_y]

proc taps_middle {xs} {
  return [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
}

# Leaves are {x1 x2 net}. A node's name records its path from the root,
# 0 for the west half and 1 for the east.
proc spine_node {name input x1 x2 level xs} {
  global trunk_cell middle_y leaves leaf_span
  set x [taps_middle $xs]
  set net [add_clock_buffer $name $trunk_cell $input $x $middle_y]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $leaf_span} {
    lappend leaves [list $x1 $x2 $net]
    return
  }
  set prefix [expr {$level == 0 ? "${name}_" : $name}]
  foreach half {0 1} from [list $x1 $x] to [list $x $x2] {
    set inside {}
    foreach tap_x $xs {
      if {$tap_x >= $from && $tap_x <= $to} {
        lappend inside $tap_x
      }
    }
    if {[llength $inside] == 0} continue
    set child_x [taps_middle $inside]
    set child_net $net
    set step 0
    foreach point [run_points $x $child_x] {
      set child_net [add_clock_buffer $prefix${half}_r[incr step] $trunk_cell $child_net $point $middle_y]
    }
    spine_node $prefix$half $child_net $from $to [expr {$level + 1}] $inside
  }
}

foreach spine {slices bands} input [list $trunk_end $center_net] {
  set xs [spine_taps $spine]
  set x1 [tcl::mathfunc::min {*}$xs]
  set x2 [tcl::mathfunc::max {*}$xs]
  set leaves {}
  spine_node clk_trunk_$spine $input $x1 $x2 0 $xs
  set spine_leaves($spine) $leaves
  puts [format "spine %-6s %d leaves over %.1f to %.1f um" $spine [llength $leaves] \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $x2]]
}

# A tap hangs from the leaf whose stretch holds it
proc spine_net_at {spine x} {
  global spine_leaves
  foreach leaf $spine_leaves($spine) {
    lassign $leaf x1 x2 net
    if {$x >= $x1 && $x <= $x2} {
      return $net
    }
  }
  error "no $spine leaf holds x $x"
}

# Slice taps stand in the middle channel beside their pin. A tap of the
# west band stands at the middle of its registers and is fed up or down the
# band from the spine. Standing on the spine, the quarters' trees began
# with up to 190 um of wire and spread 57 ps inside.
set tap_offset [ord::microns_to_dbu 2.5]
dict for {tap x} $taps {
  set y $middle_y
  if {[regexp {slice_(\d+)$} $tap -> index]} {
    set pin_y [[[dict get $slice_pins $index] getBBox] yMin]
    set y [expr {$pin_y > $middle_y ? $middle_y + $tap_offset : $middle_y - $tap_offset}]
    set input [spine_net_at slices $x]
  } else {
    set input [spine_net_at bands $x]
  }
  if {[regexp {_(west|input)_\d$} $tap]} {
    set y $tap_y($tap)
    set step 0
    foreach point [run_points $middle_y $y] {
      set input [add_clock_buffer ${tap}_feed_[incr step] $trunk_cell $input $x $point]
    }
  }
  set tap_net($tap) [add_clock_buffer $tap $trunk_cell $input $x $y]
}

dict for {band sinks} $bands {
  foreach sink $sinks {
    [lindex $sink 0] connect $tap_net(clk_tap_$band)
  }
  puts [format "band %-10s %5d registers, tap at x %.1f um" $band [llength $sinks] \
    [ord::dbu_to_microns [dict get $taps clk_tap_$band]]]
}
dict for {index iterm} $slice_pins {
  $iterm connect $tap_net(clk_tap_slice_$index)
}

# ----------------------------------------------------------------------------
# Band trees
# ----------------------------------------------------------------------------

# The trunk and the slice taps are left as built, so only the band nets and
# the two slow clocks are named.
set tree_nets {}
dict for {band sinks} $bands {
  lappend tree_nets [$tap_net(clk_tap_$band) getName]
}
foreach port {pclk tck} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}

clock_tree_synthesis \
  -clk_nets         $tree_nets \
  -buf_list         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf         BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -balance_levels \
  -apply_ndr        none

# A band of one register in an edge row had 190 um of bare wire from its
# tap across the slice, and 244 ps of slew at the clock pin, so long clock
# wires get repeaters.
repair_clock_nets -max_wire_length 100

# The legalizer keeps ungrouped cells out of the fence. It moved the band
# trees' buffers there to the fence's edges, up to 65 um from their
# registers, which then saw up to 98 ps of clock slew at SS (run T11). The
# buffers join the fence where the tree builder put them.
global_connect
join_fence
detailed_placement -max_displacement {200 100}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Every tap is brought to the latest one, with a slice counting its own
# latency, by a chain of small buffers. The group that is early as a whole
# (slices or bands) gets the delay of its latest tap once, at the root of
# its spine, and each tap then gets what it still lacks in front of it.
# The first pass takes 20 ps a buffer, and the second uses the delay that
# the first one measured.
set_propagated_clock [all_clocks]

proc tap_arrivals {} {
  global slice_latency
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set time [clock_arrival $pin]
    if {[[[$iterm getInst] getMaster] getName] eq "fse_slice"} {
      set time [expr {$time + $slice_latency}]
    }
    set tap [clock_tap_of $iterm]
    if {$tap eq ""} {
      error "clock pin of [[$iterm getInst] getName] hangs from no tap"
    }
    dict lappend arrivals $tap $time
  }
  set means {}
  dict for {tap times} $arrivals {
    dict set means $tap [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc add_pads {name count} {
  global pad_cell pad_count
  set block [ord::get_db_block]
  set inst  [$block findInst $name]
  set input [$inst findITerm A]
  set net   [$input getNet]
  $input disconnect
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  regsub {^clk_(tap|trunk)_} $name clk_pad_ prefix
  for {set pad 0} {$pad < $count} {incr pad} {
    dict incr pad_count $prefix
    set net [add_clock_buffer ${prefix}_[dict get $pad_count $prefix] $pad_cell $net $x $y]
  }
  $input connect $net
}

proc pads_for {time target} {
  global pad_delay
  return [expr {max(0, int(floor(($target - $time) / $pad_delay + 0.5)))}]
}

proc lead_of {tap} {
  global input_lead
  return [expr {[string match *clk_tap_input_* $tap] ? $input_lead : 0.0}]
}

set pad_count {}
set pad_delay 20.0

# Inside a band the tree builder left its leaves up to 57 ps apart at equal
# depth (run T8's placement), the latest at the band's far corners. Each
# leaf that is early against the band's third quartile gets pads in front
# of it first, so that the taps below balance bands whose registers agree.
# Brought to the latest leaf instead, the band followed its one outlier.
# A pad in front of a leaf drives a larger buffer than at a tap (about
# 30 ps), so the count is rounded down.
estimate_parasitics -placement
set leaf_times {}
set leaf_band {}
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] getName] eq "fse_slice"} continue
  set leaf [[[$iterm getNet] getFirstOutput] getInst]
  if {[regexp {^(clone_\d+_)?clk_tap_} [$leaf getName]]} continue
  dict lappend leaf_times [$leaf getName] [clock_arrival $pin]
  dict set leaf_band [$leaf getName] [clock_tap_of $iterm]
}
set band_means {}
dict for {leaf times} $leaf_times {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set leaf_times $leaf $mean
  dict lappend band_means [dict get $leaf_band $leaf] $mean
}
set band_target {}
dict for {band means} $band_means {
  set means [lsort -real $means]
  dict set band_target $band [lindex $means [expr {(3 * [llength $means]) / 4}]]
}
set leaf_pads 0
dict for {leaf mean} $leaf_times {
  set count [expr {max(0, int(floor(([dict get $band_target [dict get $leaf_band $leaf]] - $mean) / 30.0)))}]
  if {$count > 0} {
    add_pads $leaf $count
    incr leaf_pads $count
  }
}
puts [format "leaf balance: %d leaves, %d pads" [dict size $leaf_times] $leaf_pads]
global_connect
join_fence
detailed_placement -max_displacement {200 100}

for {set pass 1} {$pass <= 2} {incr pass} {
  estimate_parasitics -placement
  set before [tap_arrivals]
  set latest {}
  dict for {tap time} $before {
    set spine [expr {[string match *clk_tap_slice_* $tap] ? "slices" : "bands"}]
    set time [expr {$time + [lead_of $tap]}]
    if {![dict exists $latest $spine] || $time > [dict get $latest $spine]} {
      dict set latest $spine $time
    }
  }
  set target [tcl::mathfunc::max {*}[dict values $latest]]

  set added {}
  dict for {spine time} $latest {
    set count [pads_for $time $target]
    if {$count > 0} {
      add_pads clk_trunk_$spine $count
      dict set added clk_trunk_$spine $count
    }
    puts [format "pass %d  %-24s %7.1f ps, %2d pads" $pass clk_trunk_$spine $time $count]
  }
  dict for {tap time} $before {
    set spine [expr {[string match *clk_tap_slice_* $tap] ? "slices" : "bands"}]
    set count [pads_for [expr {$time + [lead_of $tap]}] [dict get $latest $spine]]
    if {$count > 0} {
      add_pads $tap $count
      dict set added $tap $count
    }
    puts [format "pass %d  %-24s %7.1f ps, %2d pads" $pass $tap $time $count]
  }
  if {[dict size $added] == 0} break

  global_connect
  join_fence
  detailed_placement -max_displacement {200 100}
  estimate_parasitics -placement
  set after [tap_arrivals]
  set gained 0.0
  set pads 0
  dict for {tap time} $after {
    set count 0
    foreach name [list $tap clk_trunk_[expr {[string match *clk_tap_slice_* $tap] ? "slices" : "bands"}]] {
      if {[dict exists $added $name]} {
        incr count [dict get $added $name]
      }
    }
    if {$count > 0} {
      set gained [expr {$gained + $time - [dict get $before $tap]}]
      incr pads $count
    }
  }
  set pad_delay [expr {max(5.0, $gained / $pads)}]
  puts [format "pass %d  %.1f ps a pad" $pass $pad_delay]
}

check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_balance $slice_latency
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $top_build/5_1_tree.odb
