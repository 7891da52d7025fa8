# Partition abstract for one corner

source flow/scripts/load.tcl
set corner [lindex $corners 0]

# Read the SDC without its port drivers, because write_timing_model would
# count the driving cell into every arc
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
estimate_parasitics -placement

write_timing_model -scene $corner -library_name ${level}_$corner $build/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
