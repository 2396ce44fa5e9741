source flow/common/session.tcl
source tools/route_steps.tcl
source flow/common/clock_sinks.tcl
source flow/common/partition_nets.tcl

# DESIGN
source flow/common/corners.tcl
read_db $out_dir/4_cts.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
source flow/common/shift_paths.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# WIRES ON ROUTED LAYERS
# Where the settings give layer values for the global routes
# (routed_layer_rc), they replace the platform's in every estimate of this
# stage. Each reading of the constraints sources the platform's values
# again, so they are set anew before each estimate.
proc estimate_routed {} {
    if {[info exists ::routed_layer_rc]} {
        dict for {layer values} $::routed_layer_rc {
            set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
        }
    }
    estimate_parasitics -global_routing
}

# GLOBAL ROUTE
# A share of each layer (a quarter in the partitions) is held back for pin
# access and the router's detours. Overflow is kept, so that the congestion
# report is written.
if {![info exists layer_adjustment]} { set layer_adjustment 0.25 }
set_global_routing_layer_adjustment M2-$top_layer $layer_adjustment
global_route -congestion_iterations 100 -allow_congestion \
    -congestion_report_file $out_dir/5_1_grt.congestion.rpt -verbose

# GATED CLOCKS ON ROUTED WIRES
# The routed clock wires are slower than the tree builder's estimate, and
# most in the gated subtrees, so each clock gate named in the settings is
# balanced again against the partitions' flops, and its two clock nets are
# routed again. The port budgets then follow the new mean arrival.
estimate_routed
if {[info exists gated_clocks]} {
    global_route -start_incremental
    balance_gated_clocks $gated_clocks [if {[info exists partition_clock_lags]} { dict keys $partition_clock_lags }]
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $out_dir/5_1_grt.gate_congestion.rpt
    source flow/common/constraints.tcl
    source flow/common/shift_paths.tcl
    estimate_routed
    if {[info exists partition_clock_lags]} {
        foreach {name offset} $partition_clock_lags {
            puts [format "clock: %s flops %.0f ps after the top's mean on the routed clock" $name [partition_flops_after_mean $name]]
        }
    }
}

# PARTITION CLOCKS ON ROUTED WIRES
if {[info exists partition_clock_targets]} {
    global_route -start_incremental
    size_partition_lags $partition_clock_targets $partition_lag_masters estimate_routed
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $out_dir/5_1_grt.lag_congestion.rpt
}

# DIVIDED CLOCK'S BYPASS ON ROUTED WIRES
if {[info exists divided_clock]} {
    global_route -start_incremental
    balance_bypass [lindex $divided_clock 1] $divided_clock_peers {}
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $out_dir/5_1_grt.bypass_congestion.rpt
    estimate_routed
    puts [format "clock: %s/A2 at %.0f ps on the routed clock" [lindex $divided_clock 1] [pin_arrival [lindex $divided_clock 1] A2]]
}

# PORT REGISTERS ON ROUTED WIRES
# The gated clocks' balance on the routed wires moves the mean arrival that
# the port budgets count from, and the routed leaves are slower than the
# tree builder's estimate, so each port register is brought back within
# the bound of the mean once more. In the release run of build P10a
# sign-off read u_clock_div.ctl_high 52.3 ps after the mean at SS, against
# 35.45 ps, where the tree's own balance had left it inside 15 ps.
if {[info exists port_skew_bound]} {
    global_route -start_incremental
    balance_port_registers $port_skew_bound $untimed_inputs [lindex $divided_clock 0]
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $out_dir/5_1_grt.port_congestion.rpt
    source flow/common/constraints.tcl
    source flow/common/shift_paths.tcl
    estimate_routed
}

# REPAIR ON ROUTED WIRES
# Placement estimates read long low-layer wires far too fast, so setup and
# slew are repaired again with the global routes' parasitics, and only the
# nets that the repair touched are routed again.
set report [open $out_dir/5_1_grt.rpt w]
puts $report [format "before_repair_slow_wns_ps %.1f" [worst_slack -corner slow -max]]
close $report
if {[info exists repair_area_per_period]} {
    set_opt_config -area_per_period $repair_area_per_period -close_reachable 1
}
global_route -start_incremental
if {[info exists platform_rc_for_slew]} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -global_routing
}
if {![info exists slew_margin]} { set slew_margin 0 }
repair_design -slew_margin $slew_margin
if {[info exists partition_net_slew]} {
    buffer_partition_nets {*}$partition_net_slew
}
repair_timing -setup -setup_margin 0
if {[info exists platform_rc_for_slew]} { estimate_routed }
unset_dont_use {HB*_ASAP7*}
repair_hold 5 [info exists hold_missed_only]
if {[info exists shift_hold_margin]} {
    source flow/common/shift_mode.tcl
    set ::parasitics_refresh estimate_routed
    repair_shift_hold $shift_hold_margin
    repair_timing -setup -setup_margin 0
}
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion \
    -congestion_report_file $out_dir/5_1_grt.incremental_congestion.rpt

# TIMING
estimate_routed
set report [open $out_dir/5_1_grt.rpt a]
foreach corner {slow fast} {
    puts $report [format "%s_wns_ps %.1f" $corner [worst_slack -corner $corner -max]]
    puts $report [format "%s_tns_ps %.1f" $corner [total_negative_slack -corner $corner -max]]
    puts $report [format "%s_hold_wns_ps %.1f" $corner [worst_slack -corner $corner -min]]
    puts $report [format "%s_hold_tns_ps %.1f" $corner [total_negative_slack -corner $corner -min]]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 > $out_dir/5_1_grt.timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 >> $out_dir/5_1_grt.timing.rpt

# SAVE
write_db $out_dir/5_1_grt.odb
write_guides $out_dir/5_1_grt.guide
