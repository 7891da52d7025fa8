# Rows and taps

source flow/scripts/load.tcl

# Cut the rows around macros and drop every row shorter than 14 um, which
# tapcell would leave without a tap
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo \
    -row_min_width 14

write_db $::env(STAGE_OUT)
