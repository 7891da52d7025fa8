# Top pin placement

source flow/scripts/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set centre [expr {$width / 2}]

# Put each delivery and completion pin on the north edge straight above the
# delivery partition's own pin, so that the top joins them on one M5 track
set delivery [macro_insts camas_delivery *u_delivery]
foreach name [port_names {dlv_valid dlv_cq* dlv_data* cmp_valid cmp_token*}] {
    set net [[$block findBTerm $name] getNet]
    set x {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $delivery} {
            set box [$iterm getBBox]
            set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        }
    }
    if {$x eq {}} {
        error "$name does not reach the delivery partition"
    }
    place_pin -pin_name $name -layer M5 -location [list $x $height] -pin_size {0.024 0.192} -force_to_die_boundary
}

# Clock and reset at the centre of the south edge, the enqueue link west of
# them and the credit return east of them
set_io_pin_constraint -pin_names {clk rst_n} -region bottom:[expr {$centre - 1.0}]-[expr {$centre + 1.0}]
set_io_pin_constraint -pin_names [port_names {enq_valid enq_data*}] \
    -region bottom:[expr {$centre - 60.0}]-[expr {$centre - 2.0}] -group -order
set_io_pin_constraint -pin_names [port_names {crd_valid crd_port* crd_queue*}] \
    -region bottom:[expr {$centre + 2.0}]-[expr {$centre + 20.0}] -group -order

# Ring, ring clock and reset, and scan on the west edge beside the south band
set west [port_names {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data* scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $west -region left:1.5-[expr {$south_band - 0.5}] -group -order

place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $::env(STAGE_OUT)
