# ----------------------------------------------------------------------------
# synth_age_engine.tcl
# gatesyn script for the aging engine top
# ----------------------------------------------------------------------------

# Usage: gatesyn tools/synth_age_engine.tcl OUT_DIR PARTITION_LIB
set out_dir       [lindex $argv 0]
set partition_lib [lindex $argv 1]
file mkdir $out_dir

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries (SS, 0.63 V, 100 C)
# ----------------------------------------------------------------------------

# The Vt order follows the partition, so flops and clock buffers are LVT.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}

# The partition is hardened: its timing view of the placed block comes last
read_liberty $partition_lib

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef

# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan.
# Latches, negative-edge and asynchronous flops have no place in this design.
set_dont_use {DFFHQx4_* SDF* DFFL* DFFASRHQN* DHL* DLL*}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, so the sign-off RTL check and the
# equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every unit keeps its border and every cell its unit's path in its name, so
# that the floorplan can give units placement regions by query.
set_keep_hierarchy -all

# ----------------------------------------------------------------------------
# Read and constrain
# ----------------------------------------------------------------------------

set sources [concat [lsort [glob rtl/common/*.sv]] \
                    [lsort [glob rtl/partition/*.sv]] \
                    [lsort [glob rtl/top/*.sv]]]
read_rtl -top age_engine -blackbox age_partition -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff constraints/age_engine/func.sdc

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results                > $out_dir/synth_results.txt
report_cell_usage             > $out_dir/synth_cells.txt
report_checks -path_count 20  > $out_dir/synth_paths.txt
report_self_check             > $out_dir/synth_self_check.txt

write_netlist -flat -paths $out_dir/synth.v
