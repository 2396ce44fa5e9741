source flow/common/session.tcl

# CORNER
# At a level that sets final_corner_sessions the ECO is judged on one
# corner a session, as the final figures and sign-off are read. With both
# corners loaded, a divided or generated clock takes the slow corner's
# latency at the fast one too, which hides hold misses. ECO_STATE names the
# routed design (before) or the repaired one (after).
if {![info exists final_corner_sessions]} { exit }
set corner $::env(CORNER)
set state $::env(ECO_STATE)
set figures_file $out_dir/5_3_eco.$state.$corner.rpt
file delete -force $figures_file

# The repaired database exists only when the repair ran
set database [dict get {before 5_2_route.odb after 5_3_eco.unchecked.odb} $state]
if {![file exists $out_dir/$database]} {
    if {$state eq "before"} { error "$out_dir/$database is missing" }
    exit
}

# DESIGN
source flow/common/libraries.tcl
read_db $out_dir/$database
set ::clock_tree_built 1
source flow/common/constraints.tcl
source flow/common/shift_paths.tcl

# PARASITICS
# Extracted in the repair's session (eco.tcl), as final.tcl extracts for
# the final figures
set spef [dict get {before 5_3_eco.before.spef after 5_3_eco.spef} $state]
read_spef $out_dir/$spef
set ::parasitics_refresh [list read_spef $out_dir/$spef]

# FUNCTIONAL MODE
set figures [open $figures_file.new w]
puts $figures [format "%s_wns_ps %.3f" $corner [worst_slack -max]]
puts $figures [format "%s_tns_ps %.3f" $corner [total_negative_slack -max]]
puts $figures [format "%s_hold_wns_ps %.3f" $corner [worst_slack -min]]
puts $figures [format "%s_hold_tns_ps %.3f" $corner [total_negative_slack -min]]
set timing_report $out_dir/5_3_eco.timing.$state.$corner.rpt
report_checks -path_delay max -group_path_count 5 > $timing_report
report_checks -path_delay min -group_path_count 5 >> $timing_report

# SHIFT MODE
# With shift_hold_margin set, the shift mode's hold is judged too.
if {[info exists shift_hold_margin]} {
    source flow/common/shift_mode.tcl
    read_shift_constraints
    puts $figures [format "shift_%s_hold_wns_ps %.3f" $corner [worst_slack -min]]
    puts $figures [format "shift_%s_hold_tns_ps %.3f" $corner [total_negative_slack -min]]
}
close $figures
file rename -force $figures_file.new $figures_file
