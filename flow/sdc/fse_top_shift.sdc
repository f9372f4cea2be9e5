# ============================================================================
# fse_top_shift.sdc  Top constraints, scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester shifts every chain at 10 ns
set clk_period  10000.0
set pclk_period 10000.0
set tck_period  40000.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
create_clock -name tck  -period $tck_period  [get_ports tck]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds scan_mode and scan_en high. The MBIST select inside each
# slice is a scan flop, held by the slice's own constraints and left free
# here.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views are typical only. They appear at this level only in a
# flat run, where the slices are read as netlists.
if {[llength [get_lib_cells -quiet */fakeram*]] > 0} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set core_inputs   [get_ports core_*  -filter "direction == input"]
set core_outputs  [get_ports core_*  -filter "direction == output"]
set flash_inputs  [get_ports flash_* -filter "direction == input"]
set flash_outputs [get_ports flash_* -filter "direction == output"]
set apb_inputs    [get_ports apb_*   -filter "direction == input"]
set apb_outputs   [get_ports apb_*   -filter "direction == output"]
set jtag_inputs   [get_ports jtag_*  -filter "direction == input"]
set jtag_outputs  [get_ports jtag_*  -filter "direction == output"]
set resets        [get_ports {rst_n presetn trst_n}]

# Chains 0 to 34 shift on clk, chain 35 on pclk
set scan_clk_inputs  {}
set scan_clk_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend scan_clk_inputs  [get_ports "scan_in\[$chain\]"]
  lappend scan_clk_outputs [get_ports "scan_out\[$chain\]"]
}
set scan_pclk_inputs  [get_ports {scan_in[35]}]
set scan_pclk_outputs [get_ports {scan_out[35]}]

# ----------------------------------------------------------------------------
# Boundary drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

set_input_delay  {*}$clk_reference -max 400.0 $core_inputs
set_input_delay  {*}$clk_reference -min 0.0   $core_inputs
set_output_delay {*}$clk_reference -max 400.0 $core_outputs
set_output_delay {*}$clk_reference -min 0.0   $core_outputs

set_input_delay  {*}$clk_reference -max 445.0 $flash_inputs
set_input_delay  {*}$clk_reference -min 0.0   $flash_inputs
set_output_delay {*}$clk_reference -max 445.0 $flash_outputs
set_output_delay {*}$clk_reference -min 0.0   $flash_outputs

# ----------------------------------------------------------------------------
# pclk interface
# ----------------------------------------------------------------------------

set pclk_reference [at_mean_arrival pclk]

set_input_delay  {*}$pclk_reference -max 4000.0 $apb_inputs
set_input_delay  {*}$pclk_reference -min 0.0    $apb_inputs
set_output_delay {*}$pclk_reference -max 4000.0 $apb_outputs
set_output_delay {*}$pclk_reference -min 0.0    $apb_outputs

# ----------------------------------------------------------------------------
# tck interface
# ----------------------------------------------------------------------------

# jtag_tdo is launched on the falling edge and sampled on the next rising
# edge, so its budget counts from the rising edge like the inputs.
set tck_reference [at_mean_arrival tck]

set_input_delay  {*}$tck_reference -max 16000.0 $jtag_inputs
set_input_delay  {*}$tck_reference -min 0.0     $jtag_inputs
set_output_delay {*}$tck_reference -max 16000.0 $jtag_outputs
set_output_delay {*}$tck_reference -min 0.0     $jtag_outputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set_input_delay  {*}$clk_reference  -max 4000.0 $scan_clk_inputs
set_input_delay  {*}$clk_reference  -min 0.0    $scan_clk_inputs
set_output_delay {*}$clk_reference  -max 4000.0 $scan_clk_outputs
set_output_delay {*}$clk_reference  -min 0.0    $scan_clk_outputs

set_input_delay  {*}$pclk_reference -max 4000.0 $scan_pclk_inputs
set_input_delay  {*}$pclk_reference -min 0.0    $scan_pclk_inputs
set_output_delay {*}$pclk_reference -max 4000.0 $scan_pclk_outputs
set_output_delay {*}$pclk_reference -min 0.0    $scan_pclk_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset is asynchronous and enters a reset synchronizer (or, for
# trst_n, the TAP's asynchronous clears). It is bounded by one period of its
# own domain instead of an input delay, and carries no hold check.
set_max_delay $clk_period  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_max_delay $tck_period  -ignore_clock_latency -from [get_ports trst_n]
# Hold at an asynchronous reset input has no launching edge to hold against.
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Namespace registers, controls and the MBIST start cross into clk as held
# data behind a synchronized handshake. The data must settle within one clk
# period so it is stable before the synchronized request is seen.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks {pclk tck}] -to [get_clocks clk]
# Held data behind a handshake has no hold requirement at the receiver.
set_false_path -hold -from [get_clocks {pclk tck}] -to [get_clocks clk]

# Status and MBIST results cross out of clk as held data after a
# synchronized done, under the same one-period bound.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks {pclk tck}]
# Held data behind a handshake has no hold requirement at the receiver.
set_false_path -hold -from [get_clocks clk] -to [get_clocks {pclk tck}]
