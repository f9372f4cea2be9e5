# ============================================================================
# fence.tcl  Repair buffers inside a fence join it
# ============================================================================

# Repair and hold buffers join no group. While the fence was exclusive,
# the legalizer moved each one that repair put inside it out, the hold
# buffers of flash_rsp_data crowded the strip between the fence and the
# pins, and legalization did not end. Every ungrouped cell inside the
# crossbar's fence, or inside the APB unit's region where it exists
# (apb_region.tcl), still joins it before each legalization, which keeps
# it there.
proc join_fence {} {
  set block [ord::get_db_block]
  if {[$block findGroup xbar_fence] eq "NULL"} {
    error "the database holds no xbar_fence group"
  }
  foreach name {xbar_fence apb_fence} {
    set group [$block findGroup $name]
    if {$group eq "NULL"} continue
    set box [lindex [[$group getRegion] getBoundaries] 0]

    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }

    set area 0.0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {100.0 * $area / ([$box getDX] * double([$box getDY]))}]
    puts [format "%s: %d cells joined, %d in all, %.1f%% full" $name $joined [llength [$group getInsts]] $utilization]
    if {$utilization > 90.0} {
      error [format "%s is %.1f%% full" $name $utilization]
    }
  }
}
