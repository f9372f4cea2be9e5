# ============================================================================
# resolve_sdc_slice.tcl  Resolved constraints of one slice mode
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/views.tcl
source $::env(FLOW_ROOT)/flow/common/resolve_sdc.tcl

set db     $::env(SDC_DB)
set mode   $::env(SDC_MODE)
set output $::env(SDC_OUTPUT)
set spef   [file rootname $db].spef
require_file $db "routed slice database"
require_file $spef "slice parasitics"

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

# All three corners are loaded, so the reference pin of each port budget
# is the register nearest the mean arrival at every corner.
set corners {slow typical fast}
read_db $db
read_corner_libraries $corners
foreach corner $corners {
  read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/flow/sdc/fse_slice_$mode.sdc
write_resolved_sdc $output "flow/common/resolve_sdc_slice.tcl from [file tail $db], $mode mode"
