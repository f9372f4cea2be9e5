# ============================================================================
# clock_report.tcl  Core clock arrival by tap and at the slices
# ============================================================================

# Rising-edge arrival at a clock pin, midway between early and late, in ps
proc clock_arrival {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}

# The clk_tap_ instance that a clock pin hangs from, or "" for none. The
# tree builder can clone a tap (clone_1_clk_tap_channel_2 in run T11), and
# the clone counts as a tap of its own.
proc clock_tap_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^(clone_\d+_)?clk_tap_} [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Arrival at every register and slice of clk, grouped by tap. Slices count
# with their own latency added, so the figures compare with the registers.
proc report_clock_balance {slice_latency} {
  set sinks {}
  set slew_worst 0.0
  set slew_pin ""
  foreach pin [all_registers -clock clk -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_worst} {
      set slew_worst $slew
      set slew_pin [get_full_name $pin]
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    set slice [expr {[[$inst getMaster] getName] eq "fse_slice"}]
    set time  [clock_arrival $pin]
    if {$slice} {
      set time [expr {$time + $slice_latency}]
    }
    set tap [clock_tap_of $iterm]
    if {$tap eq ""} {
      set tap "(no tap)"
    }
    dict lappend sinks $tap [list $time $slice [$inst getName]]
  }

  puts [format "clock clk, slice latency %.1f ps" $slice_latency]
  puts [format "%-24s %6s %9s %9s %9s" tap sinks min mean max]
  set registers {}
  set slices {}
  foreach tap [lsort -dictionary [dict keys $sinks]] {
    set times {}
    foreach sink [dict get $sinks $tap] {
      lassign $sink time slice name
      lappend times $time
      if {$slice} {
        lappend slices $time
      } else {
        lappend registers $time
      }
    }
    puts [format "%-24s %6d %9.1f %9.1f %9.1f" $tap [llength $times] \
      [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::max {*}$times]]
  }

  set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set slice_mean    [expr {[tcl::mathop::+ {*}$slices] / [llength $slices]}]

  puts [format "%-24s %9s %9s %9s %9s" slice pin latency registers offset]
  foreach tap [lsort -dictionary [dict keys $sinks]] {
    foreach sink [dict get $sinks $tap] {
      lassign $sink time slice name
      if {!$slice} continue
      puts [format "%-24s %9.1f %9.1f %9.1f %9.1f" $name [expr {$time - $slice_latency}] \
        $slice_latency $time [expr {$time - $register_mean}]]
    }
  }
  puts [format "top registers  %d, insertion %.1f to %.1f ps, mean %.1f, skew %.1f" \
    [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
    $register_mean [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
  puts [format "slices         %d, insertion %.1f to %.1f ps with latency, mean %.1f" \
    [llength $slices] [tcl::mathfunc::min {*}$slices] [tcl::mathfunc::max {*}$slices] $slice_mean]
  puts [format "clock pin slew at most %.1f ps (%s)" $slew_worst $slew_pin]
  puts [format "boundary       slice mean less register mean %.1f ps, widest slice offset %.1f ps" \
    [expr {$slice_mean - $register_mean}] \
    [expr {max([tcl::mathfunc::max {*}$slices] - $register_mean, $register_mean - [tcl::mathfunc::min {*}$slices])}]]
}
