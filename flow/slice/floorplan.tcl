# ============================================================================
# floorplan.tcl  Slice outline, macro field, pins and taps
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/views.tcl

set build $::env(SLICE_BUILD)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach name $macro_names {
  read_lef $platform_dir/lef/$name.lef
}
read_corner_libraries
read_verilog $build/synth/fse_slice.v
link_design fse_slice
read_flow_constraints

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Dead cells
# The kept chain wires of synth_keep.tcl end ABC's cones at each column, but
# ABC also leaves a driver on each kept wire that it did not use. Cells that
# drive no load or port are removed until none is left.
proc dead_cells {block} {
  set dead {}
  foreach inst [$block getInsts] {
    set loads 0
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$outputs > 0 && $loads == 0 && ![[$inst getMaster] isBlock]} {
      lappend dead $inst
    }
  }
  return $dead
}
set removed 0
while {[llength [set dead [dead_cells $block]]] > 0} {
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr removed
  }
}
puts "dead cells removed: $removed"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set window_macros {}
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  switch -glob [$master getName] {
    fakeram_256x128 { lappend window_macros $inst }
    fakeram7_64x28  { set scoreboard_macro $inst }
    DFFHQN*         { incr flop_count; set cell_area [expr {$cell_area + $area}] }
    default         { set cell_area [expr {$cell_area + $area}] }
  }
}
if {[llength $window_macros] != 8 || ![info exists scoreboard_macro]} {
  error "expected eight fakeram_256x128 and one fakeram7_64x28"
}

set window_master [[lindex $window_macros 0] getMaster]
set macro_width   [expr {[$window_master getWidth]  / double($dbu)}]
set macro_height  [expr {[$window_master getHeight] / double($dbu)}]
set sb_master     [$scoreboard_macro getMaster]
set sb_width      [expr {[$sb_master getWidth]  / double($dbu)}]
set sb_height     [expr {[$sb_master getHeight] / double($dbu)}]
set macro_area    [expr {8 * $macro_width * $macro_height + $sb_width * $sb_height}]

# Growth from the synthesized netlist to the routed slice: the SDFH swap
# (0.073 um2 a flop), about five BUFx2 of hold padding on each macro input
# (1,140 inputs), and 10% of the logic for repair and the clock tree.
set scan_area   [expr {$flop_count * 0.0729}]
set hold_area   [expr {1140 * 5 * 0.0729}]
set repair_area [expr {0.10 * $cell_area}]
set routed_area [expr {$macro_area + $cell_area + $scan_area + $hold_area + $repair_area}]

set target_utilization 0.52
set aspect             1.2
set row_height         0.27
set core_margin        0.54

# The window stack is two macro rows and the 12 um bus strip, with 2 um
# spare above it so that the slice stays at least 182 um tall. The width
# holds the logic column and four macro columns, each with its pin channel.
# About 340 nets run upright through a pin channel at its busiest height.
# With 11 um channels they met about 400 tracks of M3 and M5 and global
# routing overflowed by 9,042, so the channels take 14.75 um from the
# logic column, which needs about 25 um.
set bus_strip      12.0
set pin_channel    14.75
set logic_column   25.0
set stack_height   [expr {2 * $macro_height + $bus_strip + 2 * $core_margin + 2.0}]
set field_width    [expr {4 * ($macro_width + $pin_channel) + $logic_column + 2 * $core_margin}]

set area_width  [expr {sqrt($routed_area / $target_utilization / $aspect)}]
set width       [expr {max($area_width, $stack_height / $aspect, $field_width)}]
set rows        [expr {int(ceil(($aspect * $width - 2 * $core_margin) / $row_height))}]
set height      [expr {$rows * $row_height + 2 * $core_margin}]
set width       [expr {round($height / $aspect / 0.432) * 0.432}]

puts [format "outline: cells %.0f um2, macros %.0f um2, routed estimate %.0f um2" \
  $cell_area $macro_area $routed_area]
puts [format "outline: %.3f x %.3f um, estimated routed utilization %.1f%%" \
  $width $height [expr {100.0 * $routed_area / (($width - 2 * $core_margin) * ($height - 2 * $core_margin))}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macro field
# ----------------------------------------------------------------------------

# Window w, page p sits in row w (window 1 above) and column p (page 0 to
# the west). The window 0 row is mirrored, so the read pins of both rows
# face the bus strip, where each column merges its word into the chain. The field is flush with the east and south core edges, so no
# sliver rows are left there. Origins sit on the M4 track pitch so that the
# macro pins line up with the tracks.
set core_right  [expr {$width - $core_margin}]
set row_step    [expr {$macro_height + $bus_strip}]

foreach inst $window_macros {
  if {![regexp {u_mem_w([01])_p([0-3])[./]} [$inst getName] -> window page]} {
    error "unexpected window macro [$inst getName]"
  }
  set x [expr {$core_right - (4 - $page) * $macro_width - (3 - $page) * $pin_channel}]
  set y [expr {$core_margin + $window * $row_step}]
  set x [expr {floor($x / 0.048) * 0.048}]
  set y [expr {ceil($y / 0.048) * 0.048}]
  set orientation [expr {$window == 0 ? "MX" : "R0"}]

  # Mirrored about its 84 um height, a macro's pins land half an M4 pitch
  # off the tracks, and the router found no path to them (DRT-0255), so the
  # mirrored row moves up by that half pitch.
  if {$orientation eq "MX"} {
    set y [expr {$y + 0.024}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}
set field_left [expr {$core_right - 4 * $macro_width - 3 * $pin_channel}]

# The scoreboard macro stands in the logic column beside the request logic,
# just above the bus strip, with its pins facing the west edge.
set strip_center [expr {$core_margin + $macro_height + $bus_strip / 2.0}]
set sb_x [expr {floor(($core_margin + 14.0) / 0.048) * 0.048}]
set sb_y [expr {ceil(($strip_center + 2.0) / 0.048) * 0.048}]
place_macro -macro_name [$scoreboard_macro getName] -location [list $sb_x $sb_y] -orientation R0 -exact

# ----------------------------------------------------------------------------
# Bus strip
# ----------------------------------------------------------------------------

# The strip carries every horizontal wire of the macro field. Rows there
# would bring M2 rails, and M2-M5 via stacks wherever a strap crosses a
# rail, which block M2 and M4 tracks. The strip is kept free of rows.
set strip_bottom [expr {int(($core_margin + $macro_height) * $dbu)}]
set strip_top    [expr {int(($core_margin + $macro_height + $bus_strip) * $dbu)}]
set strip_west   [expr {int(($field_left - 1.08) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $strip_bottom || [$box yMax] > $strip_top} continue
  set site   [$row getSite]
  set name   [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites  [expr {($strip_west - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 0.54

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins sit on routing tracks and step over the M5 supply straps laid by
# pdn.tcl (a pair 0.312 wide every 5.4 um, from 0.3 um inside the core).
proc clear_of_straps {x} {
  set phase [expr {fmod($x - 0.84 + 5.4, 5.4)}]
  return [expr {$phase > 0.41 && $phase < 5.3}]
}

proc place_edge_pins {names edge first last} {
  global width height
  set count [llength $names]
  if {$edge eq "west"} {
    set step [expr {($last - $first) / max(1, $count - 1)}]
    set position $first
    foreach name $names {
      set y [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
      place_pin -pin_name $name -layer M4 -location [list 0.1 $y] -pin_size {0.2 0.024}
      set position [expr {$position + $step}]
    }
    return
  }
  set y [expr {$edge eq "north" ? $height - 0.1 : 0.1}]
  set tracks {}
  for {set x [expr {0.012 + ceil(($first - 0.012) / 0.048) * 0.048}]} {$x <= $last} {set x [expr {$x + 0.048}]} {
    if {[clear_of_straps $x]} { lappend tracks $x }
  }
  if {[llength $tracks] < $count} {
    error "$count $edge pins do not fit between $first and $last um"
  }
  set stride [expr {[llength $tracks] / double($count)}]
  set index 0
  foreach name $names {
    set x [lindex $tracks [expr {int($index * $stride)}]]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.2}
    incr index
  }
}

proc bus_pins {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# West edge: the top's bus order, north to south, over 60 um centred on the
# bus strip.
set west_pins [concat \
  [bus_pins req_enable] [bus_pins req_valid] [bus_pins req_credit] [bus_pins req_data*] \
  [bus_pins win_release*] \
  [bus_pins req_ack_valid] [bus_pins req_ack_id*] [bus_pins req_ack_chan*] \
  [bus_pins beat_valid] [bus_pins beat_tag*] [bus_pins beat_data*]]
place_edge_pins $west_pins west [expr {$strip_center + 30.0}] [expr {$strip_center - 30.0}]

# North edge above the logic column: compute port, then MBIST and status,
# then scan.
set north_pins [concat \
  [bus_pins core_cmd_*] [bus_pins core_win_ready*] [bus_pins core_rd_*] [bus_pins core_rel_*] \
  [bus_pins bist_*] [bus_pins sb_rd_*] [bus_pins stat_*] \
  [bus_pins scan_mode] [bus_pins scan_en] [bus_pins scan_in*] [bus_pins scan_out*]]
place_edge_pins $north_pins north 1.0 [expr {$field_left - 1.0}]

# South edge above the logic column: clock in the middle, reset beside it.
set logic_middle [expr {($core_margin + $field_left) / 2.0}]
place_edge_pins {rst_n clk} south [expr {$logic_middle - 2.0}] [expr {$logic_middle + 2.0}]

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} { incr placed }
}
if {$placed != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - $placed}] pins left unplaced"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M5 -clock M4-M5

write_db $build/2_floorplan.odb
