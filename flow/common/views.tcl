# ============================================================================
# views.tcl  Liberty, constraints and parasitics for each stage
# ============================================================================

set ::platform_dir $::env(FLOW_HOME)/platforms/asap7
set ::vt_tags      {L R SL}
set ::macro_names  {fakeram_256x128 fakeram7_64x28}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# OpenSTA passes no clock edge through an ICG whose arc condition is held
# or unknown, so the scan bypass flops went untimed and the tree builder
# found no path to them (CTS-0179). The flow reads a copy of each SEQ view
# whose ICG GCLK fall arc has no condition, as sign-off does.
set ::liberty_copy_dir [file normalize [file dirname [info script]]/../../build/slice/liberty]
if {[info exists ::env(SLICE_BUILD)]} {
  set ::liberty_copy_dir $::env(SLICE_BUILD)/liberty
}

proc gate_arc_copy {source} {
  set copy_dir $::liberty_copy_dir
  set copy $copy_dir/[file tail $source]
  if {[file exists $copy] && [file mtime $copy] >= [file mtime $source]} {
    return $copy
  }
  file mkdir $copy_dir
  set handle [open $source]
  set text [read $handle]
  close $handle
  set count [regsub -all {(timing_type : combinational_fall;\s*\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
    $text {\1} text]
  if {$count == 0} {
    error "no ICG fall arc condition found in $source"
  }
  set handle [open $copy.new w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $copy.new $copy
  return $copy
}

proc asap7_liberty_files {corner} {
  set lib_dir $::platform_dir/lib/NLDM
  set files {}
  foreach tag $::vt_tags {
    set vt [dict get {L LVT R RVT SL SLVT} $tag]
    set stem ${vt}_${corner}_nldm
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${stem}_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${stem}_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${stem}_211120.lib.gz \
      [gate_arc_copy $lib_dir/asap7sc7p5t_SEQ_${stem}_220123.lib] \
      $lib_dir/asap7sc7p5t_SIMPLE_${stem}_211120.lib.gz
  }
  foreach name $::macro_names {
    lappend files $lib_dir/$name.lib
  }
  return $files
}

# Slow is SS at 0.63 V and 100 C, fast is FF at 0.77 V and 25 C. The
# fakeram views are typical only and serve both corners.
# The FF SIMPLE RVT view is a later release whose XOR and half-adder arcs
# differ from SS (STA-1111). Those cells are not mapped.
proc read_corner_libraries {{corners {slow fast}}} {
  source $::platform_dir/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    set code [dict get {slow SS fast FF typical TT} $corner]
    foreach file [asap7_liberty_files $code] {
      read_liberty -corner $corner $file
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The flow times func with scan_en free, so that shift paths get hold
# repair. scan_mode stays at 0, because it is static in every mode and an
# at-speed budget on it only grows its buffer tree.
proc read_flow_constraints {} {
  read_sdc $::env(FLOW_ROOT)/flow/sdc/fse_slice_func.sdc
  unset_case_analysis [get_ports scan_en]
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max 400 [get_ports scan_en]
  set_input_delay {*}$outside -min 0   [get_ports scan_en]

  # A fanout limit makes repair_design build trees for scan_en and the
  # synchronous reset. Repairing their slew alone chained about 40 buffers
  # along the Steiner tree, and scan_en then reached the last clock gate
  # 1.7 ns after the edge.
  set_max_fanout 20 [current_design]
}

# ----------------------------------------------------------------------------
# Held clock gates
# ----------------------------------------------------------------------------

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1
# by case analysis, so the scan bypass flops go untimed in shift and capture.
# Such a gate gets a clock of its own on GCLK, with the core clock's period,
# waveform and uncertainty. A generated clock there made report_checks and
# check_setup run without end.
proc clock_held_gates {} {
  set period [get_property [get_clocks clk] period]
  set count 0
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set name   [get_full_name $gate]
    set enable [sta::pin_sim_logic_value [get_pins $name/ENA]]
    set test   [sta::pin_sim_logic_value [get_pins $name/SE]]
    if {$enable ne "1" && $test ne "1"} continue
    set clock held_gate_$count
    create_clock -name $clock -period $period [get_pins $name/GCLK]
    set_clock_uncertainty -setup 27 [get_clocks $clock]
    set_clock_uncertainty -hold  8  [get_clocks $clock]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [get_clocks $clock]
    }
    incr count
  }
  return $count
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M4 and M5, so the M5 figure (19 ohm/um) is used for clock nets.
proc set_flow_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Stage bookkeeping
# ----------------------------------------------------------------------------

proc report_stage {stage} {
  set report_dir $::env(SLICE_BUILD)/reports
  file mkdir $report_dir
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout} -digits 1 > $report_dir/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/$stage.hold.rpt
  set summary [open $report_dir/$stage.summary w]
  puts $summary "stage     $stage"
  puts $summary "wns_ps    [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $summary "tns_ps    [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  puts $summary "hold_ps   [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  puts $summary "area_um2  [sta::format_area [rsz::design_area] 1]"
  puts $summary "instances [llength [get_cells *]]"
  close $summary
  puts [exec cat $report_dir/$stage.summary]
}
