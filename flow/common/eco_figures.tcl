# Figure files of the ECO stage, one "name value" line each
proc write_figures {file figures} {
    set report [open $file w]
    dict for {key value} $figures { puts $report "$key $value" }
    close $report
}

proc read_figures {file} {
    set figures [dict create]
    set report [open $file]
    while {[gets $report line] >= 0} {
        if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> key value]} { error "$file: cannot read '$line'" }
        dict set figures $key $value
    }
    close $report
    if {![dict size $figures]} { error "$file is empty" }
    return $figures
}

# JUDGED FIGURES
# The ECO is judged on the figures that the level's final report gives: one
# corner a session where final_corner_sessions is set (eco_timing.tcl), and
# otherwise the repair's own session with both corners loaded, whose
# figures eco.tcl writes under the prefix both_STATE_.
proc judged_figures {out_dir state repair_figures} {
    if {![info exists ::final_corner_sessions]} {
        set figures [dict create]
        dict for {key value} $repair_figures {
            if {[regsub "^both_${state}_" $key {} name]} { dict set figures $name $value }
        }
        if {![dict size $figures]} { error "no figures of the design $state the repair" }
        return $figures
    }
    set figures [dict merge [read_figures $out_dir/5_3_eco.$state.slow.rpt] [read_figures $out_dir/5_3_eco.$state.fast.rpt]]
    set shift [dict filter $figures key shift_*]
    return [dict merge [dict filter $figures script {key value} {expr {![dict exists $shift $key]}}] $shift]
}
