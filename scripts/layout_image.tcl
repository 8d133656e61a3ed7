# ============================================================================
# layout_image.tcl : layout picture of a placed or routed database
# ============================================================================

# The picture is drawn inside the GUI, which this same script starts.
if { ![info exists ::image_in_gui] } {
  read_db $::env(IMAGE_DB)
  set ::image_in_gui 1
  gui::show "source [file normalize [info script]]" false
} else {

gui::clear_highlights -1
gui::clear_selections
gui::fit

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# IMAGE_WIRES=0 leaves the signal and clock wires out, so that the placed
# cells, the banks and the partitions' outlines show on a routed database.
if {[info exists ::env(IMAGE_WIRES)] && !$::env(IMAGE_WIRES)} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
}

# A heat map is laid over the layout where one is named, for example
# "Placement Density" on a placed database or "Routing Congestion" once it
# has global routes. Layers are left out of such a picture.
if {[info exists ::env(IMAGE_HEAT_MAP)]} {
  gui::set_display_controls "Heat Maps/$::env(IMAGE_HEAT_MAP)" visible true
  gui::set_display_controls "Layers/*" visible false
}

# IMAGE_MARKERS names a category of markers that the database holds, such as
# the router's "DRC", to be drawn over the macros' and partitions' outlines.
if {[info exists ::env(IMAGE_MARKERS)]} {
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::select_marker_category $::env(IMAGE_MARKERS)
}

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / $::env(IMAGE_HEIGHT)}] $::env(IMAGE_PNG)

}
