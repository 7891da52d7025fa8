# Functional ECO on a routed database

source flow/scripts/load.tcl
source flow/eco/eco_patch.tcl
source flow/eco/eco_proof.tcl
set ::eco::tag $::env(ECO_NAME)
set block [ord::get_db_block]
file mkdir $build/reports
set times {}
set clock_start [clock seconds]
proc lap {name} {
    global times clock_start
    set now [clock seconds]
    lappend times $name [expr {$now - $clock_start}]
    puts "ECO time: $name [expr {$now - $clock_start}] s"
    set clock_start $now
}

# Stop on a combinational loop, which the proof would read as a cut
proc eco_check_loops {build} {
    set loop [eco_find_loop]
    if {$loop ne {}} {
        write_db $build/5_2_unproved.odb
        error "eco: combinational loop through [llength $loop] cells: [join $loop { }]"
    }
    puts "ECO loops: none"
}

proc write_figures {path figures} {
    global times
    dict for {name seconds} $times {
        dict set figures seconds_$name $seconds
    }
    set file [open $path w]
    dict for {key value} $figures {
        puts "$key $value"
        puts $file "$key $value"
    }
    foreach cell $::eco::new_flops {
        puts $file "flop $cell"
    }
    close $file
}

# Start cells that moved
proc eco_moved {places} {
    set block [ord::get_db_block]
    set moved {}
    dict for {name place} $places {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getLocation] ne $place} {
            lappend moved $name
        }
    }
    return $moved
}

# Note where every start cell stands
set places {}
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        dict set places [$inst getName] [$inst getLocation]
    }
}

# Compare the changed netlist with the database, endpoint by endpoint. The
# reference is the structural netlist of the database's own revision, and
# the project's synthesized netlist names the new flops.
eco_read_netlist $::env(ECO_NETLIST)
eco_read_netlist $::env(ECO_REFERENCE) old
eco_read_netlist $::env(ECO_SYNTH_LISTING) synth
eco_read_flop_names $::env(ECO_SYNTH)
eco_index

# Prove the start database against the synthesized netlist first, so that
# only the endpoints that keep their function protect their cones
foreach label [eco_prove_endpoints synth start] {
    dict set ::eco::unequal $label 1
}
set changed [eco_changed_endpoints]
if {$changed eq {} && [dict size $::eco::unequal] == 0} {
    error "eco: no endpoint of $::env(ECO_NETLIST) differs from the database"
}
lap compare

# Track every net that the edits touch from here on. A run that stops after
# the proof routes nothing, so it also takes a start database that was
# never routed.
set stop_after [expr {[info exists ::env(ECO_STOP_AFTER)] ? $::env(ECO_STOP_AFTER) : ""}]
if {$stop_after ni {"" proof size hold}} {
    error "eco: ECO_STOP_AFTER is $stop_after, not proof, size or hold"
}
if {$stop_after eq ""} {
    set_global_routing_layer_adjustment [join $routing_layers -] $route_adjustment
    global_route -start_incremental
}

# Gate the key points, patch what still differs and remove what no longer
# drives anything
eco_run $changed [eco_read_points $::env(ECO_POINTS)]
eco_check_loops $build
lap patch

# Prove every endpoint against the synthesized netlist. The compare above
# samples 2,048 patterns, and in run 47 it passed a patch that left 173
# registers wrong.
set unproved [eco_prove_endpoints synth endpoints]
set unproved_first [llength $unproved]
lap proof

# Copy the cones of the endpoints not proved from the synthesized netlist
# and prove again. The stage stops on any endpoint still not proved.
if {$unproved ne {}} {
    eco_rebuild synth $unproved
    eco_check_loops $build
    set unproved [eco_prove_endpoints synth rebuilt]
    lap rebuild
}
foreach name $::eco::added {
    puts "  added $name ([[[$block findInst $name] getMaster] getName])"
}
foreach name $::eco::removed {
    puts "  removed $name"
}
puts "ECO proof: $unproved_first endpoints not proved after the patch, [llength $unproved] after the rebuild, [llength $::eco::added] cells added"
if {$unproved ne {}} {
    write_db $build/5_2_unproved.odb
    error "eco: [llength $unproved] endpoints not proved equal to $::env(ECO_SYNTH), see $build/proof/rebuilt"
}
set cell_bound 300
if {[llength $::eco::added] > $cell_bound} {
    write_db $build/5_2_unproved.odb
    error "eco: [llength $::eco::added] cells added, more than the $cell_bound that an ECO may add or move"
}
set new_insts [lmap name $::eco::added {$block findInst $name}]

# Write the figures so far and stop, for a trial of the patch alone
if {$stop_after eq "proof"} {
    write_figures $build/eco_figures.txt [dict create \
        endpoints_unequal [dict size $::eco::unequal] \
        endpoints_changed [llength $changed] \
        endpoints_after_key_points $::eco::left_after_points \
        endpoints_unproved $unproved_first \
        cells_rebuilt $::eco::rebuilt_cells \
        cells_added [llength $::eco::added] \
        cells_removed [llength $::eco::removed] \
        cells_moved [llength [eco_moved $places]] \
        pins_rewired $::eco::rewired \
        flops_added [llength $::eco::new_flops]]
    write_db $build/5_2_proved.odb
    exit
}

# Size the new cells for setup before they are placed. The patch takes
# each cell's size from the synthesized netlist, which sized it for other
# neighbours: on run 59's base, revision 1's INVx1 took 80 ps on a path
# from the reorder buffer's release registers to the delivery output, which
# missed setup by 63.1 ps after the route. Each new cell stands at its aim,
# its nets estimated and every other net read from the start database's
# extracted wires; a cell whose outputs have less than the setup margin
# tries the drive strengths of its own kind and keeps the one that gives its
# outputs the best setup slack at the slow corner. The cells then go to the
# fillers with their new widths.
proc eco_output_slack {outputs} {
    set slack ""
    foreach pin $outputs {
        set value [get_property $pin slack_max]
        if {$value ne "INF" && $value ne ""} {
            set slack [expr {$slack eq "" ? $value : min($slack, $value)}]
        }
    }
    return $slack
}

proc eco_size_cells {insts aims} {
    foreach inst $insts {
        lassign [dict get $aims [$inst getName]] x y
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
    set start [file dirname $::env(STAGE_IN)]
    set ::clock_tree_built 1
    estimate_parasitics -placement
    foreach corner $::corners {
        read_spef -corner $corner $start/final_$corner.spef
    }
    read_sdc $::env(SDC)
    estimate_parasitics -placement
    foreach corner $::corners {
        read_spef -corner $corner $start/final_$corner.spef
    }
    set before [worst_slack -max -scene slow]
    set resized 0
    foreach inst $insts {
        set master [$inst getMaster]
        if {[$master isSequential] ||
            ![regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(\w+)$} [$master getName] - kind - - flavour]} {
            continue
        }
        set name [$inst getName]
        set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set original [$master getName]
        set best $original
        set best_slack [eco_output_slack $outputs]
        if {$best_slack eq "" || $best_slack >= $::setup_margin} {
            continue
        }
        set candidates {}
        foreach cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$flavour] {
            set candidate [get_property $cell name]
            if {$candidate ne $original && [regexp "^${kind}x\\d+f?_ASAP7_75t_$flavour\$" $candidate]} {
                lappend candidates $candidate
            }
        }
        foreach candidate [lsort -unique $candidates] {
            replace_cell $name $candidate
            set slack [eco_output_slack $outputs]
            if {$slack ne "" && $slack > $best_slack + 0.5} {
                set best $candidate
                set best_slack $slack
            }
        }
        replace_cell $name $best
        if {$best ne $original} {
            incr resized
            puts [format "ECO size: %s %s to %s, %.1f ps at its outputs" $name $original $best $best_slack]
        }
    }
    foreach inst $insts {
        $inst setPlacementStatus NONE
    }
    puts [format "ECO size: %d of %d cells resized, worst setup slack %.1f ps before, %.1f ps after" \
        $resized [llength $insts] $before [worst_slack -max -scene slow]]
    report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_cells [lmap inst $insts {$inst getName}]]] \
        -format full_clock_expanded -digits 1
    return $resized
}

# Place the new cells on fillers near their neighbours
set aims [eco_aims $new_insts]
set resized [eco_size_cells $new_insts $aims]
lap size
if {$stop_after eq "size"} {
    exit
}
set fillers [eco_place $new_insts $aims]
puts "ECO place: [llength $new_insts] cells placed, $fillers fillers removed"
check_placement -verbose
global_connect
lap place

# Join the new flops to their clock leaves and scan chains
set joined [eco_join_clocks]
eco_splice_chains $joined $::env(ECO_CHAINS_IN) $build/scan_chains.txt

# Pad the scan hops that the splice made where they miss hold. A new flop
# takes the hop of its chain's earlier flop and clocks from its nearest
# leaf, so the hop's old padding need not cover it: revision 2 of run 60
# missed shift hold by 11.5 ps at the fast corner at its new flop's scan
# input. Each delay cell stands at its load while the next is chosen, on
# the start database's extracted wires, and then goes to the fillers.
proc eco_hop_pins {flops} {
    set block [ord::get_db_block]
    set pins {}
    foreach name $flops {
        set inst [$block findInst $name]
        lappend pins $name/SI
        foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend pins [[$iterm getInst] getName]/SI
            }
        }
    }
    return [lsort -unique $pins]
}

proc eco_pad_hold {pins} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set start [file dirname $::env(STAGE_IN)]
    read_sdc [string map {_func.sdc _shift.sdc} $::env(SDC)]
    unset_path_exceptions -from [get_ports -quiet {scan_in[*]}]
    unset_path_exceptions -to [get_ports -quiet {scan_out[*]}]
    unset_case_analysis [get_ports scan_en]
    set delays {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    unset_dont_use [get_lib_cells $delays]
    set pads {}
    foreach pin $pins {
        for {set round 0} {$round < 4} {incr round} {
            eco_time_start $start
            set slack [get_property [get_pins $pin] slack_min]
            puts [format "ECO hold: %s %s ps" $pin $slack]
            if {$slack eq "INF" || $slack eq "" || $slack >= $::hold_margin} {
                break
            }
            set load [$block findInst [file dirname $pin]]
            lassign [eco_center $load] x y
            set term [$load findITerm [file tail $pin]]
            insert_buffer -buffer_cell [lindex $delays 0] -load_pins [get_pins $pin] \
                -buffer_name eco_${::eco::tag}_hold -net_name eco_${::eco::tag}_hold_net
            set inst [[eco_driver [$term getNet]] getInst]
            set name [$inst getName]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set ::eco::created($name) 1
            lappend ::eco::added $name
            eco_touch [[$inst findITerm A] getNet]
            eco_touch [[$inst findITerm Y] getNet]
            dict set pads $name [list $x $y]
            foreach master $delays {
                replace_cell $name $master
                eco_time_start $start
                set slack [get_property [get_pins $pin] slack_min]
                if {$slack >= $::hold_margin} {
                    break
                }
            }
            puts [format "ECO hold: %s %s before %s, %.1f ps" $name $master $pin $slack]
        }
    }
    dict for {name aim} $pads {
        [$block findInst $name] setPlacementStatus NONE
    }
    read_sdc $::env(SDC)
    return $pads
}

# Time on the start database's extracted wires, the new nets estimated
proc eco_time_start {start} {
    estimate_parasitics -placement
    foreach corner $::corners {
        read_spef -corner $corner $start/final_$corner.spef
    }
}

set hold_pads [eco_pad_hold [eco_hop_pins [lmap item $joined {lindex $item 0}]]]
if {[dict size $hold_pads] > 0} {
    set fillers [expr {$fillers + [eco_place [lmap name [dict keys $hold_pads] {$block findInst $name}] $hold_pads]}]
    check_placement -verbose
    global_connect
}
puts "ECO hold: [dict size $hold_pads] delay cells on the scan hops"
lap hold
if {$stop_after eq "hold"} {
    exit
}

# Reroute the touched nets
set destroyed 0
foreach name [lsort [array names ::eco::touched]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "ECO route: [array size ::eco::touched] nets touched, $destroyed wires destroyed"
set neighbours [eco_free_neighbours $new_insts [expr {[$block getDbUnitsPerMicron] / 2}]]
puts "ECO route: wires of $neighbours nets on cells beside the new ones destroyed"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
lap global_route

# Route every signal net again from its global route. Keeping the
# untouched wires saved no time: in run 45 each router iteration over the
# kept wires took 29 to 40 minutes at 6 threads, as long as in a route from
# nothing, since the router visits every tile either way, and three times it
# stopped with DRT-1231 on a pin of an untouched FIFO flop (word[122],
# word[134]) whose access the kept wires had taken. The clock nets keep their
# wires, apart from the leaves that the new flops joined, and a net with no
# global route keeps its own.
set rerouted [eco_destroy_signal_wires]
puts "ECO route: wires of $rerouted signal nets destroyed, routed again from their global routes"
eco_detailed_route $build
set markers [detailed_route_num_drvs]
puts "Router violations: $markers"
if {$markers > 0 || ![design_is_routed -verbose]} {
    write_db $build/5_2_detail_route_failed.odb
    error "detailed routing left $markers violations or unrouted nets, see $build/reports/eco_route_drc.rpt"
}
lap detailed_route

# List the start cells that moved
set moved [eco_moved $places]
foreach name $moved {
    puts "  moved $name"
}

# Write the figures
set figures [dict create \
    endpoints_unequal [dict size $::eco::unequal] \
    endpoints_changed [llength $changed] \
    endpoints_after_key_points $::eco::left_after_points \
    endpoints_unproved $unproved_first \
    cells_rebuilt $::eco::rebuilt_cells \
    cells_added [llength $::eco::added] \
    cells_removed [llength $::eco::removed] \
    cells_moved [llength $moved] \
    pins_rewired $::eco::rewired \
    flops_added [llength $::eco::new_flops] \
    fillers_removed $fillers \
    nets_touched [array size ::eco::touched]]
write_figures $build/eco_figures.txt $figures

write_db $::env(STAGE_OUT)
