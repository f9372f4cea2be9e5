# ============================================================================
# eco.tcl  Timing ECO on the routed slice
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/views.tcl

set build $::env(SLICE_BUILD)
set input $::env(ECO_INPUT)
set round $::env(ECO_ROUND)
read_db $build/$input.odb
read_corner_libraries
set ::clock_tree_built 1
read_flow_constraints
set_flow_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# scan_mode is left free, as in the repair after the tree, so that one
# session covers the shift and capture paths of the bypass flops as well as
# func. Hold does not depend on the period, and the capture paths run at the
# func period, so no repair in one mode can break setup in another.
unset_case_analysis [get_ports scan_mode]

# scan_en is held by case analysis in every sign-off mode, so no mode times
# its own paths: with scan_mode free it met the bypass clock gates' test
# enables at the core clock's period, and its hold into the scan flops' SE
# pins read -238.3 ps after the first repair of run S14g, whose buffers
# crowded the channels beside the strip. Neither is repaired here; the
# chains' SI paths and the functional D paths are still timed, since
# scan_en stays free.
set_false_path -from [get_ports scan_en]

set block [ord::get_db_block]


# ----------------------------------------------------------------------------
# Net state
# ----------------------------------------------------------------------------

# Each net is recorded with the master, place and orientation of every
# cell on it, so that a net loses its wires when any of its pins changed,
# moved, flipped or went away.
proc net_state {block} {
  set state {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}
set before [net_state $block]
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# extract.tcl has written the parasitics of the input, since extraction in
# this session would drop the router's patches from the routed nets. They
# are read once for each corner. Read without -corner, the fast corner kept
# estimated wires and the first ECO saw no setup miss.
# The placement estimate comes first and is then overwritten by the
# extraction, so that a net the repair changes is estimated again instead
# of falling back to wire load models (EST-0027). A global-route estimate
# would see more, but its routes miss some macro and repeater pins, and
# repair_design stopped on them (RSZ-0074), even after a fresh global route.
# A changed net routed over the top of the macro rows is thus estimated at
# a fraction of its length, which is why the flow runs this ECO three times.
set spef $build/eco/[file tail $input].spef
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef
report_stage eco${round}_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The global route is kept and only the nets that the repair and the
# legalization change are routed again. A full global route after S14h's
# first round overflowed by 1,469 against 83, and its detailed route
# stayed at 62 shorts from pass 40 to 43.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
if {![grt::have_routes]} {
  error "$input.odb holds no global routes"
}
global_route -start_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Nets routed the long way round
# ----------------------------------------------------------------------------

# No layer runs horizontally over the macros, so a net between two pin
# channels crosses a macro column in the bus strip, or round the end of a
# macro row where the strip is full. In S14r a window word of column 3 ran
# about 165 um for 31 um between its pins, 35 fF on an OAI22x1 and 590 ps
# of slew at SS, and the pair word's scan flops drove the same detours.
# repair_design finds such misses on the extracted parasitics but repairs
# each net on its own estimate of the wire, which sees none: S14r's last
# round found 109 slew misses and inserted 3 buffers. So each net with a
# slew miss in the extraction whose driver is a logic cell or a register
# gets a BUFx6f beside that driver here. Nets driven by buffers are left to
# repair_design and listed. Only with SLICE_COLUMN_DRIVERS=1 (flow/flow.mk).
if {[info exists ::env(SLICE_COLUMN_DRIVERS)] && $::env(SLICE_COLUMN_DRIVERS) eq "1"} {
  set slew_report $build/reports/eco${round}_slew.rpt
  report_check_types -max_slew -violators > $slew_report
  set slew_misses [sta::max_slew_violation_count]
  set missed_nets {}
  set handle [open $slew_report]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    if {$pin eq ""} {
      error "eco: slew report names $pin_name, which is no pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      error "eco: $pin_name has no net"
    }
    dict set missed_nets [get_full_name $net] $net
  }
  close $handle
  if {$slew_misses > 0 && [dict size $missed_nets] == 0} {
    error "eco: $slew_misses slew misses, none read from $slew_report"
  }
  set driven 0
  set left {}
  set left_nets {}
  dict for {name net} $missed_nets {
    set db_net [sta::sta_to_db_net $net]
    set driver [$db_net getFirstOutput]
    # A clock net between tree buffers can take a detour like a signal net
    # (S15b: clknet_1_0_0_clk round macro column 0, 6.5 kohm to a bypass
    # gate, 533 ps of slew at SS), so it goes to the route repeaters too.
    if {$driver ne "NULL" && [$db_net getSigType] eq "CLOCK" && ![$db_net isDoNotTouch]
        && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend left $name
      lappend left_nets $net
      continue
    }
    if {$driver eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} {
      lappend left $name
      continue
    }
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    if {[$master isBlock] || [regexp {^(BUF|INV|HB)} [$master getName]]} {
      lappend left $name
      lappend left_nets $net
      continue
    }
    lassign [$driver_inst getLocation] x y
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco${round}_drive_$driven
    incr driven
  }
  puts "eco: $slew_misses slew misses on [dict size $missed_nets] nets, $driven drivers buffered, [llength $left] nets left to repair_design"
  foreach name $left {
    puts "eco: slew miss left to repair_design: $name"
  }
  # Nets driven by buffers: a repeater halfway along a routed detour, with
  # SLICE_ROUTE_REPEATERS=1 (flow/flow.mk).
  if {[info exists ::env(SLICE_ROUTE_REPEATERS)] && $::env(SLICE_ROUTE_REPEATERS) eq "1"} {
    source $::env(FLOW_ROOT)/flow/slice/route_repeaters.tcl
  }
}

# Slew and capacitance first, then setup, then hold with the delay cells
# freed. Buffers are not removed, since a removed buffer merges two nets.
repair_design
# The resizer rebuffers a changed net on its global route, and where that
# route misses a pin it stops (RSZ-0074: S14y's third round, net _05280_,
# after repair_design had changed nothing). The setup repair then runs
# again without buffering, by sizing and swapping alone; any other error
# stops the round.
if {[catch {repair_timing -setup -setup_margin 10 -max_passes 10 -skip_buffer_removal} message]} {
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  puts "eco: setup repair stopped on $message; repaired again without buffering"
  repair_timing -setup -setup_margin 10 -max_passes 10 -skip_buffer_removal -skip_buffering
}
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
report_stage eco${round}_repaired

# ----------------------------------------------------------------------------
# Legalize new and resized cells
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $old_cells $name]} continue
  if {[dict get $old_cells $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# A fixed cell that the repair resized (a column repeater, FIRM at the
# strip edge) is legalized with the new ones and fixed again after. Left
# FIRM, S14u's third round overlapped two upsized repeaters with their
# neighbours (DPL-0033).
set resized_fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM"} continue
  set name [$inst getName]
  if {![dict exists $old_cells $name] || [dict get $old_cells $name] eq [[$inst getMaster] getName]} continue
  $inst setPlacementStatus PLACED
  lappend resized_fixed $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $resized_fixed {
  $inst setPlacementStatus FIRM
}
puts "eco: [llength $resized_fixed] resized fixed cells legalized"
check_placement -verbose

# ----------------------------------------------------------------------------
# Guides for the changed nets
# ----------------------------------------------------------------------------

# eco_route.tcl destroys every wire and routes the slice again in full on
# these guides, since an incremental detailed route stopped with DRT-0206
# and DRT-1231 on nets that the ECO had not touched.
set after [net_state $block]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    incr changed
  }
}
puts "eco: $changed nets changed"
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $build/reports/eco${round}.congestion.rpt

global_connect
write_db $build/eco/round${round}_placed.odb
