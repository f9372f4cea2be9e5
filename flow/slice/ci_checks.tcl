# ============================================================================
# ci_checks.tcl  Macro legality and supply connection after placement
# ============================================================================

set build $::env(SLICE_BUILD)
read_db $build/5_gplace.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set core  [$block getCoreArea]
set problems {}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
  set name [$macro getName]
  set box  [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set rect [$other getBBox]
    if {[$box xMax] > [$rect xMin] && [$box xMin] < [$rect xMax] &&
        [$box yMax] > [$rect yMin] && [$box yMin] < [$rect yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr floating
      if {$floating <= 5} { lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no supply" }
    }
  }
}
# Cells are not legalized yet, so the grid itself is checked here and the
# cells by their supply pins above.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

if {[llength $problems]} {
  foreach problem $problems { puts "ci_checks: $problem" }
  error "[llength $problems] placement or supply problems, $floating unconnected supply pins"
}
puts "ci_checks: [llength $macros] macros legal, every supply pin connected"
