source flow/common/session.tcl
source tools/route_steps.tcl

# DESIGN
source flow/common/corners.tcl
read_db $out_dir/5_1_grt.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
source flow/common/shift_paths.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# DETAILED ROUTE
# A route that stops with violations left is mended in place, and where
# that is not enough, routed once more from its wires with the nets in the
# violations first and another draw of the router's choices, and mended
# again. The report is then written afresh.
proc violating_nets {file} {
    set nets {}
    set report [open $file]
    while {[gets $report line] >= 0} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $name }
        }
    }
    close $report
    return [lsort -unique $nets]
}
proc route_violations {file} {
    set count 0
    set report [open $file]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $report
    return $count
}
set drc_report $out_dir/5_2_route.drc.rpt
set time_limit {}
if {[info exists route_time_limit]} { set time_limit [list -droute_time_limit $route_time_limit] }
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -output_drc $drc_report -droute_end_iter 64 -verbose 1 {*}$time_limit
if {[route_violations $drc_report] > 0} {
    set knot_nets [violating_nets $drc_report]
    if {[mend_route] > 0 && ![info exists route_time_limit]} {
        detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
            -output_drc $drc_report -droute_end_iter 64 -verbose 1 -first_nets $knot_nets -or_seed 7
        mend_route
    }
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
        -output_drc $drc_report -check_only
}

# SAVE
# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_db $out_dir/5_2_route.odb
write_def $out_dir/5_2_route.def
