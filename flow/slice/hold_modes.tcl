# ============================================================================
# hold_modes.tcl  Hold repair of the slice in the sign-off modes' case values
# ============================================================================

# With scan_mode free, a bypass flop's clock reaches it both through its
# clock gate and around it, and the hold check pairs the later of the two
# with the earlier launch. In the first ECO round of run S14h that asked
# for hold buffers at 525 endpoints (worst -48.8 ps at FF, about 500 cells
# beside the strip, and the ECO's global route overflowed by 1,469 against
# 83 before it), while the routed database, timed at FF in each sign-off
# mode with that mode's case values and extracted parasitics, held every
# hold check at +14.9 ps or more. Hold is therefore repaired twice, each
# time with one mode's values: in func with scan_en free, which also times
# the chains' SI paths and both values of the MBIST select, and in capture,
# where the bypass flops take their D with the clocks of their held gates.
# The func constraints of read_flow_constraints are restored at the end,
# with scan_mode held at 0.
proc repair_hold_in_modes {margin buffer_percent} {
  read_flow_constraints
  repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent

  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 1 [get_ports rst_n]
  set_case_analysis 0 [get_pins {u_bist.bist_sel$*/QN}]
  puts "capture: [clock_held_gates] held clock gates"
  repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent

  foreach clock [get_clocks -quiet held_gate_*] {
    delete_clock $clock
  }
  unset_case_analysis [get_ports rst_n]
  unset_case_analysis [get_pins {u_bist.bist_sel$*/QN}]
  read_flow_constraints
}
