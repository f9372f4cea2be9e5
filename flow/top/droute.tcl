# ============================================================================
# droute.tcl  Detailed route, antenna check and filler cells
# ============================================================================

set top_build $::env(TOP_BUILD)

read_db $top_build/6_repaired.odb
set platform_dir $::env(PLATFORM_DIR)

if {![grt::have_routes]} {
  error "6_repaired.odb holds no global routes"
}

# Detailed routing of a congested global route runs for hours and ends in
# thousands of violations, so it starts only when the last congestion
# report of the global route stage shows at most TOP_MAX_OVERFLOW.
set handle [open $top_build/6_groute.log]
set text [read $handle]
close $handle
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text]
if {[llength $totals] == 0} {
  error "6_groute.log holds no congestion report"
}
set overflow [lindex $totals end]
puts "global route overflow $overflow, limit $::env(TOP_MAX_OVERFLOW)"
if {$overflow > $::env(TOP_MAX_OVERFLOW)} {
  error "global route overflow $overflow is above $::env(TOP_MAX_OVERFLOW)"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# TOP_DROUTE_END_ITER stops the router after that many passes and keeps
# whatever violations are left. The first full route of the fenced top
# (T6) went from 106,894 violations after pass 0 to 63,876 and 60,115 in
# 84 minutes, too slowly to end within a working session.
set end_iter {}
if {[info exists ::env(TOP_DROUTE_END_ITER)] && $::env(TOP_DROUTE_END_ITER) ne ""} {
  set end_iter [list -droute_end_iter $::env(TOP_DROUTE_END_ITER)]
}

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc           $top_build/reports/7_route_drc.rpt \
  -output_maze          $top_build/reports/7_route_maze.log \
  -drc_report_iter_step 10 \
  -verbose              1 \
  {*}$end_iter

# The kit's LEF has no antenna rules, so this finds nothing to check
check_antennas -report_file $top_build/reports/7_route_antennas.rpt

# The routes are saved before the fill, which once stopped the stage after
# a 70-minute route (DPL-0050, no RVT filler in the list).
write_db $top_build/7_route_unfilled.odb

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Decap first, largest to smallest, then plain filler for the last gaps.
# Each Vt flavour has its own implant, so every flavour brings its fillers.
set fill_masters {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

report_design_area
write_db $top_build/7_route.odb
