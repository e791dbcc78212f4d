# ----------------------------------------------------------------------------
# gate.tcl
# Stops a placed design with loose constraints or supplies
# ----------------------------------------------------------------------------

source flow/common/stage.tcl

read_kit
read_db [file join $::env(RESULTS_DIR) $::env(GATE_CHECKPOINT)]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Each object query of the SDC goes through a wrapper that records a pattern
# with no match, so a misspelt name fails here instead of leaving a path
# unconstrained.
set unmatched {}

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query gate_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [gate_QUERY -quiet {*}$args]
        if {[llength $found] == 0} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}

read_sdc $::env(SDC_FILE)

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename gate_$query $query
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

set setup_report [file join $::env(REPORTS_DIR) gate_check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops > $setup_report

# Only the timer's own gap warnings count; notes on block models do not
set file [open $setup_report]
set unconstrained {}
foreach line [split [read $file] \n] {
    if {[string match "Warning:*" $line] || ($unconstrained ne {} && [string match "  *" $line])} {
        append unconstrained $line \n
    }
}
set unconstrained [string trim $unconstrained]
close $file

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set die    [$block getDieArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set illegal {}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]

    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend illegal "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend illegal "$name lies outside the die"
    }
    foreach {x y} [$inst getOrigin] {
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend illegal "$name is off the manufacturing grid"
        }
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend illegal "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set loose {}

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] == "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName]} message]} {
            lappend loose "[$net getName]: $message"
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "gate: [llength $unmatched] constraint queries with no match"
foreach item $unmatched {
    puts "  $item"
}
puts "gate: check_setup [expr {$unconstrained eq {} ? {is clean} : {reports gaps}}]"
if {$unconstrained ne {}} {
    puts [join [lrange [split $unconstrained \n] 0 19] \n]
}
puts "gate: [llength $illegal] macro faults in [llength $macros] macros"
foreach item $illegal {
    puts "  $item"
}
puts "gate: [llength $loose] supply faults"
foreach item [lrange $loose 0 19] {
    puts "  $item"
}

if {[llength $unmatched] || $unconstrained ne {} || [llength $illegal] || [llength $loose] || ![llength $macros]} {
    puts "gate: FAIL"
    exit 1
}
puts "gate: PASS"
