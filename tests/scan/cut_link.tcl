# ----------------------------------------------------------------------------
# cut_link.tcl
# Netlist copy with one scan chain link cut
# ----------------------------------------------------------------------------

# Leaves the scan input of the second flop of a chain open, which the shift
# simulation must catch.
#
# Usage: tclsh cut_link.tcl NETLIST CHAIN_REPORT CHAIN OUTPUT

lassign $argv netlist report chain output

# First flop of the chain, as the stitch report names it
set first ""
set file [open $report]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq $chain} {
        set first [string map {\\ ""} [lindex [split $line] end-2]]
    }
}
close $file
if {$first eq ""} {
    error "chain $chain is not in $report"
}

set file [open $netlist]
set text [read $file]
close $file

# Its QN net, then the scan input that the net feeds
set start [string first "\\$first " $text]
if {$start < 0} {
    error "flop $first is not in $netlist"
}
set end [string first ";" $text $start]
if {![regexp {\.QN\(([^()]*)\)} [string range $text $start $end] - link]} {
    error "flop $first has no QN net"
}

# Output net of a buffer or delay cell on a net, or "" without one
proc buffer_output {text net} {
    set at 0
    while {[set at [string first "(.A($net)," $text $at]] >= 0} {
        set begin [expr {[string last ";" $text $at] + 1}]
        set end   [string first ";" $text $at]
        set statement [string range $text $begin $end]
        if {[regexp {^\s*(BUF|HB)\w*\s} $statement] && [regexp {\.Y\(([^()]*)\)} $statement - output]} {
            return $output
        }
        incr at
    }
    return ""
}

# Repair may have put buffers on the link, which are followed
for {set step 0} {$step < 8} {incr step} {
    set pin [string first ".SI($link)" $text]
    if {$pin >= 0 || [set link [buffer_output $text $link]] eq ""} break
}
if {$pin < 0} {
    error "no scan input behind the QN net of $first"
}
set text [string replace $text $pin [expr {$pin + [string length ".SI($link)"] - 1}] ".SI()"]

set file [open $output w]
puts -nonewline $file $text
close $file

puts "cut link: chain $chain, net [string trim $link] from $first left open"
