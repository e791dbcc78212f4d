# ----------------------------------------------------------------------------
# check_partition_layout.tcl
# Placed partition against its floorplan and scan targets
# ----------------------------------------------------------------------------

# Usage: openroad -no_init -exit scripts/check_partition_layout.tcl
# with TECH_LEF, SC_LEF, ADDITIONAL_LEFS, CHECK_DEF and the flow's settings in
# the environment. Exits 1 on any miss.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set misses 0

proc result {name ok detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
    if {!$ok} {
        incr ::misses
    }
}

proc um {value} {
    expr {$value / double($::dbu)}
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The base sits at 52%. The final drop, in the same outline, may fill up to
# 56% (UTILIZATION_MAX).
set utilization_target 52.0
set utilization_margin 2.0
set utilization_max    [expr {[info exists ::env(UTILIZATION_MAX)] && $::env(UTILIZATION_MAX) ne "" ? $::env(UTILIZATION_MAX) : ""}]
set aspect_least       1.6
set aspect_most        1.8
set halo_least         1.0
set legal_orients      {R0 R180 MX MY}
set top_layer          M6
set main_chains        8
set ring_chains        1
set slvt_most          32.0
set outer_ports        {hit_valid* hit_index* del_valid del_index*}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
result aspect [expr {$aspect >= $aspect_least && $aspect <= $aspect_most}] \
    [format "core %.3f x %.3f um, %.2f:1" $core_width $core_height $aspect]

set macro_area 0.0
set cell_area  0.0
set cells      0
set slvt       0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100 * $cell_area / ($core_area - $macro_area)}]
if {$utilization_max ne ""} {
    set utilization_ok [expr {$utilization <= $utilization_max}]
} else {
    set utilization_ok [expr {abs($utilization - $utilization_target) <= $utilization_margin}]
}
result utilization $utilization_ok \
    [format "%.1f%% (cells and taps %.0f um2, core %.0f um2, macros %.0f um2)" \
         $utilization $cell_area $core_area $macro_area]

set share [expr {100.0 * $slvt / max($cells, 1)}]
result slvt_share [expr {$share <= $slvt_most}] [format "%.1f%% of %d cells" $share $cells]

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result macro_count [expr {[llength $macros] == 10}] "[llength $macros] macros"

set turned {}
set loose  {}
foreach macro $macros {
    if {[$macro getOrient] ni $legal_orients} {
        lappend turned "[$macro getName] [$macro getOrient]"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend loose [$macro getName]
    }
}
result macro_orientation [expr {![llength $turned]}] [expr {[llength $turned] ? [join $turned ", "] : "R0, R180, MX or MY only"}]
result macro_fixed [expr {![llength $loose]}] [expr {[llength $loose] ? [join $loose ", "] : "all fixed"}]

set halo $::env(MACRO_HALO)
result halo_setting [expr {$halo >= $halo_least}] "MACRO_HALO $halo um"

set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        set margin [expr {round($halo * $dbu) - 1}]
        if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
            [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
            incr intruders
            break
        }
    }
}
result keep_out [expr {$intruders == 0}] "$intruders cells inside a macro halo"

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set wrong_side {}
set high_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne $top_layer} {
                    lappend high_pins "$name on $layer"
                }
                continue
            }
            if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
                lappend high_pins "$name on $layer"
            }
            set outer 0
            foreach pattern $outer_ports {
                if {[string match $pattern $name]} {
                    set outer 1
                }
            }
            set edge [expr {$outer ? [$die yMax] : [$die yMin]}]
            set touches [expr {$outer ? [$box yMax] == $edge : [$box yMin] == $edge}]
            if {!$touches} {
                lappend wrong_side $name
            }
        }
    }
}
result pin_sides [expr {![llength $wrong_side]}] \
    [expr {[llength $wrong_side] ? "[llength $wrong_side] off their edge: [lrange $wrong_side 0 5]" : "pipe pins north, spine pins south"}]
result pin_layers [expr {![llength $high_pins]}] \
    [expr {[llength $high_pins] ? [lrange $high_pins 0 5] : "signal pins up to $top_layer, supply pins on $top_layer"}]

set layer_setting $::env(MAX_ROUTING_LAYER)
result routing_layers [expr {$layer_setting eq $top_layer}] "MAX_ROUTING_LAYER $layer_setting"

set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" &&
                [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
                incr high_wires
            }
        }
    }
}
result supply_layers [expr {$high_wires == 0}] "$high_wires supply shapes above $top_layer"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc clock_port {net} {
    for {set step 0} {$step < 64} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_inst $net]
        if {$driver eq ""} {
            return ""
        }
        set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $pin] getNet]
    }
    return ""
}

# Follows a scan link through repeaters to the scan inputs and ports it feeds.
proc link_ends {net} {
    set ends {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend ends [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend ends [list flop $inst]
            } elseif {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $ends
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        set domain($inst) [clock_port [[$inst findITerm CLK] getNet]]
    }
}

# A synchronizer's first stage loads from another domain or a reset port,
# through repeaters at most.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    for {set step 0} {$step < 8} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in {rst_n rst_ring_n}} {
                return 1
            }
        }
        set source [driver_inst $net]
        if {$source eq ""} {
            return 0
        }
        if {[info exists ::domain($source)]} {
            return [expr {$::domain($source) ne $::domain($inst)}]
        }
        if {![is_repeater $source]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

set chained 0
set chain_clocks {}
for {set chain 0} {$chain < $main_chains + $ring_chains} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL"} {
        result chain_$chain 0 "no port scan_in\[$chain\]"
        continue
    }
    set net [$bterm getNet]
    set clocks {}
    set length 0
    set last ""
    set fault ""
    while {1} {
        set ends [link_ends $net]
        if {[llength $ends] != 1} {
            set fault "link after [expr {$last eq "" ? "scan_in" : [$last getName]}] reaches [llength $ends] scan inputs or ports"
            break
        }
        lassign [lindex $ends 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} {
                set fault "ends at $item"
            }
            break
        }
        if {[info exists seen($item)]} {
            set fault "loops at [$item getName]"
            break
        }
        set seen($item) $chain
        dict set clocks $domain($item) 1
        incr length
        set last $item
        set net [[$item findITerm QN] getNet]
        if {$net eq "NULL"} {
            set fault "[$item getName] has no QN net"
            break
        }
    }
    incr chained $length
    set clock_list [dict keys $clocks]
    lappend chain_clocks [lindex $clock_list 0]
    if {$fault eq "" && [llength $clock_list] != 1} {
        set fault "mixes clocks $clock_list"
    }
    if {$fault eq "" && $last ne "" && [first_stage $last]} {
        set fault "ends on the synchronizer stage [$last getName]"
    }
    result chain_$chain [expr {$fault eq "" && $length > 0}] \
        [expr {$fault eq "" ? "$length flops on [lindex $clock_list 0]" : $fault}]
}

set expected_clocks [concat [lrepeat $main_chains clk] [lrepeat $ring_chains clk_ring]]
result chain_clocks [expr {$chain_clocks eq $expected_clocks}] "$chain_clocks"
result chain_cover [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"

set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr plain
    }
}
result full_scan [expr {$plain == 0}] "$plain flops without scan"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$misses} {
    puts "FAIL: $misses misses"
    exit 1
}
puts "PASS"
