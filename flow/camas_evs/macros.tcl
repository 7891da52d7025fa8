# Partition placement

source flow/scripts/load.tcl

# Find the partitions by master and name
set slices {}
foreach index {0 1 2 3} {
    lappend slices [macro_insts camas_slice *u_slice$index]
}
set delivery [macro_insts camas_delivery *u_delivery]
if {[llength [concat {*}$slices]] != 4 || [llength $delivery] != 1} {
    error "expected four slices and one delivery partition"
}
lassign [master_size [lindex $slices 0]] slice_width
lassign [master_size $delivery] delivery_width

# Slices 0 and 1 west of the delivery partition, 2 and 3 east of it
# mirrored, so that every slice faces the delivery partition with its output
# side. place_macro puts each copy on track, so the channels can differ from
# the plan by less than one track.
set x $edge_channel
foreach inst [list {*}[lrange $slices 0 1] $delivery {*}[lrange $slices 2 3]] orient {R0 R0 R0 MY MY} {
    place_macro -macro_name [$inst getName] -location [list $x $south_band] -orientation $orient
    lassign [master_size $inst] width
    set x [expr {$x + $width + $channel}]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "Placed %s at %.3f %.3f %s" [$inst getName] [expr {double([$box xMin]) / $dbu}] \
            [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
    }
}

write_db $::env(STAGE_OUT)
