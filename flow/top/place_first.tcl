# ----------------------------------------------------------------------------
# place_first.tcl
# Unit regions and a first global placement
# ----------------------------------------------------------------------------

source flow/common/stage.tcl
set_thread_count $::env(THREADS)

open_stage 3_scan.odb
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The spine lies between the two rows of partitions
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

proc add_region {name center width patterns} {
    set block [ord::get_db_block]
    set half [expr {round($width * [$block getDbUnitsPerMicron] / 2)}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$center - $half}] $::spine_low \
                              [expr {$center + $half}] $::spine_high
    foreach pattern $patterns {
        set count 0
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                $region addInst $inst
                incr count
            }
        }
        if {$count == 0} {
            error "region $name: no instance matches $pattern"
        }
        puts "Region $name: $count instances of $pattern"
    }
}

# Each column node sits under the bitmap pins of its north partition. The
# regions are fences for every other cell, so they are kept narrow.
foreach column {0 1 2 3} {
    set sum 0
    set count 0
    foreach iterm [[$block findInst u_partition$column] getITerms] {
        if {[string match bitmap_data* [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2}]
            incr count
        }
    }
    add_region column_node$column [expr {$sum / $count}] $::env(COLUMN_NODE_WIDTH) \
               [list [format $::env(COLUMN_NODE_PATTERN) $column]]
}

add_region spine_middle [expr {[[$block getDieArea] xMax] / 2}] $::env(SPINE_MIDDLE_WIDTH) \
           $::env(SPINE_MIDDLE_PATTERNS)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Placed once without timing, for the chains to be stitched by location
global_placement -density $::env(PLACE_DENSITY)

save_stage 4_1_place.odb
