# ============================================================================
# resolve_sdc_top.tcl  Resolved constraints of one top mode
# ============================================================================

source flow/common/resolve_sdc.tcl

set db     $::env(SDC_DB)
set mode   $::env(SDC_MODE)
set output $::env(SDC_OUTPUT)
require_file $db "routed top database"

# All three corners are loaded, so the reference pin of each port budget
# is the register nearest the mean arrival at every corner.
set top_corners {SS TT FF}
foreach corner $top_corners {
  require_file [file rootname $db]_$corner.spef "top parasitics"
  require_file $::env(SLICE_VIEWS)/fse_slice_$corner.lib "slice Liberty view"
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

read_db $db
source flow/top/load.tcl
foreach corner $top_corners {
  read_spef -corner $corner [file rootname $db]_$corner.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc flow/sdc/fse_top_$mode.sdc
write_resolved_sdc $output "flow/common/resolve_sdc_top.tcl from [file tail $db], $mode mode"
