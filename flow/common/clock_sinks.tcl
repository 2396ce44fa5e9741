# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, which
# clocks them well before the registers. Their clock pins are taken off
# before the tree is built and hung on its nearest register leaf after.
proc detach_macro_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} { continue }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ne "clk"} { continue }
            set net [$iterm getNet]
            if {$net eq "NULL"} { continue }
            lappend detached [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
    puts "clock: [llength $detached] SRAM clock pins detached"
    return $detached
}

# Leaf nets of the tree under a net are those that reach flops, found by
# walking through buffers and inverters only, so that a pin never moves
# behind a clock gate.
proc tree_leaves {root_net} {
    set leaves {}
    set queue [list $root_net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set has_sink 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} { continue }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]] && ![$master isBlock]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
                set has_sink 1
            }
        }
        if {$has_sink && $net ne $root_net} { lappend leaves $net }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Each SRAM clock pin gets a leaf buffer of its own, a copy of the nearest
# register leaf's buffer on the same parent net. Hung on the register leaf
# itself, the pin's load and wire clocked the macro 75 ps after the
# registers that it feeds.
proc attach_macro_clocks {detached} {
    set block [ord::get_db_block]
    set leaves_of [dict create]
    set index 0
    foreach item $detached {
        lassign $item iterm root_name
        if {![dict exists $leaves_of $root_name]} {
            dict set leaves_of $root_name [tree_leaves [$block findNet $root_name]]
        }
        set leaves [dict get $leaves_of $root_name]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set best_driver ""
        set best_distance ""
        foreach net $leaves {
            set driver [net_driver $net]
            if {$driver eq ""} { continue }
            lassign [$driver getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best_driver $driver
                set best_distance $distance
            }
        }
        if {$best_driver eq ""} {
            $iterm connect [$block findNet $root_name]
            puts "clock: [[$iterm getInst] getName] on $root_name"
            continue
        }
        set parent ""
        foreach driver_pin [$best_driver getITerms] {
            if {[$driver_pin isInputSignal]} { set parent [$driver_pin getNet] }
        }
        set buffer [odb::dbInst_create $block [$best_driver getMaster] clkbuf_sram_$index]
        set net [odb::dbNet_create $block clknet_sram_$index]
        $net setSigType CLOCK
        foreach buffer_pin [$buffer getITerms] {
            if {[$buffer_pin isInputSignal]} { $buffer_pin connect $parent }
            if {[$buffer_pin isOutputSignal]} { $buffer_pin connect $net }
        }
        $iterm connect $net
        $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
        $buffer setPlacementStatus PLACED
        puts "clock: [[$iterm getInst] getName] on [$buffer getName] from [$parent getName]"
        incr index
    }
    global_connect
}

# DIVIDED CLOCK
# The divided clock's tree hangs below the divider register, which the
# builder clocks as an ordinary leaf, so its registers came 465 ps after the
# core clock's and every crossing between the two lost that much. The
# divider register and the mux's bypass input move up the core clock's tree
# to the net whose arrival takes that difference back, as far as the
# register's own input from ctl_phase allows.
proc sink_arrivals {root_net} {
    set total 0.0
    set count 0
    foreach net [tree_leaves $root_net] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { continue }
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    if {$count == 0} { error "no registers under [$root_net getName]" }
    return [expr {$total / $count}]
}

proc pin_arrival {inst_name pin_name} {
    get_property [sta::find_pin "$inst_name/$pin_name"] arrival_max_rise
}

# Of the buffers from a clock pin's leaf up to the root, the net driven by
# the one whose output arrival is nearest the target
proc tree_net_near {iterm target} {
    set best_net ""
    set best_error ""
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} { break }
        set output ""
        set input "NULL"
        foreach pin [$driver getITerms] {
            if {[$pin isOutputSignal]} { set output [[$pin getMTerm] getName] }
            if {[$pin isInputSignal]} { set input [$pin getNet] }
        }
        set error [expr {abs([pin_arrival [$driver getName] $output] - $target)}]
        if {$best_error eq "" || $error < $best_error} {
            set best_net $net
            set best_error $error
        }
        set net $input
    }
    if {$best_net eq ""} { error "no buffer above [[$iterm getInst] getName]" }
    return [list $best_net $best_error]
}

proc balance_divided_clock {register mux} {
    set block [ord::get_db_block]
    set clock_pin [[$block findInst $register] findITerm CLK]
    set mux_inst [$block findInst $mux]
    set bypass_pin [$mux_inst findITerm A2]
    set core_mean [sink_arrivals [[$block findBTerm clk] getNet]]
    set divided_mean [sink_arrivals [[$mux_inst findITerm Y] getNet]]
    set register_arrival [pin_arrival $register CLK]
    set late [expr {$divided_mean - $core_mean}]

    # The register also samples ctl_phase against its input budget, so it
    # moves no earlier than that path's setup slack allows, less 20 ps.
    set input_slack [get_property [sta::find_pin "$register/D"] slack_max]
    set register_target [expr {max($register_arrival - $late, $register_arrival - ($input_slack - 20.0))}]

    # The bypass input carries clk_ctl in test mode, without the register's
    # clock-to-output, and has no such bound.
    set clock_to_output [expr {[pin_arrival $register QN] - $register_arrival}]
    set bypass_target [expr {$register_arrival - $late + $clock_to_output}]

    lassign [tree_net_near $clock_pin $register_target] register_net register_error
    lassign [tree_net_near $bypass_pin $bypass_target] bypass_net bypass_error
    $clock_pin connect $register_net
    $bypass_pin connect $bypass_net
    puts [format "clock: divided clock %.0f ps after the core clock; %s on %s (%.0f ps off its target), %s/A2 on %s (%.0f ps off)" \
        $late $register [$register_net getName] $register_error $mux [$bypass_net getName] $bypass_error]
}
