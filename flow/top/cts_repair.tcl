# ============================================================================
# cts_repair.tcl  Timing repair on the clock tree, both corners
# ============================================================================

set top_build $::env(TOP_BUILD)
set top_corners {SS FF}

read_db $top_build/5_1_tree.odb
source flow/top/load.tcl
source flow/top/fence.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M6 M7}

# The SDC is read once the tree exists, so the port budgets count from the
# registers' mean arrival.
set ::clock_tree_built 1
read_sdc flow/sdc/fse_top_func.sdc

# scan_en is left free here, so the shift paths (QN to SI) get hold repair
# in the same pass as the functional ones. repair_design skips a net held
# by case analysis, and scan_mode reached 12 ns of slew unbuffered, so it
# is freed as well.
unset_case_analysis [get_ports {scan_en scan_mode}]

set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*]

# The slice views give their inputs no slew limit, so a net from one buffer
# to four slices reached 2.3 ns at the far pins unrepaired. The limit of
# the kit's own cells (320 ps) is applied to every pin for repair.
set_max_transition 320 [current_design]

set_routing_layers -signal M2-M7 -clock M4-M7

estimate_parasitics -placement
puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A tie cell is a constant to repair_design as well. One TIELO drove 37
# output buffers across the die at 10 ns of slew, so every tie load gets a
# tie cell of its own beside it.
set tie_masters {}
foreach cell [get_cells -filter "ref_name =~ TIE*"] {
  lappend tie_masters [get_property $cell ref_name]
}
foreach master [lsort -unique $tie_masters] {
  set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
  repair_tie_fanout -separation 2 [get_full_name [lindex [get_lib_cells */$master] 0]]/$port
}

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
join_fence
detailed_placement -max_displacement {200 100}

estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 5

# Hold repair may use the kit's delay cells, which the platform's *xp*
# pattern bars. The flash inputs need about 50 ps each at FF (the 5%
# derates on about 480 ps of clock path), and with plain buffers repair
# put in 8,004 cells, spread along the input wires, whose delay at SS then
# broke setup on the same inputs by 323.8 ps (run T11).
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10

join_fence
detailed_placement -max_displacement {200 100}
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -placement
puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $top_build/5_cts.odb
