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

# Read the SLVT cells for the swaps below
if {[[ord::get_db] findMaster NAND2x1_ASAP7_75t_SL] eq "NULL"} {
    read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# Extract in a session of its own, because extraction drops the router's
# patches from the database that it reads. The kit has one set of RC rules,
# so each corner gets a copy of the one SPEF.
write_db $build/final.odb
exec env STAGE_IN=$build/final.odb SPEF_OUT=$build/final_slow.spef CORNERS=slow \
    openroad -exit -no_init -threads [ord::thread_count] flow/scripts/extract.tcl \
    > $build/logs/6_1_final_extract.log 2>@1
foreach corner {typical fast} {
    file copy -force $build/final_slow.spef $build/final_$corner.spef
}

# Swap cells of the paths that miss setup to SLVT (swap_setup_vt in
# util.tcl). On run 47's delivery partition this swapped 234 cells and took
# the worst slack on the extracted wires from -26.3 to -17.7 ps and the TNS
# from -692 to -41 ps, with hold unchanged at +2.6 ps. What is left runs
# through hold buffers and flops, which keep their flavour.
foreach corner $corners {
    read_spef -corner $corner $build/final_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner $corners {
    read_spef -corner $corner $build/final_$corner.spef
}
set ::vt_swapped {}

# Swap the drivers of slow clock leaves and of nets over the data slew
# limit (swap_slew_vt in util.tcl). Sign-off holds clock pins to 60 ps at
# the typical corner, which reads about 4% below the slow corner timed here,
# and data pins to Liberty's 320 ps. In run 49 the slice read 60.2 ps at a
# clock pin and 340.7 ps at the row_size registers, and the delivery
# partition 61.0 ps at a FIFO leaf.
set clock_slew_target 56.0
set data_slew_target 300.0
puts "Drivers swapped to SLVT for slew: [swap_slew_vt $clock_slew_target $data_slew_target $hold_margin]"
puts "Cells swapped to SLVT: [swap_setup_vt $setup_margin $hold_margin]"

# Take back swaps that break hold in shift mode, which the functional SDC
# hides. The functional false paths at the scan ports stay after read_sdc,
# so remove them, and free the scan enable, because a clock gate whose test
# enable is held at 1 passes no edge in OpenSTA.
read_sdc [string map {_func.sdc _shift.sdc} $::env(SDC)]
unset_path_exceptions -from [get_ports -quiet {scan_in[*]}]
unset_path_exceptions -to [get_ports -quiet {scan_out[*]}]
unset_case_analysis [get_ports scan_en]
foreach corner $corners {
    read_spef -corner $corner $build/final_$corner.spef
}
puts "Swaps taken back for shift hold: [restore_vt_for_hold $hold_margin]"
read_sdc $::env(SDC)
foreach corner $corners {
    read_spef -corner $corner $build/final_$corner.spef
}

# Write the layout, and the netlist without taps and fillers
write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/final.v

# Time the extracted layout
report_clock_skew -scenes slow
report_clock_skew -scenes fast
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_figures $build/final_figures.txt
