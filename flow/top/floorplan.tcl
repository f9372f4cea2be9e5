# ============================================================================
# floorplan.tcl  Top outline, slice placement, keep-out and pins
# ============================================================================

set top_build    $::env(TOP_BUILD)
set platform_dir $::env(PLATFORM_DIR)
set slice_views  $::env(SLICE_VIEWS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $slice_views/fse_slice.lef
source flow/top/load.tcl
read_verilog $top_build/synth/fse_top.v
link_design fse_top

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Every size below is snapped to the row (0.27 um) or site (0.054 um) grid.
# The slices are then moved onto the routing tracks, by less than a track.
proc snap {value step} {
  return [expr {round(floor($value / $step + 1e-6)) * $step}]
}

set row_height 0.27
set site_width 0.054

set slice_master [[ord::get_db] findMaster fse_slice]
set slice_width  [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

set slice_span_x [expr {$site_width * ceil($slice_width / $site_width - 1e-6)}]
set slice_span_y [expr {$row_height * ceil($slice_height / $row_height - 1e-6)}]

# A channel is the gap between slice edges, at most 12 um. The west band
# holds the return crossbar, whose steering needs about 1,024 upright wires
# at every height (30 um overflowed), and the rest of the flash logic.
set west_band   [snap 100.0 $site_width]
set east_band   [snap 48.0 $site_width]
set channel_x   [snap [expr {12.0 - ($slice_span_x - $slice_width)}] $site_width]
set channel_y   [snap [expr {12.0 - ($slice_span_y - $slice_height)}] $row_height]
set edge_margin [snap 4.0 $row_height]

# The slice's pins lie on its own M4 and M5 tracks, and a pin that misses
# the top's tracks has no access point (DRT-0073). The column pitch is
# therefore a whole number of M5 tracks, and the die keeps one track pitch
# spare for the shift that puts the first column on track.
set track_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M5] getPitch]]
set pitch_x     [expr {$track_pitch * floor(($slice_width + $channel_x) / $track_pitch + 1e-6)}]
set channel_x   [expr {$pitch_x - $slice_width}]
set die_width   [expr {$west_band + 3 * $pitch_x + $slice_span_x + $east_band + $track_pitch}]
set die_height  [expr {2 * $edge_margin + 2 * $slice_span_y + $channel_y}]

# The rows stop two rows short of the die edge, so the outer rails lie
# wholly inside it.
set core_inset [expr {2 * $row_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]] \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

puts [format "outline %.3f x %.3f um, slice %.3f x %.3f um" $die_width $die_height $slice_width $slice_height]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Slices 0 to 3 form the north row (R0) and 4 to 7 the south row (MX), west
# to east. Mirroring the south row turns its compute pins to the south edge
# and its clock pins to the middle channel.
set south_y $edge_margin
set north_y [expr {$edge_margin + $slice_span_y + $channel_y}]

# Each position moves to the next one that puts the slice's first M4 pin on
# an M4 track and its first M5 pin on an M5 track. The west column moves
# east and the south row north, the north row south, so no channel grows.
set tech [ord::get_db_tech]
foreach layer {M4 M5} {
  set pin_box($layer) ""
  foreach mterm [$slice_master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$pin_box($layer) eq "" && [[$box getTechLayer] getName] eq $layer} {
          set pin_box($layer) $box
        }
      }
    }
  }
  if {$pin_box($layer) eq ""} {
    error "fse_slice has no pin on $layer"
  }
}
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] track_x0 - track_dx
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] track_y0 - track_dy
set pin_x [expr {([$pin_box(M5) xMin] + [$pin_box(M5) xMax]) / 2}]
set pin_y [expr {([$pin_box(M4) yMin] + [$pin_box(M4) yMax]) / 2}]

# The distance in dbu from an origin to the next one on track, upwards
proc to_track {origin pin track step} {
  set offset [expr {($origin + $pin - $track) % $step}]
  return [expr {$offset == 0 ? 0 : $step - $offset}]
}

set west_dbu  [ord::microns_to_dbu $west_band]
set south_dbu [ord::microns_to_dbu $south_y]
set north_dbu [ord::microns_to_dbu $north_y]
set height    [$slice_master getHeight]
set west_band [ord::dbu_to_microns [expr {$west_dbu + [to_track $west_dbu $pin_x $track_x0 $track_dx]}]]
set south_y   [ord::dbu_to_microns [expr {$south_dbu + [to_track $south_dbu [expr {$height - $pin_y}] $track_y0 $track_dy]}]]
set north_y   [ord::dbu_to_microns [expr {$north_dbu - ($track_dy - [to_track $north_dbu $pin_y $track_y0 $track_dy]) % $track_dy}]]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fse_slice"} continue
  if {![regexp {(\d+)\\?\]} [$inst getName] -> index]} {
    error "slice instance [$inst getName] has no index"
  }
  dict set slices $index $inst
}
if {[dict size $slices] != 8} {
  error "expected 8 fse_slice instances, found [dict size $slices]"
}

dict for {index inst} $slices {
  set column [expr {$index % 4}]
  set x [expr {$west_band + $column * $pitch_x}]
  if {$index < 4} {
    set y $north_y
    set orient R0
  } else {
    set y $south_y
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "slice %d  %-22s  %.3f %.3f  %s" $index [$inst getName] $x $y $orient]
}

# ----------------------------------------------------------------------------
# Fuse keep-out
# ----------------------------------------------------------------------------

# The fuse bank and its programming clamp take the south-east corner. No cell
# and no wire below M7 may enter it, so it gets a hard placement blockage,
# routing obstructions on M1 to M6 and no rows.
set keepout_width  40.0
set keepout_height 60.0
set keepout_x1 [ord::microns_to_dbu [expr {$die_width - $keepout_width}]]
set keepout_x2 [ord::microns_to_dbu $die_width]
set keepout_y2 [ord::microns_to_dbu $keepout_height]

odb::dbBlockage_create $block $keepout_x1 0 $keepout_x2 $keepout_y2
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x1 0 $keepout_x2 $keepout_y2
}

# Rows that run into the keep-out end at its west edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y2 || [$box xMax] <= $keepout_x1} continue
  set name   [$row getName]
  set site   [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites  [expr {($keepout_x1 - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
}

# ----------------------------------------------------------------------------
# Rows, taps
# ----------------------------------------------------------------------------

# The grid's M5 straps stop 0.54 um short of a slice, and the VSS rail of
# the row nearest the north and south slice rows lay too close to that
# edge for a via. Over each slice it was fed only from the channels, 165 um
# apart, and its cells saw 3.40% of drop (run T8). The rows keep 0.81 um
# from the slices, so every rail left has its vias.
cut_rows -halo_width_x 1.0 -halo_width_y 0.81
tapcell \
  -distance          25 \
  -tapcell_master    TAPCELL_ASAP7_75t_L \
  -endcap_master     TAPCELL_ASAP7_75t_L \
  -halo_width_x      1.0 \
  -halo_width_y      0.81

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Bus widths per slice come from the ports themselves, so each compute bit
# is sent to the edge above (north row) or below (south row) its own slice.
set bus_bits {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} bus
  dict incr bus_bits $bus
}

set core_pins {}
set flash_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  regsub {\[\d+\]$} $name {} bus
  if {[string match core_* $name]} {
    set bit 0
    regexp {\[(\d+)\]$} $name -> bit
    set slice [expr {$bit / ([dict get $bus_bits $bus] / 8)}]
    dict lappend core_pins $slice $name
  } elseif {[string match flash_* $name]} {
    lappend flash_pins $name
  } elseif {$name ne "clk"} {
    lappend east_pins $name
  }
}

dict for {slice names} $core_pins {
  set x1 [expr {$west_band + ($slice % 4) * $pitch_x}]
  set x2 [expr {$x1 + $slice_width}]
  set edge [expr {$slice < 4 ? "top" : "bottom"}]
  set_io_pin_constraint -pin_names $names -region $edge:$x1-$x2
}


# The east band is the only side for test and control. Nothing is placed
# beside the keep-out, so the pins start above it with a 4 um margin.
set east_low [expr {$keepout_height + 4.0}]
set_io_pin_constraint -pin_names $east_pins -region right:$east_low-$die_height

# The core clock enters at mid-height, on the middle channel's axis
set clock_y [expr {$die_height / 2.0}]
place_pin -pin_name clk -layer M4 -location [list $die_width $clock_y] \
  -pin_size {0.2 0.024} -force_to_die_boundary

# Each flash channel gets one slot of the west edge, channel 0 to the north,
# with its pins in bus order: the return side first, then the request side.
# The crossbar's input registers then stand at their channel's height.
set flash_buses {
  flash_rsp_valid 1 flash_rsp_tag 12 flash_rsp_data 128 flash_rsp_avail 16
  flash_rsp_grant 1 flash_rsp_grant_slice 3 flash_rsp_grant_win 1 flash_req_credit 1 flash_req_valid 1
  flash_req_data 48 flash_flush 1 flash_flush_done 1
}
set channel_pins {}
foreach channel {0 1 2 3 4 5 6 7} {
  foreach {bus width} $flash_buses {
    for {set bit 0} {$bit < $width} {incr bit} {
      set name "$bus\[[expr {$channel * $width + $bit}]\]"
      if {[$block findBTerm $name] eq "NULL"} {
        error "flash pin $name not found"
      }
      dict lappend channel_pins $channel $name
    }
  }
}
if {[llength [concat {*}[dict values $channel_pins]]] != [llength $flash_pins]} {
  error "flash pins: [llength $flash_pins] ports, [llength [concat {*}[dict values $channel_pins]]] in the channel slots"
}

set m4_pitch  [ord::dbu_to_microns [[$tech findLayer M4] getPitch]]
set slot      [expr {($die_height - 2 * $edge_margin) / 8.0}]
set pin_pitch [expr {$m4_pitch * floor($slot / ([llength [dict get $channel_pins 0]] + 1) / $m4_pitch)}]
set track_y   [ord::dbu_to_microns $track_y0]
dict for {channel names} $channel_pins {
  set slot_top [expr {$die_height - $edge_margin - $channel * $slot}]
  set y [expr {$slot_top - ($slot - ([llength $names] - 1) * $pin_pitch) / 2.0}]
  foreach name $names {
    set y_track [expr {$track_y + $m4_pitch * round(($y - $track_y) / $m4_pitch)}]
    place_pin -pin_name $name -layer M4 -location [list 0 $y_track] -pin_size {0.2 0.024} -force_to_die_boundary
    set y [expr {$y - $pin_pitch}]
  }
}
puts [format "flash pins: 8 slots of %.3f um, pitch %.3f um" $slot $pin_pitch]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks \
  -exclude left:*

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

report_design_area
write_db $top_build/2_floorplan.odb
