# Top floorplan

source flow/scripts/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the partition outlines from their abstracts
foreach partition $partitions {
    set master [[ord::get_db] findMaster $partition]
    set size($partition) [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign $size(camas_slice) slice_width slice_height
lassign $size(camas_delivery) delivery_width delivery_height
puts [format "Partitions: slice %.3f x %.3f um, delivery %.3f x %.3f um" \
    $slice_width $slice_height $delivery_width $delivery_height]

# Stack the south band, the slices and the north band. The delivery
# partition stands on the south band and reaches the north edge, leaving the
# core margin for its pins.
set row_height 0.27
set site_width 0.054
set die_height [expr {$south_band + $slice_height + $north_band}]
set die_height [expr {2 * $core_margin + ceil(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
if {$south_band + $delivery_height > $die_height - $core_margin} {
    error "the delivery partition does not fit under the north edge"
}

# Line up the partitions with a channel between each pair
set die_width [expr {2 * $edge_channel + 4 * $slice_width + $delivery_width + 4 * $channel}]
set die_width [expr {2 * $core_margin + ceil(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
puts [format "Outline: die %.3f x %.3f um, aspect %.2f to 1" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit/openRoad/make_tracks.tcl

write_db $::env(STAGE_OUT)
