# Partition power grid

source flow/scripts/load.tcl

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, block pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Tie the ring macros to denser M5 straps, because each carries the most power
if {[info exists ring_strap_pitch]} {
    set ring {}
    foreach inst [macro_insts fakeregfile_128x64 *u_ring*] {
        lappend ring [$inst getName]
    }
    define_pdn_grid -name ring -macro -instances $ring -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
    add_pdn_stripe -grid ring -layer M5 -width 0.12 -spacing 0.072 -pitch $ring_strap_pitch -offset 0.3
    add_pdn_connect -grid ring -layers {M4 M5}
    add_pdn_connect -grid ring -layers {M5 M6}
}

# Tie every other macro to the core straps that cross it
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
write_db $::env(STAGE_OUT)
