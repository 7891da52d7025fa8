# Global placement

source flow/scripts/load.tcl
read_sdc $::env(SDC)

# Leave the scan enable free, so that repair buffers its net for shift mode
unset_case_analysis [get_ports scan_en]

# Replace the synthesis buffers, and buffer every port
remove_buffers
buffer_ports

global_placement -timing_driven -routability_driven -density $place_density

write_db $::env(STAGE_OUT)
