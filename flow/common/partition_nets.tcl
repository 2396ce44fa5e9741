# NETS BETWEEN PARTITIONS
# A net from one partition's output to another's input crosses a bank and
# is kept from repair (see global_place.tcl), so its driver alone drives the
# wire: sign-off read up to 376 ps of slew against 320 ps on seven such
# nets, where the flow read 290 to 315 ps. Each net whose slew at a
# partition input exceeds the given bound (ps) gets a buffer next to the
# driving pin, outside the partition's edge. A buffer at the driver alone
# left 364 ps on a 194 um wire to an upper bank, whose own resistance sets
# the slew, so each of its loads farther than split_length (um) gets a
# second buffer next to it, outside its own partition's edge. Buffering
# every net with such a load (604 nets) left 239 router violations. The
# buffer at the driver is a BUFx12f: with a BUFx6f there, sign-off of build
# P8 read 330.2 ps at the far buffer of a 206 um wire.

# Outside the edge of an instance that a pin lies on, 1.5 um away
proc outside_pin {inst iterm} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] found x y
    set step [expr {round(1.5 * $units)}]
    set edges [list \
        [list [expr {abs($y - [$box yMax])}] 0 $step] [list [expr {abs($y - [$box yMin])}] 0 -$step] \
        [list [expr {abs($x - [$box xMin])}] -$step 0] [list [expr {abs($x - [$box xMax])}] $step 0]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance dx dy
    return [list [expr {($x + $dx) / double($units)}] [expr {($y + $dy) / double($units)}]]
}

proc hold_buffer_nets {buffer} {
    foreach pin [[[ord::get_db_block] findInst [get_name $buffer]] getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} { [$pin getNet] setDoNotTouch 1 }
    }
}

proc buffer_partition_nets {bound split_length} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set buffered 0
    set split 0
    set slews {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [string match fakeram* [$master getName]]} { continue }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { continue }
            set worst 0.0
            set far_loads {}
            lassign [$iterm getAvgXY] found driver_x driver_y
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || ![[[$load getInst] getMaster] isBlock]} { continue }
                set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                set slew [get_property $pin slew_max]
                if {$slew eq ""} { continue }
                lappend slews $slew
                if {$slew > $bound} { set worst [expr {max($worst, $slew)}] }
                lassign [$load getAvgXY] found x y
                if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($units) > $split_length} { lappend far_loads $load }
            }
            if {$worst == 0.0} { continue }
            # Both halves stay out of later repair, as the net was
            $net setDoNotTouch 0
            foreach load $far_loads {
                set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
                set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $name] \
                    -location [outside_pin [$load getInst] $load] -buffer_name partition_buffer -net_name partition_net]
                hold_buffer_nets $buffer
                [$iterm getNet] setDoNotTouch 0
                incr split
            }
            set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [[$iterm getNet] getName]] \
                -location [outside_pin $inst $iterm] -buffer_name partition_buffer -net_name partition_net]
            hold_buffer_nets $buffer
            incr buffered
        }
    }
    set slews [lsort -real -decreasing $slews]
    puts [format "partition nets: %d buffered at their drivers, %d far loads buffered too; slew at partition inputs %.0f, %.0f and %.0f ps (worst, 10th, 50th)" \
        $buffered $split [lindex $slews 0] [lindex $slews 9] [lindex $slews 49]]
}
