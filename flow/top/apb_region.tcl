# ============================================================================
# apb_region.tcl  Region for the APB unit's pclk registers in the east band
# ============================================================================

# Sourced by place.tcl before global placement, with the design loaded.
# Leaves apb_group and apb_names for the scan swap, which rebuilds flops.
#
# The APB pins, pclk and presetn stand on the east edge at mid-height, and
# the clk-side copies of the namespace offsets stand with the translators
# in the west band (xbar_region.tcl). Placed by wire length between the
# two, the unit's registers filled the middle channel from x = 150 to
# 450 um (1,254 of its 1,990 registers in run T23's repaired route), and
# the detailed route kept a few hundred violations in each 25 um of that
# channel (run T23c). The registers clocked by pclk join a region in the
# east band beside the pins, so that only the held namespace crossing
# (one register to one register, constrained by the crossing's max delay)
# runs the long way, over the slices.

set block [ord::get_db_block]

# The clock root of a register: the port reached backwards through clock
# gates and buffers
proc apb_clock_root {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { return "" }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set net "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

set apb_names {}
set apb_unknown 0
foreach inst [$block getInsts] {
  if {![string match u_apb.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set root [apb_clock_root $inst]
  if {$root eq "pclk"} {
    dict set apb_names [$inst getName] 1
  } elseif {$root ne "clk"} {
    incr apb_unknown
    puts "apb region: [$inst getName] has clock root '$root'"
  }
}
if {$apb_unknown} {
  error "apb region: $apb_unknown APB registers with neither pclk nor clk as their clock root"
}
# 512 namespace offsets, 32 read data and the rest of the register file
if {[dict size $apb_names] < 600} {
  error "apb region: [dict size $apb_names] pclk registers in u_apb, expected at least 600"
}

# The region: 40 um of the east band's width, 70 um high, centred on the
# APB pins' median height, 3 um from the slices and from the core's east edge
set core [$block getCoreArea]
set east_start [[$block getDieArea] xMin]
set pin_ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fse_slice"} {
    set east_start [expr {max($east_start, [[$inst getBBox] xMax])}]
  }
}
foreach bterm [$block getBTerms] {
  if {![string match apb_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[llength $pin_ys] == 0} {
  error "apb region: no apb_* port found"
}
set apb_x1 [expr {$east_start + [ord::microns_to_dbu 3.0]}]
set apb_x2 [expr {[$core xMax] - [ord::microns_to_dbu 3.0]}]
set apb_mid [lindex [lsort -integer $pin_ys] [expr {[llength $pin_ys] / 2}]]
set apb_y1 [expr {$apb_mid - [ord::microns_to_dbu 35.0]}]
set apb_y2 [expr {$apb_mid + [ord::microns_to_dbu 35.0]}]
if {$apb_x2 - $apb_x1 < [ord::microns_to_dbu 30.0]} {
  error "apb region: the east band leaves [ord::dbu_to_microns [expr {$apb_x2 - $apb_x1}]] um"
}

set apb_region [odb::dbRegion_create $block apb_fence]
$apb_region setRegionType INCLUSIVE
odb::dbBox_create $apb_region $apb_x1 $apb_y1 $apb_x2 $apb_y2
set apb_group [odb::dbGroup_create $apb_region apb_fence]
dict for {name -} $apb_names {
  $apb_group addInst [$block findInst $name]
}
puts [format "apb region: %d pclk registers, (%.3f %.3f) (%.3f %.3f) um" [dict size $apb_names] \
  [ord::dbu_to_microns $apb_x1] [ord::dbu_to_microns $apb_y1] \
  [ord::dbu_to_microns $apb_x2] [ord::dbu_to_microns $apb_y2]]
