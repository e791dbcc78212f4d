# ----------------------------------------------------------------------------
# geometry.tcl
# Macro columns and logic regions of the partition
# ----------------------------------------------------------------------------

set block      [ord::get_db_block]
set dbu        [$block getDefUnits]
set core       [$block getCoreArea]
set core_llx   [expr {[$core xMin] / double($dbu)}]
set core_lly   [expr {[$core yMin] / double($dbu)}]
set core_urx   [expr {[$core xMax] / double($dbu)}]
set core_ury   [expr {[$core yMax] / double($dbu)}]

set bank_master [[ord::get_db] findMaster fakeregfile_128x64]
set age_master  [[ord::get_db] findMaster fakeram7_64x256]
set bank_width  [expr {[$bank_master getWidth]  / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set age_width   [expr {[$age_master getWidth]   / double($dbu)}]
set age_height  [expr {[$age_master getHeight]  / double($dbu)}]

# Macro origins lie on the placement sites in x. In y they lie on a multiple
# of 2.16 um, where the row grid (0.27) meets the M4 track grid (0.048) that
# the macros' pins sit on.
set site_width 0.054
set macro_pitch_y 2.16
proc snap_x {x} {
    global core_llx site_width
    expr {$core_llx + floor(($x - $core_llx) / $site_width + 1e-6) * $site_width}
}
proc snap_y {y} {
    global macro_pitch_y
    expr {floor($y / $macro_pitch_y + 1e-6) * $macro_pitch_y}
}

# ----------------------------------------------------------------------------
# Age pair (south, middle)
# ----------------------------------------------------------------------------

# Both age macros sit flush with the spine edge, pins facing the age channel.
set age_channel  $::env(AGE_CHANNEL)
set age_span     [expr {2 * $age_width + $age_channel}]
set age_west_x   [snap_x [expr {($core_llx + $core_urx - $age_span) / 2}]]
set age_east_x   [snap_x [expr {$age_west_x + $age_width + $age_channel}]]
set age_y        [snap_y $core_lly]
set age_top      [expr {$age_y + $age_height}]
set age_channel_x0 [expr {$age_west_x + $age_width}]
set age_channel_x1 $age_east_x
set age_east_edge  [expr {$age_east_x + $age_width}]

# ----------------------------------------------------------------------------
# Bank row (north, above the age pair) and bank columns (west and east)
# ----------------------------------------------------------------------------

# Banks back to back share one small gap that the halos fill.
set back_gap     0.432
set bank_row_y   [snap_y [expr {$core_ury - $bank_height}]]
set column_north_y $bank_row_y
set column_south_y [snap_y [expr {$bank_row_y - $bank_height - 0.5}]]

set bank_west_x  [snap_x $core_llx]
set bank_east_x  [snap_x [expr {$core_urx - $bank_width}]]

set row_x(2)     $age_west_x
set row_x(3)     [snap_x [expr {$age_west_x + $bank_width + $back_gap}]]
set row_x(5)     [snap_x [expr {$age_east_edge - $bank_width}]]
set row_x(4)     [snap_x [expr {$row_x(5) - $bank_width - $back_gap}]]

# ----------------------------------------------------------------------------
# Logic regions
# ----------------------------------------------------------------------------

# West and east regions hold queues 0 to 2 and 5 to 7, the centre channel
# queues 3 and 4 with the hit ingress, and the age channel the age unit.
set west_region   [list [expr {$bank_west_x + $bank_width}] $core_lly $age_west_x $core_ury]
set east_region   [list $age_east_edge $core_lly $bank_east_x $core_ury]
set centre_region [list [expr {$row_x(3) + $bank_width}] $age_top $row_x(4) $core_ury]
set age_region    [list $age_channel_x0 $core_lly $age_channel_x1 $age_top]
