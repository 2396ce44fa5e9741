source flow/common/session.tcl

# DESIGN
source flow/common/corners.tcl
read_db $out_dir/5_3_eco.odb

# SUPPLY PINS
# At a level that sets drop_bare_supply_pins, a supply pin shape with no
# supply wire of its net under it is dropped: the top's floorplan cuts back
# the M6 pair at the stream unit's middle height, and pdngen had drawn pins
# at its ends. (Dropped in the floorplan instead, the placement moved and the
# route left 166 violations.)
if {[info exists drop_bare_supply_pins]} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dropped_pins 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        # The straps by layer (the rails' pins on M1 and M2 follow the rows)
        set strap_wires [dict create]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] in {M1 M2}} { continue }
                dict lappend strap_wires [[$box getTechLayer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set kept {}
                set bare 0
                foreach box [$bpin getBoxes] {
                    set layer [$box getTechLayer]
                    set covered [expr {[$layer getName] in {M1 M2}}]
                    if {!$covered && [dict exists $strap_wires [$layer getName]]} {
                        foreach wire [dict get $strap_wires [$layer getName]] {
                            lassign $wire x1 y1 x2 y2
                            if {$x1 <= [$box xMin] && $x2 >= [$box xMax] && $y1 <= [$box yMin] && $y2 >= [$box yMax]} {
                                set covered 1
                                break
                            }
                        }
                    }
                    if {$covered} {
                        lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    } else {
                        incr bare
                    }
                }
                if {!$bare} { continue }
                set status [$bpin getPlacementStatus]
                odb::dbBPin_destroy $bpin
                set bpin [odb::dbBPin_create $bterm]
                foreach shape $kept { odb::dbBox_create $bpin {*}$shape }
                $bpin setPlacementStatus $status
                incr dropped_pins $bare
            }
        }
    }
    puts "final: $dropped_pins supply pin shapes without a wire under them dropped"
}

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ROUTE CHECK
# With supply pins dropped, the router's check runs afresh on the final
# database (before extraction, which would drop the router's patches), and
# its report stands for the ECO's.
set drc_source $out_dir/5_3_eco.drc.rpt
if {[info exists dropped_pins] && $dropped_pins > 0} {
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
    set drc_source $out_dir/final.drc.rpt
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $drc_source -check_only
}

# SAVE
# The database and DEF are written before extraction, which would drop the
# router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/final.v

# EXTRACTION
# A route left with violations is still extracted, so that its timing and
# views exist; the violations stand in the route report and in sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $out_dir/final.spef

# TIMING
# With final_corner_sessions set, the figures come from one session per
# corner instead (final_timing.tcl).
set report [open $out_dir/final.rpt w]
if {![info exists final_corner_sessions]} {
    set ::clock_tree_built 1
    source flow/common/constraints.tcl
    source flow/common/shift_paths.tcl
    read_spef $out_dir/final.spef
    foreach corner {slow fast} {
        puts $report [format "%s_wns_ps %.1f" $corner [worst_slack -corner $corner -max]]
        puts $report [format "%s_tns_ps %.1f" $corner [total_negative_slack -corner $corner -max]]
        puts $report [format "%s_hold_wns_ps %.1f" $corner [worst_slack -corner $corner -min]]
        puts $report [format "%s_hold_tns_ps %.1f" $corner [total_negative_slack -corner $corner -min]]
    }
    report_checks -path_delay max -corner slow -group_path_count 5 > $out_dir/final.timing.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 >> $out_dir/final.timing.rpt
}

# ROUTE
set drc_count 0
set drc_file [open $drc_source]
while {[gets $drc_file line] >= 0} {
    if {[string match "violation type:*" $line]} { incr drc_count }
}
close $drc_file
puts $report "router_violations $drc_count"
close $report
