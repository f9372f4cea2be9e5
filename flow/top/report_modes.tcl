# ============================================================================
# report_modes.tcl  Placed timing of one mode at the slow corner
# ============================================================================

set top_build $::env(TOP_BUILD)
set mode      $::env(TOP_MODE)
set stage     $::env(TOP_STAGE)

read_db $top_build/$stage.odb
source flow/top/load.tcl
source $platform_dir/setRC.tcl
read_sdc flow/sdc/fse_top_$mode.sdc
estimate_parasitics -placement

puts "mode $mode, stage $stage, corner SS"
report_worst_slack -max
report_worst_slack -min
report_tns
check_setup -verbose
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# ----------------------------------------------------------------------------
# Top register to register
# ----------------------------------------------------------------------------

# Paths to and from the slices are left out here, because the slice views
# carry the clock latency of an unbuilt tree.
set top_registers [get_cells -filter "ref_name != fse_slice" [all_registers -cells]]
puts "top registers: [llength $top_registers]"
report_checks -path_delay max -from $top_registers -to $top_registers \
  -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -from $top_registers -to $top_registers -format end -group_path_count 100000 \
  > $top_build/reports/${stage}_${mode}_reg2reg_ends.rpt
