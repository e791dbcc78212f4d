# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a top checkpoint
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells are drawn only above a few pixels, so the placement pictures are
# wide. The display controls exist only in the viewer, which runs the view
# and closes.
set view {
    gui::set_display_controls "*"                    visible false
    foreach layer $::env(PICTURE_LAYERS) {
        gui::set_display_controls "Layers/$layer"    visible true
    }
    gui::set_display_controls "Nets/*"               visible true
    # PICTURE_SUPPLY = 0 hides the supply nets, whose straps and rails
    # cover the cells and the partitions' outlines
    if {[info exists ::env(PICTURE_SUPPLY)] && !$::env(PICTURE_SUPPLY)} {
        gui::set_display_controls "Nets/Power"       visible false
        gui::set_display_controls "Nets/Ground"      visible false
    }
    gui::set_display_controls "Shape Types/*"        visible true
    gui::set_display_controls "Instances/*"          visible true
    gui::set_display_controls "Misc/Instances/*"     visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    # PICTURE_AREA (x0 y0 x1 y1 in um) draws that window alone
    if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
        save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
    } else {
        save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
    }
}
gui::show $view false
