# Global-route demand map of a level

# Read the database whose global routes the map shows
set path $::env(ROUTE_DB)
set out $::env(ROUTE_MAP)
if {![file exists $path]} {
    puts "FAIL route map: $path is missing"
    exit 1
}
read_db $path
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    puts "FAIL route map: $path has no global routing grid"
    exit 1
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
set columns [llength $xs]
set rows [llength $ys]

# Count the guides that cross each gcell, by routing direction
array set demand {}
set guides 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set direction [$layer getDirection]
        if {[$layer getRoutingLevel] < 2} {
            continue
        }
        set box [$guide getBox]
        set x0 [expr {max(0, ([$box xMin] - [lindex $xs 0]) / $step_x)}]
        set x1 [expr {min($columns - 1, ([$box xMax] - 1 - [lindex $xs 0]) / $step_x)}]
        set y0 [expr {max(0, ([$box yMin] - [lindex $ys 0]) / $step_y)}]
        set y1 [expr {min($rows - 1, ([$box yMax] - 1 - [lindex $ys 0]) / $step_y)}]
        for {set x $x0} {$x <= $x1} {incr x} {
            for {set y $y0} {$y <= $y1} {incr y} {
                set key $x,$y,$direction
                if {[info exists demand($key)]} {
                    incr demand($key)
                } else {
                    set demand($key) 1
                }
            }
        }
        incr guides
    }
}
if {$guides == 0} {
    puts "FAIL route map: $path holds no global routes"
    exit 1
}

# Tracks of each direction in one gcell, on the signal layers from M2 up
set adjustment $::env(ROUTE_ADJUSTMENT)
set top_level $::env(ROUTE_TOP_LEVEL)
set capacity(HORIZONTAL) 0.0
set capacity(VERTICAL) 0.0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > $top_level} {
        continue
    }
    set direction [$layer getDirection]
    set span [expr {$direction eq "HORIZONTAL" ? $step_y : $step_x}]
    set capacity($direction) [expr {$capacity($direction) + (1.0 - $adjustment) * $span / [$layer getPitch]}]
}

# Write the gcells, macros and die for the picture
set file [open $out w]
puts $file "die [expr {[[$block getDieArea] xMax]}] [expr {[[$block getDieArea] yMax]}] [lindex $xs 0] [lindex $ys 0] $step_x $step_y $columns $rows"
puts $file "capacity $capacity(HORIZONTAL) $capacity(VERTICAL)"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $file "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
set worst 0.0
foreach key [array names demand] {
    lassign [split $key ,] x y direction
    set use [expr {$demand($key) / $capacity($direction)}]
    set worst [expr {max($worst, $use)}]
    puts $file "gcell $x $y $direction $demand($key)"
}
close $file
puts [format "route map: %d guides, %d by %d gcells, worst gcell %.0f%% of its tracks, written to %s" \
    $guides $columns $rows [expr {100 * $worst}] $out]
