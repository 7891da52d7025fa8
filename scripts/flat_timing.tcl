# Flat timing of the whole hierarchy

set runs [expr {[info exists ::env(FLAT_RUNS)] ? $::env(FLAT_RUNS) : "build/signoff"}]
set kit $::env(FLOW_HOME)/platforms/asap7
set partitions {u_slice0 camas_slice u_slice1 camas_slice u_delivery camas_delivery u_slice2 camas_slice u_slice3 camas_slice}
set corners {slow SS fast FF}
set modes {func shift}
set failures 0
set start [clock seconds]

# A session times the one mode that FLAT_MODE names. Without it the session
# checks the inputs and then starts a session of its own for each mode,
# because one mode's SDC cannot replace another's within a session: a
# second read_sdc keeps the first one's exceptions, and OpenSTA cannot
# safely replace an input delay that counts from a reference pin.
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : ""}]
set title [expr {$mode eq "" ? "flat timing" : "flat timing, $mode mode"}]

# Print one check and count a miss
proc report {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# Print the verdict and exit with it
proc finish {} {
    global failures start title
    set seconds [expr {[clock seconds] - $start}]
    if {$failures} {
        puts "$title: $failures check(s) failed ($seconds s)"
    } else {
        puts "$title: every check passed ($seconds s)"
    }
    exit [expr {$failures ? 1 : 0}]
}

# Print the time taken since the last step
set lap [clock seconds]
proc progress {step} {
    global lap
    set now [clock seconds]
    puts "$step in [expr {$now - $lap}] s"
    set lap $now
}

# Check the mode
if {$mode ni [concat {""} $modes]} {
    report 0 mode "FLAT_MODE is $mode, not one of $modes"
    finish
}
if {$mode ne ""} {
    set modes [list $mode]
}

# Find each level's netlist and parasitics, from signoff's run folder of the level
set folders [dict create]
set missing {}
foreach level {camas_slice camas_delivery camas_evs} {
    set key FLAT_$level
    set folder [expr {[info exists ::env($key)] ? $::env($key) : "$runs/$level"}]
    dict set folders $level $folder
    foreach file [list layout/final.v parasitics/SS.spef parasitics/FF.spef] {
        if {![file exists $folder/$file]} {
            lappend missing $folder/$file
        }
    }
}
foreach each $modes {
    foreach level {camas_evs camas_slice camas_delivery} {
        if {![file exists flow/sdc/${level}_$each.sdc]} {
            lappend missing flow/sdc/${level}_$each.sdc
        }
    }
}
report [expr {$missing eq {}}] inputs "[llength $missing] missing [join $missing {, }]"
if {$missing ne {}} {
    finish
}

# Check that each parasitics file was extracted from its own level
set foreign {}
foreach level {camas_slice camas_delivery camas_evs} {
    foreach tag {SS FF} {
        set file [dict get $folders $level]/parasitics/$tag.spef
        set stream [open $file]
        set header [read $stream 2000]
        close $stream
        if {![regexp {\*DESIGN\s+"([^"]*)"} $header -> design] || $design ne $level} {
            lappend foreign $file
        }
    }
}
report [expr {$foreign eq {}}] "parasitics headers" \
    "[llength $foreign] files that do not name their level [join $foreign {, }]"
if {$foreign ne {}} {
    finish
}

# Time each mode in a session of its own, which prints its own lines
if {$mode eq ""} {
    foreach each $modes {
        puts "== $each mode"
        flush stdout
        set ::env(FLAT_MODE) $each
        set session [list [info nameofexecutable] -no_splash -exit -threads [sta::thread_count] [info script]]
        if {[catch {exec {*}$session >@ stdout 2>@ stderr} message]} {
            report 0 "$each mode" "the session failed ([lindex [split $message "\n"] end])"
        } else {
            report 1 "$each mode" "every check passed"
        }
    }
    finish
}

# Read both corners, standard cells of every threshold first so that times are in ps
define_corners slow fast
foreach {corner tag} $corners {
    puts "Reading the $corner libraries"
    foreach threshold {LVT RVT SLVT} {
        foreach {part release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_${part}_${threshold}_${tag}_nldm_$release
        }
    }

    # The register files have a typical view only, which serves every corner
    read_liberty -corner $corner $kit/lib/NLDM/fakeregfile_128x64.lib
    read_liberty -corner $corner $kit/lib/NLDM/fakeregfile_64x64.lib
}
progress "Read the libraries"

# Link the partitions' netlists under the top's, with no black box
foreach level {camas_slice camas_delivery camas_evs} {
    puts "Reading [dict get $folders $level]/layout/final.v"
    read_verilog [dict get $folders $level]/layout/final.v
}
if {[catch {link_design -no_black_boxes camas_evs} linked] || !$linked} {
    report 0 link "camas_evs did not link, see the messages above"
    finish
}
set unlinked {}
foreach {instance level} $partitions {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne $level || ![get_property $cell is_hierarchical]} {
        lappend unlinked $instance
    }
}
report [expr {$unlinked eq {}}] link \
    "[llength [get_cells -hierarchical *]] instances in the flat design, partitions not linked: [expr {$unlinked eq {} ? "none" : $unlinked}]"
progress "Linked the design"
if {$unlinked ne {}} {
    finish
}

# Name the level of a pin from its instance path
proc level_of {name} {
    global partitions
    set first [lindex [split $name /] 0]
    return [expr {[dict exists $partitions $first] ? $first : "top"}]
}

# Count names by level, in the order of the strip
proc by_level {names} {
    global partitions
    set counts [dict create]
    foreach name $names {
        dict incr counts [level_of $name]
    }
    set text {}
    foreach instance [concat top [dict keys $partitions]] {
        if {[dict exists $counts $instance]} {
            lappend text "$instance [dict get $counts $instance]"
        }
    }
    return [expr {$text eq {} ? "" : " ([join $text {, }])"}]
}

# Tell whether a driver reaches any load across the hierarchy
proc reaches_load {pin} {
    if {[$pin net] in {"" NULL}} {
        return 0
    }
    set iterator [$pin connected_pin_iterator]
    set found 0
    while {!$found && [$iterator has_next]} {
        set other [$iterator next]
        if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} {
            set found 1
        }
    }
    $iterator finish
    return $found
}

# Read each level's parasitics and check them, one corner at a time. A read
# with -corner alone starts the corner's parasitics afresh, named after the
# corner, so the top is read first. Each partition is then added to the same
# parasitics by that name, and a partition's port net joins the top's net
# that it connects to, so the two halves of a boundary net are one network.
foreach {corner tag} $corners {
    set reads [concat top camas_evs $partitions]
    set unread {}
    foreach {instance level} $reads {
        set file [dict get $folders $level]/parasitics/$tag.spef
        if {$instance eq "top"} {
            puts "Reading $file for the top at the $corner corner"
            set status [catch {read_spef -corner $corner $file} read]
        } else {
            puts "Reading $file for $instance at the $corner corner"
            set status [catch {read_spef -name $corner -corner $corner -path $instance $file} read]
        }
        if {$status} {
            puts "  $read"
        }
        if {$status || !$read} {
            lappend unread $file
        }
    }
    report [expr {$unread eq {}}] "parasitics read $corner" \
        "[expr {[llength $reads] / 2}] files, [llength $unread] not read [join $unread {, }]"
    progress "Read the $corner parasitics"
    if {$unread ne {}} {
        finish
    }

    # Find every driver with no parasitics
    sta::redirect_string_begin
    report_parasitic_annotation -name $corner -report_unannotated
    set annotation [sta::redirect_string_end]
    set counted [regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    incr counted [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]
    if {$counted != 2} {
        report 0 "parasitics $corner" "report_parasitic_annotation printed no counts"
        finish
    }

    # Set apart the outputs that reach no load. The clock tree's dummy loads
    # have no net on their outputs, and the unused read bits of the register
    # files drive nets with nothing else on them, so neither has a wire to
    # annotate. Every other driver must have its parasitics.
    set open {}
    set bare {}
    set section unannotated
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ partially} $line]} {
            set section partial
        }
        if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin ne "" && ![reaches_load $pin]} {
            lappend open $name
        } else {
            lappend bare $name
        }
    }
    if {[llength $open] + [llength $bare] != $unannotated} {
        report 0 "parasitics $corner" "$unannotated unannotated drivers counted, [expr {[llength $open] + [llength $bare]}] listed"
        finish
    }
    foreach name [lrange $bare 0 19] {
        puts "  no parasitics: $name"
    }
    report [expr {$bare eq {} && $partial == 0}] "parasitics $corner" \
        "[llength $bare] loaded drivers without parasitics[by_level $bare], $partial partially annotated, [llength $open] outputs that reach no load[by_level $open]"
    progress "Checked the $corner parasitics"
    if {$failures} {
        puts "The timing is not reported, because it would leave out the wires of those drivers."
        finish
    }
}

# Read the top's constraints with the clock trees built
set ::clock_tree_built 1
read_sdc flow/sdc/camas_evs_$mode.sdc
set_propagated_clock [all_clocks]

# Hold scan_en at 1 on the scan flip-flops alone in shift, and leave the
# clock gates' test enables free. OpenSTA passes no rising edge through a
# clock gate whose test enable is held at 1, which would leave every
# register behind a clock gate untimed, while sign-off times them.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
    set_case_analysis 1 $enables
    report [expr {[llength $enables] > 0}] "scan enable" \
        "held at 1 on [llength $enables] scan flip-flops, free at the clock gates"
}

# Apply each partition's ring node exceptions inside its instances. The top's
# SDC names only its own node, and the partitions' crossings would otherwise
# be timed edge to edge between asynchronous clocks.
foreach {instance level} $partitions {
    set stream [open flow/sdc/${level}_$mode.sdc]
    set applied 0
    set unmatched 0
    foreach line [split [read $stream] "\n"] {
        if {![regexp {^set_(max_delay|false_path) .*get_pins} $line]} continue
        set spans [regexp -all -inline -indices {get_pins \{[^\}]*\}} $line]
        foreach span [lreverse $spans] {
            lassign $span first last
            set pins {}
            foreach pattern [string range $line [expr {$first + 10}] [expr {$last - 1}]] {
                lappend pins $instance/$pattern
            }
            if {[llength [get_pins -quiet $pins]] == 0} {
                incr unmatched
            }
            set line [string replace $line $first $last "get_pins [list $pins]"]
        }
        eval $line
        incr applied
    }
    close $stream
    report [expr {$applied > 0 && $unmatched == 0}] "exceptions $instance" \
        "$applied ring node exceptions from ${level}_$mode.sdc, $unmatched pin lists that match nothing"
}
progress "Read the constraints"

# Read a level's own sign-off slack, in ps, from its report.json
proc alone {level key} {
    global folders
    set file [dict get $folders $level]/report.json
    if {![file exists $file]} {
        return "-"
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp "\"$key\": (-?\[0-9\]\[0-9.eE+-\]*)" $text -> value]} {
        return "-"
    }
    return [format %.1f [expr {$value * 1000}]]
}

# Find the worst path to every endpoint and keep, for each level that the
# paths end in, the worst slack, the level that its path starts in and the
# worst slack of the paths that start in the same level
proc worst_by_level {corner side} {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set end [level_of [get_full_name [get_property $path endpoint]]]
        set start [level_of [get_full_name [get_property $path startpoint]]]
        if {![dict exists $worst $end]} {
            dict set worst $end [list $slack $start ""]
        }
        lassign [dict get $worst $end] least from inside
        if {$slack < $least} {
            set least $slack
            set from $start
        }
        if {$start eq $end && ($inside eq "" || $slack < $inside)} {
            set inside $slack
        }
        dict set worst $end [list $least $from $inside]
    }
    return $worst
}

# Format a slack in ps, or a dash where there is none
proc ps {slack} {
    return [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
}

# Worst paths and slack of each corner
set columns "  %-15s %-11s %8s %-11s %8s %8s %-11s %8s %8s"
foreach {corner tag} $corners {
    puts "== $mode mode, $corner corner"
    foreach {check side} {setup max hold min} {
        sta::redirect_string_begin
        report_checks -path_delay $side -scenes $corner -group_path_count 1 -format full_clock_expanded -digits 1
        set paths [sta::redirect_string_end]
        puts $paths
        set wns [sta::worst_slack -$side -scene $corner]
        set tns [sta::total_negative_slack -$side -scene $corner]
        if {![regexp {slack \((MET|VIOLATED)\)} $paths] || abs($wns) > 1e9} {
            report 0 "$check $mode $corner" "no timed path was reported"
            continue
        }
        report [expr {$wns >= 0}] "$check $mode $corner" [format "WNS %.1f ps, TNS %.1f ps" $wns $tns]
    }

    # Compare each level with its own sign-off run, which times a block
    # alone. The paths that end in a partition include those that come in
    # from another level, so the paths that stay inside it are given apart.
    set setup [worst_by_level $corner max]
    set hold [worst_by_level $corner min]
    puts "Worst slack by the level that paths end in, $mode mode, $corner corner (ps)"
    puts [format $columns level instance setup from alone hold from inside alone]
    foreach instance [concat top [dict keys $partitions]] {
        set level [expr {$instance eq "top" ? "camas_evs" : [dict get $partitions $instance]}]
        if {![dict exists $setup $instance] || ![dict exists $hold $instance]} {
            report 0 "levels $mode $corner" "no timed path ends in $instance"
            continue
        }
        lassign [dict get $setup $instance] setup_slack setup_from
        lassign [dict get $hold $instance] hold_slack hold_from hold_inside
        puts [format $columns $level $instance \
            [ps $setup_slack] $setup_from [alone $level setup_slack_${mode}_${tag}_ns] \
            [ps $hold_slack] $hold_from [ps $hold_inside] [alone $level hold_slack_${mode}_${tag}_ns]]
    }
    progress "Timed the $mode mode at the $corner corner"
}

finish
