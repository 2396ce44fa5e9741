source flow/common/global_route.tcl

# SPACED M7 ON SLOW PARTITION NETS
# Nets between partitions that still read slow at their far pins after
# their buffers get one free M7 track on each side, with the default widths
# and spacings below M7, and only these nets are routed again. Spacing all
# of them took two tracks a net over the lower banks and left the router
# short of tracks (see runs/slew.rst).
if {[info exists partition_rule_slew]} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    lassign $partition_rule spaced_layer spaced_width spaced_spacing
    set rule_widths {}
    set rule_spacings {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getRoutingLevel] == 0} { continue }
        set name [$layer getName]
        if {$name eq $spaced_layer} {
            lappend rule_widths $name $spaced_width
            lappend rule_spacings $name $spaced_spacing
        } else {
            lappend rule_widths $name [expr {[$layer getWidth] / double($units)}]
            lappend rule_spacings $name [expr {[$layer getSpacing] / double($units)}]
        }
    }
    create_ndr -name partition_spaced -width $rule_widths -spacing $rule_spacings

    # Partition outputs and their buffers, to partition inputs and buffers
    proc partition_side {inst} {
        expr {[[$inst getMaster] isBlock] || [string match partition_buffer* [$inst getName]]}
    }
    set spaced_nets {}
    set worst_before 0.0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { continue }
        set driven 0
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![partition_side [$iterm getInst]]} { continue }
            if {[$iterm isOutputSignal]} { set driven 1 }
            if {[$iterm isInputSignal]} {
                set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        if {$driven && $worst > $partition_rule_slew} {
            lappend spaced_nets $net
            set worst_before [expr {max($worst_before, $worst)}]
        }
    }

    global_route -start_incremental
    foreach net $spaced_nets {
        assign_ndr -ndr partition_spaced -net [$net getName]
        grt::add_net_to_route $net
    }
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $out_dir/5_1_grt.spaced_congestion.rpt
    estimate_parasitics -global_routing

    set worst_after 0.0
    foreach net $spaced_nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [partition_side [$iterm getInst]]} {
                set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set worst_after [expr {max($worst_after, [get_property $pin slew_max])}]
            }
        }
    }
    set report [open $out_dir/5_1_grt.rpt a]
    puts $report "spaced_nets [llength $spaced_nets]"
    puts $report [format "spaced_worst_slew_before_ps %.1f" $worst_before]
    puts $report [format "spaced_worst_slew_after_ps %.1f" $worst_after]
    puts $report [format "spaced_slow_wns_ps %.1f" [worst_slack -corner slow -max]]
    puts $report [format "spaced_fast_hold_wns_ps %.1f" [worst_slack -corner fast -min]]
    close $report

    write_db $out_dir/5_1_grt.odb
    write_guides $out_dir/5_1_grt.guide
}
