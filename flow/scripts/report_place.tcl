# Placed timing at the slow corner

source flow/scripts/load.tcl
read_sdc $::env(SDC)
estimate_parasitics -placement

# Worst paths of each group
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow
report_cell_usage
report_design_area

# Sum the figures for the table of runs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] ne "CORE_WELLTAP"} {
            incr cells
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set figures [dict create \
    cells $cells \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
    setup_wns_ps [format %.1f [worst_slack -max -scene slow]] \
    setup_tns_ps [format %.1f [total_negative_slack -max -scene slow]] \
    hold_wns_ps [format %.1f [worst_slack -min -scene fast]]]
dict for {key value} $figures {
    puts "$key $value"
}
set file [open $build/place_figures.txt w]
dict for {key value} $figures {
    puts $file "$key $value"
}
close $file
