# ============================================================================
# flat_timing.tcl  Flat timing of the top with its slices
# ============================================================================

set project_root [file dirname [file dirname [file normalize [info script]]]]
source $project_root/flow/common/views.tcl

foreach name {FLAT_MODE FLAT_CORNER FLAT_REPORTS FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_TOP_NETLIST FLAT_TOP_SPEF} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)
set sdc_dir    $project_root/flow/sdc
if {[info exists ::env(FLAT_SDC_DIR)] && $::env(FLAT_SDC_DIR) ne ""} {
  set sdc_dir $::env(FLAT_SDC_DIR)
}
set slice_count 8
set start       [clock milliseconds]

# The first 40 findings are printed, and all are counted once
set failures {}
proc fail {message} {
  if {[info exists ::failed($message)]} {
    return
  }
  set ::failed($message) 1
  lappend ::failures $message
  if {[llength $::failures] <= 40} {
    puts "FAIL $message"
  }
}

# Returns the report and warnings of a command. An error inside still ends
# the redirection.
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$code} {
    puts -nonewline $text
    error $message
  }
  return $text
}

proc elapsed {} {
  return [format %.0f [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

proc ps {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.1f $value]
}

proc ns {value} {
  return [format %.2f [expr {$value / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {$corner ni {SS FF}} {
  puts "FAIL corner $corner: SS or FF"
  exit 1
}
if {$mode ni {func shift capture bist}} {
  puts "FAIL mode $mode: func, shift, capture or bist"
  exit 1
}

set liberty_files [asap7_liberty_files $corner]
set sdc_file      $sdc_dir/fse_top_$mode.sdc
set inputs [list {*}$liberty_files $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF) \
  $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $sdc_file]
set missing 0
foreach path $inputs {
  if {$path eq "" || ![file readable $path]} {
    puts "FAIL missing input: '$path'"
    incr missing
  }
}
if {$missing} {
  exit 1
}
file mkdir $report_dir
set prefix $report_dir/${mode}_$corner

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# Timing group on an output port in the SIMPLE views (STA-1212)
suppress_msg 1212

foreach file $liberty_files {
  read_liberty $file
}

# A cell without Liberty becomes a black box with a warning
set link_log [captured {
  read_verilog $::env(FLAT_SLICE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design fse_top
}]
puts -nonewline $link_log
foreach line [split $link_log \n] {
  if {[regexp {^Warning} $line]} {
    fail "netlists: $line"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The slice SPEF is read once for each instance, by its path in the top.
# The slices must come after the top. In that order sta joins each net
# that crosses a slice pin into one network. Read the other way, it left
# the far side of 3,311 such nets without wire delay. A warning of the
# reader (a net or pin it can't find) fails the run.
set spef_log [captured {read_spef $::env(FLAT_TOP_SPEF)}]
set slice_paths {}
for {set index 0} {$index < $slice_count} {incr index} {
  set path "g_slice\[$index\].u_slice"
  if {[catch {append spef_log [captured {read_spef -path $path $::env(FLAT_SLICE_SPEF)}]} message]} {
    fail "slice SPEF at $path: $message"
    continue
  }
  lappend slice_paths $path
}
puts -nonewline $spef_log
foreach line [split $spef_log \n] {
  if {[regexp {^Warning} $line]} {
    fail "parasitics: $line"
  }
}
puts "parasitics read: [elapsed] s"

# Every fse_slice instance must be one of the named paths
set slice_cells [get_cells -quiet -hierarchical -filter "ref_name == fse_slice"]
set slice_names [lsort [lmap cell $slice_cells {get_full_name $cell}]]
if {[llength $slice_names] != $slice_count} {
  fail "[llength $slice_names] fse_slice instances, expected $slice_count"
}
foreach name $slice_names {
  if {$name ni $slice_paths} {
    fail "fse_slice instance $name has no slice parasitics"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC propagates every clock and counts its port budgets from the mean
# register arrival once this is set.
set ::clock_tree_built 1
set sdc_log [captured {read_sdc $sdc_file}]
puts -nonewline $sdc_log
foreach line [split $sdc_log \n] {
  if {[regexp {^Warning} $line]} {
    fail "constraints: $line"
  }
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
}
puts "constraints read: [elapsed] s"

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# A driver without loads has no wire to annotate. Every other driver must
# reach all its loads through the SPEF networks.
proc driver_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "no pin $name"
  }
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  return [llength [sta::net_load_pins $net]]
}

set annotation [captured {report_parasitic_annotation -report_unannotated}]
set section  ""
set sections {}
array set count {unannotated 0 unloaded 0 partial 0 missing 0}
foreach line [split $annotation \n] {
  if {[regexp {^Found [0-9]+ unannotated drivers\.$} $line]} {
    set section unannotated
    lappend sections $section
  } elseif {[regexp {^Found [0-9]+ partially unannotated drivers\.$} $line]} {
    set section partial
    lappend sections $section
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
    incr count(unannotated)
    if {[driver_loads $driver]} {
      fail "no parasitics at driver $driver"
    } else {
      incr count(unloaded)
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
    incr count(partial)
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
    incr count(missing)
    fail "no parasitics from $driver to $load"
  } elseif {$line ne ""} {
    fail "annotation report: unparsed line '$line'"
  }
}
if {$sections ne {unannotated partial}} {
  fail "annotation report: sections '$sections'"
}

set coverage [format "annotation: %d drivers unannotated, %d of them without loads; %d drivers partly annotated, %d loads missing" \
  $count(unannotated) $count(unloaded) $count(partial) $count(missing)]
puts $coverage
set channel [open $prefix.annotation.rpt w]
puts $channel $coverage
puts -nonewline $channel $annotation
close $channel
puts "annotation checked: [elapsed] s"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $prefix.hold.rpt
check_setup -verbose > $prefix.check_setup.rpt

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# ----------------------------------------------------------------------------
# Slice boundary
# ----------------------------------------------------------------------------

# Every data pin of every slice, in both directions. A path between two
# slices counts once in each.
set slice_inputs  {}
set slice_outputs {}
foreach cell $slice_cells {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin name] eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend slice_inputs $pin
    } else {
      lappend slice_outputs $pin
    }
  }
}

proc boundary_slack {side pins} {
  set ends [find_timing_paths -path_delay $side -through $pins -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

set channel [open $prefix.boundary.rpt w]
close $channel
set boundary {}
foreach side {max min} {
  set worst ""
  foreach {direction pins} [list into $slice_inputs out_of $slice_outputs] {
    set slack [boundary_slack $side $pins]
    puts "boundary $side, $direction slices: [ps $slack]"
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
    report_checks -path_delay $side -through $pins -group_path_count 5 \
      -fields {slew cap input_pin} -digits 1 >> $prefix.boundary.rpt
  }
  if {$worst eq ""} {
    fail "no $side path crosses a slice boundary"
  }
  dict set boundary $side $worst
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach {name value} [list "setup WNS" $setup_wns "hold WNS" $hold_wns] {
  if {$value < 0} {
    fail [format "%s %.1f ps" $name $value]
  }
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set line [format "%-8s %-6s %10s %12s %10s %12s %10s %10s  %-7s %s" $mode $corner \
  [ps $setup_wns] [ns $setup_tns] [ps $hold_wns] [ns $hold_tns] \
  [ps [dict get $boundary max]] [ps [dict get $boundary min]] $verdict [elapsed]]
set channel [open $prefix.summary w]
puts $channel $line
close $channel
puts $line

if {[llength $failures]} {
  puts "FLAT FAIL $mode $corner: [llength $failures] findings"
  exit 1
}
puts "FLAT PASS $mode $corner"
