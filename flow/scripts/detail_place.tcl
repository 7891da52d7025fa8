# Detailed placement

source flow/scripts/load.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

# Join the buffers and tie cells of the earlier stages to the supply nets
global_connect

write_db $::env(STAGE_OUT)
