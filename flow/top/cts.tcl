# ----------------------------------------------------------------------------
# cts.tcl
# Spine clock trunks, register trees and repair
# ----------------------------------------------------------------------------

source flow/common/stage.tcl
set_thread_count $::env(THREADS)

open_stage 4_3_place.odb
source $::env(LAYOUT_TOOL_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The trunks cross the die on the upper layers, whose resistance is a
# quarter of the platform's average for clock wires.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# ----------------------------------------------------------------------------
# Spine
# ----------------------------------------------------------------------------

set spine_low  0
set spine_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "age_partition"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    }
}
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set die_middle   [expr {[[$block getDieArea] xMax] / 2}]

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------

proc new_buffer {name master net x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set out [odb::dbNet_create $::block ${name}_out]
    $out setSigType CLOCK
    [$inst findITerm Y] connect $out
    return $out
}

# A chain of buffers from (x0, y0) to (x1, y1) in the given number of equal
# steps. Returns the net at its far end.
proc buffer_chain {prefix net x0 y0 x1 y1 steps} {
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
        set net [new_buffer ${prefix}_$step $::env(CTS_TRUNK_BUFFER) $net $x $y]
    }
    return $net
}

# Each clock runs from its west pin along the middle of the spine to the
# die's middle, and from there in four branches of equal buffer count to
# the partition columns. Each branch end drives the clock pins of the two
# partitions of its column, and a register tap there, or at the middle,
# takes the spine's registers nearest to it. Returns the taps as a list of
# {tap_buffer partition_pins}.
proc build_trunk {port} {
    set step_length [expr {$::env(CTS_TRUNK_STEP) * $::dbu}]
    set bterm [$::block findBTerm $port]
    set port_net [$bterm getNet]

    set partition_pins {}
    set sinks {}
    foreach iterm [$port_net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "age_partition"} {
            lappend partition_pins $iterm
        } else {
            lappend sinks $iterm
        }
    }
    foreach iterm [concat $partition_pins $sinks] {
        $iterm disconnect
    }

    # Root beside the pin, then the run to the middle
    set pin_box [$bterm getBBox]
    set root_x [expr {[$pin_box xMax] + 2 * $::dbu}]
    set net [new_buffer ${port}_trunk_root $::env(CTS_TRUNK_BUFFER) $port_net $root_x $::spine_middle]
    set steps [expr {max(1, int(ceil(($::die_middle - $root_x) / double($step_length))))}]
    set middle_net [buffer_chain ${port}_trunk_middle $net $root_x $::spine_middle \
                        $::die_middle $::spine_middle $steps]

    # Columns by the x of their partition pins
    set columns {}
    foreach iterm $partition_pins {
        set name [[$iterm getInst] getName]
        regexp {([0-9]+)$} $name -> index
        dict lappend columns [expr {$index % 4}] $iterm
    }
    set branch_steps 1
    dict for {column pins} $columns {
        set x [lindex [[lindex $pins 0] getAvgXY] 1]
        set branch_steps [expr {max($branch_steps, int(ceil(abs($x - $::die_middle) / double($step_length))))}]
    }

    set ::branch_steps($port) $branch_steps

    set taps {}
    dict for {column pins} $columns {
        set x [lindex [[lindex $pins 0] getAvgXY] 1]
        set leaf [buffer_chain ${port}_trunk_column$column $middle_net \
                      $::die_middle $::spine_middle $x $::spine_middle $branch_steps]
        foreach iterm $pins {
            $iterm connect $leaf
        }
        set ::column_pins($port,$column) $pins
        dict set taps column$column [list $leaf $x $pins]
    }
    dict set taps middle [list $middle_net $::die_middle $partition_pins]

    # Each register or clock gate joins the nearest tap
    set groups {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] - x y
        set best ""
        set best_distance inf
        dict for {name tap} $taps {
            set distance [expr {abs($x - [lindex $tap 1])}]
            if {$distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        dict lappend groups $best $iterm
    }

    set result {}
    dict for {name members} $groups {
        lassign [dict get $taps $name] net x pins
        set tap_net [new_buffer ${port}_tap_$name $::env(CTS_TAP_BUFFER) $net $x $::spine_middle]
        foreach iterm $members {
            $iterm connect $tap_net
        }
        lappend result [list [$::block findInst ${port}_tap_$name] $pins]
        puts [format "%s tap %-8s %4d sinks, %d partition pins" $port $name [llength $members] [llength $pins]]
    }
    return $result
}

set taps {}
foreach port {clk clk_ring} {
    set taps [concat $taps [build_trunk $port]]
}
detailed_placement

# The short branches to the inner columns arrive earlier than the long ones
# to the outer columns. Delay buffers ahead of each branch's last buffer
# bring every column to the latest.
proc column_arrival {port column} {
    set net [[[$::block findInst ${port}_trunk_column${column}_$::branch_steps($port)] findITerm Y] getNet]
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "age_partition"} {
            set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/$port] arrival_max_rise]}]
            incr count
        }
    }
    expr {$sum / $count}
}

set delay_count 0
proc add_delay {loads x y {cell ""}} {
    if {$cell eq ""} {
        set cell $::env(CTS_DELAY_BUFFER)
    }
    insert_buffer -load_pins $loads -buffer_cell $cell \
        -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
        -buffer_name clock_delay_$::delay_count -net_name clock_delay_$::delay_count
    incr ::delay_count
    estimate_parasitics -placement
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach port {clk clk_ring} {
    set latest 0.0
    foreach column {0 1 2 3} {
        set latest [expr {max($latest, [column_arrival $port $column])}]
    }
    foreach column {0 1 2 3} {
        set last [$block findInst ${port}_trunk_column${column}_$branch_steps($port)]
        lassign [$last getLocation] x y
        set added 0
        while {$latest - [column_arrival $port $column] > $::env(CTS_BALANCE_STEP) / 2.0 && $added < $::env(CTS_BALANCE_LIMIT)} {
            add_delay [get_pins [$last getName]/A] $x $y
            incr added
        }
        puts [format "%s column %d: %.1f ps at the partition pins, %d delay buffers" \
            $port $column [column_arrival $port $column] $added]
    }
}

# Clock gates drive the trees of their branches, and the smallest one took
# 107 ps to do it, which the enable paths lost against the registers.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster $::env(CTS_GATE_CELL)]
    }
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The tree builder works below the taps alone, so that the trunks stay as
# drawn. Nets behind clock gates get a tree only when listed too.
set tree_nets {}
foreach tap $taps {
    set nets [list [[[lindex $tap 0] findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend tree_nets [$net getName]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            }
        }
    }
}

estimate_parasitics -placement
clock_tree_synthesis \
    -clk_nets $tree_nets \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    {*}$::env(CTS_TOOL_ARGS)

# Leaf drivers of register groups with a slow edge take the next size
estimate_parasitics -placement
set upsized 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set next [lsearch -exact $::env(CTS_LEAF_SIZES) $master]
    if {$next < 0 || $next + 1 >= [llength $::env(CTS_LEAF_SIZES)]} continue
    set worst 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
        set slew [get_property [get_pins "[[$iterm getInst] getName]/CLK"] slew_max_rise]
        if {$slew ne ""} {
            set worst [expr {max($worst, $slew)}]
        }
    }
    if {$worst <= $::env(CTS_LEAF_SLEW_PS)} continue
    $inst swapMaster [$db findMaster [lindex $::env(CTS_LEAF_SIZES) [expr {$next + 1}]]]
    incr upsized
}
puts "leaf drivers upsized: $upsized"
join_regions
detailed_placement

# ----------------------------------------------------------------------------
# Balance against the partitions
# ----------------------------------------------------------------------------

# Insertion delay of the partition's clock pin at the slow corner: its
# Liberty's max_clock_tree_path at the pin's slew.
proc partition_insertion {lib_file pin slew} {
    if {![info exists ::liberty_text]} {
        set file [open $lib_file]
        set ::liberty_text [read $file]
        close $file
    }
    set text  $::liberty_text
    set start [string first "pin(\"$pin\")" $text]
    set end   [string first "pin(" $text [expr {$start + 5}]]
    set pin_text [string range $text $start $end]
    regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $pin_text -> template values
    regexp "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index
    set index  [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index]} {incr i} {
        set high [lindex $index $i]
        if {$slew <= $high || $i == [llength $index] - 1} {
            set low [lindex $index [expr {$i - 1}]]
            set v0  [lindex $values [expr {$i - 1}]]
            set v1  [lindex $values $i]
            return [expr {$v0 + ($v1 - $v0) * ($slew - $low) / ($high - $low)}]
        }
    }
}

proc late_arrival {pin} {
    set time [get_property [get_pins $pin] arrival_max_rise]
    expr {$time eq "" ? 0.0 : $time}
}

# Register clock pins behind a net, by the net that clocks them
proc net_groups {start} {
    set groups {}
    set nets [list $start]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master]} {
                dict lappend groups $net "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $groups
}

proc leaf_groups {tap} {
    net_groups [[$tap findITerm Y] getNet]
}

# Clock gates behind a tap
proc tap_gates {tap} {
    set gates {}
    set nets [list [[$tap findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend gates $inst
                lappend nets [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $gates
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [late_arrival $pin]}]
    }
    expr {$sum / [llength $pins]}
}

proc tap_target {pins} {
    set sum 0.0
    foreach iterm $pins {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set slew [get_property [get_pins $pin] slew_max_rise]
        set sum [expr {$sum + [late_arrival $pin] + \
            [partition_insertion $::env(PARTITION_SLOW_LIB) [[$iterm getMTerm] getName] $slew]}]
    }
    expr {$sum / [llength $pins]}
}

proc iterm_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc group_means {buffer} {
    dict values [dict map {net group} [leaf_groups $buffer] { mean_arrival $group }]
}

# One target a clock: the latest of its register groups and of its
# partitions' registers. Partition pins, then whole taps and then single
# register groups are padded up to it by delay buffers. The tree builder
# leaves the branches behind clock gates about 250 ps later than the rest
# when it works below given nets. The gates' own branches are padded ahead
# of the gate, the rest at their leaves.
set balance [open [file join $::env(REPORTS_DIR) cts_balance.rpt] w]
puts $balance [format "%-24s %7s %9s %9s %9s %7s" "tap or column" groups target earliest latest buffers]
set step  $::env(CTS_BALANCE_STEP)
set limit $::env(CTS_BALANCE_LIMIT)
foreach port {clk clk_ring} {
    set port_taps {}
    foreach tap $taps {
        if {[string match ${port}_tap_* [[lindex $tap 0] getName]]} {
            lappend port_taps $tap
        }
    }

    set target 0.0
    foreach tap $port_taps {
        set target [expr {max($target, [tcl::mathfunc::max {*}[group_means [lindex $tap 0]]])}]
    }
    foreach column {0 1 2 3} {
        set target [expr {max($target, [tap_target $column_pins($port,$column)])}]
    }

    foreach column {0 1 2 3} {
        set pins $column_pins($port,$column)
        set last [$block findInst ${port}_trunk_column${column}_$branch_steps($port)]
        lassign [$last getLocation] x y
        set added 0
        while {$target - [tap_target $pins] > $step / 2.0 && $added < $limit} {
            add_delay [lmap iterm $pins { iterm_pin $iterm }] $x $y $::env(CTS_TRUNK_BUFFER)
            incr added
        }
        set reached [tap_target $pins]
        puts $balance [format "%-24s %7s %9.1f %9.1f %9.1f %7d" "$port column $column" - $target $reached $reached $added]
    }

    foreach tap $port_taps {
        set buffer [lindex $tap 0]
        lassign [$buffer getLocation] x y
        set added 0
        while {$target - [tcl::mathfunc::max {*}[group_means $buffer]] > $step / 2.0 && $added < $limit} {
            add_delay [get_pins [$buffer getName]/A] $x $y
            incr added
        }

        # Each gate moves with its branch, so that its enables keep the
        # time that its registers have
        foreach gate [tap_gates $buffer] {
            set gate_means [dict values [dict map {net group} [net_groups [[$gate findITerm GCLK] getNet]] { mean_arrival $group }]]
            if {![llength $gate_means]} continue
            lassign [$gate getLocation] gx gy
            while {$target - [tcl::mathfunc::max {*}$gate_means] > $step / 2.0 && $added < 4 * $limit} {
                add_delay [get_pins [$gate getName]/CLK] $gx $gy
                incr added
                set gate_means [dict values [dict map {net group} [net_groups [[$gate findITerm GCLK] getNet]] { mean_arrival $group }]]
            }
        }

        dict for {net group} [leaf_groups $buffer] {
            # A net of registers alone is delayed at its driver's input, any
            # other at its registers' clock pins.
            set only_registers 1
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } elseif {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                    set only_registers 0
                }
            }
            if {$only_registers && $driver ne "" && [regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
                set loads [get_pins [$driver getName]/A]
                lassign [$driver getLocation] gx gy
            } else {
                set loads [get_pins $group]
                lassign [[$block findInst [lindex [split [lindex $group 0] /] 0]] getLocation] gx gy
            }
            for {set round 0} {$round < $limit} {incr round} {
                if {$target - [mean_arrival $group] <= $step / 2.0} break
                add_delay $loads $gx $gy
                incr added
            }
        }

        set means [group_means $buffer]
        puts $balance [format "%-24s %7d %9.1f %9.1f %9.1f %7d" [$buffer getName] [llength $means] \
            $target [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $added]
    }
}
close $balance
join_regions
detailed_placement

# Repair took delay buffers out of the gated branches to win setup, which
# left them 80 to 130 ps early and cost as much in hold buffers. The built
# trees stay as they are from here on.
set clock_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^(clock_delay_|clk_trunk_|clk_tap_|clk_ring_trunk_|clk_ring_tap_|clkbuf_)} [$inst getName]]} {
        lappend clock_cells [$inst getName]
    }
}
set_dont_touch [get_cells $clock_cells]
puts "clock tree cells kept: [llength $clock_cells]"

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port delays now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, both loaded.
# The kit's delay cells (HB*) serve hold alone.
repair_design {*}$::env(REPAIR_TOOL_ARGS)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $::env(HOLD_DELAY_CELLS)

join_regions
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_clock_latency -digits 1                                                  > $reports/cts_latency.rpt
report_clock_skew -digits 1                                                     > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1                    > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators            > $reports/cts_electrical.rpt
report_check_types -max_delay -min_delay -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_design_area

save_stage 5_cts.odb
