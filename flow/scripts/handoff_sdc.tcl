# Hand-off constraints of one mode and corner

source flow/scripts/handoff_figures.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode [lindex [split [file rootname [file tail $::env(SDC)]] _] end]
set spef $::env(HANDOFF_SPEF)

# Read the corner's cells, then the final database
foreach file $::env(LIBERTY) {
    read_liberty $file
}
read_db $::env(HANDOFF_DB)

# Read the parasitics with the hierarchy divider that their names use
proc read_parasitics {} {
    global spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}

# Time the final layout with the project's SDC on its built tree, one corner
# alone, as sign-off does. The SPEF is read again after the SDC, because
# loads set after it are timed without parasitics.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_parasitics

# Record the figures that the hand-off check must find again
set stream [open $::env(HANDOFF_FIGURES) w]
foreach line [handoff_figures] {
    puts $line
    puts $stream $line
}
close $stream

# Write the constraints as the timer holds them
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_HELD)
set stream [open $::env(HANDOFF_HELD)]
set held [read $stream]
close $stream

# Give every port delay against a reference register as a number. A delay
# against a register clock pin counts from the clock's arrival there, the
# late one for -max and the early one for -min, so an input delay grows by
# that arrival and an output delay shrinks by it. The arrivals hold for this
# corner only.
set out [open $::env(HANDOFF_SDC) w]
puts $out "# $level, $mode mode, $corner corner"
puts $out "# Port delays include this corner's clock arrival at the reference registers of [file tail $::env(SDC)]."
puts $out "set_units -time ps -capacitance fF"
puts $out "set_operating_conditions -analysis_type on_chip_variation"
set numbers 0
set raw {}
foreach text [split $held \n] {
    append raw $text
    if {[string index $text end] eq "\\"} {
        append raw \n
        continue
    }
    set line [string map [list "\\\n" " "] $raw]
    if {![regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin (\[get_pins \{[^\}]*\}\]) (.*)$} \
              $line -> direction value before reference after]} {
        puts $out $raw
        set raw {}
        continue
    }
    set raw {}
    if {[string match *-clock_fall* $line]} {
        error "a delay against a falling clock edge: $line"
    }
    set pin [subst $reference]
    set sides [regexp -all -inline -- {-min|-max} $before]
    if {$sides eq {}} {
        set sides {-min -max}
        set before "$before -min"
    }
    foreach side $sides {
        set arrival [get_property $pin arrival_[string range $side 1 end]_rise]
        if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        set number [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
        set options [regsub -- {-min|-max} $before $side]
        puts $out [format "set_%s_delay %.4f %s %s" $direction $number $options $after]
        incr numbers
    }
}
close $out
puts "Hand-off SDC: $numbers port delays given as numbers at the $corner corner"

# Refuse a file that still needs the signoff script
set stream [open $::env(HANDOFF_SDC)]
set text [read $stream]
close $stream
foreach word {-reference_pin at_mean_arrival mean_clock_arrival /opt/signoff} {
    if {[string first $word $text] >= 0} {
        error "$::env(HANDOFF_SDC) still holds $word"
    }
}
