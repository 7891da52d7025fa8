# Slice macro placement

source flow/scripts/load.tcl
lassign [core_box] left bottom right top

# Find the ring and flow map macros
set ring [macro_insts fakeregfile_128x64 *u_ring*]
set flow_map [macro_insts fakeregfile_128x64 *u_flow_map*]
if {[llength $ring] != 4 || [llength $flow_map] != 1} {
    error "expected four ring macros and one flow map, found [llength $ring] and [llength $flow_map]"
}
lassign [master_size [lindex $ring 0]] width height
set y [expr {$top - $height}]

# Stand the flow map and ring macros 3, 2 and 1 in a row against the north
# edge from the west, each with its pins facing east into a channel of its
# own that opens south onto the logic. R180 puts the clock pins at the
# channel's mouth, where the tree arrives from the south. The flow map and
# macro 3 feed the queue caches and the pick, so they stand furthest west.
set x $left
foreach inst [list {*}$flow_map [lindex $ring 3] [lindex $ring 2] [lindex $ring 1]] {
    place_macro_at $inst $x $y R180 north
    set x [expr {$x + $width + $macro_channel}]
}

# Macro 0 stands against the north-east corner with its pins facing west,
# so that macros 1 and 0, which hold most of the entry, face one output
# channel under the output pins
set output_left [expr {$x - $macro_channel}]
set output_right [expr {$right - $width}]
place_macro_at [lindex $ring 0] $output_right $y MX north
set output_room [expr {$output_right - $output_left}]
puts [format "Output channel: %.3f to %.3f um, %.3f um wide" $output_left $output_right $output_room]
if {$output_room < $output_width} {
    error [format "the output channel is %.3f um wide, %.3f planned" $output_room $output_width]
}

write_db $::env(STAGE_OUT)
