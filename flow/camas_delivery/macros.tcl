# Delivery partition macro placement

source flow/scripts/load.tcl
lassign [core_box] left bottom right top

# Find the history and reorder macros
set history [macro_insts fakeregfile_128x64 *u_history*]
set reorder [concat [macro_insts fakeregfile_128x64 *u_reorder*] [macro_insts fakeregfile_64x64 *u_reorder*]]
if {[llength $history] != 4 || [llength $reorder] != 4} {
    error "expected four history and four reorder macros, found [llength $history] and [llength $reorder]"
}
lassign [master_size [lindex $history 0]] width height

# Set two back-to-back pairs in a row centred on the edge. The outer pins face
# the logic beside the row, and the inner pins a logic channel wider than
# 14 um plus the halos.
set row_width [expr {4 * $width + $logic_channel}]
set row_left [expr {round(($left + $right - $row_width) / 2 / 0.054) * 0.054}]
set columns [list $row_left [expr {$row_left + $width}] \
    [expr {$row_left + 2 * $width + $logic_channel}] [expr {$row_left + 3 * $width + $logic_channel}]]

# History lists along the north edge, next to the completion pins
foreach inst $history x $columns orient {MX R180 MX R180} {
    set y [expr {$top - [lindex [master_size $inst] 1]}]
    place_macro_at $inst $x $y $orient north
}

# Reorder buffer along the south edge
foreach inst $reorder x $columns orient {MX R180 MX R180} {
    place_macro_at $inst $x $bottom $orient south
}

write_db $::env(STAGE_OUT)
