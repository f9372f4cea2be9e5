# ============================================================================
# eco_vt_apply.tcl  Flavour swaps made on the routed top
# ============================================================================

# Makes the swaps that eco_vt.tcl chose, on the routed database as read,
# with no router or resizer state in the session. The stage fails when a
# cell was added, removed, moved or given another outline or function,
# when a net's wire changed, when the SLVT share rises above 35% of the
# logic cells, or when setup is worse after the swaps than before: total
# negative slack worse at all, or worst slack worse by more than 1 ps. A
# swap changes the input capacitance that a path's neighbours drive, so
# the worst path, whose cells are already SLVT, can lose a fraction of a
# picosecond while the others gain.

source flow/top/eco_vt_common.tcl

set handle [open $swap_file]
set swaps {}
set header [dict create]
while {[gets $handle line] >= 0} {
  if {[regexp {^# (setup_before|tns_before) (\S+)$} $line -> key value]} {
    dict set header $key $value
    continue
  }
  set split [string last " " $line]
  if {$split < 0} {
    error "unparsed line in $swap_file: $line"
  }
  lappend swaps [list [string range $line 0 [expr {$split - 1}]] [string range $line [expr {$split + 1}] end]]
}
close $handle
foreach key {setup_before tns_before} {
  if {![dict exists $header $key]} {
    error "$swap_file has no $key line"
  }
}
set setup_before [dict get $header setup_before]
set tns_before   [dict get $header tns_before]

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

set state_before [inst_state]
set wires_before [wire_state]
set db [ord::get_db]
foreach swap $swaps {
  lassign $swap name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO check: no cell $name"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO check: no master $master_name"
  }
  $inst swapMaster $master
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set state_after [inst_state]
set errors {}
if {[dict size $state_after] != [dict size $state_before]} {
  lappend errors "cell count changed: [dict size $state_before] before, [dict size $state_after] after"
}
set count 0
dict for {name after} $state_after {
  if {![dict exists $state_before $name]} {
    lappend errors "new cell $name ([lindex $after 0])"
    continue
  }
  lassign [dict get $state_before $name] master0 location0 orient0 width0 height0
  lassign $after master1 location1 orient1 width1 height1
  if {$location0 ne $location1 || $orient0 ne $orient1} {
    lappend errors "cell $name moved"
  }
  if {$width0 != $width1 || $height0 != $height1} {
    lappend errors "cell $name changed its outline ($master0 to $master1)"
  }
  if {$master0 ne $master1} {
    set base0 [vt_base $master0]
    set base1 [vt_base $master1]
    if {$base0 eq {} || $base1 eq {} || [lindex $base0 0] ne [lindex $base1 0]} {
      lappend errors "cell $name changed function or size ($master0 to $master1)"
    }
    incr count
  }
}
dict for {name before} $state_before {
  if {![dict exists $state_after $name]} {
    lappend errors "cell $name removed"
  }
}
set wires_after [wire_state]
if {[dict size $wires_after] != [dict size $wires_before]} {
  lappend errors "routed nets: [dict size $wires_before] before, [dict size $wires_after] after"
}
dict for {name wire} $wires_before {
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $wire} {
    lappend errors "net $name lost or changed its wire"
  }
}
if {[llength $errors] > 0} {
  foreach line [lrange $errors 0 19] {
    puts "ECO check: $line"
  }
  error "ECO check: [llength $errors] changes other than a flavour swap"
}
puts "ECO: $count cells swapped to another flavour, no cell moved, [dict size $wires_after] routed nets unchanged"

lassign [slvt_share] slvt logic share
puts [format "after ECO: SLVT %d of %d logic cells (%.1f%%)" $slvt $logic [expr {100 * $share}]]
if {$share > $slvt_limit} {
  error [format "ECO check: SLVT share %.1f%% above %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}

# The database is written ahead of the extraction, which rewrites each
# wire's encoding in connection order, and is kept only if setup passes.
write_db $top_build/8_eco_unchecked.odb

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

load_parasitics 8_eco_after
report_state "after ECO"
set setup_after [sta::worst_slack_cmd max]
set tns_after   [sta::total_negative_slack_cmd max]
# The timer's own commands give seconds
if {$setup_after < $setup_before - 1e-12 || $tns_after < $tns_before} {
  error [format "ECO check: setup %.1f ps and TNS %.1f ns after the swaps, %.1f ps and %.1f ns before" \
           [expr {$setup_after * 1e12}] [expr {$tns_after * 1e9}] [expr {$setup_before * 1e12}] [expr {$tns_before * 1e9}]]
}
puts [format "ECO: setup %.1f to %.1f ps, TNS %.1f to %.1f ns" [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}] \
        [expr {$tns_before * 1e9}] [expr {$tns_after * 1e9}]]

file rename -force $top_build/8_eco_unchecked.odb $top_build/8_eco.odb
