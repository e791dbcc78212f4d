# ----------------------------------------------------------------------------
# final.tcl
# Top final database, netlist and extracted timing
# ----------------------------------------------------------------------------

source flow/common/stage.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
open_stage 7_eco.odb

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
save_stage 8_final.odb
write_def $results/8_final.def

# Taps and fill carry no logic and no timing view
write_verilog -remove_cells {TAPCELL* FILLER*} $results/8_final.v

check_placement -verbose
check_antennas -report_file $reports/final_antennas.rpt

# ----------------------------------------------------------------------------
# Extracted timing at the slow and fast corners
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/8_final.spef

# Port delays follow the extracted tree. Each corner reads the parasitics,
# or the fast one would keep estimates.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/8_final.spef
}
read_sdc $::env(SDC_FILE)

report_checks -path_delay max -group_path_count 20 -fields {slew cap} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1                    > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators            > $reports/final_electrical.rpt
report_clock_latency -digits 1                                                  > $reports/final_latency.rpt
report_clock_skew -digits 1                                                     > $reports/final_skew.rpt

foreach corner $::env(CORNERS) {
    puts "corner $corner"
    report_check_types -max_delay -min_delay -corner $corner -digits 1
}
report_tns -digits 1
report_tns -min -digits 1
report_design_area
