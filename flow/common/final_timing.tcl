source flow/common/session.tcl

# CORNER
# At a level that sets final_corner_sessions each corner is timed in a
# session of its own, as sign-off does, so that the port budgets take the
# reference register that sign-off takes. At the top, with both corners in
# one session, the flow read the stream unit's outputs at -19.0 ps where
# sign-off read +28.0 ps; one session per corner read +7.5 ps. In the
# partitions the two-corner session came within 1 ps of sign-off (the
# stream unit +3.7 against +3.3 ps) and one session per corner did not
# (-4.8 ps), so they keep it.
if {![info exists final_corner_sessions]} { exit }
set corner $::env(CORNER)
source flow/common/libraries.tcl
read_db $out_dir/final.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
source flow/common/shift_paths.tcl
read_spef $out_dir/final.spef

# REPORT
set report [open $out_dir/final.rpt a]
puts $report [format "%s_wns_ps %.1f" $corner [worst_slack -max]]
puts $report [format "%s_tns_ps %.1f" $corner [total_negative_slack -max]]
puts $report [format "%s_hold_wns_ps %.1f" $corner [worst_slack -min]]
puts $report [format "%s_hold_tns_ps %.1f" $corner [total_negative_slack -min]]
close $report
report_checks -path_delay max -group_path_count 5 > $out_dir/final.timing.$corner.rpt
report_checks -path_delay min -group_path_count 5 >> $out_dir/final.timing.$corner.rpt
