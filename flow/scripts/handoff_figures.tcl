# Hand-off timing figures

# Endpoint count, worst slack and slack sum in ps of every endpoint, of the
# endpoints that an input reaches and of the outputs, for setup and hold, as
# "name count worst sum" lines. The hand-off check compares them with the
# figures of the project's SDC.
proc handoff_figures {} {
    set lines {}
    foreach {name option ports} [list all {} {} inputs -from [all_inputs -no_clocks] outputs -to [all_outputs]] {
        foreach side {max min} {
            set paths [find_timing_paths {*}[expr {$option eq {} ? {} : [list $option $ports]}] \
                -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
            set count 0
            set worst {}
            set sum 0.0
            foreach path $paths {
                set slack [get_property $path slack]
                if {![string is double -strict $slack]} {
                    continue
                }
                incr count
                set sum [expr {$sum + $slack}]
                if {$worst eq {} || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst eq {}} {
                set worst 0.0
            }
            lappend lines [format "%s_%s %d %.4f %.4f" $name $side $count $worst $sum]
        }
    }
    return $lines
}
