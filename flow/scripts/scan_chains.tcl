# Scan chain stitching

source flow/scripts/load.tcl

# Stitch the chains by location. Until the scan procedures exist the
# database passes through unchanged.
set scan_script flow/scripts/scan_stitch.tcl
if {[file exists $scan_script]} {
    source $scan_script
    camas_scan_stitch

    # Buffer each scan input that stitching joined straight to a flop, since
    # every port needs a buffer and hold repair needs one to add delay to
    foreach term [[ord::get_db_block] getBTerms] {
        if {![string match scan_in* [$term getName]]} {
            continue
        }
        set net [$term getNet]
        set direct 0
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set direct 1
            }
        }
        if {$direct} {
            set name [string map {[ _ ] {}} [$term getName]]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
                -buffer_name ${name}_buffer -net_name ${name}_buffered
            puts "Buffered [$term getName]"
        }
    }

    # Give the scan hop out of each output register a buffer of its own.
    # Hold repair in shift mode otherwise delays the register's whole net,
    # and with it the path to the output pin (dlv_data[72], run 31).
    set isolated 0
    foreach term [[ord::get_db_block] getBTerms] {
        if {[$term getIoType] ne "OUTPUT" || [string match scan_out* [$term getName]]} {
            continue
        }
        set net [$term getNet]
        set flop ""
        for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            set master [[$driver getMaster] getName]
            if {[string match SDFH* $master]} {
                set flop $driver
                break
            }
            if {![regexp {^(BUF|INV|HB[0-9])} $master]} {
                break
            }
            set net NULL
            foreach iterm [$driver getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                    set net [$iterm getNet]
                }
            }
        }
        if {$flop eq ""} {
            continue
        }
        set output_net [[$flop findITerm QN] getNet]
        set loads {}
        foreach iterm [$output_net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend loads $iterm
            }
        }
        if {$loads eq {}} {
            continue
        }
        set block [ord::get_db_block]
        set name [string map {[ _ ] {}} [$term getName]]_scan_hop
        set hop_net [odb::dbNet_create $block ${name}_net]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
        $buffer setLocation {*}[$flop getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $output_net
        [$buffer findITerm Y] connect $hop_net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $hop_net
        }
        incr isolated
    }
    puts "Scan hops out of output registers on buffers of their own: $isolated"

    # Legalize any cells that stitching added
    detailed_placement
    check_placement -verbose
    global_connect
} else {
    puts "Scan stitch: $scan_script does not exist, database passed through without chains"
}

write_db $::env(STAGE_OUT)
