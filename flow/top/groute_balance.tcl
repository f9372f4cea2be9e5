# ============================================================================
# groute_balance.tcl  Clock taps balanced again on the global routes
# ============================================================================

# The tree stage balances every tap of clk on the placement estimate, which
# takes one layer (M5) for every clock wire. On T20's global route the taps
# at the west end of the trunk (the west band, slices 0, 1, 4 and 5) came
# out 60 to 95 ps later than those at the east end (slices 2, 3, 6 and 7,
# the stage registers of channel 2, 581.8 ps against 664.0 to 676.8), and
# every path of the 1,057 that failed after the repair stage ran from a
# west-band register to an earlier tap (req_enable to slice_req_enable[3],
# launched at 717.7 ps and captured at 542.2 ps with the derates). This
# stage measures each tap's mean arrival on the global routes, at SS in a
# session of its own, and puts the same pad buffers as the tree stage in
# front of every tap that is early, so that all taps meet the latest one
# again. Only the changed nets are routed again.
#
# The pad procedures are those of cts.tcl, with pads named clk_grpad_ so
# that they do not meet the tree stage's names.

set top_build $::env(TOP_BUILD)

read_db $top_build/6_groute.odb
source flow/top/load.tcl
source flow/top/clock_report.tcl
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
read_sdc flow/sdc/fse_top_func.sdc
source flow/top/route_layers.tcl

if {![grt::have_routes]} {
  error "6_groute.odb holds no global routes"
}

set slice_latency [slice_clock_latency SS]
set pad_cell  BUFx2_ASAP7_75t_L
set input_lead 25.0
# The tree stage measured 19.0 ps a pad on T25's placement
set pad_delay 19.0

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

set pad_count {}
proc add_pads {name count} {
  global pad_cell pad_count
  set inst  [[ord::get_db_block] findInst $name]
  set input [$inst findITerm A]
  set net   [$input getNet]
  $input disconnect
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  regsub {^(clone_\d+_)?clk_tap_} $name {clk_grpad_\1} prefix
  # A pad joins its tap's fence. Left out of it, the legalizer moved the
  # pads of the west band's taps 20 um east of the fence, and their one pad
  # each added 57 to 67 ps where 19 ps were asked (first trial on T20).
  set group [$inst getGroup]
  for {set pad 0} {$pad < $count} {incr pad} {
    dict incr pad_count $prefix
    set name ${prefix}_[dict get $pad_count $prefix]
    set net [add_clock_buffer $name $pad_cell $net $x $y]
    if {$group ne "NULL"} {
      $group addInst [[ord::get_db_block] findInst $name]
    }
  }
  $input connect $net
}

proc lead_of {tap} {
  global input_lead
  return [expr {[string match *clk_tap_input_* $tap] ? $input_lead : 0.0}]
}

# Mean arrival of each tap, a slice counting its own latency
proc tap_means {} {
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

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
puts "before balance"
report_worst_slack -max
report_worst_slack -min
report_tns

for {set pass 1} {$pass <= 3} {incr pass} {
  global_route -start_incremental -allow_congestion
  estimate_parasitics -global_routing
  set before [tap_means]
  set target 0.0
  dict for {tap time} $before {
    set target [expr {max($target, $time + [lead_of $tap])}]
  }
  set added {}
  dict for {tap time} $before {
    set count [expr {max(0, int(floor(($target - [lead_of $tap] - $time) / $pad_delay + 0.5)))}]
    if {$count > 0} {
      add_pads $tap $count
      dict set added $tap $count
    }
    puts [format "pass %d  %-26s %7.1f ps, %2d pads" $pass $tap $time $count]
  }
  if {[dict size $added] == 0} {
    global_route -end_incremental -allow_congestion
    break
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -allow_congestion -verbose

  estimate_parasitics -global_routing
  set after [tap_means]
  set gained 0.0
  set pads 0
  dict for {tap count} $added {
    set gained [expr {$gained + [dict get $after $tap] - [dict get $before $tap]}]
    incr pads $count
  }
  set pad_delay [expr {max(5.0, $gained / $pads)}]
  puts [format "pass %d  %d pads at %d taps, %.1f ps a pad" $pass $pads [dict size $added] $pad_delay]
}

estimate_parasitics -global_routing
report_clock_balance $slice_latency
puts "after balance"
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect
write_db $top_build/6_balanced.odb
