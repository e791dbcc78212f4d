# ----------------------------------------------------------------------------
# frozen_start.tcl
# Floorplan of a level as the final drop keeps it
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

read_kit
read_db $::env(FROZEN_FROM)

# Cells that the floorplan has not placed come from the netlist, which the
# drop replaces. What is left is the outline, the pins, the macros, the
# taps and the supply wiring.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "frozen start: [llength [$block getInsts]] placed cells kept, $removed netlist cells left out"

write_def $::env(FROZEN_TO)
