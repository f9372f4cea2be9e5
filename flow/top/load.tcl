# ============================================================================
# load.tcl  Slow-corner Liberty for the top stages
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set top_build    $::env(TOP_BUILD)
set slice_views  $::env(SLICE_VIEWS)

# ----------------------------------------------------------------------------
# Liberty, slow corner
# ----------------------------------------------------------------------------

# The placement stages time the slow corner alone. The fast corner enters
# with hold repair after the clock tree.
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_*.lib*] 0]
  }
}
read_liberty $slice_views/fse_slice_SS.lib
