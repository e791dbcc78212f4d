# ----------------------------------------------------------------------------
# scan_swap.tcl
# Top flops replaced by scan flops
# ----------------------------------------------------------------------------

source flow/common/stage.tcl
set_thread_count $::env(THREADS)

open_stage 3_grid.odb

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# Each scan flop keeps the name of the flop it replaces, which the register
# pairing of sign-off and the equivalence check go by. Only QN flops have a
# scan twin in the kit, and synthesis uses no other kind.
set count 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] - size vt]} continue
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
        error "[$inst getName]: no scan flop of size $size in $vt"
    }

    set name        [$inst getName]
    set location    [$inst getLocation]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    $flop setLocation {*}$location
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_en
    incr count
}

foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "[$inst getName] is left without a scan twin"
    }
}
puts "Scan swap: $count flops"

global_connect

save_stage 3_scan.odb
