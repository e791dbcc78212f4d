# ----------------------------------------------------------------------------
# views.tcl
# Hand-off views of the routed top, one corner
# ----------------------------------------------------------------------------

source flow/common/stage.tcl

# One corner a session, with the partitions' own model of that corner
# loaded, so that each arc through a partition takes that corner's times.
# The SDC has no driving cells, which the model would count into every arc.
set ::clock_tree_built 1
read_kit
read_db [file join $::env(RESULTS_DIR) 8_final.odb]
read_spef [file join $::env(RESULTS_DIR) 8_final.spef]
read_sdc $::env(VIEWS_SDC)

set views  $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

write_timing_model -library_name age_engine_$corner -cell_name age_engine \
    $views/age_engine_$corner.lib

# The abstract, netlist, parasitics and constraints hold for every corner
# and come with the slow one.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/age_engine.lef
    write_verilog -remove_cells {TAPCELL* FILLER*} $views/age_engine.v
    # A copy keeps its source's date, which would leave it older than the
    # stage that made it
    file copy -force [file join $::env(RESULTS_DIR) 8_final.spef] $views/age_engine.spef
    file mtime $views/age_engine.spef [clock seconds]
    write_sdc $views/age_engine.sdc
}
