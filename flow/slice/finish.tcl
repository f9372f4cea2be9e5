# ============================================================================
# finish.tcl  Slice fill, final database, netlist and parasitics
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/views.tcl

set build $::env(SLICE_BUILD)
read_db $build/$::env(FINISH_INPUT).odb
read_corner_libraries
set ::clock_tree_built 1
read_flow_constraints

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Each Vt flavour has its own implant, so every flavour brings its fillers.
set fill_masters {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/final.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
report_stage final
