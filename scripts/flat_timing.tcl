# ----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top across its partitions
# ----------------------------------------------------------------------------

# Usage: the layout tool or openroad, with LIB_FILES (one corner, SRAMs included),
# FLAT_CORNER (slow or fast), TOP_NETLIST, TOP_SPEF, PARTITION_NETLIST,
# PARTITION_SPEF, FLAT_MODES and FLAT_REPORT in the environment. The slow
# corner is read for setup, the fast one for hold. Exits 1 when a driver has
# no parasitics or a path that crosses a partition boundary misses.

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

# A SPEF that misses nets leaves them without wires, which hides setup misses.
# A driver whose net has no load (the unused output of a full adder) has no
# wire to miss, and is listed but not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "FAIL: the parasitic annotation could not be read"
    exit 1
}
set listed [regexp -all -inline -line {^ (\S+)$} \
    [lindex [regexp -inline {Found \d+ unannotated drivers\.\n((?: \S+\n)*)} $annotation] 1]]
set missing 0
foreach {- name} $listed {
    set port [get_ports -quiet $name]
    set net [get_nets -quiet -of_objects [expr {[llength $port] ? $port : [get_pins $name]}]]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $ports] == 0} {
        puts "no parasitics, no load: $name"
    } else {
        puts "no parasitics: $name"
        incr missing
    }
}
if {[llength $listed] / 2 != $unannotated} {
    puts "FAIL: $unannotated drivers have no parasitics, but [expr {[llength $listed] / 2}] were listed"
    exit 1
}
if {$missing} {
    puts "FAIL: $missing drivers with loads have no parasitics"
    exit 1
}

# ----------------------------------------------------------------------------
# Port reference
# ----------------------------------------------------------------------------

# The SDC counts its port budgets from the register nearest the mean clock
# arrival, and here the helper that it sources would take in the partitions'
# registers, which moves every port's reference off the top's own. Each time
# the helper is sourced, its register list is cut to the top's registers, so
# that a path wholly in the top times as it does in the top's own run.
set partition_names {}
foreach partition $partitions {
    dict set partition_names [get_full_name $partition] 1
}
set port_references {}
set helpers_cut 0

proc in_partition {pin} {
    dict exists $::partition_names [lindex [split [get_full_name $pin] /] 0]
}

proc cut_to_top {command code result operation} {
    if {$code || [file tail [lindex $command end]] ne "sdc.tcl"} return

    # Under the layout tool the helper lists {corner {pin latency}}, under
    # OpenROAD and OpenSTA {clock {pin {corner latency}}}
    if {[info commands ::clock_arrival::sinks] ne ""} {
        set inner ::clock_arrival::sinks
    } elseif {[info commands ::clock_arrival::latencies] ne ""} {
        set inner ::clock_arrival::latencies
    } else {
        error "the SDC's helper has no register list to cut to the top's registers"
    }
    catch {rename ${inner}_of_die ""}
    rename $inner ${inner}_of_die
    proc $inner {args} [format {
        dict map {key pins} [%s_of_die {*}$args] {
            dict filter $pins script {pin value} { expr {![in_partition $pin]} }
        }
    } $inner]

    trace add execution at_mean_arrival leave note_reference
    incr ::helpers_cut
}

proc note_reference {command code result operation} {
    if {$code} return
    set words [dict create {*}$result]
    if {![dict exists $words -reference_pin]} {
        error "[lindex $command 1] has no reference register in the top"
    }
    set pin [dict get $words -reference_pin]
    if {[in_partition $pin]} {
        error "[lindex $command 1] took its reference inside a partition"
    }
    dict set ::port_references [dict get $words -clock] [get_full_name $pin]
}

trace add execution source leave cut_to_top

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
    set helpers_cut 0
    set port_references {}
    read_sdc constraints/age_engine/$mode.sdc
    set_propagated_clock [all_clocks]
    if {!$helpers_cut || ![dict size $port_references]} {
        error "constraints/age_engine/$mode.sdc took no port reference from the top's registers"
    }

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
    dict for {clock pin} $port_references {
        puts $report [format "  %-10s ports count from %s" $clock $pin]
    }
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
