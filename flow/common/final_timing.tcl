source flow/common/session.tcl

# CORNER
# Each corner is timed in a session of its own, as sign-off does, so that
# the port budgets take the reference register that sign-off takes. With
# both corners in one session the flow read the stream unit's outputs 40 to
# 70 ps worse than sign-off and its inputs 20 ps better.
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
