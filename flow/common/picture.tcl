# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a partition checkpoint
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The display controls exist only in the viewer, which runs the view and closes
# Layers default to the supply straps on M6; a routed picture names its
# signal layers too
if {![info exists ::env(PICTURE_LAYERS)]} {
    set ::env(PICTURE_LAYERS) M6
}
set view {
    gui::set_display_controls "*"                    visible false
    foreach layer $::env(PICTURE_LAYERS) {
        gui::set_display_controls "Layers/$layer"    visible true
    }
    gui::set_display_controls "Nets/*"               visible true
    gui::set_display_controls "Instances/*"          visible true
    gui::set_display_controls "Misc/Instances/*"     visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Shape Types/*"        visible true
    save_image -width 2400 $::env(PICTURE_PNG)
}
gui::show $view false
