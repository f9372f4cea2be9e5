# ============================================================================
# load.tcl  Liberty of the top stages, one corner or two
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set top_build    $::env(TOP_BUILD)
set slice_views  $::env(SLICE_VIEWS)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# A report session times the one corner that TOP_CORNER names (SS when
# unset). A stage that repairs hold sets top_corners to {SS FF} before it
# sources this file.
if {![info exists top_corners]} {
  set top_corners SS
  if {[info exists ::env(TOP_CORNER)] && $::env(TOP_CORNER) ne ""} {
    set top_corners $::env(TOP_CORNER)
  }
}
if {[llength $top_corners] > 1} {
  define_corners {*}$top_corners
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The file dates are those of the platform's own lists. The FF SIMPLE RVT
# file is a later release whose XOR and half-adder arcs differ from SS
# (STA-1111), which matters only to a session with both corners.
set liberty_groups {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz
                    SIMPLE_%_211120.lib.gz SEQ_%_220123.lib}

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach corner $top_corners {
  set corner_option {}
  if {[llength $top_corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach vt {LVT RVT SLVT} {
    foreach group $liberty_groups {
      set name [string map [list % ${vt}_${corner}_nldm] $group]
      read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_$name
    }
  }
  read_liberty {*}$corner_option $slice_views/fse_slice_$corner.lib
}

# ----------------------------------------------------------------------------
# Slice clock latency
# ----------------------------------------------------------------------------

# The latency from a slice's clk pin to its port registers, in ps, which
# the top's own registers must match. slice_ports.tcl measures it on the
# slice's database, one file a corner. The view's tree mean is no
# substitute: on S8 it is 337.2 ps at SS, and the port registers sit at
# 352.8. SLICE_CLOCK_LATENCY overrides it at every corner.
#
# A view written with an ideal clock reports the tree but leaves it out of
# its clock-to-output arcs, so its shortest arc is faster than the tree.
# Such a view is refused unless the override is given, because balancing
# the top to its tree would skew every boundary path by that tree.
proc slice_clock_latency {corner} {
  if {[info exists ::env(SLICE_CLOCK_LATENCY)] && $::env(SLICE_CLOCK_LATENCY) ne ""} {
    return $::env(SLICE_CLOCK_LATENCY)
  }

  set path $::slice_views/fse_slice_$corner.lib
  set handle [open $path]
  set text [read $handle]
  close $handle

  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)}]
    if {![regexp $pattern $text -> tree($side)]} {
      error "$path: no ${side}_clock_tree_path arc on the clock pin"
    }
  }

  set pattern {timing_type : rising_edge;\s*cell_rise\([^)]*\) \{\s*index_1\([^)]*\);\s*values\("([-0-9.eE+]+)}
  set arcs [regexp -all -inline $pattern $text]
  if {[llength $arcs] == 0} {
    error "$path: no clock-to-output arc"
  }
  set fastest Inf
  foreach {match value} $arcs {
    set fastest [expr {min($fastest, $value)}]
  }
  if {$fastest < $tree(min)} {
    error [format "%s: clock-to-output from %.1f ps, below the shortest tree path of %.1f ps. The view was written with an ideal clock; give SLICE_CLOCK_LATENCY." $path $fastest $tree(min)]
  }

  set measured $::top_build/slice_ports_$corner.txt
  if {![file exists $measured]} {
    error "$measured is missing: run flow/top/slice_ports.tcl for $corner (make top-slice-ports)"
  }
  set handle [open $measured]
  set latency [string trim [read $handle]]
  close $handle
  if {![string is double -strict $latency] || $latency < $tree(min) || $latency > $tree(max)} {
    error "$measured: port register latency '$latency' lies outside the view's tree ($tree(min) to $tree(max) ps)"
  }
  return $latency
}
