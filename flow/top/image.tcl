# ============================================================================
# image.tcl  Placement picture of a top database
# ============================================================================

set top_build $::env(TOP_BUILD)
set stage     $::env(TOP_STAGE)

read_db $top_build/$stage.odb

# Supply and signal wiring is hidden, so the cells in the bands and
# channels, the slices, the keep-out and the pins remain.
set hidden {
  "Shape Types/Routing/*"
  "Nets/Power"
  "Nets/Ground"
  "Layers/M6"
  "Layers/M7"
  "Layers/M8"
  "Layers/M9"
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list "Misc/Detailed view" true]

save_image -resolution 0.25 {*}$options $top_build/$stage.png
