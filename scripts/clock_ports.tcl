# ----------------------------------------------------------------------------
# clock_ports.tcl
# Insertion delay and skew at the port registers
# ----------------------------------------------------------------------------

# Usage: openroad -no_init -exit scripts/clock_ports.tcl with TECH_LEF,
# SC_LEF, ADDITIONAL_LEFS, LIB_FILES (one corner), CHECK_DEF, CHECK_SPEF,
# SDC_FILE, CHECK_CORNER, CHECK_STATIC_PORTS, CHECK_REPORT and
# PORT_SPREAD_LIMIT_PS in the environment. Exits 1 when a register on a port
# path lies further from its clock's mean than the limit.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set corner $::env(CHECK_CORNER)
set limit  $::env(PORT_SPREAD_LIMIT_PS)

# ----------------------------------------------------------------------------
# Latency of every register clock pin
# ----------------------------------------------------------------------------

# Midway between the early and late arrival of the rising edge, as the port
# budgets count it. Macros are left out.
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc register_of {pin} {
    get_cells -of_objects $pin
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

proc is_register {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# Walks the netlist from the data ports through logic, leaving out the ports
# that case analysis holds (CHECK_STATIC_PORTS), forward from inputs
# to register inputs and backward from outputs to register outputs. Names
# lose the database's escapes to match the timer's.
proc port_registers {} {
    set block [ord::get_db_block]
    set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
        if {[$bterm getName] in $::env(CHECK_STATIC_PORTS)} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list [$bterm getNet]]
        set seen {}
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {$forward && [$iterm isInputSignal]} {
                    if {[is_register $inst] && [[$iterm getMTerm] getName] in {D SI}} {
                        dict set found [string map {\\ {}} [$inst getName]] 1
                        continue
                    }
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal]} { lappend nets [$out getNet] }
                    }
                } elseif {!$forward && [$iterm isOutputSignal]} {
                    if {[is_register $inst]} {
                        dict set found [string map {\\ {}} [$inst getName]] 1
                        continue
                    }
                    foreach in [$inst getITerms] {
                        if {[$in isInputSignal]} { lappend nets [$in getNet] }
                    }
                }
            }
        }
    }
    dict keys $found
}

set misses 0
set report [open $::env(CHECK_REPORT) w]
puts $report "Clock latency at the $corner corner, ps (mean of early and late arrival)"
puts $report ""
puts $report [format "%-9s %9s %9s %9s %9s %9s %9s %9s" \
    clock registers mean min max port_regs port_min port_max]

foreach clock [all_clocks] {
    set name [get_name $clock]

    set all {}
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
        if {[get_property [register_of $pin] is_macro]} continue
        set time [latency $pin]
        if {$time ne ""} {
            dict set all [get_full_name [register_of $pin]] $time
        }
    }
    if {![dict size $all]} {
        puts $report "$name: no register clock pin"
        incr misses
        continue
    }
    set times [dict values $all]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

    # Registers that a port reaches, or that reach a port, through logic alone
    set port_registers {}
    foreach cell [port_registers] {
        if {[dict exists $all $cell]} {
            dict set port_registers $cell [dict get $all $cell]
        }
    }
    set port_times [dict values $port_registers]
    set port_min [tcl::mathfunc::min {*}$port_times]
    set port_max [tcl::mathfunc::max {*}$port_times]

    puts $report [format "%-9s %9d %9.1f %9.1f %9.1f %9d %9.1f %9.1f" $name [llength $times] \
        $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [llength $port_times] $port_min $port_max]

    dict for {cell time} $port_registers {
        set off [expr {$time - $mean}]
        if {abs($off) > $limit} {
            lappend far($name) [format "  %-60s %+7.1f" $cell $off]
        }
    }
    set spread($name) [expr {max($port_max - $mean, $mean - $port_min)}]
}

puts $report ""
puts $report "Port registers against the mean, limit $limit ps"
foreach clock [lsort [array names spread]] {
    set ok [expr {![info exists far($clock)]}]
    puts $report [format "%-4s %-9s largest offset %6.1f ps" [expr {$ok ? "ok" : "MISS"}] $clock $spread($clock)]
    if {!$ok} {
        incr misses
        puts $report [join [lrange $far($clock) 0 19] "\n"]
    }
}
close $report

if {$misses} {
    puts "FAIL: $misses clocks with port registers off their mean"
    exit 1
}
puts "PASS"
