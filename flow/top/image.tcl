# ============================================================================
# image.tcl  Layout or congestion picture of a top database
# ============================================================================

set top_build $::env(TOP_BUILD)
set stage     $::env(TOP_STAGE)
set view      layout
if {[info exists ::env(TOP_IMAGE)] && $::env(TOP_IMAGE) ne ""} {
  set view $::env(TOP_IMAGE)
}

read_db $top_build/$stage.odb

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Supply wiring and the supply-only layers are hidden in every picture. A
# placed database also hides its signal wiring, so the cells in the bands
# and channels, the slices, the keep-out and the pins remain.
set hidden {
  "Nets/Power"
  "Nets/Ground"
  "Layers/M8"
  "Layers/M9"
}
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  lappend hidden "Shape Types/Routing/*" "Layers/M6" "Layers/M7"
}
set shown {"Misc/Detailed view"}
set resolution 0.25
set image $top_build/$stage.png

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# The placement's routing demand (RUDY) alone, over an empty outline
if {$view eq "congestion"} {
  set hidden {"Nets/*" "Layers/*" "Shape Types/*" "Instances/StdCells/*" "Tracks/*"}
  set shown {"Heat Maps/Estimated Congestion (RUDY)"}
  set resolution 2.0
  set image $top_build/${stage}_congestion.png
}

set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
foreach control $shown {
  lappend options -display_option [list $control true]
}

save_image -resolution $resolution {*}$options $image
