# SHIFT MODE HOLD
# In test mode the clk_ctl registers shift on clk through the clock mux's
# bypass input, which the functional constraints time only as clk_ctl. The
# shift mode's hold is read with its own constraints and repaired, and the
# functional constraints are then read again. Loads that an SDC sets are
# timed wrongly until the parasitics are read again, so each switch ends
# with the stage's own parasitics command (parasitics_refresh).
proc read_shift_constraints {} {
    global level
    read_sdc constraints/$level.shift.sdc
    uplevel #0 { source flow/common/shift_paths.tcl }
    uplevel #0 $::parasitics_refresh
}

proc read_func_constraints {} {
    uplevel #0 {
        source flow/common/constraints.tcl
        source flow/common/shift_paths.tcl
    }
    uplevel #0 $::parasitics_refresh
}

proc shift_hold_figures {} {
    read_shift_constraints
    set figures [dict create]
    foreach corner {slow fast} {
        dict set figures shift_${corner}_hold_wns_ps [worst_slack -corner $corner -min]
        dict set figures shift_${corner}_hold_tns_ps [total_negative_slack -corner $corner -min]
    }
    read_func_constraints
    return $figures
}

proc repair_shift_hold {margin} {
    set func_setup [worst_slack -corner slow -max]
    read_shift_constraints
    puts [format "shift: hold %.1f ps (slow), %.1f ps (fast) before repair" \
        [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
    repair_timing -hold -hold_margin $margin -max_buffer_percent 40
    puts [format "shift: hold %.1f ps (slow), %.1f ps (fast) after repair" \
        [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
    read_func_constraints
    puts [format "shift: functional setup %.1f ps before, %.1f ps after" $func_setup [worst_slack -corner slow -max]]
}
