# ----------------------------------------------------------------------------
# place.tcl
# Timing-driven placement and repair of the stitched top
# ----------------------------------------------------------------------------

source flow/common/stage.tcl
set_thread_count $::env(THREADS)

open_stage 4_2_stitch.odb
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_tns

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

repair_design
detailed_placement

repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10                             > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators          > $reports/place_electrical.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 4_3_place.odb
write_def $::env(RESULTS_DIR)/4_3_place.def
