# Timing ECO on the routed layout

source flow/scripts/load.tcl
file mkdir $build/reports
set block [ord::get_db_block]

# Rename nets that share an instance's name, as the final stage does,
# because the SPEF reader can't tell such a net's nodes from the cell's pins
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

# Extract the routed wires in a session of its own, because extraction
# drops the router's patches, and the detailed route after the repair then
# found violations all over the block
set spef $build/reports/timing_eco.spef
set ::env(SPEF_OUT) $spef
exec openroad -exit -no_init -threads [ord::thread_count] flow/scripts/extract.tcl \
    > $build/logs/5_3_timing_eco_extract.log 2>@1

# Load the global routes before any edit, so that the router's callbacks
# see every change. Repair estimates the nets that it changes from their
# placement and keeps the extracted wires of all others: with global-route
# estimates it stops on nets that the detailed route has replaced (RSZ-0074).
global_route -start_incremental
estimate_parasitics -placement
proc read_extracted {spef} {
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}
read_extracted $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_extracted $spef
report_worst_slack -max
report_worst_slack -min

# Note every cell's master and place
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Strengthen the clock buffers whose leaves are slow. The tree builder
# sizes a leaf for its cluster on estimated wires, and a few FIFO leaves
# came out above the clock pin slew limit once routed. Sign-off allows 60 ps
# at the typical corner, where slews read about 4% below the slow corner's
# that this session times.
set clock_slew_target 55.0
set stronger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set upsized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    if {$driver eq "" || $worst <= $clock_slew_target} {
        continue
    }
    set master [[$driver getMaster] getName]
    set index [lsearch $stronger $master]
    if {$index < 0 || $index == [llength $stronger] - 1} {
        puts "Clock leaf [$net getName]: [format %.1f $worst] ps behind $master, left as it is"
        continue
    }
    set bigger [lindex $stronger [expr {$index + 1}]]
    replace_cell [$driver getName] $bigger
    puts "Clock leaf [$net getName]: [format %.1f $worst] ps, $master to $bigger"
    incr upsized
}
puts "Clock buffers upsized: $upsized"

# Estimate again before repair, which refuses parasitics that an edit left
# stale (EST-0104), and keep the extracted wires
estimate_parasitics -placement
read_extracted $spef

# Repair data slew and capacitance on the extracted wires. Timing repair
# after the global route stage's own slew repair can leave a few nets over
# the limit: run 53's slice kept 12 pins on two nets up to 365.6 ps at the
# slow corner (a NAND2x1 with six loads over 38 um, an INVx4 with eight
# buffers over 80 by 60 um), which the final stage's SLVT swaps could not
# bring under 320 ps. The margin is that of the global route stage.
repair_design -slew_margin $design_slew_margin

# Setup is left to the final stage, whose flavour swaps keep the routed
# wires: a setup repair here, against the margin of the earlier stages, met
# run 53's slice at some hundreds of endpoints before those swaps, and each
# move is a cell to place and route again. Hold is repaired where it
# misses, in both modes, with the scan enable free and the delay cells freed
# as in the earlier stages, so that the changes above break none; the
# margin is 0 here, because the earlier stages kept theirs and a buffer
# more is a net more to route.
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
estimate_parasitics -placement
read_extracted $spef
repair_timing -hold -hold_margin 0 -max_iterations $hold_iterations -verbose
read_sdc [string map {_func.sdc _shift.sdc} $::env(SDC)]
read_extracted $spef

# Drop the functional SDC's false paths at the scan ports, which read_sdc
# keeps when the shift SDC is read over it. The earlier stages' shift hold
# repair never saw the scan input and output paths for this reason.
unset_path_exceptions -from [get_ports -quiet {scan_in[*]}]
unset_path_exceptions -to [get_ports -quiet {scan_out[*]}]
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
repair_timing -hold -hold_margin 0 -max_iterations $hold_iterations -verbose
read_sdc $::env(SDC)
read_extracted $spef

# Legalize the new and resized cells around the others, which stay locked
set fixed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}

# Find the cells that repair added, resized or moved
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed $inst
    }
}
set removed 0
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}

# Take the wires off every signal net of a changed cell
proc destroy_wires {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
            lappend nets $net
        }
    }
}
destroy_wires $nets
puts "Timing ECO: [llength $changed] cells added, resized or moved, $removed removed, [llength $nets] nets routed again"

# Route the changed nets. A new cell can take the access point of a pin on
# an untouched net, and the router then stops with DRT-1231: take the wires
# off every net of that pin's cell too and route again.
global_route -end_incremental
global_connect
for {set attempt 1} {1} {incr attempt} {
    set log $build/reports/timing_eco_route_$attempt.log
    set failed [catch {tee -file $log [list detailed_route -output_drc $build/reports/timing_eco_drc.rpt -verbose 1]} message]
    if {!$failed} {
        break
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    set blocked {}
    foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $text] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $blocked} {
                lappend blocked $net
            }
        }
    }
    if {$attempt == 3 || $blocked eq ""} {
        error "timing ECO route stopped: $message"
    }
    puts "Timing ECO route: attempt $attempt stopped on [llength $blocked] nets, routing them again"
    destroy_wires $blocked
}
set markers [detailed_route_num_drvs]
puts "Router violations: $markers"
if {$markers > 0 || ![design_is_routed -verbose]} {
    write_db $build/5_3_timing_eco_failed.odb
    error "the timing ECO's route left $markers violations or unrouted nets"
}

write_db $::env(STAGE_OUT)
