# ============================================================================
# fse_slice_shift.sdc  Slice constraints, scan shift
# ============================================================================

# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds both test inputs high for the whole pattern load.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The MBIST select is held off while shifting. The select flop stores
# bist_sel, so its QN pin is held at 1.
set_case_analysis 1 [get_pins {u_bist.bist_sel$*/QN}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views are typical only.
set fakerams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $fakerams
set_timing_derate -late  1.10 -cell_delay -cell_check $fakerams

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Compute port (north edge)
# ----------------------------------------------------------------------------

# Wired straight to the top's own core_ ports, so the top's 400 ps holds.
set core_in  [get_ports {core_cmd_valid core_cmd_data[*] core_rd_en core_rd_addr[*] core_rel_valid core_rel_win}]
set core_out [get_ports {core_cmd_ready core_win_ready[*] core_rd_data[*] core_rel_ready}]
set_input_delay  {*}$outside -max 400 $core_in
set_input_delay  {*}$outside -min 0   $core_in
set_output_delay {*}$outside -max 400 $core_out
set_output_delay {*}$outside -min 0   $core_out

# ----------------------------------------------------------------------------
# Request, beat, MBIST and status ports
# ----------------------------------------------------------------------------

# These cross the top from its west band, or to its east test band, over
# up to 700 um of M6 and M7 with repeaters in the vertical channels. A
# BUFx6f every 150 um costs about 41 ps per 100 um at SS, so the wire takes
# 290 ps, or 320 ps with the 5% derate and the detour to the repeaters.
#
#   input   top clock-to-output 80 + wire 320                    400 ps
#   output  wire 320 + top setup 30 + margin 50                  400 ps
#
# rst_n is released through the reset synchronizer in func and bist, and
# through the scan bypass in shift. It takes the same budget, so recovery
# and removal at the synchronizer are timed as well.
set top_in  [get_ports {rst_n req_enable req_credit req_ack_* beat_* bist_start sb_rd_valid sb_rd_index[*]}]
set top_out [get_ports {req_valid req_data[*] win_release[*] bist_busy bist_done bist_refused bist_fail[*] sb_rd_done sb_rd_data[*] stat_*}]
set_input_delay  {*}$outside -max 400 $top_in
set_input_delay  {*}$outside -min 0   $top_in
set_output_delay {*}$outside -max 400 $top_out
set_output_delay {*}$outside -min 0   $top_out

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains shift at 100 MHz with the tester's 4 ns on each side.
set_input_delay  {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]
