# Electrical repair after global placement

source flow/scripts/load.tcl
read_sdc $::env(SDC)
estimate_parasitics -placement

repair_design

# Give each tied input its own tie cell
foreach cell {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} port {L H} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

write_db $::env(STAGE_OUT)
