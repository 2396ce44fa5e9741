# PORT REGISTERS
# Registers that a port's pin reaches with no logic between them but
# buffers, inverters and at most one multiplexer are set next to their pin
# on the south edge and held there (FIRM) while the placer places the other
# cells again, then released for legalisation.

proc is_register {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match SDF* $master] || [string match DFF* $master]}
}

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} { continue }
        if {$direction eq "in" && [$iterm isInputSignal]} { lappend found $iterm }
        if {$direction eq "out" && [$iterm isOutputSignal]} { lappend found $iterm }
    }
    return $found
}

# An output: the register and the one-input cells on the way to the pin.
proc output_port_cells {bterm} {
    set net [$bterm getNet]
    set cells {}
    for {set step 0} {$step < 6} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return {} }
        lappend cells $driver
        if {[is_register $driver]} { return $cells }
        set inputs [signal_iterms $driver in]
        if {[llength $inputs] != 1} { return {} }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

# An input: the registers that the pin's net reaches directly or through
# one-input cells, and a multiplexer in front of a register.
proc input_port_cells {bterm} {
    set cells {}
    set frontier [list [list [$bterm getNet] 0]]
    while {[llength $frontier]} {
        set frontier [lassign $frontier entry]
        lassign $entry net mux_seen
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                if {[[$iterm getMTerm] getName] eq "D"} { lappend cells $inst }
                continue
            }
            set outputs [signal_iterms $inst out]
            if {[llength $outputs] != 1} { continue }
            set inputs [llength [signal_iterms $inst in]]
            if {$inputs == 1} {
                lappend frontier [list [[lindex $outputs 0] getNet] $mux_seen]
            } elseif {!$mux_seen && $inputs <= 3} {
                # One multiplexer: kept only if it drives a register's D alone
                set loads [lmap load [[[lindex $outputs 0] getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
                if {[llength $loads] == 1 && [is_register [[lindex $loads 0] getInst]] \
                        && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
                    lappend cells [[lindex $loads 0] getInst] $inst
                }
            }
        }
    }
    return $cells
}

proc hold_port_registers {patterns rows_spec} {
    global held_register_cells site_width
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set site [expr {round($site_width * $units)}]
    set core [$block getCoreArea]
    lassign $rows_spec first count
    # Rows of the band, counted from the core's south edge
    set row_ys [lsort -integer -unique [lmap row [$block getRows] { [$row getBBox] yMin }]]
    set band [lrange $row_ys $first [expr {$first + $count - 1}]]
    if {[llength $band] != $count} { error "port registers: the core has no $count rows from row $first" }
    set entries {}
    set unread 0
    set taken [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} { continue }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {[$box yMin] > [$core yMin]} { continue }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set cells [expr {[$bterm getIoType] eq "OUTPUT" ? [output_port_cells $bterm] : [input_port_cells $bterm]}]
        if {![llength $cells]} {
            # An input that reaches no register (the reserved bits) has no
            # loads at all; any other is a fault of this search.
            if {[$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} { incr unread; continue }
            error "port registers: no register found behind port $name"
        }
        foreach inst $cells {
            if {[dict exists $taken [$inst getName]]} { continue }
            dict set taken [$inst getName] 1
            lappend entries [list $x $inst]
        }
    }
    # Each row keeps a cursor; a cell goes to the row whose cursor is
    # furthest west, at its pin's x or right after the cursor.
    set cursors [lrepeat $count [$core xMin]]
    set held_register_cells {}
    set moved 0.0
    foreach entry [lsort -integer -index 0 $entries] {
        lassign $entry x inst
        set width [[$inst getMaster] getWidth]
        set best 0
        for {set index 1} {$index < $count} {incr index} {
            if {[lindex $cursors $index] < [lindex $cursors $best]} { set best $index }
        }
        set left [expr {max([lindex $cursors $best], $x - $width / 2)}]
        set left [expr {[$core xMin] + (($left - [$core xMin] + $site - 1) / $site) * $site}]
        set left [expr {min($left, [$core xMax] - $width)}]
        lassign [$inst getLocation] old_x old_y
        set moved [expr {$moved + abs($old_x - $left) + abs($old_y - [lindex $band $best])}]
        $inst setLocation $left [lindex $band $best]
        $inst setPlacementStatus FIRM
        lset cursors $best [expr {$left + $width}]
        lappend held_register_cells $inst
    }
    if {![llength $held_register_cells]} { error "port registers: no port matches $patterns" }
    puts [format "port registers: %d cells held over their pins in rows %d to %d, moved %.1f um on average; %d unread inputs" \
        [llength $held_register_cells] $first [expr {$first + $count - 1}] \
        [expr {$moved / $units / [llength $held_register_cells]}] $unread]
}

proc release_port_registers {} {
    global held_register_cells
    foreach inst $held_register_cells { $inst setPlacementStatus PLACED }
}
