# Router steps that go beyond OpenROAD's own commands. The layout scripts
# call these procedures, so that another router can be swapped in here.

# Mends the markers left on a routed design and returns the count left.
proc mend_route {} {
    finish_route
}

# Repairs timing on the extracted route and routes again, in rounds that
# are undone when they lose: sizing, buffering and hold padding on the
# routed design, with its detailed route between rounds. Each round's route
# also works on the violations that the route had left.
# A slew margin makes the repair of slew limits aim below them.
proc repair_on_route {rounds top_layer setup_margin hold_margin {slew_margin 0}} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
        -design_args [list -slew_margin $slew_margin] \
        -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer]
}

# Repairs hold to a margin. By default the repair also pads ends that meet
# the margin, to keep slack in hand; with missed_only set it pads only the
# ends that miss it.
proc repair_hold {margin {missed_only 0}} {
    set options [list -hold_margin $margin -max_buffer_percent 40]
    if {$missed_only} { lappend options -hold_missed_only }
    repair_timing -hold {*}$options
}
