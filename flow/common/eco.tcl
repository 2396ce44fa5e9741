source flow/common/session.tcl
source tools/route_steps.tcl
source flow/common/eco_figures.tcl

# DESIGN
# The repair runs with both corners loaded, and eco_judge.tcl decides on
# it. At a level whose final figures come from one corner a session, so do
# the figures that it judges (eco_timing.tcl), before and after the repair.
source flow/common/corners.tcl
set step $::env(ECO_STEP)
if {$step eq "extract"} {
    if {![info exists final_corner_sessions]} { exit }
    file delete -force $out_dir/5_3_eco.before.spef
} else {
    foreach name {5_3_eco.odb 5_3_eco.unchecked.odb 5_3_eco.spef 5_3_eco.repair.rpt} {
        file delete -force $out_dir/$name
    }
}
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

# With shift_hold_margin set, the shift mode's hold is read and judged too,
# though the repair itself works in the functional mode.
proc slack_figures {} {
    set figures [dict create]
    foreach corner {slow fast} {
        dict set figures ${corner}_wns_ps [worst_slack -corner $corner -max]
        dict set figures ${corner}_tns_ps [total_negative_slack -corner $corner -max]
        dict set figures ${corner}_hold_wns_ps [worst_slack -corner $corner -min]
        dict set figures ${corner}_hold_tns_ps [total_negative_slack -corner $corner -min]
    }
    if {[info exists ::shift_hold_margin]} {
        source flow/common/shift_mode.tcl
        set figures [dict merge $figures [shift_hold_figures]]
    }
    return $figures
}

proc extract_and_read {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -allow_connection_faults
    write_spef $spef
    read_spef $spef
    set ::parasitics_refresh [list read_spef $spef]
}

# EXTRACTION
# The repair works on the routed design's extracted parasitics, as final and
# sign-off see them, not on estimates. Extraction with one corner loaded
# differs in the last digits, so the sessions of one corner read this
# session's SPEF, as final_timing.tcl reads final.tcl's. Their first call
# (ECO_STEP extract) stops here, and the repair's call extracts again, to
# the same SPEF.
define_process_corner -ext_model_index 0 X
extract_and_read $out_dir/5_3_eco.before.spef
if {$step eq "extract"} { exit }

# BEFORE
set input_violations [count_violations $out_dir/5_2_route.drc.rpt]
set counts [dict create input_router_violations $input_violations]
dict for {key value} [slack_figures] { dict set counts both_before_$key [format %.3f $value] }
set before [judged_figures $out_dir before $counts]
# Setup and hold are repaired to a margin of 3 ps, since sign-off's
# extraction read the bank's hold on an SRAM address pin at -1.0 ps where
# the flow read +0.8 ps.
set setup_margin 3.0
if {[info exists eco_setup_margin]} { set setup_margin $eco_setup_margin }
set hold_margin 3.0
set misses 0
dict for {key value} $before {
    if {$value < 0 || ([string match *hold_wns* $key] && $value < $hold_margin)
        || ([regexp {^(slow|fast)_wns} $key] && $value < $setup_margin)} { incr misses }
}

# UNCHANGED DATABASE
# With setup and hold over their margins and a clean route the routed
# database goes on as it is. A route with violations left is repaired too: the ECO's routes work
# on those violations again, and the judgement rejects a result with more
# of them.
set repair_report $out_dir/5_3_eco.repair.rpt
if {$misses == 0 && $input_violations == 0} {
    write_figures $repair_report [dict merge [dict create eco_repaired 0] $counts]
    exit
}

# REPAIR
# The router's own repair on the routed design: rounds of sizing, Vt swap,
# buffering and hold padding on the extracted route, each routed again in
# detail and undone when it loses. Its routes also work again on the
# violations that the route had left: at the top, the 61 M7 shorts over the
# lower banks went, which a second call of the detailed router had not
# moved. (Sizing with every other cell locked, and routing the touched nets
# again by hand, left 97 opens at the stream unit's port buffers.)
set cells_before [cell_states $block]
unset_dont_use {HB*_ASAP7*}
if {![info exists eco_slew_margin]} { set eco_slew_margin 0 }
repair_on_route 3 $top_layer $setup_margin $hold_margin $eco_slew_margin

# CHANGES
# A cell counts as changed when it is new, gone, resized or moved.
set cells_after [cell_states $block]
set added 0
set removed 0
set resized 0
set vt_swapped 0
set moved 0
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
}
set changed [expr {$added + $removed + $resized + $moved}]
puts "ECO: $added added, $removed removed, $resized resized ($vt_swapped Vt swaps), $moved moved"

# The route is checked afresh.
# A violation that the last round's route left is mended once more.
set drc_report $out_dir/5_3_eco.drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $drc_report -check_only
set violations [count_violations $drc_report]
if {$violations > 0} {
    mend_route
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $drc_report -check_only
    set violations [count_violations $drc_report]
}

# NETS ROUTED AGAIN
# Where the mend leaves a violation (more nets than tracks), the nets in it
# lose their wires and are routed again from new guides.
if {$violations > 0} {
    set knot_nets [violating_nets $drc_report $block]
    global_route -start_incremental
    foreach name $knot_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $drc_report
    mend_route
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $drc_report -check_only
    set violations [count_violations $drc_report]
    puts "ECO: [llength $knot_nets] nets routed again, $violations violations left"
}

# SAVE
# The database is written before extraction, which would drop the router's
# patches, and takes its final name only once route and timing are judged
# (eco_judge.tcl).
write_db $out_dir/5_3_eco.unchecked.odb

# TIMING
extract_and_read $out_dir/5_3_eco.spef
dict for {key value} [slack_figures] { dict set counts both_after_$key [format %.3f $value] }
set slvt 0
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match {TAPCELL*} [$master getName]]
        || [string match {DECAP*} [$master getName]]} { continue }
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
write_figures $repair_report [dict merge [dict create eco_repaired 1 cells_changed $changed \
    cells_added $added cells_removed $removed cells_resized $resized cells_vt_swapped $vt_swapped \
    cells_moved $moved slvt_percent [format %.1f [expr {100.0 * $slvt / $logic_cells}]] \
    router_violations $violations] $counts]
