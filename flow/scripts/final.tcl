# Final database, netlist and parasitics

source flow/scripts/load.tcl
global_connect

# Rename every net that has the name of an instance, because a Verilog
# netlist can't hold a wire and a cell of one name. Scan stitching named each
# output register's scan hop buffer and its net alike.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "Nets renamed apart from instances: $renamed"

# Write the layout before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def

# Write the netlist without taps and fillers
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/final.v

# Extract once, since the kit has one set of RC rules, and give each corner
# its own copy of the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final_slow.spef
foreach corner {typical fast} {
    file copy -force $build/final_slow.spef $build/final_$corner.spef
}

# Time the extracted layout, one SPEF a corner. The SPEF is read again after
# the SDC, because loads set after it are timed without parasitics.
foreach corner $corners {
    read_spef -corner $corner $build/final_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner $corners {
    read_spef -corner $corner $build/final_$corner.spef
}
report_clock_skew -scenes slow
report_clock_skew -scenes fast
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_figures $build/final_figures.txt
