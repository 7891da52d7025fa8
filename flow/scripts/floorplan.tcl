# Partition floorplan

source flow/scripts/load.tcl

# Sum the synthesized cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
puts [format "Synthesized: %d cells, %.1f um2 of cells, %.1f um2 of macros" $cells $cell_area $macro_area]

# Fix the height in multiples of eight rows, so that a macro flush with the
# north or south edge has its M4 pins on track in MX or R180
set site_width 0.054
set row_height 0.27
set row_block [expr {8 * $row_height}]
set rows [expr {8 * round(($die_height - 2 * $core_margin) / $row_block)}]
set core_height [expr {$rows * $row_height}]

# The width is the outline that RTL freeze fixed (the specification's
# Outline), which the level's die area goal holds. It was derived once from
# the frozen RTL's synthesized area at the starting utilization; deriving it
# again in every run let run 45's slice grow by two sites (17,473 um2
# against a goal of 17,470), because its synthesis gave 5.9 um2 more cell
# area than at freeze.
set core_width [expr {$die_width - 2 * $core_margin}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
    error "die width $die_width gives a core off the $site_width um site grid"
}
puts [format "Starting utilization %.2f%% (plan %.0f%%)" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100.0 * $utilization}]]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
    $die_width $die_height $core_width $core_height $rows]

# Create the rows and the kit's tracks
set core_top [expr {$core_margin + $core_height}]
set core_right [expr {$core_margin + $core_width}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $kit/openRoad/make_tracks.tcl

write_db $::env(STAGE_OUT)
