source flow/common/session.tcl

# DESIGN
source flow/common/corners.tcl
read_db $out_dir/5_1_grt.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
source flow/common/shift_paths.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# DETAILED ROUTE
# A call that stops with violations left is followed by up to two more.
# Before each, the signal nets named in the violations lose their wires and
# get new global routes, so that they are routed afresh rather than from
# the knot.
proc violating_nets {file} {
    set nets {}
    set report [open $file]
    while {[gets $report line] >= 0} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] { lappend nets $name }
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
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -output_drc $out_dir/5_2_route.drc.rpt -droute_end_iter 64 -verbose 1
for {set call 2} {$call <= 3 && [route_violations $out_dir/5_2_route.drc.rpt] > 0} {incr call} {
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach name [violating_nets $out_dir/5_2_route.drc.rpt] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental -allow_congestion
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
        -output_drc $out_dir/5_2_route.drc.rpt -droute_end_iter 64 -verbose 1
}

# SAVE
# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_db $out_dir/5_2_route.odb
write_def $out_dir/5_2_route.def
