# ============================================================================
# pdn.tcl  Top power grid, slice taps and bumps
# ============================================================================

set top_build $::env(TOP_BUILD)

read_db $top_build/2_floorplan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# M1 and M2 follow the rows of the bands and channels, and M5 straps collect
# them. M6 and M7 are shared with the crossbar and request wires, so their
# straps are kept sparse. M8 and M9 carry nothing but supply and form a
# dense mesh under the bumps.
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48  -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.4   -pitch 6.0  -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.4   -pitch 6.0  -offset 1.0

# The default via arrays above M5 break the cut spacing rules (V6 0.045 um,
# V8 0.057 um), so the cut pitch is given on those connections.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Slice taps
# ----------------------------------------------------------------------------

# A slice's power pins are its M5 straps. The top's M6 straps cross them and
# are dropped onto every crossing.
define_pdn_grid -name slice_taps -macro -cells fse_slice -voltage_domains CORE \
  -halo {1.0 0.54 1.0 0.54}
add_pdn_connect -grid slice_taps -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Fuse keep-out
# ----------------------------------------------------------------------------

# pdngen runs its straps through the keep-out. Every supply shape below M7
# is cut back to the keep-out's edge, and vias inside it are removed.
set keepout_box [lindex [$block getBlockages] 0]
set keepout [$keepout_box getBBox]
set keepout_x1 [$keepout xMin]
set keepout_y2 [$keepout yMax]
set low_layers {M1 M2 M3 M4 M5 M6}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape xMax] <= $keepout_x1 || [$shape yMin] >= $keepout_y2} continue
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getBottomLayer] getName] in $low_layers} {
          odb::dbSBox_destroy $shape
        }
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getName] ni $low_layers} continue
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      set wire_type [$shape getWireShapeType]
      odb::dbSBox_destroy $shape
      if {$x1 < $keepout_x1} {
        odb::dbSBox_create $swire $layer $x1 $y1 $keepout_x1 $y2 $wire_type
      }
      if {$y2 > $keepout_y2} {
        odb::dbSBox_create $swire $layer [expr {max($x1, $keepout_x1)}] $keepout_y2 $x2 $y2 $wire_type
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Bumps sit on a 50 um grid over the whole top, VDD and VSS alternating in
# both directions. Each bump is a block pin made of the M9 straps of its own
# net that lie under its 20 um pad, so sign-off feeds the grid over the pad
# footprint and not at a single point.
set bump_pitch 50.0
set pad_size   20.0
set die [$block getDieArea]
set columns [expr {int([ord::dbu_to_microns [$die dx]] / $bump_pitch)}]
set rows    [expr {int([ord::dbu_to_microns [$die dy]] / $bump_pitch)}]
set margin_x [expr {([ord::dbu_to_microns [$die dx]] - ($columns - 1) * $bump_pitch) / 2.0}]
set margin_y [expr {([ord::dbu_to_microns [$die dy]] - ($rows - 1) * $bump_pitch) / 2.0}]
set m9 [$tech findLayer M9]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set straps($net_name) {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        lappend straps($net_name) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

set bump_file [open $top_build/bumps.csv w]
puts $bump_file "net,x_um,y_um,pad_um"
set half [ord::microns_to_dbu [expr {$pad_size / 2.0}]]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$margin_x + $column * $bump_pitch}]
    set y [expr {$margin_y + $row * $bump_pitch}]
    set cx [ord::microns_to_dbu $x]
    set cy [ord::microns_to_dbu $y]
    set bterm [$block findBTerm $net_name]
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    set covered 0
    foreach strap $straps($net_name) {
      lassign $strap x1 y1 x2 y2
      set bx1 [expr {max($x1, $cx - $half)}]
      set bx2 [expr {min($x2, $cx + $half)}]
      set by1 [expr {max($y1, $cy - $half)}]
      set by2 [expr {min($y2, $cy + $half)}]
      if {$bx1 >= $bx2 || $by1 >= $by2} continue
      odb::dbBox_create $bpin $m9 $bx1 $by1 $bx2 $by2
      incr covered
    }
    if {$covered == 0} {
      error "bump $net_name at $x $y lies on no $net_name strap"
    }
    puts $bump_file [format "%s,%.3f,%.3f,%.1f" $net_name $x $y $pad_size]
  }
}
close $bump_file
puts "bumps: $columns x $rows at $bump_pitch um"

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $top_build/3_pdn.odb
