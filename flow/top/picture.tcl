# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a top checkpoint
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Single cells are below a pixel at the top's scale, so the spine shows the
# placement density instead. The display controls exist only in the viewer.
set view {
    gui::set_display_controls "*"                          visible false
    gui::set_display_controls "Layers/M7"                  visible true
    gui::set_display_controls "Instances/*"                visible true
    gui::set_display_controls "Misc/Instances/*"           visible false
    gui::set_display_controls "Misc/Instances/Names"       visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement rebuild
    save_image -width 3000 $::env(PICTURE_PNG)
}
gui::show $view false
