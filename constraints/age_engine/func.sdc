# ----------------------------------------------------------------------------
# func.sdc
# Functional mode constraints of age_engine
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 888.8 [get_ports clk]
create_clock -name clk_ring -period 5000  [get_ports clk_ring]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Scan is idle in this mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set pipe_outputs [get_ports {pipe*_del_valid pipe*_del_index[*]}]
set west_outputs [get_ports {learn_ready notify_valid notify_index[*] ring_out_* scan_out[*]}]

# The pipes adjoin the partitions, the learn engine and the ring lie farther off
set_load 4  $pipe_outputs
set_load 10 $west_outputs

# ----------------------------------------------------------------------------
# Pipes (clk)
# ----------------------------------------------------------------------------

set main_clock [at_mean_arrival clk]
set pipe_inputs [get_ports {pipe*_hit_valid[*] pipe*_hit_index[*]}]

set_input_delay  {*}$main_clock -max 320 $pipe_inputs
set_input_delay  {*}$main_clock -min 0   $pipe_inputs
set_output_delay {*}$main_clock -max 355 $pipe_outputs
set_output_delay {*}$main_clock -min 0   $pipe_outputs

# ----------------------------------------------------------------------------
# Learn and notify (clk)
# ----------------------------------------------------------------------------

set engine_inputs  [get_ports {learn_valid learn_refresh learn_index[*] notify_ready}]
set engine_outputs [get_ports {learn_ready notify_valid notify_index[*]}]

set_input_delay  {*}$main_clock -max 445 $engine_inputs
set_input_delay  {*}$main_clock -min 0   $engine_inputs
set_output_delay {*}$main_clock -max 445 $engine_outputs
set_output_delay {*}$main_clock -min 0   $engine_outputs

# ----------------------------------------------------------------------------
# Scan ports (clk and clk_ring)
# ----------------------------------------------------------------------------

# The chains are idle here but still reach scan pins, so they keep a small
# budget rather than none. Chain outputs cross the whole die from the east
# partitions to the west edge. Chain 8 runs on clk_ring.
set ring_clock [at_mean_arrival clk_ring]
set main_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9]}]
set main_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[9]}]

set_input_delay  {*}$main_clock -max 100 $main_scan_inputs
set_input_delay  {*}$main_clock -min 0   $main_scan_inputs
set_output_delay {*}$main_clock -max 100 $main_scan_outputs
set_output_delay {*}$main_clock -min 0   $main_scan_outputs
set_input_delay  {*}$ring_clock -max 2000 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_clock -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0    [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Register ring (clk_ring)
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring_clock -max 2000 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 2000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Resets and clock crossings
# ----------------------------------------------------------------------------

# Both resets assert asynchronously and are synchronized in every level. The
# zero input delay only gives the paths a start, and the bound keeps the
# spread across the die within one cycle of the faster clock.
set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# Configuration, counters and busy cross between the domains as held data
# behind a synchronized toggle or a two-stage synchronizer. The data must
# settle within one main clock period, the sampling window of the toggle.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks clk_ring]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]
