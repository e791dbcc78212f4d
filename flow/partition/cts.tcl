# ----------------------------------------------------------------------------
# cts.tcl
# Clock trees, SRAM clock taps and repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common stage.tcl]

open_stage 6_3_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform prices clock wire at 51 ohm/um, the average of all layers. The
# trunks are routed on M5, which has 19, so the tree is built for that.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# Left on the clock net, the SRAMs would get a macro tree of their own, far
# ahead of the registers. Their pins come off here and are tapped from the
# register tree below.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins $iterm
    }
}
foreach iterm $sram_pins {
    $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# ----------------------------------------------------------------------------
# Trees for clk and clk_ring
# ----------------------------------------------------------------------------

# The tree builder's own options (CTS_TOOL_ARGS) bound the skew and copy the
# clock gates down to the leaves. Left near the root, the entry gates of the
# bank queues saw the clock 130 ps before the registers that drive their
# enables, and those paths lost as much.
clock_tree_synthesis \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    {*}$::env(CTS_TOOL_ARGS)

# The tree builder can leave a clock of ten registers or fewer on its port
# net. Such a clock gets one buffer, so that every clock has a built tree.
foreach port {clk clk_ring} {
    set net [[$block findBTerm $port] getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        puts "clock $port has no tree, so its port net gets a buffer"
        insert_buffer -net $port -buffer_cell $::env(CTS_ROOT_BUFFER) \
            -buffer_name ${port}_root -net_name ${port}_root
    }
}

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slow tree edges
# ----------------------------------------------------------------------------

# A tree buffer whose sinks see a slow edge takes the next size. Behind the
# bitmap return's output gates the edge into the gates' own leaf buffers
# reached 73 ps, and those port registers came 37 ps after the clock's mean.
set db [ord::get_db]
set upsized 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set next [lsearch -exact $::env(CTS_LEAF_SIZES) [[$inst getMaster] getName]]
    if {$next < 0 || $next + 1 >= [llength $::env(CTS_LEAF_SIZES)]} continue
    set net [[$inst findITerm Y] getNet]
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max_rise]
        if {$slew ne ""} {
            set worst [expr {max($worst, $slew)}]
        }
    }
    if {$worst <= $::env(CTS_LEAF_SLEW_PS)} continue
    $inst swapMaster [$db findMaster [lindex $::env(CTS_LEAF_SIZES) [expr {$next + 1}]]]
    incr upsized
}
puts "tree buffers upsized: $upsized"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# Nets of the register tree of clk, found from the port through the tree's
# buffers. Clock gates and their branches are left out.
proc tree_nets {port} {
    set found {}
    set nets [list [[$::block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set out [$inst findITerm Y]
            if {[$out getNet] ne "NULL"} {
                lappend nets [$out getNet]
            }
        }
    }
    return $found
}

proc late_arrival {pin} {
    set time [get_property [get_pins $pin] arrival_max_rise]
    expr {$time eq "" ? -1.0 : $time}
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return ""
}

# Mean late arrival at the registers of clk, macros and clock gates left out
set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    lappend arrivals [late_arrival [get_full_name $pin]]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Each SRAM's clock pins get one buffer of their own, fed from the tree net
# whose arrival comes nearest the target and whose driver is near the pins.
# The target is ahead of the registers by CTS_SRAM_LEAD, so that data from
# the registers meets the SRAMs' 50 ps hold with few hold buffers. The read
# paths out of the SRAMs gain the time that their input paths lose.
set lead   $::env(CTS_SRAM_LEAD)
set reach  [expr {round($::env(CTS_SRAM_REACH) * $dbu)}]
set target [expr {$register_mean - $lead}]

set candidates {}
foreach net [tree_nets clk] {
    set driver [driver_pin $net]
    if {$driver eq ""} continue
    set inst [$block findInst [lindex [split $driver /] 0]]
    lappend candidates [list $net $inst [late_arrival $driver]]
}

# The tree net within reach whose arrival, plus the delay to the SRAM's
# pins, lands nearest the target.
proc pick_tap {x y delay} {
    set best ""
    set best_cost inf
    foreach candidate $::candidates {
        lassign $candidate net inst arrival
        lassign [$inst getLocation] tap_x tap_y
        if {abs($tap_x - $x) + abs($tap_y - $y) > $::reach || $arrival < 0} continue
        set cost [expr {abs($arrival + $delay - $::target)}]
        if {$cost < $best_cost} {
            set best $candidate
            set best_cost $cost
        }
    }
    return $best
}

set sram_groups {}
foreach iterm $sram_pins {
    dict lappend sram_groups [$iterm getInst] $iterm
}

# The first pass takes an estimate of the buffer's delay, the second the
# delay from the buffer's input to the pins that the first pass measured.
set buffer_delay $::env(CTS_SRAM_BUFFER_DELAY)
set index 0
dict for {sram pins} $sram_groups {
    lassign [[lindex $pins 0] getAvgXY] - x y
    set tap [pick_tap $x $y $buffer_delay]
    if {$tap eq ""} {
        error "no tree net within reach of [$sram getName]"
    }
    foreach iterm $pins {
        $iterm connect [lindex $tap 0]
    }
    set load_pins [lmap iterm $pins { get_pins "[$sram getName]/[[$iterm getMTerm] getName]" }]
    set buffer [insert_buffer -buffer_cell $::env(CTS_SRAM_BUFFER) -load_pins $load_pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index]
    dict set sram_buffer $sram [$block findInst [get_full_name $buffer]]
    incr index
}
detailed_placement
estimate_parasitics -placement

dict for {sram pins} $sram_groups {
    set buffer [dict get $sram_buffer $sram]
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    set pin "[$sram getName]/[[[lindex $pins 0] getMTerm] getName]"
    set delay [expr {[late_arrival $pin] - [late_arrival "[$buffer getName]/A"]}]
    lassign [[lindex $pins 0] getAvgXY] - x y
    set tap [pick_tap $x $y $delay]
    if {[lindex $tap 0] ne $old_net} {
        $input disconnect
        $input connect [lindex $tap 0]
    }
}
estimate_parasitics -placement

set taps [open [file join $::env(REPORTS_DIR) cts_sram_taps.rpt] w]
puts $taps [format "register mean %.1f ps, SRAM target %.1f ps (lead %.1f ps), late arrivals at the slow corner" \
    $register_mean $target $lead]
puts $taps [format "%-48s %-24s %8s %8s" "SRAM clock pin" tap arrival lead]
foreach iterm $sram_pins {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set tap [[[dict get $sram_buffer [$iterm getInst]] findITerm A] getNet]
    set arrival [late_arrival $pin]
    puts $taps [format "%-48s %-24s %8.1f %8.1f" $pin [$tap getName] $arrival [expr {$register_mean - $arrival}]]
}
close $taps

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, both loaded.
# The hold margin covers the few picoseconds that timing across the top's
# hierarchy has been seen to lose against the block alone. The kit's delay
# cells (HB*) serve hold alone: setup repair took them as slow buffers.
repair_design
set_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold  -hold_margin  $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_clock_latency -digits 1                                             > $reports/cts_latency.rpt
report_clock_skew -digits 1                                                > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1              > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators      > $reports/cts_electrical.rpt
report_check_types -max_delay -min_delay -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_design_area

save_stage 7_cts.odb
