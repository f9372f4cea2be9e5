# ============================================================================
# final.tcl  Hand-off database, netlist, DEF and SPEF of the top
# ============================================================================

set top_build $::env(TOP_BUILD)
set platform_dir $::env(PLATFORM_DIR)

# The routed database without its ECO can be finished by naming it in
# TOP_FINAL_INPUT (7_route).
set final_input 8_eco
if {[info exists ::env(TOP_FINAL_INPUT)] && $::env(TOP_FINAL_INPUT) ne ""} {
  set final_input $::env(TOP_FINAL_INPUT)
}
read_db $top_build/$final_input.odb
puts "final: from $final_input.odb"
set block [ord::get_db_block]

global_connect
write_db  $top_build/final.odb
write_def $top_build/final.def

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps, decaps and fillers have supply pins only and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $top_build/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the SPEF of both corners
# comes from one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# write_spef only reports an empty extraction, so the files are checked
foreach corner {SS TT FF} {
  set spef $top_build/final_$corner.spef
  file delete $spef
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "no parasitics extracted for $spef"
  }
}
