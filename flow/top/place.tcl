# ============================================================================
# place.tcl  Global and detailed placement of the top's own cells
# ============================================================================

set top_build $::env(TOP_BUILD)

read_db $top_build/3_pdn.odb
source flow/top/load.tcl
source $platform_dir/setRC.tcl
read_sdc flow/sdc/fse_top_func.sdc

# The long nets between the west band and the slices run over the slices,
# and global route puts most of them on M6 and M7 (53% and 8% of the nets
# of 100 um or more in run T13), whose resistance is under half the
# platform's mean. The estimate takes one value for every signal net, and
# the short nets hardly depend on it, so every signal net is estimated as
# M6 and M7. At global route this left 22 ns less TNS than the platform's
# value (runs T14, T15).
set_wire_rc -signal -layers {M6 M7}

set block [ord::get_db_block]

# Repair draws on the same cells as synthesis
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7

# The crossbar's steering and beat registers, placed near each slice, drew
# the whole 1,024-bit in_data_q bus past every slice along the middle
# channel. They are fenced in the west band, next to in_data_q, so that each
# slice gets only its own registered beat.
source flow/top/xbar_region.tcl
if {[info exists ::env(TOP_APB_REGION)] && $::env(TOP_APB_REGION) eq "1"} {
  source flow/top/apb_region.tcl
}
source flow/top/fence.tcl

# The global placer counts every placement blockage as fixed area inside the
# fence, wherever it lies. The keep-out alone made the fence 163% full
# (GPL-0301), and the middle channel's partial blockage, used before the
# fence, stopped the fence from converging, so it was dropped. The keep-out
# is lifted during global placement and restored for legalization. Its rows
# are cut, so no cell is placed there.
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

# The free area is the bands and channels, about a sixth of the core. With
# 256 bins a side the placer diverged near an overflow of 0.24 and left
# 4,900 cells over the slices. At 128 bins it converges to 0.10. Timing-driven
# mode is left off, since the repair below does that work once.
#
# At a target density of 0.65 and no padding, the detailed router left
# 106,894 violations after its first pass (run T6), most of them end-of-line
# keep-outs, shorts and spacing on M2 to M4 where the cells stood densest:
# the middle channel and the west band at mid-height. The slice, placed at
# 0.60 with a site of padding on each side, routed clean. The top takes the
# same padding. With a density of 0.50 as well, the placer diverged (the
# wire length rose tenfold by iteration 440 and the overflow stayed above
# 0.40 after 4,400 iterations), so the density stays 0.65.
#
# After the request link went in (run T10), the same settings diverged
# like the 0.50 trial above (wire length 2.0e7 by iteration 440). With the
# density penalty's step capped at 1.02 rather than 1.05, the placer
# converged in about 1,080 iterations to a wire length of 1.45e6, where
# 64 bins gave 1.50e6 and a density of 0.70 still diverged.
#
# With TOP_MOUTH_BLOCKAGE=1 the middle channel's first 75 um east of the
# west band is blocked for global placement alone. In run T23 the placer
# filled it to 42 to 50% of its area (the band beside it 23 to 31%), mostly
# with the translators' logic, and the detailed route of T23c kept about
# 40% of its markers there (runs/top_droute.rst section 8). The registers
# beside the slice pins and the channel stages are placed below, after the
# blockage is gone.
set mouth ""
if {[info exists ::env(TOP_MOUTH_BLOCKAGE)] && $::env(TOP_MOUTH_BLOCKAGE) eq "1"} {
  set mouth_x1 [[$block getDieArea] xMax]
  set mouth_y1 0
  set mouth_y2 [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fse_slice"} continue
    set box [$inst getBBox]
    set mouth_x1 [expr {min($mouth_x1, [$box xMin])}]
    if {[$inst getOrient] eq "MX"} {
      set mouth_y1 [expr {max($mouth_y1, [$box yMax])}]
    } else {
      set mouth_y2 [expr {min($mouth_y2, [$box yMin])}]
    }
  }
  set mouth [odb::dbBlockage_create $block $mouth_x1 $mouth_y1 \
    [expr {$mouth_x1 + [ord::microns_to_dbu 75.0]}] $mouth_y2]
  puts [format "middle channel mouth blocked for global placement: (%.3f %.3f) (%.3f %.3f) um" \
    [ord::dbu_to_microns $mouth_x1] [ord::dbu_to_microns $mouth_y1] \
    [ord::dbu_to_microns [expr {$mouth_x1 + [ord::microns_to_dbu 75.0]}]] [ord::dbu_to_microns $mouth_y2]]
}
global_placement -density 0.65 -bin_grid_count 128 -pad_left 1 -pad_right 1 -max_phi_coef 1.02
if {$mouth ne ""} {
  odb::dbBlockage_destroy $mouth
}
foreach box $keepouts {
  odb::dbBlockage_create $block {*}$box
}

# A register whose output drives a slice pin, directly or through the
# inverter that synthesis puts after a QN flop, stands beside that pin with
# the inverter. The per-slice copies of the broadcasts were placed by wire
# length between their shared source and their slice, and sb_rd_index
# still reached slice 4 300.0 ps late (run T10). Fenced registers keep
# their fence, and the channel stages are placed below, with the per-slice
# copies of req_enable and of the broadcasts: beside the slices, the copy
# of slice 3 took req_enable from the west band 417.1 ps late after global
# route (run T18).
proc slice_load {net} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set cell [$load getInst]
    if {[[$cell getMaster] getName] eq "fse_slice"} {
      return [list $load ""]
    }
    if {![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} continue
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach far [[$output getNet] getITerms] {
        if {[$far isInputSignal] && [[[$far getInst] getMaster] getName] eq "fse_slice"} {
          return [list $far $cell]
        }
      }
    }
  }
  return {}
}

# The channel stages, and the per-slice copies of req_enable and of the
# broadcasts, which share their place
proc is_stage_register {inst} {
  if {![[$inst getMaster] isSequential]} { return 0 }
  return [expr {[string match g_cross* [$inst getName]] ||
                [regexp {^(slice_req_enable|slice_bist_start|slice_sb_rd_valid|slice_sb_rd_index)} [$inst getName]]}]
}

proc place_beside {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}

set pin_offset [ord::microns_to_dbu 2.0]
set pin_registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getGroup] ne "NULL" || [$master getType] ne "CORE" || ![$master isSequential]} continue
  if {[is_stage_register $inst]} continue
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set found [slice_load [$output getNet]]
    if {[llength $found] == 0} continue
    lassign $found load via
    set box [[$load getInst] getBBox]
    set pin [$load getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                   [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x [expr {[$box xMin] - $pin_offset}] }
      1 { set x [expr {[$box xMax] + $pin_offset}] }
      2 { set y [expr {[$box yMin] - $pin_offset}] }
      3 { set y [expr {[$box yMax] + $pin_offset}] }
    }
    place_beside $inst $x $y
    if {$via ne ""} {
      place_beside $via $x $y
    }
    incr pin_registers
    break
  }
}
puts "registers beside slice pins: $pin_registers"

# ----------------------------------------------------------------------------
# Channel stages
# ----------------------------------------------------------------------------

# Each path between the west band and a slice has one register in
# g_cross[s].u_cross, reached from its slice pin directly or through one gate
# (an inverter, or the AND of a synchronous reset). Wire length alone leaves a two-pin register anywhere
# on the line between its ends, so the stage is put where the line from the
# band's east edge to the slice's west pins has its middle: in the nearest
# vertical channel, or at the band's edge for the slices of the first two
# columns. Each register takes the height of its own slice pin, so both of
# its wires run straight in x over the slices on M6 and M7.
proc slice_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {D Q QN} || [$iterm getNet] eq "NULL"} continue
    foreach far [[$iterm getNet] getITerms] {
      if {$far eq $iterm} continue
      set cell [$far getInst]
      set master [$cell getMaster]
      if {[$master getName] eq "fse_slice"} {
        return [list $far ""]
      }
      if {[$master isSequential] || [$master getType] ne "CORE"} continue
      foreach pin [$cell getITerms] {
        if {$pin eq $far || [$pin getSigType] in {POWER GROUND} || [$pin getNet] eq "NULL"} continue
        foreach end [[$pin getNet] getITerms] {
          if {[[[$end getInst] getMaster] getName] ne "fse_slice"} continue
          if {[regexp {^(clk|rst_n|scan_)} [[$end getMTerm] getName]]} continue
          return [list $end $cell]
        }
      }
    }
  }
  return {}
}

set slice_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fse_slice"} continue
  set box [$inst getBBox]
  dict set slice_columns [$box xMin] [$box xMax]
}
set column_edges [lsort -integer [dict keys $slice_columns]]
set band_edge [expr {[lindex $column_edges 0] - [ord::microns_to_dbu 3.0]}]
set stage_x [list $band_edge]
foreach west [lrange $column_edges 0 end-1] east [lrange $column_edges 1 end] {
  lappend stage_x [expr {([dict get $slice_columns $west] + $east) / 2}]
}

set stage_registers 0
foreach inst [$block getInsts] {
  if {![is_stage_register $inst]} continue
  set found [slice_pin_of $inst]
  if {[llength $found] == 0} {
    error "channel stage [$inst getName] reaches no slice pin"
  }
  lassign $found pin via
  set slice_west [[[$pin getInst] getBBox] xMin]
  set middle [expr {($band_edge + $slice_west) / 2}]
  set best [lindex $stage_x 0]
  foreach x $stage_x {
    if {$x < $slice_west && abs($x - $middle) < abs($best - $middle)} {
      set best $x
    }
  }
  set pin_box [$pin getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  place_beside $inst $best $y
  if {$via ne ""} {
    place_beside $via $best $y
  }
  incr stage_registers
}
if {$stage_registers == 0} {
  error "no channel stage registers found"
}
puts "channel stage registers: $stage_registers at x [lmap x $stage_x {ord::dbu_to_microns $x}] um"

write_db $top_build/4_1_global.odb

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/top/scan.tcl

# The swap rebuilt every flop, so the crossbar's flops rejoin their fence
dict for {name -} $xbar_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "crossbar cell $name is gone after the scan swap"
  }
  if {[$inst getGroup] eq "NULL"} {
    $xbar_group addInst $inst
  }
}
if {[info exists apb_names]} {
  dict for {name -} $apb_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "APB register $name is gone after the scan swap"
    }
    if {[$inst getGroup] eq "NULL"} {
      $apb_group addInst $inst
    }
  }
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs
# The flops are scan flops from here on, so scan_en (about 8,000 SE pins) is
# buffered here like the reset.
repair_design -slew_margin 10 -cap_margin 10
write_db $top_build/4_2_repair.odb

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

# Repeaters that repair put over a slice are legalized from where they are,
# up to 80 um. Moving them to the slice edges first piled them up there, and
# the legalizer failed (DPL-0036).
#
# The legalizer keeps ungrouped cells out of the fence. Repeaters that
# repair put inside it join it first: left ungrouped, 3,633 of the 4,518
# were moved into the strip at the flash pins (run T11).
join_fence
detailed_placement -max_displacement {200 100}
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Paths to and from the slices are cut in this session only. The slice views
# carry the clock latency of an unbuilt tree, so their boundary misses by up
# to 1.5 ns are not real, and repair spent its passes on them. The report
# stage reads the full constraints again.
set slices [get_cells -filter "ref_name == fse_slice" *]
set_false_path -from $slices
set_false_path -to $slices

estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 5
join_fence
detailed_placement -max_displacement {200 100}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $top_build/4_place.odb
write_verilog $top_build/4_place.v
