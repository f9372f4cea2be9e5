# ============================================================================
# slice_ports.tcl  Clock latency of the slice's port registers
# ============================================================================

source flow/common/views.tcl

set top_build $::env(TOP_BUILD)
set slice_db  $::env(SLICE_DB)

read_db $slice_db
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# A port register is the first register or macro that a signal port reaches
# through logic, or the last one behind an output. Clock, scan and reset
# ports are left out.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master getType] ne "CORE"}]
}

proc port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(clk|scan_|rst)} $name]} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set frontier [list [$bterm getNet]]
    set seen {}
    for {set depth 0} {$depth < 30 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach net $frontier {
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[is_register $inst]} {
            dict set found [$inst getName] 1
            continue
          }
          foreach other [$inst getITerms] {
            if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return $found
}

set registers [port_registers]
puts "slice port registers: [dict size $registers]"

# ----------------------------------------------------------------------------
# Latency by corner
# ----------------------------------------------------------------------------

# The slice's own constraints with its tree propagated and its extracted
# parasitics, one corner a session as for the slice's views
set corner $::env(SLICE_CORNER)
read_corner_libraries $corner
set ::clock_tree_built 1
read_sdc $::env(SLICE_VIEWS)/fse_slice_views.sdc
read_spef [file rootname $slice_db].spef

set times {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [[[sta::sta_to_db_pin $pin] getInst] getName]
  if {![dict exists $registers $name]} continue
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || abs($late) > 1e9} continue
  lappend times [expr {($late + $early) / 2.0}]
}
if {[llength $times] < [dict size $registers] / 2} {
  error "clock arrival found at [llength $times] of [dict size $registers] port registers"
}

set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set code [dict get {slow SS fast FF typical TT} $corner]
puts [format "%s: %d port registers, latency %.1f to %.1f ps, mean %.1f" $code [llength $times] \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
set handle [open $top_build/slice_ports_$code.txt w]
puts $handle [format "%.1f" $mean]
close $handle
