# Top power grid

source flow/scripts/load.tcl

# Connect every supply pin, the partitions' too
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails for the top's own cells in the bands, M7 straps over everything and
# the M8 and M9 mesh with the supply pins on M9. The top has no M5 or M6
# straps, because those layers belong to the partitions, so the rails join
# the M7 straps by stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078

# The kit's deck wants wider cut spacing than pdngen's default via arrays
# between M6 and M7 and between M8 and M9
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 supply pins from the M7 straps
define_pdn_grid -name partitions -macro -cells $partitions -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
write_db $::env(STAGE_OUT)
