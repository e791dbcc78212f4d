# ----------------------------------------------------------------------------
# views.tcl
# Hand-off views of the routed partition, one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common stage.tcl]

# One corner a session: with several loaded, every timing model took the
# slow corner's clock-to-output, which hides hold misses at the top. The SDC
# has no driving cells, which the model would count into every arc.
set ::clock_tree_built 1
read_kit
read_db [file join $::env(RESULTS_DIR) 10_final.odb]
read_spef [file join $::env(RESULTS_DIR) 10_final.spef]
read_sdc $::env(VIEWS_SDC)

set views  $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

write_timing_model -library_name age_partition_$corner -cell_name age_partition \
    $views/age_partition_$corner.lib

# The abstract, netlist, parasitics and constraints hold for every corner
# and come with the slow one.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/age_partition.lef
    write_verilog -remove_cells {TAPCELL* FILLER*} $views/age_partition.v
    # A copy keeps its source's date, which would leave it older than the
    # stage that made it
    file copy -force [file join $::env(RESULTS_DIR) 10_final.spef] $views/age_partition.spef
    file mtime $views/age_partition.spef [clock seconds]
    write_sdc $views/age_partition.sdc
}
