# ============================================================================
# crossing_drivers.tcl  A strong driver for each weak net across a macro column
# ============================================================================

# No layer runs horizontally over the macros, so a net with pins on both
# sides of a macro column crosses it in the bus strip, or round the end of
# a macro row where the strip is full. The read chain's window words of
# column 3 (OAI22x1) and the pair word's scan flops (SDFHx1) drive such
# nets: in S14r a window word ran about 165 um for 31 um between its pins,
# 35 fF and 590 ps of slew at SS, and 288 pins missed slew at sign-off.
# Repair estimates each net by its Steiner tree and does not see the
# detour. So every net across a macro column whose driver is a logic cell
# or register of drive 2 or less, or a BUFx2, gets a BUFx6f beside its
# driver, before the repair. Sourced by gplace.tcl after global placement.

set block [ord::get_db_block]

set column_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    dict set column_spans [$box xMin] [$box xMax]
  }
}
if {[dict size $column_spans] != 4} {
  error "crossing drivers: [dict size $column_spans] macro columns, expected 4"
}

set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  set master [[$driver_inst getMaster] getName]
  if {[$driver_inst isDoNotTouch] || [[$driver_inst getMaster] isBlock]} continue
  if {[regexp {^BUF} $master] && ![regexp {^BUFx2_} $master]} continue
  if {![regexp {^[A-Z0-9]+x(1|2|p\d+)_} $master]} continue
  set xs {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set low  [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  dict for {left right} $column_spans {
    if {$low < $left && $high > $right} {
      lappend crossing [list $net $driver_inst]
      break
    }
  }
}

set count 0
foreach entry $crossing {
  lassign $entry net driver_inst
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net] != 1} {
    error "crossing drivers: [$net getName] matches [llength $sta_net] nets in the timer"
  }
  lassign [$driver_inst getLocation] x y
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $sta_net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name crossing_driver_$count
  incr count
}
puts "crossing drivers: $count nets across a macro column"
