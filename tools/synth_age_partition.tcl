# ----------------------------------------------------------------------------
# synth_age_partition.tcl
# gatesyn script for the aging partition
# ----------------------------------------------------------------------------

# Usage: gatesyn tools/synth_age_partition.tcl OUT_DIR [HIT_QUEUE_DEPTH]
set out_dir [lindex $argv 0]
file mkdir $out_dir

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries (SS, 0.63 V, 100 C)
# ----------------------------------------------------------------------------

# Logic mixes all three flavours, RVT where there is slack and SLVT on the
# late paths. The kit's clock gate in the RTL is RVT.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $lef_dir/fakeram7_64x256.lef

# Flops are LVT for their clock-to-output time. DFFHQx4 has no scan twin,
# and scan flops are swapped in after the floorplan.
set_dont_use {DFFHQx4_* DFFHQN*_R DFFHQN*_SL SDF* DFFL* DFFASRHQN* DHL* DLL*}

# One tie cell for each constant output, so that stitching can replace the
# tied scan outputs.
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, so the sign-off RTL check and the
# equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Read and constrain
# ----------------------------------------------------------------------------

set sources [lsort [glob rtl/common/*.sv rtl/common/checkers/*.sv rtl/partition/*.sv]]
# A depth on the command line is for sizing runs only; the RTL's own stands
if {[llength $argv] > 1} {
    read_rtl -parameter HIT_QUEUE_DEPTH=[lindex $argv 1]
}
read_rtl -top age_partition -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff constraints/age_partition/func.sdc

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results                > $out_dir/synth_results.txt
report_cell_usage             > $out_dir/synth_cells.txt
report_checks -path_count 20  > $out_dir/synth_paths.txt
report_self_check             > $out_dir/synth_self_check.txt

write_netlist $out_dir/synth.v
