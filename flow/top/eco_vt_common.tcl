# ============================================================================
# eco_vt_common.tcl  Session set-up of the flavour-swap ECO
# ============================================================================

set top_build $::env(TOP_BUILD)
set top_corners {SS FF}

set eco_input 7_route
if {[info exists ::env(TOP_ECO_INPUT)] && $::env(TOP_ECO_INPUT) ne ""} {
  set eco_input $::env(TOP_ECO_INPUT)
}
set hold_guard 15
if {[info exists ::env(TOP_ECO_HOLD_GUARD)] && $::env(TOP_ECO_HOLD_GUARD) ne ""} {
  set hold_guard $::env(TOP_ECO_HOLD_GUARD)
}
set slvt_limit 0.35
set swap_file $top_build/8_eco_swaps.txt

read_db $top_build/$eco_input.odb
source flow/top/load.tcl
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# A routed input is extracted. An input without detailed routes (a trial
# on a placed database) takes the placement estimate, which is named in
# the log.
define_process_corner -ext_model_index 0 X
proc read_extracted {name} {
  global platform_dir top_build top_corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file delete $top_build/$name.spef
  write_spef $top_build/$name.spef
  if {![file exists $top_build/$name.spef] || [file size $top_build/$name.spef] == 0} {
    error "no parasitics extracted for $name.spef"
  }
  foreach corner $top_corners {
    read_spef -corner $corner $top_build/$name.spef
  }
}

# Length and entry count of every routed signal net
proc wire_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    dict set state [$net getName] [list [$wire length] [$wire count]]
  }
  return $state
}

set routed [expr {[dict size [wire_state]] > 0}]
proc load_parasitics {name} {
  global routed
  if {$routed} {
    read_extracted $name
  } else {
    puts "parasitics: placement estimate (the input has no detailed routes)"
    estimate_parasitics -placement
  }
}

set ::clock_tree_built 1
# The functional constraints as sign-off reads them, scan_en and scan_mode
# held: the swaps serve the func paths, and shift paths keep their cells.
read_sdc flow/sdc/fse_top_func.sdc
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*]

proc report_state {label} {
  puts "$label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  foreach corner {SS FF} {
    puts [format "%s %s: setup %.1f ps, hold %.1f ps" $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

proc vt_base {name} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

proc inst_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict set state [$inst getName] [list [$master getName] [$inst getLocation] \
                                         [$inst getOrient] [$master getWidth] [$master getHeight]]
  }
  return $state
}

proc slvt_share {} {
  set logic 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|DECAP|FILLER)} $name]} continue
    incr logic
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  if {$logic == 0} {
    error "no logic cells counted"
  }
  return [list $slvt $logic [expr {double($slvt) / $logic}]]
}
