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

# Stack the ring macros two high in two columns against the west edge, with
# every pin edge facing east. The logic channel between the columns is wider
# than 14 um plus the halos, so that its rows get taps.
set column_b [expr {$left + $width + $logic_channel}]
place_macro_at [lindex $ring 0] $left $bottom R180 south
place_macro_at [lindex $ring 1] $left [expr {$bottom + $height}] R180 south
place_macro_at [lindex $ring 2] $column_b $bottom R180 south
place_macro_at [lindex $ring 3] $column_b [expr {$bottom + $height}] R180 south

# Put the flow map against the north edge near the middle, pins east, or
# into the north-east corner where the rows beside it would be too short
set ring_right [expr {$column_b + $width}]
set flow_map_x [expr {max(($left + $right - $width) / 2, $ring_right + $logic_channel)}]
if {$right - $flow_map_x - $width < $logic_channel} {
    set flow_map_x [expr {$right - $width}]
}
place_macro_at $flow_map $flow_map_x [expr {$top - $height}] R180 north

write_db $::env(STAGE_OUT)
