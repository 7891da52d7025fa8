# Timing ECO on the routed layout: a later clock for input capture
# registers that miss setup
#
# An input port's path ends at registers whose leaf may also clock
# registers that launch paths with little slack, so the stages before
# routing can't raise that leaf: run 61's delivery partition missed setup
# by 15.8 ps at sign-off from cmp_valid into 19 completion token registers
# on one leaf that also clocked g_slice[1].u_fifo.credit (11.1 ps of launch
# slack). This stage splits such capture registers off their leaf behind a
# clock buffer of their own, sized for the best setup that keeps them
# within the level's bound after the mean clock arrival, pads the branches
# into them that then miss hold (the input's own branch, and the scan hop),
# places the new cells around the locked others and routes every signal
# net again from its global route.

source flow/scripts/load.tcl
source flow/eco/eco_patch.tcl
file mkdir $build/reports
set block [ord::get_db_block]

# The bound in ps after the mean clock arrival at the slow corner for a
# split register's clock, read on the extracted wires with the new nets
# estimated. Sign-off allows 55.55 ps (5% of the period) for a register on
# a port path; 7.5 ps are left for the new clock nets' routes.
set split_raise_limit 48.0
# Leaves whose worst miss is within this many ps are left to the final
# stage, which delays a capture clock by its driver's flavour (5 to 9 ps):
# run 61's delivery partition read four gated FIFO entry leaves of slice
# inputs at -0.6 to -3.1 ps here
set split_min_miss 5.0
# Split drivers, tried each in turn on the split registers
set split_masters {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Rename nets that share an instance's name, as the final stage does,
# because the SPEF reader can't tell such a net's nodes from the cell's pins
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

# Extract the routed wires in a session of its own, because extraction
# drops the router's patches from the database that it reads
set spef $build/reports/timing_eco.spef
exec env SPEF_OUT=$spef openroad -exit -no_init -threads [ord::thread_count] flow/scripts/extract.tcl \
    > $build/logs/5_3_timing_eco_extract.log 2>@1

# Time on the extracted wires, the new nets estimated from placement
proc time_routed {} {
    if {[catch {estimate_parasitics -placement} message]} {
        puts "Timing ECO: estimate_parasitics stopped ($message), estimating again"
        estimate_parasitics -placement
    }
    foreach corner $::corners {
        read_spef -corner $corner $::spef
    }
}
proc read_mode {mode} {
    if {$mode eq "func"} {
        read_sdc $::env(SDC)
        set_repair_input_delays
    } else {
        read_sdc [string map {_func.sdc _shift.sdc} $::env(SDC)]
        unset_path_exceptions -from [get_ports -quiet {scan_in[*]}]
        unset_path_exceptions -to [get_ports -quiet {scan_out[*]}]
        unset_case_analysis [get_ports scan_en]
    }
    time_routed
}
# Read the SLVT cells for the swaps below, as the final stage does: a swap
# to a master missing from the database stops the session with a
# segmentation fault in dbInst::swapMaster
if {[[ord::get_db] findMaster NAND2x1_ASAP7_75t_SL] eq "NULL"} {
    read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# The first reading takes the extracted wires alone, as the final stage
# does
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_repair_input_delays
foreach corner $corners {
    read_spef -corner $corner $spef
}
puts "Before the split:"
report_worst_slack -max
report_worst_slack -min

# Note every cell's master and place
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Size a cell. The resizer estimates the nets that an edit touches and
# keeps the extracted wires of the others; a cell placed by a database edit
# instead leaves its nets stale, and the resizer's next edit then stops with
# EST-0104 (inconsistent parasitics state), so new cells go in with
# insert_buffer -location.
proc resize_cell {inst master} {
    replace_cell [$inst getName] $master
}
proc db_inst {sta_inst} {
    return [sta::sta_to_db_inst $sta_inst]
}
proc db_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The cell that drives a pin's net, as a database instance
proc pin_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return NULL
}
# Latest clock arrival at the slow corner, in ps after the mean, over some
# registers
proc latest_after_mean {insts} {
    set mean [mean_clock_arrival clk slow]
    set latest -1e9
    foreach inst $insts {
        set arrival [clock_arrival_ps [$inst getName]/CLK clk]
        if {$arrival ne ""} {
            set latest [expr {max($latest, $arrival - $mean)}]
        }
    }
    return $latest
}
# Worst setup slack of the paths that some registers launch
proc worst_launch {insts} {
    set worst 1e9
    foreach inst $insts {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "INF" && $slack ne ""} {
                set worst [expr {min($worst, $slack)}]
            }
        }
    }
    return $worst
}
proc worst_setup {insts} {
    set worst 1e9
    foreach inst $insts {
        set slack [get_property [get_pins [$inst getName]/D] slack_max]
        if {$slack ne "INF" && $slack ne ""} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# Find the registers that miss setup from an input port once the final
# stage's SLVT swaps (swap_setup_vt in util.tcl) have done what they can,
# by leaf. The leaves of registers within the setup margin are left: the
# final stage may delay a capture clock by its driver's flavour, and their
# leaves are mostly gated FIFO entry leaves. The swaps are made for this reading only and
# then taken back, since the final stage makes its own on the new layout:
# before them, 38 FIFO entry registers on 31 gated leaves of run 61's
# delivery partition read under the margin from slice_data.
set ::vt_swapped {}
puts "Cells swapped to SLVT for the reading: [swap_setup_vt $setup_margin $hold_margin]"
set captures {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    if {![[get_property $path_end startpoint] is_top_level_port]} {
        continue
    }
    set endpoint [get_property $path_end endpoint]
    set inst [db_inst [get_cells -of_objects $endpoint]]
    if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
        dict set captures [$inst getName] [list $inst [get_property $path_end slack]]
    }
}
dict for {name master} $::vt_swapped {
    replace_cell [get_cells $name] $master
}
set ::vt_swapped {}

# Load the global routes before the edits, so that the router's callbacks
# see every change
set_global_routing_layer_adjustment [join $routing_layers -] $route_adjustment
global_route -start_incremental
time_routed
set leaves {}
dict for {name item} $captures {
    lassign $item inst slack
    set driver [pin_driver [$inst findITerm CLK]]
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        dict lappend leaves [$driver getName] $inst
    }
}

foreach leaf [dict keys $leaves] {
    set insts [dict get $leaves $leaf]
    set worst 1e9
    foreach inst $insts {
        set worst [expr {min($worst, [lindex [dict get $captures [$inst getName]] 1])}]
    }
    set note ""
    if {$worst > -$split_min_miss} {
        dict unset leaves $leaf
        set note ", left to the final stage"
    }
    puts [format "Input capture leaf %s: %d registers miss setup, worst %.1f ps%s" $leaf [llength $insts] $worst $note]
}

# Split each leaf's capture registers behind a driver of their own, and
# keep the driver that gives them the best setup within the bound
set split_cells {}
set split_registers {}
set index 0
dict for {leaf insts} $leaves {
    set leaf_net [[[$block findInst $leaf] findITerm Y] getNet]
    set sinks [llength [$leaf_net getITerms]]
    set pins [lmap inst $insts {get_pins [$inst getName]/CLK}]
    set xs 0
    set ys 0
    foreach inst $insts {
        lassign [inst_center $inst] x y
        incr xs $x
        incr ys $y
    }
    set name timing_eco_split_$index
    set dbu [$block getDbUnitsPerMicron]
    time_routed
    insert_buffer -buffer_cell [lindex $split_masters 0] -load_pins $pins -buffer_name $name -net_name ${name}_net \
        -location [list [expr {$xs / [llength $insts] / double($dbu)}] [expr {$ys / [llength $insts] / double($dbu)}]]
    set split [pin_driver [[lindex $insts 0] findITerm CLK]]
    set split_net [[$split findITerm Y] getNet]
    $split_net setSigType CLOCK
    if {[$leaf_net getNonDefaultRule] ne "NULL"} {
        $split_net setNonDefaultRule [$leaf_net getNonDefaultRule]
    }
    time_routed
    set best ""
    foreach master $split_masters {
        resize_cell $split $master
        set setup [worst_setup $insts]
        set launch [worst_launch $insts]
        set after [latest_after_mean $insts]
        puts [format "Split of %s (%d of %d sinks): %s, setup %.1f ps, launched paths %.1f ps, latest %.1f ps after the mean" \
            $leaf [llength $insts] $sinks $master $setup $launch $after]
        if {$after <= $split_raise_limit && ($best eq "" || min($setup, $launch) > [lindex $best 1])} {
            set best [list $master [expr {min($setup, $launch)}] $after]
        }
    }
    if {$best eq ""} {
        error "timing ECO: no split driver keeps the registers of $leaf within $split_raise_limit ps of the mean"
    }
    if {[lindex $best 0] ne [lindex $split_masters end]} {
        resize_cell $split [lindex $best 0]
    }
    puts [format "Split of %s: %s kept, worst of setup and launched paths %.1f ps, latest %.1f ps after the mean" $leaf {*}$best]
    lappend split_cells [$split getName]
    set split_registers [concat $split_registers $insts]
    incr index
}

# Pad each branch into a split register that now misses hold. The input
# pin of the gate that drives the register's pin on the worst hold path
# takes a delay cell, which leaves the other inputs of that gate alone: the
# token registers' hold paths start at cmp_token, their setup misses at
# cmp_valid, and both meet at the data input's gate. A scan hop takes its
# cell at the scan input. Each cell is the smallest that meets the hold
# margin, or else the largest that keeps the setup margin on its branch
# (one cell a pin): both margins come on top of the repair input delays,
# which read the completion link 20 ps earlier for hold and 10 ps later
# for setup than its SDC.
unset_dont_use [get_lib_cells $delay_cells]
proc pad_pin {pin mode} {
    if {$mode ne "func"} {
        return $pin
    }
    set point [lindex [find_timing_paths -path_delay min -to [get_pins $pin] -group_path_count 1] 0]
    set points [get_property $point points]
    if {[llength $points] >= 3} {
        set target [get_property [lindex $points end-2] pin]
        if {[get_property $target direction] eq "input" && ![$target is_top_level_port]} {
            set gate [sta::sta_to_db_inst [get_cells -of_objects $target]]
            if {![[$gate getMaster] isSequential]} {
                return [get_full_name $target]
            }
        }
    }
    return $pin
}
set pads {}
foreach mode {func shift} {
    read_mode $mode
    for {set round 0} {$round < 1} {incr round} {
        # The pins below the hold margin and the pins that take their cells,
        # all read before the first edit of the round
        set misses {}
        foreach inst $split_registers {
            set pin [$inst getName]/[expr {$mode eq "func" ? "D" : "SI"}]
            set slack [get_property [get_pins $pin] slack_min]
            if {$slack ne "INF" && $slack ne "" && $slack < $hold_margin} {
                lappend misses [list $pin [pad_pin $pin $mode] $slack]
            }
        }
        if {$misses eq {}} {
            break
        }
        # Put a cell in front of every target, then size each. The resizer
        # takes a sizing after an insertion, but an insertion after a
        # sizing stopped with EST-0104 until the wires were estimated again.
        set placed {}
        foreach miss $misses {
            lassign $miss pin target slack
            set load [sta::sta_to_db_inst [get_cells -of_objects [get_pins $target]]]
            set name timing_eco_hold_[llength $pads]
            lassign [inst_center $load] x y
            set dbu [$block getDbUnitsPerMicron]
            insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $target] \
                -buffer_name $name -net_name ${name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            set pad [pin_driver [$load findITerm [file tail $target]]]
            lappend pads [$pad getName]
            lappend placed [list $pad $pin $target $slack]
        }
        time_routed
        foreach item $placed {
            lassign $item pad pin target slack
            set kept ""
            foreach master $delay_cells {
                resize_cell $pad $master
                set setup [get_property [get_pins [$pad getName]/Y] slack_max]
                set hold [get_property [get_pins $pin] slack_min]
                if {$setup ne "INF" && $setup < $setup_margin} {
                    if {$kept eq "" && $setup >= 0} {
                        set kept $master
                    }
                    break
                }
                set kept $master
                if {$hold >= $hold_margin} {
                    break
                }
            }
            if {$kept eq ""} {
                error "timing ECO: a delay cell at $target would take $pin below zero setup slack"
            }
            if {$kept ne [get_property [get_cells [$pad getName]] ref_name]} {
                resize_cell $pad $kept
            }
            puts [format "Hold pad %s (%s) at %s, %s: hold %.1f to %.1f ps, setup at the pad %.1f ps" \
                [$pad getName] $kept $target $mode $slack [get_property [get_pins $pin] slack_min] \
                [get_property [get_pins [$pad getName]/Y] slack_max]]
        }
    }
}
read_mode shift
puts "After the split and pads, shift:"
report_worst_slack -min
read_mode func
puts "After the split and pads, func:"
report_worst_slack -max
report_worst_slack -min
puts "Timing ECO: [llength $split_cells] leaves split, [llength $split_registers] registers, [llength $pads] hold pads"
if {[info exists ::env(TIMING_ECO_STOP_AFTER)] && $::env(TIMING_ECO_STOP_AFTER) eq "pads"} {
    exit
}

# Legalize the new cells around the others, which stay locked
set fixed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of every net on a new cell, route those nets globally,
# and then route every signal net again from its global route, as the
# functional ECO stage does (flow/eco/eco.tcl): the router visits every
# tile either way, and kept wires took access points that new cells
# needed. The clock nets keep their wires, apart from the split leaves.
set touched {}
foreach name [concat $split_cells $pads] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
            lappend touched $net
        }
    }
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $build/reports/timing_eco_congestion.rpt
global_connect
set rerouted [eco_destroy_signal_wires]
puts "Timing ECO route: [llength $touched] nets on new cells, wires of $rerouted signal nets destroyed"
eco_detailed_route $build
set markers [detailed_route_num_drvs]
puts "Router violations: $markers"
if {$markers > 0 || ![design_is_routed -verbose]} {
    write_db $build/5_3_timing_eco_failed.odb
    error "the timing ECO's route left $markers violations or unrouted nets"
}

write_db $::env(STAGE_OUT)
