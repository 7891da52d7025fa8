# ECO proof procedures

namespace eval ::eco {
    variable proof_count 0
    variable functions
    variable proof_seconds 0
    variable rebuilt_cells 0
}

# Verilog expression of an output pin's Liberty function over wire names
proc eco_expression {master pin wires} {
    set key $master/$pin
    if {![info exists ::eco::functions($key)]} {
        set cell [sta::find_liberty_cell $master]
        if {$cell eq "NULL" || $cell eq ""} {
            error "eco: no Liberty cell $master"
        }
        set function [[$cell find_liberty_port $pin] function]
        if {$function eq ""} {
            error "eco: $master/$pin has no function"
        }
        set ::eco::functions($key) [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[^A-Za-z_]+} $function]
    }
    set text ""
    foreach token $::eco::functions($key) {
        if {[regexp {^[A-Za-z_]} $token]} {
            append text [expr {[dict exists $wires $token] ? [dict get $wires $token] : "1'b0"}]
        } else {
            append text [string map {! ~ * & + |} $token]
        }
    }
    return $text
}

# Leaf of a register output. A QN output is the inverse of the state that
# the data pin loads, so a flop of either output type is the same leaf.
proc eco_register_leaf {name pin} {
    set register [eco_register $name]
    switch -glob -- $pin {
        QN* { return [list leaf register:$register 1] }
        Q { return [list leaf register:$register 0] }
    }
    return [list leaf register:$register/$pin 0]
}

proc eco_cell_leaf {name master pin} {
    switch [eco_kind $master] {
        register { return [eco_register_leaf $name $pin] }
        clock_gate { return [list leaf gate:$name/$pin 0] }
        macro { return [list leaf macro:$name/$pin 0] }
        tie { return [list const [expr {[eco_function $master] eq "TIEHI"}]] }
        physical { return {const 0} }
    }
    return {}
}

# Driver of a net for the proof, as {const VALUE}, {leaf NAME INVERTED} or
# {cell MASTER PIN INPUTS}. Side db is the open database, and the other
# sides are netlist listings.
proc eco_proof_driver {side net} {
    if {$side eq "db"} {
        set driver [eco_driver $net]
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list leaf port:[$bterm getName] 0]
                }
            }
            return {const 0}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        set leaf [eco_cell_leaf [$inst getName] $master $pin]
        if {$leaf ne {}} {
            return $leaf
        }
        set inputs {}
        foreach iterm [eco_input_iterms $inst] {
            if {[$iterm getNet] ne "NULL"} {
                lappend inputs [list [[$iterm getMTerm] getName] [$iterm getNet]]
            }
        }
        return [list cell $master $pin $inputs]
    }
    upvar #0 ::eco::${side}_master master_of ::eco::${side}_driver driver_of
    if {![info exists driver_of($net)]} {
        return [list const [expr {$net eq "one_"}]]
    }
    if {[lindex $driver_of($net) 0] eq "port"} {
        return [list leaf port:[lindex $driver_of($net) 1] 0]
    }
    lassign $driver_of($net) - cell pin
    set master $master_of($cell)
    set leaf [eco_cell_leaf $cell $master $pin]
    if {$leaf ne {}} {
        return $leaf
    }
    return [list cell $master $pin [eco_new_inputs $cell $side]]
}

# Assignments of the cones of some nets of one side. Wires names the wire
# of each net and leaves the input of each leaf, both shared across calls.
proc eco_proof_key {side net} {
    return [expr {$side eq "db" ? [$net getName] : $net}]
}

proc eco_proof_cones {side nets prefix wires_name leaves_name} {
    upvar $wires_name wires $leaves_name leaves
    set lines {}
    set stack {}
    foreach net $nets {
        set key [eco_proof_key $side $net]
        if {![dict exists $wires $key]} {
            dict set wires $key $prefix[dict size $wires]
            lappend stack $net
        }
    }
    while {[llength $stack] > 0} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set wire [dict get $wires [eco_proof_key $side $net]]
        set driver [eco_proof_driver $side $net]
        switch [lindex $driver 0] {
            const {
                lappend lines "  assign $wire = 1'b[lindex $driver 1];"
            }
            leaf {
                lassign $driver - name inverted
                if {![dict exists $leaves $name]} {
                    dict set leaves $name l[dict size $leaves]
                }
                lappend lines "  assign $wire = [expr {$inverted ? "~" : ""}][dict get $leaves $name];"
            }
            cell {
                lassign $driver - master pin inputs
                set pins {}
                foreach item $inputs {
                    lassign $item input_pin input
                    set key [eco_proof_key $side $input]
                    if {![dict exists $wires $key]} {
                        dict set wires $key $prefix[dict size $wires]
                        lappend stack $input
                    }
                    dict set pins $input_pin [dict get $wires $key]
                }
                lappend lines "  assign $wire = [eco_expression $master $pin $pins];"
            }
        }
    }
    return $lines
}

# Prove pairs of signals equal, each pair as {label gold_net gate_net
# inverted}, with the gold nets on one side and the gate nets on another.
# Returns the labels that are not proved. A proof that does not run to its
# end is an error, never a pass.
proc eco_prove {name gold_side gate_side pairs} {
    set start [clock seconds]
    set work $::env(BUILD)/proof/$name
    file delete -force $work
    file mkdir $work
    set leaves {}
    set gold_wires {}
    set gate_wires {}
    set gold_lines [eco_proof_cones $gold_side [lmap pair $pairs {lindex $pair 1}] g gold_wires leaves]
    set gate_lines [eco_proof_cones $gate_side [lmap pair $pairs {lindex $pair 2}] d gate_wires leaves]
    set index 0
    foreach pair $pairs {
        lassign $pair label gold gate inverted
        lappend gold_lines "  assign o$index = [dict get $gold_wires [eco_proof_key $gold_side $gold]];"
        lappend gate_lines "  assign o$index = [expr {$inverted ? "~" : ""}][dict get $gate_wires [eco_proof_key $gate_side $gate]];"
        incr index
    }

    # Write both sides with the same ports
    set inputs [dict values $leaves]
    set outputs {}
    for {set index 0} {$index < [llength $pairs]} {incr index} {
        lappend outputs o$index
    }
    foreach module {gold gate} wires [list $gold_wires $gate_wires] lines [list $gold_lines $gate_lines] {
        set file [open $work/$module.v w]
        puts $file "module $module ([join [concat $inputs $outputs] {, }]);"
        foreach input $inputs {
            puts $file "  input $input;"
        }
        foreach output $outputs {
            puts $file "  output $output;"
        }
        foreach wire [dict values $wires] {
            puts $file "  wire $wire;"
        }
        puts $file [join $lines \n]
        puts $file endmodule
        close $file
    }
    set file [open $work/labels.txt w]
    set index 0
    foreach pair $pairs {
        puts $file "o$index [lindex $pair 0]"
        incr index
    }
    close $file

    # Sweep the miter of every pair with SAT in ABC. An output that the sweep
    # leaves at constant 0 is proved, and the others go to SAT one by one.
    set file [open $work/miter.v w]
    puts $file "module miter ([join [concat $inputs [lmap output $outputs {string map {o m} $output}]] {, }]);"
    foreach input $inputs {
        puts $file "  input $input;"
    }
    foreach output $outputs {
        puts $file "  output [string map {o m} $output];\n  wire gold_$output, gate_$output;"
    }
    foreach module {gold gate} {
        set connections [lmap input $inputs {format .%s(%s) $input $input}]
        lappend connections {*}[lmap output $outputs {format .%s(%s_%s) $output $module $output}]
        puts $file "  $module ${module}_side ([join $connections {, }]);"
    }
    foreach output $outputs {
        puts $file "  assign [string map {o m} $output] = gold_$output ^ gate_$output;"
    }
    puts $file endmodule
    close $file
    set file [open $work/miter.ys w]
    puts $file "read_verilog $work/gold.v\nread_verilog $work/gate.v\nread_verilog $work/miter.v"
    puts $file "hierarchy -top miter\nflatten\naigmap\nwrite_aiger -map $work/miter.map $work/miter.aig"
    close $file
    set ::env(TMPDIR) /tmp
    if {[catch {exec timeout 1800 yosys -q -l $work/miter.log -s $work/miter.ys >& /dev/null} message]} {
        error "eco: miter of proof $name not written ($message), see $work/miter.log"
    }
    if {[catch {exec timeout 1800 yosys-abc -c "read $work/miter.aig; &get; &fraig -x; &put; write_aiger $work/swept.aig" >& $work/abc.log} message]} {
        error "eco: sweep of proof $name did not run to its end ($message), see $work/abc.log"
    }
    set order {}
    set file [open $work/miter.map]
    while {[gets $file line] >= 0} {
        if {[lindex $line 0] eq "output"} {
            dict set order [lindex $line 1] [string range [lindex $line 3] 1 end]
        }
    }
    close $file
    set file [open $work/swept.aig rb]
    set header [gets $file]
    if {[llength $header] != 6 || [lindex $header 4] != [llength $pairs] || [dict size $order] != [llength $pairs]} {
        close $file
        error "eco: swept miter of proof $name has [lindex $header 4] outputs for [llength $pairs] pairs"
    }
    set open {}
    for {set output 0} {$output < [llength $pairs]} {incr output} {
        if {[gets $file] != 0} {
            lappend open [dict get $order $output]
        }
    }
    close $file

    # Prove what the sweep left open by SAT on each cone, without limits
    set failed {}
    if {$open ne {}} {
        set file [open $work/prove.ys w]
        puts $file "read_verilog $work/gold.v\nread_verilog $work/gate.v"
        puts $file "equiv_make gold gate equiv\nhierarchy -top equiv"
        puts $file "select -module equiv [join [lmap index $open {format w:o${index}_gold}] { }] %co1 t:\$equiv %i"
        puts $file "equiv_simple\nselect -clear"
        puts $file "tee -o $work/status.txt equiv_status"
        close $file
        if {[catch {exec timeout 3600 yosys -q -l $work/yosys.log -s $work/prove.ys >& /dev/null} message]} {
            error "eco: proof $name did not run to its end ($message), see $work/yosys.log"
        }
        set file [open $work/status.txt]
        set text [read $file]
        close $file
        if {![regexp {Found (\d+) \$equiv cells} $text -> found] || $found != [llength $pairs]} {
            error "eco: proof $name holds [expr {[info exists found] ? $found : "no"}] equivalence cells for [llength $pairs] pairs, see $work/status.txt"
        }
        foreach {- index} [regexp -all -inline {Unproven \$equiv \S+ \\o(\d+)_gold} $text] {
            if {$index in $open} {
                lappend failed [lindex $pairs $index 0]
            }
        }
        set left [expr {[regexp -all {Unproven} $text] - [llength $failed]}]
        if {$left != [llength $pairs] - [llength $open]} {
            error "eco: proof $name: the SAT pass and the sweep disagree, see $work/status.txt"
        }
    }
    set seconds [expr {[clock seconds] - $start}]
    incr ::eco::proof_seconds $seconds
    puts "ECO proof $name: [llength $pairs] pairs, [expr {[llength $pairs] - [llength $open]}] proved by the sweep, [expr {[llength $open] - [llength $failed]}] by SAT, [llength $failed] not proved, [dict size $leaves] leaves, $seconds s"
    return $failed
}

# Prove every endpoint of a netlist listing equal to its database pin. An
# endpoint that the database lacks is not proved.
proc eco_prove_endpoints {side name} {
    eco_index_registers
    set pairs {}
    set missing {}
    foreach endpoint [eco_new_endpoints $side] {
        lassign $endpoint kind cell pin net
        set label "$kind [eco_register $cell] $pin"
        set target [eco_db_endpoint $kind $cell $pin]
        if {$target eq {} || [[lindex $target 1] getNet] eq "NULL"} {
            lappend missing $label
            continue
        }
        lappend pairs [list $label $net [[lindex $target 1] getNet] 0]
    }
    set failed [concat $missing [eco_prove $name $side db $pairs]]
    foreach label [lrange $failed 0 49] {
        puts "  not proved: $label"
    }
    return $failed
}

# Exact rebuild

# Endpoints of a listing with the given proof labels
proc eco_labelled_endpoints {side labels} {
    set wanted {}
    foreach label $labels {
        dict set wanted $label 1
    }
    set found {}
    foreach endpoint [eco_new_endpoints $side] {
        lassign $endpoint kind cell pin
        if {[dict exists $wanted "$kind [eco_register $cell] $pin"]} {
            lappend found $endpoint
        }
    }
    return $found
}

# Database net of a proof leaf, as {net inverted}. A register output that
# the database leaves unconnected gets a new net.
proc eco_leaf_net {name} {
    set block [ord::get_db_block]
    set kind ""
    regexp {^([a-z]+):(.*)$} $name -> kind object
    switch $kind {
        port {
            set bterm [$block findBTerm $object]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco: the database has no input port $object"
            }
            return [list [eco_port_net $bterm] 0]
        }
        register {
            set pin ""
            if {![info exists ::eco::db_register($object)]} {
                regexp {^(.*)/([^/]+)$} $object -> object pin
            }
            if {![info exists ::eco::db_register($object)]} {
                error "eco: the database has no register $object"
            }
            set inst $::eco::db_register($object)
            set choices [expr {$pin eq "" ? {QN Q} : [list $pin]}]
        }
        gate - macro {
            regexp {^(.*)/([^/]+)$} $object -> object pin
            set inst [$block findInst $object]
            if {$inst eq "NULL"} {
                error "eco: the database has no $kind $object"
            }
            set choices [list $pin]
        }
        default {
            error "eco: no database net for leaf $name"
        }
    }
    foreach pin $choices {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            set net [eco_new_net]
            $iterm connect $net
        }
        return [list [$iterm getNet] [expr {$pin eq "QN" && $kind eq "register"}]]
    }
    error "eco: [$inst getName] has no output [join $choices { or }] for leaf $name"
}

# Inverter on a database net, one a net
proc eco_rebuild_inverse {net} {
    set name [$net getName]
    if {![info exists ::eco::rebuilt_inverse($name)]} {
        set inverter [eco_new_inst INVx1_ASAP7_75t_L]
        set output [eco_new_net]
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $output
        eco_touch $net
        set ::eco::rebuilt_inverse($name) $output
    }
    return $::eco::rebuilt_inverse($name)
}

# Database net that carries a net of a listing: a database net proved equal
# to it, a leaf, a tie, or a copy of its cell with the listing's master
proc eco_rebuild_net {side net} {
    if {[info exists ::eco::rebuilt($net)]} {
        return $::eco::rebuilt($net)
    }
    if {[info exists ::eco::equal($net)]} {
        lassign $::eco::equal($net) source inverted
        if {$inverted} {
            set source [eco_rebuild_inverse $source]
        }
        return [set ::eco::rebuilt($net) $source]
    }
    set driver [eco_proof_driver $side $net]
    switch [lindex $driver 0] {
        const {
            set value [lindex $driver 1]
            set inst [eco_new_inst [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
            set output [eco_new_net]
            [$inst findITerm [expr {$value ? "H" : "L"}]] connect $output
            return [set ::eco::rebuilt($net) $output]
        }
        leaf {
            lassign $driver - name inverted
            lassign [eco_leaf_net $name] source source_inverted
            if {$inverted != $source_inverted} {
                set source [eco_rebuild_inverse $source]
            }
            eco_touch $source
            return [set ::eco::rebuilt($net) $source]
        }
    }
    lassign $driver - master pin inputs
    if {[eco_kind $master] eq "buffer"} {
        return [set ::eco::rebuilt($net) [eco_rebuild_net $side [lindex $inputs 0 1]]]
    }

    # Copy the cell once for all its outputs
    upvar #0 ::eco::${side}_driver driver_of
    set cell [lindex $driver_of($net) 1]
    if {[info exists ::eco::rebuilt_cell($cell)]} {
        set inst $::eco::rebuilt_cell($cell)
    } else {
        set inst [eco_new_inst $master]
        set ::eco::rebuilt_cell($cell) $inst
        foreach item $inputs {
            lassign $item input_pin input
            set source [eco_rebuild_net $side $input]
            [$inst findITerm $input_pin] connect $source
            eco_touch $source
        }
    }
    set output [eco_new_net]
    [$inst findITerm $pin] connect $output
    return [set ::eco::rebuilt($net) $output]
}

# Rebuild the cones of the endpoints with the given proof labels from a
# listing and rewire each endpoint to its new cone. A net of the cones is
# taken from the database only where the proof holds the pair equal,
# because signatures matched the wrong nets in run 47. The endpoints must be
# proved again afterwards.
proc eco_rebuild {side labels} {
    upvar #0 ::eco::${side}_sig sig_of ::eco::${side}_id id_of
    set block [ord::get_db_block]
    set start [clock seconds]
    set endpoints [eco_labelled_endpoints $side $labels]
    array unset ::eco::equal
    array unset ::eco::rebuilt
    array unset ::eco::rebuilt_cell
    array unset ::eco::rebuilt_inverse

    # Sign every database net
    eco_refresh
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL"} {
            eco_db_net_info $net
        }
    }

    # Group driven nets by signature, three at most
    set classes {}
    foreach {net sig} [array get ::eco::db_sig] {
        if {[info exists ::eco::db_alias($net)] || [eco_driver $net] eq ""} {
            continue
        }
        if {![dict exists $classes $sig] || [llength [dict get $classes $sig]] < 3} {
            dict lappend classes $sig $net
        }
    }

    # Pair cone nets with database nets
    set pairs {}
    set seen {}
    set stack [lmap endpoint $endpoints {lindex $endpoint 3}]
    while {[llength $stack] > 0} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set driver [eco_proof_driver $side $net]
        if {[lindex $driver 0] ne "cell"} {
            continue
        }
        eco_net_info $side $net
        set sig $sig_of($net)
        set matches {}
        if {[info exists ::eco::db_source($id_of($net))]} {
            lappend matches [list $::eco::db_source($id_of($net)) 0]
        }
        if {$sig != 0 && $sig != $::eco::mask} {
            foreach inverted {0 1} class [list $sig [expr {$sig ^ $::eco::mask}]] {
                if {[dict exists $classes $class]} {
                    foreach match [dict get $classes $class] {
                        lappend matches [list $match $inverted]
                    }
                }
            }
        }
        foreach match [lsort -unique $matches] {
            lassign $match match inverted
            lappend pairs [list [llength $pairs] $net $match $inverted]
        }
        foreach item [lindex $driver 3] {
            lappend stack [lindex $item 1]
        }
    }
    puts "ECO rebuild: [llength $endpoints] endpoints, [dict size $seen] nets in their cones, [llength $pairs] pairs with database nets"

    # Keep one proved pair a net, preferring no inverter
    if {$pairs ne {}} {
        set failed {}
        foreach label [eco_prove rebuild_pairs $side db $pairs] {
            dict set failed $label 1
        }
        foreach pair [lsort -integer -index 3 $pairs] {
            lassign $pair label net match inverted
            if {![dict exists $failed $label] && ![info exists ::eco::equal($net)]} {
                set ::eco::equal($net) [list $match $inverted]
            }
        }
    }
    puts "ECO rebuild: [array size ::eco::equal] nets of the cones proved equal to database nets"

    # Copy the cones and rewire the endpoints
    set before $::eco::added
    set rewired 0
    foreach endpoint $endpoints {
        lassign $endpoint kind cell pin net
        set target [eco_db_endpoint $kind $cell $pin]
        if {$target eq {}} {
            puts "ECO rebuild: no database pin for $kind $cell $pin"
            continue
        }
        set source [eco_rebuild_net $side $net]
        lassign $target type object
        set old [$object getNet]
        if {$old eq "NULL"} {
            $object connect $source
            eco_touch $source
            incr rewired
        } elseif {$type eq "iterm"} {
            incr rewired [eco_rewire $object $source]
        } elseif {$old ne $source} {
            $object disconnect
            $object connect $source
            lappend ::eco::loose [$old getName]
            eco_touch $old
            eco_touch $source
            incr rewired
        }
    }
    incr ::eco::rewired $rewired
    set removed [llength $::eco::removed]
    eco_sweep
    eco_refresh
    set cells [llength [lsearch -all -inline -not -exact [lmap name $::eco::added {
        expr {$name in $before ? "" : $name}
    }] ""]]
    set ::eco::rebuilt_cells $cells
    puts "ECO rebuild: $cells cells added, $rewired endpoints rewired, [expr {[llength $::eco::removed] - $removed}] cells removed, [expr {[clock seconds] - $start}] s"
    return $cells
}
