# Hand-off constraints read in plain sta

source flow/scripts/handoff_figures.tcl
set level $::env(LEVEL)
set sdc $::env(HANDOFF_SDC)
set failures 0

proc fail {message} {
    global failures sdc
    puts "FAIL $sdc: $message"
    incr failures
}

# Refuse what only the signoff command can read
set stream [open $sdc]
set text [read $stream]
close $stream
foreach word {at_mean_arrival mean_clock_arrival /opt/signoff -reference_pin} {
    if {[string first $word $text] >= 0} {
        fail "holds $word"
    }
}
if {[regexp -line {^\s*source\s} $text]} {
    fail "sources another file"
}

# Read the corner's cells, the same as for the project's SDC, without the
# kit's warnings on timing groups of output pins
suppress_msg 1212
foreach file $::env(LIBERTY) {
    read_liberty $file
}
read_verilog $::env(NETLIST)
if {[catch {link_design $level} linked] || !$linked} {
    fail "$::env(NETLIST) did not link"
    exit 1
}

# Read the constraints and catch every message
puts "Reading $sdc"
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
if {$status} {
    fail "read_sdc stopped: $message"
}
foreach line [split $messages \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        fail $line
    }
}
if {$failures} {
    exit 1
}

# Time the layout on the corner's parasitics, whose hierarchy divider the
# netlist's names need
set spef $::env(SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Compare with the figures of the project's SDC on the same layout
set reference {}
set stream [open $::env(FIGURES)]
foreach line [split [string trim [read $stream]] \n] {
    dict set reference [lindex $line 0] [lrange $line 1 end]
}
close $stream
foreach line [handoff_figures] {
    lassign $line name count worst sum
    puts "$line"
    if {![dict exists $reference $name]} {
        fail "no figure $name from the project's SDC"
        continue
    }
    lassign [dict get $reference $name] count_project worst_project sum_project
    if {$count != $count_project || abs($worst - $worst_project) > 0.01
            || abs($sum - $sum_project) > 0.01 * max(1, $count)} {
        fail "$name $count endpoints, worst $worst ps, sum $sum ps; the project's SDC gives $count_project, $worst_project ps, $sum_project ps"
    }
}

if {$failures} {
    exit 1
}
puts "PASS $sdc: read with no error or warning, [dict size $reference] figures as with the project's SDC"
exit 0
