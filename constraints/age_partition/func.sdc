# ----------------------------------------------------------------------------
# func.sdc
# Functional mode of the aging partition
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set main_period 888.8
set ring_period 5000.0

create_clock -name clk      -period $main_period [get_ports clk]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift and the test reset override are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have typical views only, so they take twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# clk: pipe interface (outer edge)
# ----------------------------------------------------------------------------

set main_edge [at_mean_arrival clk]

set pipe_inputs  [get_ports {hit_valid* hit_index*}]
set pipe_outputs [get_ports {del_valid del_index*}]

set_input_delay  {*}$main_edge -max 320 $pipe_inputs
set_input_delay  {*}$main_edge -min 0   $pipe_inputs
set_output_delay {*}$main_edge -max 355 $pipe_outputs
set_output_delay {*}$main_edge -min 0   $pipe_outputs

# ----------------------------------------------------------------------------
# clk: spine interface (inner edge)
# ----------------------------------------------------------------------------

set spine_inputs [get_ports {sweep_valid sweep_code* sweep_word* sweep_owner
                             merged_valid merged_data* learn_valid learn_kind*
                             learn_index* delete_valid delete_index*}]
set spine_outputs [get_ports {bitmap_valid bitmap_data* expiry_valid expiry_mask*
                              learn_credit}]

set_input_delay  {*}$main_edge -max 355 $spine_inputs
set_input_delay  {*}$main_edge -min 0   $spine_inputs
set_output_delay {*}$main_edge -max 355 $spine_outputs
set_output_delay {*}$main_edge -min 0   $spine_outputs

# ----------------------------------------------------------------------------
# clk: scan chains 0 to 7
# ----------------------------------------------------------------------------

set main_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                  scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set main_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$main_edge -max 355 $main_scan_inputs
set_input_delay  {*}$main_edge -min 0   $main_scan_inputs
set_output_delay {*}$main_edge -max 355 $main_scan_outputs
set_output_delay {*}$main_edge -min 0   $main_scan_outputs

# ----------------------------------------------------------------------------
# clk_ring: register ring and scan chain 8
# ----------------------------------------------------------------------------

set ring_edge [at_mean_arrival clk_ring]

set ring_inputs  [get_ports {ring_in_valid ring_in_data* scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[8]}]

set_input_delay  {*}$ring_edge -max 2000 $ring_inputs
set_input_delay  {*}$ring_edge -min 0    $ring_inputs
set_output_delay {*}$ring_edge -max 2000 $ring_outputs
set_output_delay {*}$ring_edge -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------

# The resets enter a two-stage synchronizer in their own domain. The zero
# input delay only gives the paths a start, and the bound replaces the
# clocked check.
set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay $main_period -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# Configuration and counters cross as held data behind a synchronized toggle,
# and busy through a synchronizer. One main period bounds the skew between the
# held bits and the toggle.
set_max_delay $main_period -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks clk_ring]
set_max_delay $main_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]
