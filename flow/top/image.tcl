# ============================================================================
# image.tcl : layout picture of the placed top
# ============================================================================

# Run as openroad -gui with QT_QPA_PLATFORM=offscreen. save_image writes
# nothing there unless it is given an area and a resolution.
read_db $::env(IN_DB)

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list 0 0 [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]

gui::set_display_controls "Layers/*"         visible false
gui::set_display_controls "Instances/*"      visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -area $area -resolution 0.25 $::env(OUT_PNG)
exit
