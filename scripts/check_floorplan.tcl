# Floorplan check of one level

# Find the level's placed database, or the one that DB names
set level $::env(LEVEL)
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set path [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_root/$level/3_3_detail_place.odb"}]
set failures 0

# Print one check and count a miss
proc report {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# Print the verdict and exit with it
proc finish {} {
    global failures level
    puts [expr {$failures ? "$level: $failures check(s) failed" : "$level: every check passed"}]
    exit [expr {$failures ? 1 : 0}]
}

# Planned floorplan of each level
set utilization_target {camas_slice 48.0 camas_delivery 46.0}
set utilization_tolerance 1.0
set flush_tolerance 0.05
set halo 1.0
set max_channel 12.0
set top_layer {camas_slice M6 camas_delivery M6 camas_evs M7}

# Macro name pattern, orientation and the core edges it touches, directly
# or through a flush macro it abuts
set macro_plan {
    camas_slice {
        *u_flow_map* R180 {west north} *u_ring3* R180 {north} *u_ring2* R180 {north}
        *u_ring1* R180 {north} *u_ring0* MX {north east}
    }
    camas_delivery {
        *u_history0* MX {north} *u_history1* R180 {north} *u_history2* MX {north}
        *u_history3* R180 {north} *u_reorder_data0* MX {south} *u_reorder_data1* R180 {south}
        *u_reorder_data2* MX {south} *u_reorder_state* R180 {south}
    }
}

# Pin name pattern and die edge
set pin_plan {
    camas_slice {
        out_* north fifo_credit north rel_* north rob_credit north
        enq_* south ring_* south clk south core_reset south scan_* south
    }
    camas_delivery {
        dlv_* north cmp_* north rel_cq* west
        crd_* south clk south ring_* south core_reset south scan_* south
    }
    camas_evs {
        enq_* south crd_* south clk south rst_n south
        dlv_* north cmp_* north
        ring_* west scan_* west
    }
}

# Read the database
puts "Checking $level in $path"
if {![file exists $path]} {
    report 0 input "$path is missing"
    finish
}
read_db $path
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
report 1 input "$path, [llength [$block getInsts]] instances"

# Convert database units to microns
proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

# Utilization of a block: cells, taps and macros over the core
proc block_utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

# Check the starting utilization of each partition on its floorplan
# database, which holds the synthesized netlist before scan flops and
# repair buffers grow it. The placed figure is printed beside it.
if {[dict exists $utilization_target $level]} {
    set floorplan_path [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "[file dirname $path]/2_1_floorplan.odb"}]
    if {![file exists $floorplan_path]} {
        report 0 utilization "$floorplan_path is missing"
    } else {
        set floorplan_db [odb::dbDatabase_create]
        odb::read_db $floorplan_db $floorplan_path
        set utilization [block_utilization [[$floorplan_db getChip] getBlock]]
        set target [dict get $utilization_target $level]
        report [expr {abs($utilization - $target) <= $utilization_tolerance}] utilization \
            [format "%.1f%% at the floorplan against %.0f%% +/- %.0f, %.1f%% placed" \
                $utilization $target $utilization_tolerance [block_utilization $block]]
    }
}

# Macros: inside the core, orientation, flush edges and keep-outs
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[dict exists $macro_plan $level]} {
    set plan [dict get $macro_plan $level]
    report [expr {[llength $macros] == [llength $plan] / 3}] macro_count \
        "[llength $macros] macros, [expr {[llength $plan] / 3}] planned"
    foreach {pattern orient edges} $plan {
        set matched {}
        foreach inst $macros {
            if {[string match $pattern [$inst getName]]} {
                lappend matched $inst
            }
        }
        if {[llength $matched] != 1} {
            report 0 "macro $pattern" "[llength $matched] instances match"
            continue
        }
        set inst [lindex $matched 0]
        set box [$inst getBBox]
        set name [$inst getName]
        set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
            [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
        report $inside "inside $name" [format "%.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] \
            [um [$box xMax]] [um [$box yMax]]]
        report [expr {[$inst getOrient] eq $orient}] "orientation $name" "[$inst getOrient], planned $orient"
        set gaps [dict create \
            west [um [expr {[$box xMin] - [$core xMin]}]] east [um [expr {[$core xMax] - [$box xMax]}]] \
            south [um [expr {[$box yMin] - [$core yMin]}]] north [um [expr {[$core yMax] - [$box yMax]}]]]
        foreach edge $edges {
            set gap [dict get $gaps $edge]
            report [expr {$gap <= $flush_tolerance}] "flush $name" [format "%.3f um from the %s edge" $gap $edge]
        }

        # A macro off every edge must abut another macro
        if {$edges eq {}} {
            set abuts 0
            foreach other $macros {
                if {$other eq $inst} continue
                set near [$other getBBox]
                set touch_y [expr {abs([$near yMax] - [$box yMin]) <= $flush_tolerance * $dbu ||
                    abs([$box yMax] - [$near yMin]) <= $flush_tolerance * $dbu}]
                set same_x [expr {abs([$near xMin] - [$box xMin]) <= $flush_tolerance * $dbu}]
                if {$touch_y && $same_x} {
                    set abuts 1
                }
            }
            report $abuts "flush $name" "abuts a macro of its column"
        }
        set intruders 0
        foreach cell [$block getInsts] {
            if {[[$cell getMaster] isBlock]} continue
            set cell_box [$cell getBBox]
            if {[$cell_box xMax] > [$box xMin] - $halo * $dbu && [$cell_box xMin] < [$box xMax] + $halo * $dbu &&
                [$cell_box yMax] > [$box yMin] - $halo * $dbu && [$cell_box yMin] < [$box yMax] + $halo * $dbu} {
                incr intruders
            }
        }
        report [expr {$intruders == 0}] "keep-out $name" "$intruders cells within $halo um"
    }
}

# Partitions in the top: order, orientation, bands and channels
if {$level eq "camas_evs"} {
    set order {}
    foreach inst $macros {
        lappend order [list [[$inst getBBox] xMin] $inst]
    }
    set order [lsort -integer -index 0 $order]
    set names {}
    foreach item $order {
        lappend names [[lindex $item 1] getName]
    }
    report [expr {$names eq {u_slice0 u_slice1 u_delivery u_slice2 u_slice3}}] partition_order $names
    foreach item $order {
        set inst [lindex $item 1]
        set planned [expr {[string match *u_slice[23] [$inst getName]] ? "MY" : "R0"}]
        report [expr {[$inst getOrient] eq $planned}] "orientation [$inst getName]" "[$inst getOrient], planned $planned"
        set box [$inst getBBox]
        set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
            [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
        report $inside "inside [$inst getName]" "within the core"
        set south [um [expr {[$box yMin] - [$die yMin]}]]
        report [expr {abs($south - 12.0) <= 1.0}] "south band [$inst getName]" [format "%.3f um" $south]
        set north [um [expr {[$die yMax] - [$box yMax]}]]
        # The delivery partition stops its halo and five rows of port buffers
        # below the core's north edge, 3.5 um in all
        if {[[$inst getMaster] getName] eq "camas_delivery"} {
            report [expr {$north <= 4.0}] "north edge [$inst getName]" [format "%.3f um below the die edge" $north]
        } else {
            report [expr {abs($north - 10.0) <= 1.0}] "north band [$inst getName]" [format "%.3f um" $north]
        }
    }
    for {set index 1} {$index < [llength $order]} {incr index} {
        set west [[lindex $order [expr {$index - 1}] 1] getBBox]
        set east [[lindex $order $index 1] getBBox]
        set channel [um [expr {[$east xMin] - [$west xMax]}]]
        report [expr {$channel >= 0 && $channel <= $max_channel}] channel_$index [format "%.3f um" $channel]
    }
}

# Bits of each slice's bus in the delivery partition, which faces slices 0
# and 1 on its west edge and slices 2 and 3 on its east edge
set slice_buses {slice_valid 1 slice_cq 5 slice_successor 5 slice_data 160 fifo_credit 1 rel_valid 1 rob_credit 1}

# Pins on their planned edges, within the level's top layer
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top_index [lsearch $layers [dict get $top_layer $level]]
set misplaced {}
set unplanned {}
set too_high {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [$term getBBox]
    set pin_layer ""
    foreach pin [$term getBPins] {
        foreach pin_box [$pin getBoxes] {
            set pin_layer [[$pin_box getTechLayer] getName]
        }
    }
    if {[lsearch $layers $pin_layer] > $top_index} {
        lappend too_high $name
    }
    set edge ""
    if {[$box yMax] >= [$die yMax]} {set edge north}
    if {[$box yMin] <= [$die yMin]} {set edge south}
    if {[$box xMin] <= [$die xMin]} {set edge west}
    if {[$box xMax] >= [$die xMax]} {set edge east}
    set planned ""
    if {$level eq "camas_delivery" && [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] &&
        [dict exists $slice_buses $bus]} {
        set planned [expr {$bit / [dict get $slice_buses $bus] < 2 ? "west" : "east"}]
    }
    foreach {pattern side} [dict get $pin_plan $level] {
        if {$planned ne ""} break
        if {[string match $pattern $name]} {
            set planned $side
            break
        }
    }
    if {$planned eq ""} {
        lappend unplanned $name
    } elseif {$edge ne $planned} {
        lappend misplaced "$name ($edge, planned $planned)"
    }
}
report [expr {$unplanned eq {}}] pin_plan "[llength $unplanned] pins without a planned edge [lrange $unplanned 0 4]"
report [expr {$misplaced eq {}}] pin_edges "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
report [expr {$too_high eq {}}] pin_layers "[llength $too_high] pins above [dict get $top_layer $level] [lrange $too_high 0 4]"

# The top's clock and reset at the south centre, its links above the delivery partition
if {$level eq "camas_evs"} {
    set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
    foreach name {clk rst_n} {
        set box [[$block findBTerm $name] getBBox]
        set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre)}]]
        report [expr {$offset <= 5.0}] "centre $name" [format "%.3f um from the centre" $offset]
    }
    foreach item $order {
        if {[[[lindex $item 1] getMaster] getName] eq "camas_delivery"} {
            set delivery [[lindex $item 1] getBBox]
        }
    }
    set outside 0
    foreach term [$block getBTerms] {
        if {[string match dlv_* [$term getName]] || [string match cmp_* [$term getName]]} {
            set box [$term getBBox]
            if {[$box xMin] < [$delivery xMin] || [$box xMax] > [$delivery xMax]} {
                incr outside
            }
        }
    }
    report [expr {$outside == 0}] links_above_delivery "$outside delivery and completion pins beside the partition"
}

# Every supply pin on a supply net
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                incr loose
            }
        }
    }
}
report [expr {$loose == 0}] supply_pins "$loose supply pins off their supply net"

# Routing layers of the flow's settings and of the supply grid
source flow/$level/settings.tcl
report [expr {[lindex $routing_layers 1] eq [dict get $top_layer $level]}] routing_layers \
    "signals [join $routing_layers -], planned up to [dict get $top_layer $level]"
if {$level ne "camas_evs"} {
    set high {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [lsearch $layers [[$box getTechLayer] getName]] > $top_index} {
                    lappend high [[$box getTechLayer] getName]
                }
            }
        }
    }
    report [expr {$high eq {}}] supply_layers "[llength $high] supply wires above [dict get $top_layer $level]"
}

finish
