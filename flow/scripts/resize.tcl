# Electrical repair after global placement

source flow/scripts/load.tcl
read_sdc $::env(SDC)

# Leave the scan enable free, so that repair buffers its net for shift mode
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# Give each tied input its own tie cell
foreach cell {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} port {L H} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

write_db $::env(STAGE_OUT)
