# Top clock trees and timing repair

source flow/scripts/load.tcl
read_sdc $::env(SDC)
set block [ord::get_db_block]

# Buffer each scan input that stitching joined to a flop. Those ports drove
# nothing at placement, so port buffering passed them by. The buffer is made
# in the database, because insert_buffer crashed on these nets.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $name in {clk ring_clk} || $net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set label [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block $buffer_master ${label}_port_buffer]
    set output [odb::dbNet_create $block ${label}_buffered]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "Buffered input port $name"
}

# Repeat the long scan nets that stitching added after placement repair, such
# as chain 16 from the east slice back to the west edge, and split the nets
# of many loads. Sign-off's extraction reads slew well above the placement
# estimate: 315 ps against 221 ps on the 90 um net broadcast_valid[2], and
# 357 ps against 202 ps at the far loads of a net of 109 loads. The slew
# margin covers the first kind, and the fanout bound the second, which no
# margin here covers.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design -max_wire_length $max_wire_length -slew_margin 35 -cap_margin 15
detailed_placement
read_sdc $::env(SDC)

# Estimate clock wires on M5, which has about a third of the resistance that
# the kit's default clock wire assumes
set_wire_rc -clock -layer M5

# Repair the clock inverters
repair_clock_inverters

# Split each clock into a trunk and a register tree. The trunk runs from the
# clock pin along the south band to the five partition clock pins and to one
# root buffer, which drives every top register of the clock on a net of its
# own. The partitions are built to one insertion delay, so the trunk needs
# little balancing, and the top's registers are delayed to the partitions'
# registers by a chain at their root, which all of them share.
set dbu [$block getDbUnitsPerMicron]
set tree_nets {}
foreach clock {clk ring_clk} {
    set trunk [[$block findBTerm $clock] getNet]
    set sinks {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$trunk getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in $partitions} {
            continue
        }
        lappend sinks $iterm
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] ${clock}_registers_root]
    set registers [odb::dbNet_create $block ${clock}_registers]
    $registers setSigType CLOCK
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $registers
    }
    [$root findITerm A] connect $trunk
    [$root findITerm Y] connect $registers
    $root setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $root setPlacementStatus PLACED
    lappend tree_nets [$trunk getName] ${clock}_registers
    puts "Clock $clock: [llength $sinks] top sinks moved behind ${clock}_registers_root"
}
detailed_placement

# Build the trunks, the register trees and the trees behind the top's clock
# gates, each gate taken to its LVT twin as in the partitions, so that the
# gated branches scale with the clock buffers from corner to corner
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        replace_cell [$inst getName] [string map {_ASAP7_75t_R _ASAP7_75t_L} $master]
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -clk_nets $tree_nets

# Connect the input of each copy that the tree builder made of a register
# root buffer. It copies the root for part of its sinks and leaves the copy's
# input open, which left 56 registers of the top's ring node without a clock
# (run 37).
foreach clock {clk ring_clk} {
    set feed [[[$block findInst ${clock}_registers_root] findITerm A] getNet]
    foreach inst [$block getInsts] {
        if {[string match clone_*_${clock}_registers_root [$inst getName]] && [[$inst findITerm A] getNet] eq "NULL"} {
            [$inst findITerm A] connect $feed
            puts "Clock $clock: [$inst getName] joined to the trunk"
        }
    }
}

# Split the sinks of each copy among BUFx8 leaf buffers, 14 sinks to a leaf
# as in the built trees. The tree builder builds no tree behind a copy, and
# the 56 registers on clone_1_clk_registers_root saw 71 ps of clock slew at
# the typical corner on the one net (limit 60 ps).
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set copies {}
foreach inst [$block getInsts] {
    if {[string match clone_*_registers_root [$inst getName]]} {
        lappend copies $inst
    }
}
foreach copy $copies {
    set feed [[$copy findITerm Y] getNet]
    set loads {}
    foreach iterm [$feed getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
    }
    set leaves [expr {([llength $loads] + 13) / 14}]
    set size [expr {([llength $loads] + $leaves - 1) / $leaves}]
    set loads [lsort -integer -index 0 $loads]
    for {set index 0} {$index < $leaves} {incr index} {
        set group [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        set leaf [odb::dbInst_create $block $leaf_master [$copy getName]_leaf_$index]
        set net [odb::dbNet_create $block [$copy getName]_leaf_$index]
        $net setSigType CLOCK
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load x y iterm
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        [$leaf findITerm A] connect $feed
        [$leaf findITerm Y] connect $net
        $leaf setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $leaf setPlacementStatus PLACED
    }
    puts "[$copy getName]: [llength $loads] sinks split among $leaves leaf buffers"
}

# Buffer every clock wire longer than 40 um
repair_clock_nets -max_wire_length 40
detailed_placement

# Give each register that lies far from its clock buffer a buffer of its own
# beside it. Some leaves drove a register 100 um away, whose clock slew broke
# the 60 ps that sign-off allows at the typical corner.
set far 0
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $partitions} {
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    lassign [[sta::sta_to_db_inst $driver] getLocation] driver_x driver_y
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $clock_wire_length * $dbu} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_far_$far
        incr far
    }
}
puts "Registers given a clock buffer of their own: $far"
detailed_placement

# Insertion delay of a partition's own tree at the slow corner, from the
# clock tree path of its slow view, in ps. A view of a placed partition has
# no tree and gives 0.
proc partition_insertion {master pin} {
    global insertion
    if {![info exists insertion($master,$pin)]} {
        set file [open $::env(BUILD_ROOT)/$master/${master}_slow.lib]
        set text [read $file]
        close $file
        set start [string first "pin(\"$pin\")" $text]
        set end [string first "pin(" $text [expr {$start + 1}]]
        set delay 0.0
        regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)} \
            [string range $text $start $end] -> delay
        set insertion($master,$pin) $delay
    }
    return $insertion($master,$pin)
}

# Arrival at each partition's registers, at the slow corner in ps: the
# arrival at its clock pin plus its own insertion delay
proc partition_arrivals {clock} {
    global partitions
    estimate_parasitics -placement
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $partitions} {
            set pin [get_pins [$inst getName]/$clock]
            dict set arrivals [$inst getName]/$clock \
                [expr {[get_property $pin arrival_max_rise] + [partition_insertion $master $clock]}]
        }
    }
    return $arrivals
}

# Root buffer of a register's clock, found back through the tree's buffers
# and clock gates
proc clock_root {pin clock} {
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[string match ${clock}_registers_root $name] || [string match clone_*_${clock}_registers_root $name]} {
            return $name
        }
        set pin ""
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $input lib_pin_name] in {A CLK}} {
                set pin $input
            }
        }
        if {$pin eq ""} {
            return ""
        }
    }
}

# Clock pins of the top's own registers of a clock, by root buffer
proc register_roots {clock} {
    global partitions
    set roots {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $partitions} {
            continue
        }
        set root [clock_root $pin $clock]
        if {$root ne ""} {
            dict lappend roots $root $pin
        }
    }
    return $roots
}

# Mean arrival at a list of clock pins, at the slow corner in ps
proc register_arrival {pins} {
    estimate_parasitics -placement
    set values {}
    foreach pin $pins {
        lappend values [get_property $pin arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Balance the partition pins to the latest with a BUFx4 in front of each
# early pin, about 25 ps each, until they are within 10 ps. Then delay the
# top's registers to the partitions' mean with BUFx12 buffers in front of
# their root buffer.
#
# Pad each copy of a root on its own registers too. A copy stands beside its
# sinks, far from the root and behind wire buffers of its own, so a chain in
# front of the root never reached it. In run 38 the 56 registers behind
# clone_1_clk_registers_root stayed 420 ps early, which pulled the top's
# mean down, and the other registers were padded 65 ps past the partitions.
set_propagated_clock [all_clocks]
foreach clock {clk ring_clk} {
    set arrivals [partition_arrivals $clock]
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    set added 0
    for {set round 0} {$round < 12} {incr round} {
        set early 0
        dict for {name arrival} $arrivals {
            if {$arrival < $target - 10.0} {
                insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name] \
                    -buffer_name [regsub -all {[^A-Za-z0-9]} $name _]_balance_$round
                incr early
            }
        }
        if {$early == 0} {
            break
        }
        incr added $early
        detailed_placement
        set arrivals [partition_arrivals $clock]
    }
    dict for {name arrival} $arrivals {
        puts [format "  %-24s registers at %6.1f ps" $name $arrival]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    puts [format "Clock %s: partition pins balanced with %d buffers, partitions at %.1f ps" $clock $added $mean]

    dict for {root pins} [register_roots $clock] {
        set inst [$block findInst $root]
        set pad 0
        set registers [register_arrival $pins]
        while {$registers < $mean - 10.0 && $pad < 40} {
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $root/A] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${root}_pad_$pad
            incr pad
            detailed_placement
            set registers [register_arrival $pins]
        }
        puts [format "Clock %s: %d registers behind %s at %.1f ps after %d pad buffers" \
            $clock [llength $pins] $root $registers $pad]
    }
}
detailed_placement

# Repair hold in shift mode first, since the functional SDC leaves the scan
# ports untimed and their paths to the first flop of each chain, in the top
# or behind a partition's scan input, get hold repair only here. Both SDCs
# give each port the same clock, so the functional one can follow it in the
# session.
set ::clock_tree_built 1
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
estimate_parasitics -placement

# Remove the functional false paths of the scan ports before reading the
# shift SDC. A second read_sdc adds to the exceptions of the first, so in
# run 38 this repair still saw the scan ports as false paths and left
# scan_in[16] to u_slice0/scan_in[3] and scratch[13] to scan_out[15] 121
# and 256 ps short at sign-off.
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
read_sdc [string map {_func.sdc _shift.sdc} $::env(SDC)]

# Give the scan inputs 60 ps more hold margin than the rest. The first flop
# of chain 15 sits on a wire-heavy branch at the west end, which the routed
# fast corner clocked 70 ps after the register that the port counts from.
set_input_delay {*}[at_mean_arrival clk] -min -60 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min -60 [get_ports {scan_in[16]}]
# Free the scan enable, which the shift SDC holds at 1, so that shift paths
# into gated flops are timed: a clock gate whose test enable is held at 1
# passes no edge in OpenSTA
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
# Hold repair stops with RSZ-0060 at its buffer limit. The stage then
# goes on, and the misses that remain show in its report and at sign-off.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_iterations $hold_iterations -verbose} message]} {
    puts "Hold repair stopped: $message"
}
report_checks -path_delay min -scenes fast -group_path_count 2 -format full_clock_expanded -digits 1

# Report the shift hold of every chain from its die pin. A scan input with
# no timed path means a partition view without its scan checks, and that
# path is then neither repaired here nor timed at sign-off.
foreach port [get_ports scan_in*] {
    set line [format "Shift hold from %-12s" [get_full_name $port]]
    foreach scene {slow fast} {
        set paths [find_timing_paths -from $port -path_delay min -scenes $scene]
        if {$paths eq {}} {
            append line "  $scene: no timed path"
        } else {
            set path [lindex $paths 0]
            append line [format "  %s: %7.1f ps to %s" $scene [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    puts $line
}
set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# Read the functional SDC again, so that the port budgets count from the
# mean arrival of the built tree
read_sdc $::env(SDC)
estimate_parasitics -placement

# Report the arrival at the partitions' clock pins with and without the
# latency inside them, and the skew that counts it
foreach scene {slow fast} {
    report_clock_latency -clocks {clk ring_clk} -scenes $scene
    report_clock_latency -clocks {clk ring_clk} -scenes $scene -include_internal_latency
}
report_clock_skew -scenes slow -include_internal_latency
report_clock_skew -scenes fast -include_internal_latency

# Leave the scan enable free, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]

# Repair setup at the slow corner, then hold at the fast one, with the
# kit's delay cells freed for hold repair alone
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $setup_margin -verbose
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
if {[catch {repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_iterations $hold_iterations -verbose} message]} {
    puts "Hold repair stopped: $message"
}

# Legalize the repair buffers and join them to the supply nets
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow
write_figures $build/clock_tree_figures.txt

write_db $::env(STAGE_OUT)
