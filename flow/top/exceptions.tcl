# ============================================================================
# exceptions.tcl  The top's timing exceptions of one mode, by class
# ============================================================================

# For every exception command of flow/sdc/fse_top_$TOP_MODE.sdc (or of the
# copy in TOP_SDC_DIR) this prints one row: its line, its class, the
# endpoints that it reaches on the database TOP_STAGE names, and its written
# reason (the comment right above it or above its block, of three words or
# more). The endpoints are found from the netlist, not from the timer's
# exception tables:
#   -from ports          the timing endpoints in the ports' fanout
#   -to ports            the ports themselves
#   -from and -to clocks the endpoints captured by a -to clock in the
#                        fanout of the -from clocks' launch points (their
#                        registers' outputs and the data inputs timed
#                        against them)
# A slice instance's input pins count as endpoints of clk, the only clock
# that a slice takes. Output ports are not counted in a clock crossing,
# since each port is timed against one clock of its own. An exception
# command of another form, one that reaches no endpoint, or one without a
# reason stops the report with an error.

set top_build $::env(TOP_BUILD)
set mode      $::env(TOP_MODE)
set stage     $::env(TOP_STAGE)
set sdc_dir   flow/sdc
if {[info exists ::env(TOP_SDC_DIR)] && $::env(TOP_SDC_DIR) ne ""} {
  set sdc_dir $::env(TOP_SDC_DIR)
}
set sdc_file  $sdc_dir/fse_top_$mode.sdc

read_db $top_build/$stage.odb
source flow/top/load.tcl
source flow/top/clock_report.tcl
if {[[ord::get_db_block] findInst clk_trunk_root] ne "NULL"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# The timer of this build has no all_fanout, so the fanout is traced on the
# database: through every combinational cell from its inputs to its
# outputs, ending at a sequential cell's or a slice's input (clock pins
# excepted) and at an output port. An endpoint is named inst/pin or port.
set block [ord::get_db_block]

proc is_endpoint_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master getName] eq "fse_slice"}]
}

proc fanout_ends {start_nets} {
  set ends {}
  set seen {}
  set queue $start_nets
  while {[llength $queue] > 0} {
    set next {}
    foreach net $queue {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { dict set ends [$bterm getName] 1 }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_endpoint_cell $inst]} {
          if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
          set pin [[$iterm getMTerm] getName]
          if {[[$inst getMaster] getName] eq "fse_slice" && $pin eq "clk"} continue
          dict set ends "[$inst getName]/$pin" 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set queue $next
  }
  return $ends
}

proc port_nets {ports} {
  set nets {}
  foreach port $ports {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {$bterm eq "NULL"} { error "port [get_full_name $port] is not in the database" }
    if {[$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
  }
  return $nets
}

# Instances captured by each clock: its registers, and the slices for clk
proc captured_by {clock_name} {
  set cells {}
  foreach cell [all_registers -clock $clock_name -cells] {
    dict set cells [[sta::sta_to_db_inst $cell] getName] 1
  }
  if {$clock_name eq "clk"} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq "fse_slice"} { dict set cells [$inst getName] 1 }
    }
  }
  return $cells
}

# Launch points of each clock: its registers' outputs, and the inputs
# timed against it
proc launched_by {clock_name} {
  set nets {}
  foreach cell [all_registers -clock $clock_name -cells] {
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
  set pattern [dict get {clk {^(core_|flash_)} pclk {^apb_} tck {^jtag_}} $clock_name]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [regexp $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  return $nets
}

proc clock_ends {from_clocks to_clocks} {
  set launch {}
  foreach clock $from_clocks { lappend launch {*}[launched_by $clock] }
  set reached [fanout_ends $launch]
  set cells {}
  foreach clock $to_clocks { set cells [dict merge $cells [captured_by $clock]] }
  set ends {}
  dict for {name -} $reached {
    set inst [file dirname $name]
    if {$inst ne "." && [dict exists $cells $inst]} { dict set ends $name 1 }
  }
  return $ends
}

# ----------------------------------------------------------------------------
# Exceptions of the file
# ----------------------------------------------------------------------------

proc record_exception {args} {
  set ::recorded $args
}

# A clock object's handle names its type
proc is_clock {object} {
  return [string match {*Clock*} $object]
}

set handle [open $sdc_file]
set lines [split [read $handle] "\n"]
close $handle

set comment {}
set after_exception 0
set line_number 0
set rows 0
set all_ends {}
foreach line $lines {
  incr line_number
  if {[regexp {^\s*#\s?(.*)$} $line -> text]} {
    if {$after_exception} {
      set comment {}
      set after_exception 0
    }
    if {![regexp {^[=-]+$} $text]} { lappend comment $text }
    continue
  }
  if {![regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\s} $line -> command]} {
    set comment {}
    set after_exception 0
    continue
  }
  # A section heading is not a reason: it takes three words or more
  if {[llength [join $comment " "]] < 3} {
    error "$sdc_file:$line_number: $command has no reason of three words or more above it"
  }
  # Exception commands in a block share the comment above the block
  set reason [join $comment " "]
  set after_exception 1

  # The command is evaluated in the SDC's own scope with a recorder in its
  # place, so its objects are found exactly as read_sdc found them.
  set ::recorded {}
  uplevel #0 [regsub {^\s*(set_\w+)} $line {record_exception}]
  set check both
  set from_objects {}
  set to_objects {}
  set words $::recorded
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -setup { set check setup }
      -hold  { set check hold }
      -from  { incr i; set from_objects [lindex $words $i] }
      -to    { incr i; set to_objects [lindex $words $i] }
    }
  }
  set from [expr {[llength $from_objects] > 0}]
  set to   [expr {[llength $to_objects] > 0}]
  set from_clocks [expr {$from && [is_clock [lindex $from_objects 0]]}]
  set to_clocks   [expr {$to && [is_clock [lindex $to_objects 0]]}]

  if {$from_clocks && $to_clocks} {
    set class "clock crossing"
    set ends [clock_ends [lmap c $from_objects {get_name $c}] [lmap c $to_objects {get_name $c}]]
  } elseif {$from && !$from_clocks && !$to} {
    set names [lmap p $from_objects {get_full_name $p}]
    set class [expr {[lsearch -regexp $names {^(rst_n|presetn|trst_n)$}] >= 0 ? "reset" : "test port"}]
    set ends [fanout_ends [port_nets $from_objects]]
  } elseif {$to && !$to_clocks && !$from} {
    set class "test port"
    set ends {}
    foreach port $to_objects { dict set ends [get_full_name $port] 1 }
  } else {
    error "$sdc_file:$line_number: exception of a form this report does not read: $line"
  }
  set count [dict size $ends]
  if {$count == 0} {
    error "$sdc_file:$line_number: $command reaches no endpoint"
  }
  set all_ends [dict merge $all_ends $ends]
  incr rows
  puts [format "EXCEPTION|%s|%d|%s|%s|%s|%d|%s" $mode $line_number $class $command $check $count $reason]
  # Where the endpoints are: the first level of the instance name
  set units {}
  dict for {name -} $ends {
    set unit [expr {[string first / $name] < 0 ? "ports" : [lindex [split [file dirname $name] "."] 0]}]
    regsub -all {\\?\[\d+\\?\]} $unit {[*]} unit
    dict incr units $unit
  }
  puts [format "UNITS|%s|%d|%s" $mode $line_number [join [lmap {unit n} [lsort -stride 2 -index 1 -integer -decreasing $units] {string cat $unit ":" $n}] " "]]
}
if {$rows == 0} {
  error "$sdc_file holds no exception"
}
puts [format "TOTAL|%s|%d exceptions|%d endpoints" $mode $rows [dict size $all_ends]]
