# ----------------------------------------------------------------------------
# picture.tcl  PNG of the top's layout
# ----------------------------------------------------------------------------
# Needs QT_QPA_PLATFORM=offscreen, and an absolute path for the image.

read_db $::env(TOP_ODB)

proc draw {} {
    gui::clear_highlights -1
    gui::clear_selections
    gui::fit

    # Cells, partitions and pins. The supply nets are left out, because
    # their rails and straps would hide the cells below them.
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true

    # One pixel for every 0.25 um
    save_image -resolution 0.25 $::env(TOP_PICTURE)
}

gui::show draw false
