# ----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top across its partitions
# ----------------------------------------------------------------------------

# Usage: the layout tool or openroad, with LIB_FILES (one corner, SRAMs included),
# FLAT_CORNER (slow or fast), TOP_NETLIST, TOP_SPEF, PARTITION_NETLIST,
# PARTITION_SPEF, FLAT_MODES and FLAT_REPORT in the environment. The slow
# corner is read for setup, the fast one for hold. Exits 1 when a path that
# crosses a partition boundary misses.

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design age_engine

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $::env(TOP_SPEF)
set partitions [get_cells -filter "ref_name == age_partition" *]
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

set corner $::env(FLAT_CORNER)
if {$corner eq "slow"} {
    set check max
    set kind  setup
} else {
    set check min
    set kind  hold
}

# Every pin on a partition's edge
set boundary [get_pins -of_objects $partitions]

set report [open $::env(FLAT_REPORT) w]
puts $report "Flat $kind timing at the $corner corner, ps: top and [llength $partitions] partitions with their own parasitics"
set misses 0

proc least_slack {paths} {
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

foreach mode $::env(FLAT_MODES) {
    set ::clock_tree_built 1
    read_sdc constraints/age_engine/$mode.sdc
    set_propagated_clock [all_clocks]

    # The SRAMs inside the partitions have typical views only, so they take
    # twice the cell derate, as the partition's own constraints give them.
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

    # Worst of the whole die and worst across a boundary, over every group
    set worst_slack [least_slack [find_timing_paths -path_delay $check -group_path_count 1]]
    set crossing [find_timing_paths -path_delay $check -through $boundary \
                      -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
    set crossing [lsort -real -index 0 [lmap path $crossing { list [get_property $path slack] $path }]]
    set crossing_slack [lindex $crossing 0 0]
    set failing 0
    foreach entry $crossing {
        if {[lindex $entry 0] < 0} { incr failing }
    }

    puts $report ""
    puts $report [format "mode %-6s worst %8.1f  across a boundary %8.1f  (%d crossing ends miss, of the worst %d)" \
        $mode $worst_slack $crossing_slack $failing [llength $crossing]]
    puts $report [format "  %-58s %-58s %8s" startpoint endpoint slack]
    foreach entry [lrange $crossing 0 19] {
        lassign $entry slack path
        puts $report [format "  %-58s %-58s %8.1f" \
            [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] $slack]
    }
    if {$crossing_slack < 0} {
        incr misses
    }

    report_checks -path_delay $check -through $boundary -digits 1 -format full_clock_expanded \
        > [file rootname $::env(FLAT_REPORT)]_${mode}_path.rpt
}
close $report

if {$misses} {
    puts "FAIL: $misses modes with crossing paths that miss $kind at the $corner corner"
    exit 1
}
puts "PASS"
