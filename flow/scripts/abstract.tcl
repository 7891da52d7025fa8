# Partition abstract for one corner

source flow/scripts/load.tcl
set corner [lindex $corners 0]

# Read the SDC without its port drivers, because write_timing_model would
# count the driving cell into every arc
rename set_driving_cell {}
proc set_driving_cell {args} {}

# Time the final layout on its own SPEF and built tree, a database with its
# tree on estimated wires (global routes where it has them), or a placed
# one on estimated wires with ideal clocks
set stage [file tail $::env(STAGE_IN)]
if {$stage eq "final.odb"} {
    set spef $build/final_$corner.spef
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    read_spef $spef
} elseif {$stage in {4_1_clock_tree.odb 5_1_global_route.odb}} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    estimate_parasitics [expr {$stage eq "5_1_global_route.odb" ? "-global_routing" : "-placement"}]
} else {
    read_sdc $::env(SDC)
    estimate_parasitics -placement
}

# Time the scan ports of the core chains as well, because the top's shift
# mode reads this same view. The functional SDC cuts them by false paths,
# which leave scan_in without a setup or hold check. The top's functional
# SDC cuts its own scan ports, so the arcs add no functional path there.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]

# Free the scan enable, so that each scan input is checked with the scan
# flop's arcs for scan_en at 1 too, while the clock gates still pass the
# clock. With scan_en at 0 a placed view had up to 2.3 ps less hold than
# the shift SDC gives, and in OpenSTA a clock gate whose test enable is held
# at 1 passes no edge. The scan enable is held by case analysis in both
# modes at every level, so it gets no check.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

write_timing_model -scene $corner -library_name ${level}_$corner $build/${level}_$corner.lib

# Check that the view times every scan port that the chains reach: a check
# to the clock at each input and a clock-to-output arc at each output.
# Before stitching an input reaches nothing and an output is tied low, and
# such ports are passed by.
set file [open $build/${level}_$corner.lib]
set view [read $file]
close $file
set untimed {}
foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name]} {
        continue
    }
    set cells {}
    if {[$term getNet] ne "NULL"} {
        foreach iterm [[$term getNet] getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![string match TIE* $master]} {
                lappend cells $master
            }
        }
    }
    if {$cells eq {}} {
        continue
    }
    set start [string first "pin(\"$name\")" $view]
    set end [string first "pin(" $view [expr {$start + 1}]]
    set pin [string range $view $start [expr {$end < 0 ? "end" : $end - 1}]]
    set arcs [regexp -all -inline {timing_type : \w+} $pin]
    if {[string match scan_in* $name]} {
        set needed {setup_rising hold_rising}
    } else {
        set needed {rising_edge}
    }
    foreach arc $needed {
        if {$start < 0 || "timing_type : $arc" ni $arcs} {
            lappend untimed "$name $arc"
        }
    }
}
if {$untimed ne {}} {
    error "the $corner view lacks [join $untimed {, }]"
}
puts "Scan ports timed in the $corner view"

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
