# ============================================================================
# timing.tcl  The return scheduler alone, timed against its budget
# ============================================================================
#
# OpenSTA. Reads the netlist of synth.tcl and times the paths into its
# registers at SS with the core clock's period, setup uncertainty and
# derates and no wires: the paths from its own registers, and those from
# flash_rsp_avail, which comes from the top's pins and arrives at its
# interface budget, 445 ps after the clock. The other inputs leave registers
# in other units of the top, and their paths are timed only on the top's
# layout (flow/top/sched_paths.tcl). The check fails when the latest data
# arrival at a
# register exceeds SCHED_BUDGET_PS, when no such path is found, or when the
# figure cannot be read. Writes $SCHED_BUILD/timing.txt.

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

set avail [get_ports {flash_rsp_avail[*]}]
set_input_delay 445.0 -clock clk $avail

set regs_from [all_registers -clock_pins]
set regs_to   [all_registers -data_pins]
if {[llength $regs_from] == 0 || [llength $regs_to] == 0 || [llength $avail] != 128} {
  puts "SCHED TIMING FAIL: registers or flash_rsp_avail missing in the netlist"
  exit 1
}

# Every endpoint's worst path, listed by arrival
set paths [find_timing_paths -from [concat $regs_from $avail] -to $regs_to -path_delay max \
             -group_path_count 100000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  puts "SCHED TIMING FAIL: no path into a register"
  exit 1
}

set rows {}
foreach path $paths {
  lappend rows [list [expr {[$path data_arrival_time] * 1e12}] \
                     [get_full_name [get_property $path startpoint]] \
                     [get_full_name [get_property $path endpoint]]]
}
set rows  [lsort -real -decreasing -index 0 $rows]
set worst [lindex $rows 0 0]

set out [open $build/timing.txt w]
puts $out "Paths from registers and flash_rsp_avail into registers at SS, period 888.8 ps, budget $budget ps (latest arrival)"
set from_avail [lsearch -all -inline -glob -index 1 $rows flash_rsp_avail*]
set from_regs  [lsearch -all -inline -not -glob -index 1 $rows flash_rsp_avail*]
puts $out "[llength $rows] endpoints; the latest ten from a register and five from flash_rsp_avail:"
foreach row [concat [lrange $from_regs 0 9] [lrange $from_avail 0 4]] {
  puts $out [format "%8.1f ps  %s -> %s" {*}$row]
}
close $out

report_checks -to [get_property [lindex $paths 0] endpoint] -path_delay max -format full -digits 1 \
  > $build/worst_path.txt

if {![string is double -strict $worst]} {
  puts "SCHED TIMING FAIL: arrival not read"
  exit 1
}
set cells [llength [get_cells *]]
if {$worst > $budget} {
  puts [format "SCHED TIMING FAIL: worst arrival at a register %.1f ps, budget %s ps (%d cells)" $worst $budget $cells]
  exit 1
}
puts [format "SCHED TIMING PASS: worst arrival at a register %.1f ps, budget %s ps (%d cells)" $worst $budget $cells]
exit 0
