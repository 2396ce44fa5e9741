source flow/common/session.tcl
source tools/route_steps.tcl
source flow/common/clock_sinks.tcl

# DESIGN
source flow/common/corners.tcl
read_db $out_dir/3_place.odb
source flow/common/constraints.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# CLOCK TREE
# The skew bound keeps the builder from spending skew on data paths, which
# the hold repair would then pay for in buffers.
# The tree is built without non-default rules, because repair after a
# ruled tree stopped with ODB-0445 on this kit.
if {![info exists clock_skew_limit]} { set clock_skew_limit 30 }
set detached [detach_macro_clocks]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
    -max_skew $clock_skew_limit -apply_ndr none
attach_macro_clocks $detached
if {[info exists divided_clock]} {
    place_divider {*}$divided_clock
}
detailed_placement

# PROPAGATED CONSTRAINTS
# The port budgets follow the tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
source flow/common/constraints.tcl
source flow/common/shift_paths.tcl
estimate_parasitics -placement
if {[info exists gated_clocks]} {
    balance_gated_clocks $gated_clocks [if {[info exists partition_clock_lags]} { dict keys $partition_clock_lags }]
    source flow/common/constraints.tcl
    source flow/common/shift_paths.tcl
    estimate_parasitics -placement
}
if {[info exists divided_clock]} {
    balance_divided_clock {*}$divided_clock $divided_clock_peers $port_skew_bound
    estimate_parasitics -placement
    balance_bypass [lindex $divided_clock 1] $divided_clock_peers {estimate_parasitics -placement}
}
if {[info exists port_skew_bound]} {
    balance_port_registers $port_skew_bound $untimed_inputs [lindex $divided_clock 0]
    estimate_parasitics -placement
}
if {[info exists partition_clock_lags]} {
    delay_partition_clocks $partition_clock_lags
}
if {[info exists divided_clock] || [info exists port_skew_bound] || [info exists partition_clock_lags]} {
    detailed_placement
    source flow/common/constraints.tcl
    source flow/common/shift_paths.tcl
    estimate_parasitics -placement
}
report_clock_skew -digits 1 > $out_dir/4_cts.clock.rpt
report_clock_skew -hold -digits 1 >> $out_dir/4_cts.clock.rpt

# TIMING REPAIR
# Hold keeps a margin for the flat timing of the top, which read hold inside
# a block 4 to 6 ps worse than the block alone. Every registered input with
# its zero minimum delay takes hold buffers, so the buffer cap is raised.
# The delay cells are freed for hold repair only, where one of them does the
# work of a chain of buffers.
set setup_margin 0
set hold_margin 5
if {[info exists repair_area_per_period]} {
    set_opt_config -area_per_period $repair_area_per_period -close_reachable 1
}
set cells_before [llength [[ord::get_db_block] getInsts]]
if {![info exists slew_margin]} { set slew_margin 0 }
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use {HB*_ASAP7*}
repair_hold $hold_margin [info exists hold_missed_only]
if {[info exists shift_hold_margin]} {
    source flow/common/shift_mode.tcl
    set ::parasitics_refresh {estimate_parasitics -placement}
    repair_shift_hold $shift_hold_margin
    repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
check_placement -verbose
set cells_added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]

# REPORTS
estimate_parasitics -placement
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { incr hold_buffers }
}
set report [open $out_dir/4_cts.rpt w]
foreach corner {slow fast} {
    puts $report [format "%s_wns_ps %.1f" $corner [worst_slack -corner $corner -max]]
    puts $report [format "%s_tns_ps %.1f" $corner [total_negative_slack -corner $corner -max]]
    puts $report [format "%s_hold_wns_ps %.1f" $corner [worst_slack -corner $corner -min]]
    puts $report [format "%s_hold_tns_ps %.1f" $corner [total_negative_slack -corner $corner -min]]
}
dict for {corner pins} [::clock_arrival::sinks clk] {
    set arrivals [dict values $pins]
    puts $report [format "%s_insertion_ps min %.1f mean %.1f max %.1f" $corner \
        [tcl::mathfunc::min {*}$arrivals] [::clock_arrival::mean $pins] [tcl::mathfunc::max {*}$arrivals]]
}
puts $report "cells_added $cells_added"
puts $report "hold_buffers $hold_buffers"
close $report
report_clock_skew -digits 1 >> $out_dir/4_cts.clock.rpt
report_clock_skew -hold -digits 1 >> $out_dir/4_cts.clock.rpt
report_checks -path_delay max -corner slow -group_path_count 5 > $out_dir/4_cts.timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 >> $out_dir/4_cts.timing.rpt

# SAVE
write_db $out_dir/4_cts.odb
write_def $out_dir/4_cts.def
