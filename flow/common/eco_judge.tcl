source flow/common/session.tcl
source flow/common/eco_figures.tcl

foreach name {5_3_eco.rpt 5_3_eco.rejected.rpt 5_3_eco.rejected.drc.rpt} {
    file delete -force $out_dir/$name
}

proc write_report {file before after counts} {
    set report [open $file w]
    dict for {key value} $before { puts $report [format "before_%s %.1f" $key $value] }
    dict for {key value} $after { puts $report [format "%s %.1f" $key $value] }
    dict for {key value} $counts { puts $report "$key $value" }
    close $report
}

# The routed database goes on unchanged, and the report says why
proc pass_unchanged {reason before input_violations} {
    global out_dir
    puts "ECO skipped: $reason, database copied unchanged"
    file copy -force $out_dir/5_2_route.odb $out_dir/5_3_eco.odb
    file copy -force $out_dir/5_2_route.drc.rpt $out_dir/5_3_eco.drc.rpt
    # A copy keeps its source's date, older than this stage's stamp, and
    # make would run the stage again at every call
    file mtime $out_dir/5_3_eco.odb [clock seconds]
    write_report $out_dir/5_3_eco.rpt $before $before [dict create \
        eco_applied 0 input_router_violations $input_violations cells_changed 0 \
        router_violations $input_violations]
    set report [open $out_dir/5_3_eco.rpt a]
    puts $report "eco_skipped \"$reason\""
    close $report
    exit
}

# FIGURES
# The repair's counts and its own session's figures come from eco.tcl. The
# latter go into the report for comparison where one corner a session
# decides.
set repair [read_figures $out_dir/5_3_eco.repair.rpt]
set before [judged_figures $out_dir before $repair]
set input_violations [dict get $repair input_router_violations]
if {![dict get $repair eco_repaired]} {
    pass_unchanged "setup and hold over their margins and a clean route" $before 0
}
set after [judged_figures $out_dir after $repair]
set violations [dict get $repair router_violations]
set counts [dict create eco_applied 1 input_router_violations $input_violations]
dict for {key value} [dict remove $repair eco_repaired] {
    if {![string match both_* $key]} {
        dict set counts $key $value
    } elseif {[info exists final_corner_sessions]} {
        dict set counts $key [format %.1f $value]
    }
}

# JUDGEMENT
# The route must be clean, a met slack must stay met and a missed one must
# not grow, at both corners. Otherwise the repair is rejected: the routed
# database goes on unchanged, and the report gives the faults.
set faults {}
if {$violations > $input_violations} {
    lappend faults "the route left $violations violations, against $input_violations before"
}
dict for {key value} $after {
    set old [dict get $before $key]
    if {$value < min($old, 0.0)} { lappend faults [format "%s went from %.1f to %.1f" $key $old $value] }
}
if {[llength $faults]} {
    file delete -force $out_dir/5_3_eco.unchecked.odb
    file rename -force $out_dir/5_3_eco.drc.rpt $out_dir/5_3_eco.rejected.drc.rpt
    write_report $out_dir/5_3_eco.rejected.rpt $before $after $counts
    pass_unchanged "the repair was rejected: [join $faults {, }]" $before $input_violations
}
write_report $out_dir/5_3_eco.rpt $before $after $counts
file rename -force $out_dir/5_3_eco.unchecked.odb $out_dir/5_3_eco.odb
