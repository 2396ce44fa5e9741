source flow/common/session.tcl

# DESIGN
source flow/common/corners.tcl
file delete -force $out_dir/5_3_eco.odb $out_dir/5_3_eco.unchecked.odb
read_db $out_dir/5_2_route.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
source flow/common/shift_paths.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]

proc count_violations {file} {
    set count 0
    set report [open $file]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $report
    return $count
}

proc violating_nets {file block} {
    set names {}
    set report [open $file]
    while {[gets $report line] >= 0} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend names $name }
        }
    }
    close $report
    return [lsort -unique $names]
}

# Each cell's master, place and connections, to find what the repair changed
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
        }
        dict set states [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    }
    return $states
}

proc slack_figures {} {
    set figures [dict create]
    foreach corner {slow fast} {
        dict set figures ${corner}_wns_ps [worst_slack -corner $corner -max]
        dict set figures ${corner}_tns_ps [total_negative_slack -corner $corner -max]
        dict set figures ${corner}_hold_wns_ps [worst_slack -corner $corner -min]
        dict set figures ${corner}_hold_tns_ps [total_negative_slack -corner $corner -min]
    }
    return $figures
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
    write_report $out_dir/5_3_eco.rpt $before $before [dict create \
        eco_applied 0 input_router_violations $input_violations cells_changed 0 \
        nets_rerouted 0 router_violations $input_violations]
    set report [open $out_dir/5_3_eco.rpt a]
    puts $report "eco_skipped \"$reason\""
    close $report
    exit
}

proc extract_and_read {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -allow_connection_faults
    write_spef $spef
    read_spef $spef
}

# EXTRACTION
# The repair works on the routed design's extracted parasitics, as final and
# sign-off see them, not on estimates.
define_process_corner -ext_model_index 0 X
extract_and_read $out_dir/5_3_eco.before.spef
set before [slack_figures]
set input_violations [count_violations $out_dir/5_2_route.drc.rpt]
set misses 0
dict for {key value} $before {
    if {$value < 0} { incr misses }
}

# UNCHANGED DATABASE
# With no negative slack the routed database goes on as it is. A route with
# a few violations left is repaired too: the ECO's route works on those
# violations again, and the judgement below rejects a result with more of
# them. (The stream unit's route ended with one cut-spacing violation, and
# the skipped ECO left a setup miss of 9.7 ps on an output port buffer that
# sizing mends.)
if {$misses == 0} {
    pass_unchanged "no negative slack" $before $input_violations
}

# REPAIR
# Sizing, Vt swap and buffering only. Cells stay where they are, and hold
# repair pads only the ends that miss, so that the route changes around the
# repaired paths alone.
set cells_before [cell_states $block]
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_remap \
    -skip_cell_moves -skip_placing_again
unset_dont_use {HB*_ASAP7*}
repair_timing -hold -hold_margin 0 -hold_missed_only -skip_placing_again

# LEGALIZATION
# Every cell that kept its master and place is locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} { continue }
    lassign [dict get $cells_before $name] master location orient
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGES
# A cell counts as changed when it is new, gone, resized or moved. Every
# signal net on a cell whose master, place or connections changed loses its
# wires and is routed again.
set cells_after [cell_states $block]
set added 0
set removed 0
set resized 0
set vt_swapped 0
set moved 0
set touched_nets {}
foreach name [lsort -unique [concat [dict keys $cells_before] [dict keys $cells_after]]] {
    set old [expr {[dict exists $cells_before $name] ? [dict get $cells_before $name] : {}}]
    set new [expr {[dict exists $cells_after $name] ? [dict get $cells_after $name] : {}}]
    if {$old eq $new} { continue }
    if {$old eq ""} {
        incr added
    } elseif {$new eq ""} {
        incr removed
    } elseif {[lindex $old 0] ne [lindex $new 0]} {
        incr resized
        regsub {_ASAP7_75t_\w+$} [lindex $old 0] {} old_function
        regsub {_ASAP7_75t_\w+$} [lindex $new 0] {} new_function
        if {$old_function eq $new_function} { incr vt_swapped }
    } elseif {[lrange $old 1 2] ne [lrange $new 1 2]} {
        incr moved
    }
    foreach {pin net_name} [concat [lindex $old 3] [lindex $new 3]] {
        lappend touched_nets $net_name
    }
}
set rerouted {}
foreach net_name [lsort -unique $touched_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $net
}
set changed [expr {$added + $removed + $resized + $moved}]
puts "ECO: $added added, $removed removed, $resized resized ($vt_swapped Vt swaps), $moved moved, [llength $rerouted] nets to route"
if {$changed == 0} {
    pass_unchanged "the repair found no change that gains" $before $input_violations
}
global_route -end_incremental -allow_congestion \
    -congestion_report_file $out_dir/5_3_eco.congestion.rpt

# DETAILED ROUTE
# The router can stop with DRT-1231 (no access to a pin) on a net that the
# ECO did not touch, whose old wires block the way. The wires of every net
# named in the message are destroyed too and the route is run again.
set drc_report $out_dir/5_3_eco.drc.rpt
set route_options [list -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -output_drc $drc_report -droute_end_iter 64 -verbose 1]
for {set attempt 1} {[catch {detailed_route {*}$route_options} message]} {incr attempt} {
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} { error "ECO route failed: $message" }
    set blocked {}
    foreach word [regexp -all -inline {[^\s,;:()'"]+} $message] {
        set net [$block findNet $word]
        set inst [$block findInst $word]
        if {$net eq "NULL" && $inst eq "NULL"} {
            set iterm [$block findITerm $word]
            if {$iterm ne "NULL"} { set inst [$iterm getInst] }
        }
        if {$net ne "NULL"} { lappend blocked $net }
        if {$inst ne "NULL"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} { lappend blocked [$iterm getNet] }
            }
        }
    }
    set blocked [lsort -unique [lmap net $blocked {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue } else { set net }
    }]]
    if {![llength $blocked]} { error "ECO route failed, no net named: $message" }
    puts "ECO route stopped with DRT-1231, routing [llength $blocked] more nets again"
    foreach net $blocked {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

# Nets left in violations go first in a second call, with another draw of
# the router's choices.
if {[count_violations $drc_report] > 0} {
    detailed_route {*}$route_options -first_nets [violating_nets $drc_report $block] -or_seed 7
}
detailed_route {*}$route_options -check_only
set violations [count_violations $drc_report]

# SAVE
# The database is written before extraction, which would drop the router's
# patches, and takes its final name only once route and timing are judged.
write_db $out_dir/5_3_eco.unchecked.odb

# TIMING
extract_and_read $out_dir/5_3_eco.spef
set after [slack_figures]
set slvt 0
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match {TAPCELL*} [$master getName]]
        || [string match {DECAP*} [$master getName]]} { continue }
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
write_report $out_dir/5_3_eco.rpt $before $after [dict create \
    eco_applied 1 input_router_violations $input_violations cells_changed $changed cells_added $added \
    cells_removed $removed cells_resized $resized cells_vt_swapped $vt_swapped cells_moved $moved \
    nets_rerouted [llength $rerouted] slvt_percent [format %.1f [expr {100.0 * $slvt / $logic_cells}]] \
    router_violations $violations]
report_checks -path_delay max -corner slow -group_path_count 5 > $out_dir/5_3_eco.timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 >> $out_dir/5_3_eco.timing.rpt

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
    file rename -force $drc_report $out_dir/5_3_eco.rejected.drc.rpt
    file rename -force $out_dir/5_3_eco.rpt $out_dir/5_3_eco.rejected.rpt
    pass_unchanged "the repair was rejected: [join $faults {, }]" $before $input_violations
}
file rename -force $out_dir/5_3_eco.unchecked.odb $out_dir/5_3_eco.odb
