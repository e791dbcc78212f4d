# ----------------------------------------------------------------------------
# route.tcl
# Top detailed route, fill and supply connections
# ----------------------------------------------------------------------------

source flow/common/stage.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
open_stage 6_groute.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Signals run on M2 to M7. M1 holds the cells' own pins, which the router
# still enters.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter      $::env(DETAILED_ROUTE_END_ITERATION) \
    -or_seed              $::env(DETAILED_ROUTE_SEED) \
    -output_drc           $::env(REPORTS_DIR)/route_drc.rpt \
    -verbose 1

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

# Fill cells alone, since decap placed after routing can break spacing to
# the wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 7_route.odb
