# Scan chain stitching

source [file join [file dirname [info script]] scan_swap.tcl]

# The input port at the root of a clock net, through clock gates, buffers
# and inverters, or an empty string
proc camas_scan_clock_root {net} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [camas_scan_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[camas_scan_is_repeater $master]} {
            set net [[lindex [camas_scan_signal_iterms $inst INPUT] 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Does a net carry the source net, directly or through buffers
proc camas_scan_reaches {net source} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        if {$net eq $source} {
            return 1
        }
        set driver [camas_scan_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|HB[0-9])} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[lindex [camas_scan_signal_iterms [$driver getInst] INPUT] 0] getNet]
    }
    return 0
}

# Is a net driven by a tie cell
proc camas_scan_is_tied {net} {
    set driver [camas_scan_driver $net]
    return [expr {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

# Is a net free to be rewired: on a tie, or on the end of an earlier chain
proc camas_scan_is_loose {net} {
    if {[camas_scan_is_tied $net]} {
        return 1
    }
    set driver [camas_scan_driver $net]
    if {$driver eq ""} {
        return 0
    }
    set master [[$driver getInst] getMaster]
    return [expr {[string match SDFH* [$master getName]] || [$master isBlock]}]
}

# Remove a tie cell and its net once nothing reads them
proc camas_scan_drop_tie {net} {
    if {$net eq "NULL" || ![camas_scan_is_tied $net]} {
        return
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
    }
    odb::dbInst_destroy [[camas_scan_driver $net] getInst]
    odb::dbNet_destroy $net
}

# A net on an instance pin, created if the pin has none
proc camas_scan_pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Connect a chain's source net to an input pin. A partition's scan input may
# only be taken from a tie or an earlier chain, because anything else is a
# wiring error.
proc camas_scan_feed {iterm source tied_only} {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        if {[camas_scan_reaches $net $source]} {
            return
        }
        if {$tied_only && ![camas_scan_is_loose $net]} {
            error "camas_scan: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is driven by [$net getName], not by a tie"
        }
        $iterm disconnect
        camas_scan_drop_tie $net
    }
    $iterm connect $source
}

# Drive a scan output port from a chain's last net. The port keeps its
# buffers, and the first of them is taken off the tie or the earlier chain.
# A port on a tie of its own gets a new buffer.
proc camas_scan_drive_port {bterm source} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    if {[camas_scan_reaches $net $source]} {
        return
    }

    # Walk back through the port buffers to the tie
    while {1} {
        set driver [camas_scan_driver $net]
        if {$driver eq "" || [camas_scan_is_tied $net]} {
            break
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]} {
            error "camas_scan: $name is driven by [$inst getName], not by a tie"
        }
        set input [lindex [camas_scan_signal_iterms $inst INPUT] 0]
        set upstream [$input getNet]
        if {$upstream eq "NULL" || [camas_scan_is_loose $upstream]} {
            if {$upstream ne "NULL"} {
                $input disconnect
                camas_scan_drop_tie $upstream
            }
            $input connect $source
            return
        }
        set net $upstream
    }

    # Put a buffer where the tie was, on a net of the port's own
    set location ""
    if {$driver ne ""} {
        set tie [$driver getInst]
        set location [$tie getLocation]
        set placed [$tie isPlaced]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 1} {
            set net [odb::dbNet_create $block [string map {[ _ ] {}} $name]_scan]
            $bterm connect $net
        } else {
            odb::dbInst_destroy $tie
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] \
        [string map {[ _ ] {}} $name]_buffer]
    if {$location ne ""} {
        $buffer setLocation {*}$location
        if {$placed} {
            $buffer setPlacementStatus PLACED
        }
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
}

# Order instances along a snake of horizontal bands. The band height makes
# the steps along a band about as long as the steps across it.
proc camas_scan_order {insts row_height} {
    set count [llength $insts]
    if {$count == 0} {
        return {}
    }
    set points {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set bottom [lindex $ys 0]
    set area [expr {double([lindex $xs end] - [lindex $xs 0] + $row_height) * ([lindex $ys end] - $bottom + $row_height)}]
    set rows [expr {max(1, round(sqrt(3.0 * $area / $count) / $row_height))}]
    set band_height [expr {$rows * $row_height}]

    set keyed {}
    foreach point $points {
        lassign $point inst x y
        set band [expr {($y - $bottom) / $band_height}]
        lappend keyed [list $inst $band [expr {$band % 2 ? -$x : $x}]]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    return [lmap item $keyed {lindex $item 0}]
}

# Manhattan length of the hops between instances, in microns
proc camas_scan_hop_length {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set total 0
    set previous ""
    foreach inst $insts {
        lassign [$inst getLocation] x y
        if {$previous ne ""} {
            set total [expr {$total + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
    }
    return [expr {double($total) / $dbu}]
}

# Chains of a partition and of the top
proc camas_scan_default_chains {} {
    set partitions 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm scan_in\[0\]] ne "NULL"} {
            incr partitions
        }
    }
    if {$partitions == 0} {
        return {{0 clk own} {1 clk own} {2 clk own} {3 ring_clk own}}
    }
    set chains {}
    set index 0
    foreach partition {u_slice0 u_slice1 u_slice2 u_slice3 u_delivery} {
        foreach pin {0 1 2} {
            lappend chains [list $index clk [list $partition $pin]]
            incr index
        }
    }
    lappend chains {15 clk own}
    # The RTL joins the partitions' ring chains in ring order, so the top's
    # own ring clock flops follow the last partition
    lappend chains {16 ring_clk {u_slice0 3} {u_slice1 3} {u_delivery 3} {u_slice2 3} {u_slice3 3} own}
    return $chains
}

# Stitch the scan flops of the loaded design into chains by clock domain and
# by location, and write the chain list. Each chain is given as its index,
# its clock port and its segments: own (a share of that clock's flops) or a
# partition instance with its chain index.
proc camas_scan_stitch {args} {
    set block [ord::get_db_block]
    set file ""
    set chains [camas_scan_default_chains]
    foreach {option value} $args {
        switch -- $option {
            -file { set file $value }
            -chains { set chains $value }
            default { error "camas_scan_stitch: unknown option $option" }
        }
    }
    if {$file eq ""} {
        if {![info exists ::env(BUILD)]} {
            error "camas_scan_stitch: give -file, or set BUILD"
        }
        set file $::env(BUILD)/scan_chains.txt
    }
    set dbu [$block getDbUnitsPerMicron]
    set row_height [expr {round(0.27 * $dbu)}]
    set first_row [lindex [$block getRows] 0]
    if {$first_row ne ""} {
        set row_height [[$first_row getSite] getHeight]
    }

    # Sort the scan flops by the port at the root of their clock
    set roots {}
    set domains {}
    set placed 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL"} {
            error "camas_scan_stitch: [$inst getName] has no clock"
        }
        if {![dict exists $roots $clock_net]} {
            dict set roots $clock_net [camas_scan_clock_root $clock_net]
        }
        set root [dict get $roots $clock_net]
        if {$root eq ""} {
            error "camas_scan_stitch: no clock port found for [$inst getName]"
        }
        dict lappend domains $root $inst
        incr placed [$inst isPlaced]
    }
    if {$placed == 0} {
        puts "Scan stitch: the flops are not placed, so the chain order is arbitrary"
    }

    # Share each domain's flops among its chains, in order of location
    set shares {}
    dict for {clock insts} $domains {
        set owners {}
        foreach chain $chains {
            if {[lindex $chain 1] eq $clock && "own" in [lrange $chain 2 end]} {
                lappend owners [lindex $chain 0]
            }
        }
        if {$owners eq {}} {
            error "camas_scan_stitch: no chain takes the flops of $clock"
        }
        set ordered [camas_scan_order $insts $row_height]
        set count [llength $ordered]
        set parts [llength $owners]
        set start 0
        for {set position 0} {$position < $parts} {incr position} {
            set length [expr {$count / $parts + ($position < $count % $parts)}]
            dict set shares [lindex $owners $position] [lrange $ordered $start [expr {$start + $length - 1}]]
            incr start $length
        }
    }

    # Connect each chain from its scan input to its scan output
    set out [open $file w]
    puts $out "# Scan chains, each from its scan input to its scan output"
    puts $out "level [$block getName]"
    set total 0
    foreach chain $chains {
        set index [lindex $chain 0]
        set clock [lindex $chain 1]
        set in_port [$block findBTerm scan_in\[$index\]]
        set out_port [$block findBTerm scan_out\[$index\]]
        if {$in_port eq "NULL" || $out_port eq "NULL"} {
            error "camas_scan_stitch: no port scan_in\[$index\] or scan_out\[$index\]"
        }
        set in_net [$in_port getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block scan_in_$index]
            $in_port connect $in_net
        }
        set source [camas_scan_buffered_net $in_net]

        set lines {}
        set flops {}
        foreach segment [lrange $chain 2 end] {
            if {$segment eq "own"} {
                set share {}
                if {[dict exists $shares $index]} {
                    set share [dict get $shares $index]
                }
                foreach flop $share {
                    camas_scan_feed [$flop findITerm SI] $source 0
                    set source [camas_scan_pin_net [$flop findITerm QN] scan_${index}_[llength $flops]]
                    lappend flops $flop
                    lappend lines "flop [$flop getName]"
                }
            } else {
                lassign $segment name pin
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    error "camas_scan_stitch: no instance $name"
                }
                camas_scan_feed [$inst findITerm scan_in\[$pin\]] $source 1
                set source [camas_scan_pin_net [$inst findITerm scan_out\[$pin\]] scan_${index}_$name]
                lappend lines "block $name [[$inst getMaster] getName] $pin"
            }
        }
        camas_scan_drive_port $out_port $source

        # Write the chain, whose every flop inverts through its QN
        set length [llength $flops]
        incr total $length
        puts $out "chain $index clock=$clock in=scan_in\[$index\] out=scan_out\[$index\] flops=$length inversion=[expr {$length % 2}]"
        puts $out [join $lines \n]
        set blocks [llength [lsearch -all $lines block*]]
        puts [format "Scan chain %2d  %-8s  %5d flops  %2d partition chains  %8.1f um between flops" \
            $index $clock $length $blocks [camas_scan_hop_length $flops]]
    }
    close $out

    # Check that every scan flop is on a chain
    set scan_flops 0
    dict for {clock insts} $domains {
        incr scan_flops [llength $insts]
    }
    if {$scan_flops != $total} {
        error "camas_scan_stitch: $total of $scan_flops scan flops on chains"
    }
    puts "Scan stitch: $total flops on [llength $chains] chains, listed in $file"
    return $total
}
