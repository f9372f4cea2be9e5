# ============================================================================
# timing.tcl  The return scheduler alone, timed against its budget
# ============================================================================
#
# OpenSTA. Reads the netlist of synth.tcl and times its register-to-register
# paths at SS with the core clock's period, setup uncertainty and derates and
# no wires. The check fails when the latest data arrival at a register
# exceeds SCHED_BUDGET_PS, when no such path is found, or when the figure
# cannot be read. Writes $SCHED_BUILD/timing.txt.

set build  $::env(SCHED_BUILD)
set budget $::env(SCHED_BUDGET_PS)

foreach lib [lsort [glob $::env(SCHED_LIB_DIR)/*.lib]] {
  read_liberty $lib
}
read_verilog $build/top_rsp_sched.v
link_design top_rsp_sched

create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set regs_from [all_registers -clock_pins]
set regs_to   [all_registers -data_pins]
if {[llength $regs_from] == 0 || [llength $regs_to] == 0} {
  puts "SCHED TIMING FAIL: no registers in the netlist"
  exit 1
}

set paths [find_timing_paths -from $regs_from -to $regs_to -path_delay max \
             -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  puts "SCHED TIMING FAIL: no register-to-register path"
  exit 1
}

set out [open $build/timing.txt w]
puts $out "Register-to-register paths at SS, period 888.8 ps, budget $budget ps (latest arrival)"
set worst ""
foreach path $paths {
  set arrival [expr {[$path data_arrival_time] * 1e12}]
  set start   [get_full_name [get_property $path startpoint]]
  set end     [get_full_name [get_property $path endpoint]]
  if {$worst eq ""} {
    set worst $arrival
  }
  puts $out [format "%8.1f ps  %s -> %s" $arrival $start $end]
}
close $out

report_checks -from $regs_from -to $regs_to -path_delay max -format full -digits 1 \
  > $build/worst_path.txt

if {![string is double -strict $worst]} {
  puts "SCHED TIMING FAIL: arrival not read"
  exit 1
}
set cells [llength [get_cells *]]
if {$worst > $budget} {
  puts [format "SCHED TIMING FAIL: worst register-to-register arrival %.1f ps, budget %s ps (%d cells)" $worst $budget $cells]
  exit 1
}
puts [format "SCHED TIMING PASS: worst register-to-register arrival %.1f ps, budget %s ps (%d cells)" $worst $budget $cells]
exit 0
