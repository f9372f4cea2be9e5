# ============================================================================
# cts.tcl  Slice clock tree, then hold and setup repair
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/views.tcl

set build $::env(SLICE_BUILD)
read_db $build/6_dplace.odb
read_corner_libraries
read_flow_constraints
set_flow_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------

# A fakeram clock pin loads 25 fF, which the wrapper's ICGx1 drove with a
# 390 ps slew, and the tree builder then delayed every register by 180 ps to
# match. Each gate that drives a macro alone becomes an ICGx5 placed beside
# the macro's clock pin.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set strong_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
set macro_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm getInst] ne $inst} { lappend sinks $iterm }
    }
  }
  if {[llength $sinks] != 1 || ![[[[lindex $sinks 0] getInst] getMaster] isBlock]} continue
  set pin_box [[lindex $sinks 0] getBBox]
  $inst swapMaster $strong_gate
  set x [expr {[$pin_box xMin] - [$strong_gate getWidth] - int(0.5 * $dbu)}]
  set y [expr {[$pin_box yMin] - [$strong_gate getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr macro_gates
}
puts "macro clock gates placed at their pins: $macro_gates"
if {$macro_gates != 9} {
  error "expected nine macro clock gates, found $macro_gates"
}
detailed_placement

# ----------------------------------------------------------------------------
# Channel registers
# ----------------------------------------------------------------------------

# A few registers of the read chain stand in the pin channels east of the
# first macro column, up to 90 um from the logic column. As sinks of the
# register tree they stretched its top level across the field, whose nets
# then detoured through the bus strip (one read 235 ps at SS on the global
# route). They leave the clock net while the tree is built, and then take
# the clock of the nearest bypass clock gate, which stands in the same
# channel beside the strip.
set field_left 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set field_left [expr {min($field_left, [[$inst getBBox] xMin])}]
  }
}
set clock_net [[$block findBTerm clk] getNet]
set channel_registers {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[[[$iterm getInst] getBBox] xMin] < $field_left} continue
  $iterm disconnect
  lappend channel_registers $iterm
}
puts "channel registers off the tree: [llength $channel_registers]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# LVT buffers keep the SLVT share for the data paths. The macro clocks are
# leaves of their own clock gates, so the builder balances them with the
# registers.
# The root nets' double-spacing rule did not fit through the pin channels.
# Global route dropped it net by net, each time after another 20 rounds of
# rip-up, so the tree is built without it.
# scan_mode is freed while the tree is built. Held at 0, it stops the clock
# at each bypass gate, the balancer found no path to the bypass flops
# (CTS-0179), and it put 16 to 20 delay buffers ahead of every bypass gate,
# which clocked those flops 350 ps after the registers.
# The logic column holds most registers, so with the default cluster balance
# the last tree level fed its leaves from up to 90 um away, and the west-edge
# port registers arrived 70 ps after the mean once routed. A ratio of 1.0
# lets each branch take the leaves around it.
# The macro gates sit at the top and bottom ends of the field. Clustered
# four to a leaf within 168 um, one leaf net read 200 ps at SS on the global
# route, so a leaf takes at most two gates within 40 um.
unset_case_analysis [get_ports scan_mode]
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -apply_ndr none \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -clustering_unbalance_ratio 1.0 \
  -dont_use_dummy_load \
  -macro_clustering_size 2 \
  -macro_clustering_max_diameter 40 \
  -repair_clock_nets

# Latency balancing
# The builder matched the registers and the macro gates to the scan bypass
# flops, which are clocked only in shift and capture, with five and four
# delay buffers at the root (about 90 ps at SS). Every port crossing and
# the top's flash inputs pay 10% of the slice's insertion in derates, so
# the delay buffers are taken out, and the bypass flops' hold is repaired
# below like any other.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "delay buffers removed: $removed"

set bypass_gates {}
foreach inst [$block getInsts] {
  if {[string match *u_bypass_gate* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend bypass_gates $inst
  }
}
set channel_groups {}
foreach iterm $channel_registers {
  set box [[$iterm getInst] getBBox]
  set nearest ""
  set nearest_distance 1e12
  foreach gate $bypass_gates {
    set gate_box [$gate getBBox]
    set distance [expr {abs([$gate_box xMin] - [$box xMin]) + abs([$gate_box yMin] - [$box yMin])}]
    if {$distance < $nearest_distance} {
      set nearest $gate
      set nearest_distance $distance
    }
  }
  set side [expr {[$box yMin] > [[$nearest getBBox] yMin] ? "above" : "below"}]
  dict lappend channel_groups [list $nearest $side] $iterm
}

# Each group of channel registers, those nearest to one bypass gate on one
# side of the strip, gets a clock buffer of its own at its centre, fed from
# the gate's clock net. Hung on that net directly, the 256 read registers of
# channels 1 and 2 (run S14g) put 265.8 ps of load and wire after its leaf
# buffer at FF, and were clocked about 360 ps after the registers feeding
# them.
set channel_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set channel_buffers 0
dict for {key iterms} $channel_groups {
  lassign $key gate side
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set name channel_clock_$channel_buffers
  set buffer [odb::dbInst_create $block $channel_buffer_master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$gate findITerm CLK] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr channel_buffers
}
puts "channel register clock buffers: $channel_buffers"

# Register tree delay
# Without the balancing buffers the register tree arrived 59 ps ahead of
# the macro clocks on the global route (run S11f), and the read chain from
# the macros is the slice's longest path. Three BUFx12f ahead of the
# register tree's root take up about 50 ps of that.
set root [lindex [get_cells clkbuf_regs_*] 0]
for {set stage 0} {$stage < 3} {incr stage} {
  set input [get_pins [get_full_name $root]/A]
  set location [[$block findInst [get_full_name $root]] getLocation]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $input]] \
    -load_pins $input -buffer_name register_tree_delay_$stage \
    -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  set root [lindex [get_cells register_tree_delay_$stage*] 0]
}
# Scoreboard macro gate
# The builder hangs this gate on a level of the macro tree that drives
# seven loads across the slice. On S14p's global route that net carried
# 77.7 fF, the gate's GCLK came 520.5 ps after the clock port against
# 200.9 ps at the registers that write the macro, and its hold read
# -292.0 ps; with a buffer beside the gate on the same net (S14q), still
# 408.4 ps and -177.7 ps. The gate is moved to the nearest leaf of the
# register tree, which clocks those registers.
set sb_gate [$block findInst u_mem_sb.u_macro_gate.u_icg]
if {$sb_gate eq "NULL"} {
  error "no scoreboard macro clock gate u_mem_sb.u_macro_gate.u_icg"
}
set gate_box [$sb_gate getBBox]
set nearest_leaf ""
set nearest_distance 1e12
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} continue
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - [$gate_box xMin]) + abs([$box yMin] - [$gate_box yMin])}]
  if {$distance < $nearest_distance} {
    set nearest_leaf $inst
    set nearest_distance $distance
  }
}
if {$nearest_leaf eq ""} {
  error "no register tree leaf found for the scoreboard macro gate"
}
set old_net [[$sb_gate findITerm CLK] getNet]
[$sb_gate findITerm CLK] disconnect
[$sb_gate findITerm CLK] connect [[$nearest_leaf findITerm Y] getNet]
puts "scoreboard macro gate moved from [$old_net getName] to [[[$nearest_leaf findITerm Y] getNet] getName] ([$nearest_leaf getName], [expr {$nearest_distance / double($dbu)}] um)"

# Bypass clock trees
# In shift and capture the 1,052 bypass flops are clocked, so they move the
# mean arrival that the port budgets count from. The builder gave each
# bypass gate (an ICGx1) a tree of three buffer levels, and the flops were
# clocked about 0.39 ns after the clock port at SS (the gate 74 ps, its tree
# 70 ps), against 0.30 to 0.34 ns at the port registers: capture's port
# skew read 51.2 ps against 44.4 (S14u, 123 of 416 port registers over).
# With SLICE_BYPASS_TREE=1 (flow/flow.mk) each gate becomes an ICGx5 and
# drives one BUFx12f for every 32 of its flops, taken in order up the
# channel and placed at their centre, and the builder's tree is removed.
# The gate stays on the net the builder chose, and so do the channel
# registers' buffers, which hang on the gate's clock input.
if {[info exists ::env(SLICE_BYPASS_TREE)] && $::env(SLICE_BYPASS_TREE) in {1 2}} {
  set bypass_leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set bypass_trees 0
  set bypass_leaves 0
  set bypass_removed 0
  foreach gate [$block getInsts] {
    if {![string match *u_bypass_gate* [$gate getName]] || ![string match ICG* [[$gate getMaster] getName]]} continue
    set flops {}
    set buffers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend buffers $inst
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
          lappend flops $iterm
        } else {
          error "bypass tree of [$gate getName]: [$inst getName] ($master) on its clock"
        }
      }
    }
    if {[llength $flops] == 0} {
      error "bypass gate [$gate getName] clocks no flop"
    }
    set gate_net [[$gate findITerm GCLK] getNet]
    foreach iterm $flops { $iterm disconnect }
    foreach buffer $buffers {
      set out [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {$out ne $gate_net} { odb::dbNet_destroy $out }
      incr bypass_removed
    }
    $gate swapMaster $strong_gate
    set ordered {}
    foreach iterm $flops {
      set box [[$iterm getInst] getBBox]
      lappend ordered [list $iterm [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    set ordered [lsort -integer -index 1 $ordered]
    # With SLICE_BYPASS_TREE=2 a group also ends at the edge of a macro
    # beside the flops: the scoreboard's 28 flops stand above, below and
    # beside its macro, and one leaf for all of them reached some round the
    # macro (62 um of wire, 67.7 ps of clock-pin slew at TT in S14x).
    set runs [list $ordered]
    if {$::env(SLICE_BYPASS_TREE) eq "2"} {
      set flop_left  [tcl::mathfunc::min {*}[lmap member $ordered {lindex $member 2}]]
      set flop_right [tcl::mathfunc::max {*}[lmap member $ordered {lindex $member 2}]]
      set edges {}
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] < $flop_left || [$box xMin] > $flop_right} continue
        lappend edges [$box yMin] [$box yMax]
      }
      set runs {}
      set run {}
      foreach member $ordered {
        if {[llength $run]} {
          set below [lindex $run end 1]
          foreach edge $edges {
            if {$edge > $below && $edge <= [lindex $member 1]} {
              lappend runs $run
              set run {}
              break
            }
          }
        }
        lappend run $member
      }
      lappend runs $run
    }
    set group_list {}
    foreach run $runs {
      set count [expr {([llength $run] + 31) / 32}]
      set per_group [expr {([llength $run] + $count - 1) / $count}]
      for {set g 0} {$g < $count} {incr g} {
        lappend group_list [lrange $run [expr {$g * $per_group}] [expr {($g + 1) * $per_group - 1}]]
      }
    }
    set groups [llength $group_list]
    for {set g 0} {$g < $groups} {incr g} {
      set members [lindex $group_list $g]
      set x 0
      set y 0
      foreach member $members {
        incr x [lindex $member 2]
        incr y [lindex $member 1]
      }
      set x [expr {$x / [llength $members]}]
      set y [expr {$y / [llength $members]}]
      set name "bypass_clock_${bypass_trees}_$g"
      set leaf [odb::dbInst_create $block $bypass_leaf_master $name]
      set leaf_net [odb::dbNet_create $block ${name}_out]
      $leaf_net setSigType CLOCK
      [$leaf findITerm A] connect $gate_net
      [$leaf findITerm Y] connect $leaf_net
      foreach member $members { [lindex $member 0] connect $leaf_net }
      $leaf setLocation $x $y
      $leaf setPlacementStatus PLACED
      incr bypass_leaves
    }
    incr bypass_trees
  }
  puts "bypass clock trees: $bypass_trees gates, $bypass_removed tree buffers removed, $bypass_leaves leaf buffers"
  if {$bypass_trees != 9} {
    error "expected nine bypass clock gates, found $bypass_trees"
  }

  # A gate whose leaf buffer stands beyond a macro column reached it round
  # the column: in S14w the leaf in channel 3 above the strip drove the
  # gate of u_mem_w1_p2 in channel 2 over 172 um of wire, and column 2's
  # bypass flops were clocked 0.42 and 0.44 ns after the clock port
  # against 0.30 to 0.35 ns at columns 0 and 1 (capture port skew 44.8 ps).
  # With SLICE_BYPASS_TREE=2 such a gate gets a BUFx12f of its own beside
  # it, fed from the net above the leaf. The channel registers' buffers stay
  # on the leaf.
  set macro_spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      dict set macro_spans [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
  }
  set bypass_taps 0
  foreach gate [expr {$::env(SLICE_BYPASS_TREE) eq "2" ? [$block getInsts] : {}}] {
    if {![string match *u_bypass_gate* [$gate getName]] || ![string match ICG* [[$gate getMaster] getName]]} continue
    set clock_net [[$gate findITerm CLK] getNet]
    set leaf [[$clock_net getFirstOutput] getInst]
    if {![string match clkbuf_leaf_* [$leaf getName]]} continue
    set gate_x [[$gate getBBox] xMin]
    set leaf_x [[$leaf getBBox] xMin]
    set across 0
    # The builder leaves its buffers unlegalized here, some on a macro's
    # edge, so a column counts as between when its middle is.
    dict for {left right} $macro_spans {
      set middle [expr {($left + $right) / 2}]
      if {$middle > min($gate_x, $leaf_x) && $middle < max($gate_x, $leaf_x)} { set across 1 }
    }
    if {!$across} continue
    set name bypass_gate_tap_$bypass_taps
    set tap [odb::dbInst_create $block $bypass_leaf_master $name]
    set tap_net [odb::dbNet_create $block ${name}_out]
    $tap_net setSigType CLOCK
    [$gate findITerm CLK] disconnect
    [$tap findITerm A] connect [[$leaf findITerm A] getNet]
    [$tap findITerm Y] connect $tap_net
    [$gate findITerm CLK] connect $tap_net
    lassign [$gate getLocation] x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    puts "bypass gate [$gate getName] taps [[[$leaf findITerm A] getNet] getName] beside it, off [$leaf getName]"
    incr bypass_taps
  }
  puts "bypass gate taps: $bypass_taps"
}

# Register-tree leaves that reach round a macro (flow/slice/leaf_split.tcl).
if {[info exists ::env(SLICE_LEAF_SPLIT)] && $::env(SLICE_LEAF_SPLIT) eq "1"} {
  source $::env(FLOW_ROOT)/flow/slice/leaf_split.tcl
}

detailed_placement
write_db $build/7_1_tree.odb

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, so the constraints are
# read again once the tree exists.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -include_internal_latency > $build/reports/cts.latency.rpt
if {[info exists ::env(CTS_TREE_ONLY)]} {
  exit
}

# ----------------------------------------------------------------------------
# Hold and setup repair
# ----------------------------------------------------------------------------

# scan_mode is left free here, so the bypass flops, which are clocked only
# in shift and capture, get their hold and setup repair with the rest.
# Setup first, since its resizing undid part of the hold repair. Every
# fakeram input needs 50 ps of hold, or 55 ps with the typical-only derate.
# The delay cells (HB*xp67) are freed for hold alone, since a BUFx2 gives a
# third of their delay in the same area.
unset_case_analysis [get_ports scan_mode]
repair_timing -setup -setup_margin 10 -max_passes 10
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_stage cts
write_db $build/7_cts.odb
