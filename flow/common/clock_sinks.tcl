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
# divider register moves up the core clock's tree to take part of that
# back. It also samples ctl_phase, so sign-off holds it to the port skew
# limit around the core clock's mean (35 ps): it moves no further than
# port_skew_bound before the mean. The crossing paths keep the rest of the
# difference in their setup slack.
proc sink_arrivals {root_net {pattern *}} {
    set total 0.0
    set count 0
    foreach net [tree_leaves $root_net] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { continue }
            if {![string match $pattern [$inst getName]]} { continue }
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    if {$count == 0} { error "no registers matching $pattern under [$root_net getName]" }
    return [expr {$total / $count}]
}

# The mean over every register under a net, behind clock gates too, as
# sign-off takes it for the port skew
proc all_sink_arrivals {root_net} {
    set total 0.0
    set count 0
    set queue [list $root_net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} { continue }
            if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
                set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
                set total [expr {$total + [get_property $pin arrival_max_rise]}]
                incr count
            }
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

# Of every buffer output in the tree under a root net, the net whose
# arrival is nearest the target; among those within 5 ps of the best, the
# one whose driver stands nearest the pin. Unlike tree_net_near, this can
# also move a pin later in the tree.
proc tree_net_any {iterm target root_net} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set candidates {}
    set queue [list $root_net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} { continue }
            set inst [$sink getInst]
            if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { continue }
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} { continue }
                set arrival [pin_arrival [$inst getName] [[$out getMTerm] getName]]
                lassign [$inst getLocation] x y
                lappend candidates [list [expr {abs($arrival - $target)}] \
                    [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}] [$out getNet]]
                lappend queue [$out getNet]
            }
        }
    }
    if {![llength $candidates]} { error "no tree net under [$root_net getName]" }
    set best [lindex [lsort -real -index 0 $candidates] 0 0]
    set near [lmap item $candidates { if {[lindex $item 0] <= $best + 5.0} { set item } else { continue } }]
    set chosen [lindex [lsort -real -index 1 $near] 0]
    return [list [lindex $chosen 2] [lindex $chosen 0]]
}

# In test mode the clk_ctl registers shift on clk through the mux's bypass
# input, without the divider register's clock-to-output. Left where the
# tree builder put it, the bypass gave them their clock 100 ps before the
# clk registers that they exchange data with (peers), and shift-mode hold
# missed by 58 ps. The bypass input goes to the net, anywhere in the tree,
# whose arrival brings the clk_ctl registers to the peers' mean.
proc balance_divided_clock {register mux peers port_skew_bound} {
    set block [ord::get_db_block]
    set root [[$block findBTerm clk] getNet]
    set clock_pin [[$block findInst $register] findITerm CLK]
    set mux_inst [$block findInst $mux]
    set core_mean [all_sink_arrivals $root]
    set peer_mean [sink_arrivals $root $peers]
    set divided_mean [sink_arrivals [[$mux_inst findITerm Y] getNet]]
    set register_arrival [pin_arrival $register CLK]
    set late [expr {$divided_mean - $peer_mean}]

    # The register also samples ctl_phase against its input budget, so it
    # moves no earlier than that path's setup slack allows, less 20 ps.
    set input_slack [get_property [sta::find_pin "$register/D"] slack_max]
    set register_target [expr {max($register_arrival - $late, $core_mean - $port_skew_bound,
        $register_arrival - ($input_slack - 20.0))}]
    lassign [tree_net_any $clock_pin $register_target $root] register_net register_error
    $clock_pin connect $register_net
    puts [format "clock: divided clock %.0f ps after its peers (core mean %.0f ps); %s on %s (%.0f ps off its target %.0f)" \
        $late $core_mean $register [$register_net getName] $register_error $register_target]
}

# The bypass input's own wire counts too, so with a parasitics command
# (refresh) the tap is chosen again until the pin itself arrives within 8 ps
# of its target. Without one, after global routing, the present wire stands
# for the new one.
proc balance_bypass {mux peers refresh} {
    set block [ord::get_db_block]
    set root [[$block findBTerm clk] getNet]
    set mux_inst [$block findInst $mux]
    set bypass_pin [$mux_inst findITerm A2]
    set peer_mean [sink_arrivals $root $peers]
    set divided_depth [expr {[sink_arrivals [[$mux_inst findITerm Y] getNet]] - [pin_arrival $mux B2]}]
    set bypass_target [expr {$peer_mean - $divided_depth}]
    # The present wire from the tap to the pin stands for the new one
    set driver [net_driver [$bypass_pin getNet]]
    set wire 0.0
    foreach pin [$driver getITerms] {
        if {[$pin isOutputSignal]} { set wire [expr {[pin_arrival $mux A2] - [pin_arrival [$driver getName] [[$pin getMTerm] getName]]}] }
    }
    set tap_target [expr {$bypass_target - $wire}]
    set rounds [expr {$refresh eq "" ? 1 : 4}]
    for {set round 0} {$round < $rounds} {incr round} {
        lassign [tree_net_any $bypass_pin $tap_target $root] bypass_net bypass_error
        $bypass_pin connect $bypass_net
        if {$refresh eq ""} { break }
        uplevel #0 $refresh
        set bypass_error [expr {[pin_arrival $mux A2] - $bypass_target}]
        if {abs($bypass_error) <= 8.0} { break }
        set tap_target [expr {$tap_target - $bypass_error}]
    }
    puts [format "clock: %s/A2 on %s (%.0f ps off its target %.0f, peers' mean %.0f)" \
        $mux [$bypass_net getName] $bypass_error $bypass_target $peer_mean]
}

# The tree builder moves the clock mux next to the divided tree's root,
# while the divider register and the inverter on its output stayed beside
# the ctl_phase input, 80 um away: that wire put 80 ps into every clk_ctl
# arrival. Both move next to the mux once the tree is built; the ctl_phase
# input has over 600 ps of setup slack for the longer way.
proc place_divider {register mux} {
    set block [ord::get_db_block]
    set register_inst [$block findInst $register]
    set mux_inst [$block findInst $mux]
    lassign [$mux_inst getLocation] x y
    set moved [list $register_inst]
    set net [[$mux_inst findITerm B2] getNet]
    set driver [net_driver $net]
    while {$driver ne "" && $driver ne $register_inst && [llength [$driver getITerms]] <= 4} {
        lappend moved $driver
        set input "NULL"
        foreach pin [$driver getITerms] { if {[$pin isInputSignal]} { set input [$pin getNet] } }
        if {$input eq "NULL"} { break }
        set driver [net_driver $input]
    }
    foreach inst $moved {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts "clock: [join [lmap inst $moved { $inst getName }] {, }] moved next to $mux"
}

# PORT REGISTERS
# Sign-off holds each register on a port path within 35 ps of the core
# clock's mean. The stream handshake registers in u_ctrl came 36 ps after
# it, so each register that an input port reaches through logic, away from
# the mean by more than the bound, moves to the tree net that brings it
# nearest the mean.
proc port_registers {untimed} {
    set block [ord::get_db_block]
    set registers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} { continue }
        set untimed_port 0
        foreach pattern $untimed { if {[string match $pattern [$bterm getName]]} { set untimed_port 1 } }
        if {$untimed_port} { continue }
        set net [$bterm getNet]
        if {$net eq "NULL"} { continue }
        set queue [list $net]
        set seen [dict create [$net getName] 1]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} { continue }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} { continue }
                if {[$master isSequential]} {
                    if {[[$iterm getMTerm] getName] eq "D"} { dict set registers [$inst getName] 1 }
                    continue
                }
                foreach out [$inst getITerms] {
                    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} { continue }
                    set name [[$out getNet] getName]
                    if {[dict exists $seen $name]} { continue }
                    dict set seen $name 1
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return [dict keys $registers]
}

proc balance_port_registers {bound untimed skip} {
    set block [ord::get_db_block]
    set root [[$block findBTerm clk] getNet]
    set core_mean [all_sink_arrivals $root]
    set leaves [lmap net [tree_leaves $root] { $net getName }]
    foreach name [port_registers $untimed] {
        if {$name in $skip} { continue }
        set clock_pin [[$block findInst $name] findITerm CLK]
        if {$clock_pin eq "NULL"} { continue }
        # Registers of the divided clock keep their own tree
        if {[[$clock_pin getNet] getName] ni $leaves} { continue }
        set arrival [pin_arrival $name CLK]
        if {abs($arrival - $core_mean) <= $bound} { continue }
        lassign [tree_net_any $clock_pin $core_mean $root] net error
        $clock_pin connect $net
        puts [format "clock: port register %s at %.0f ps, mean %.0f ps; on %s (%.0f ps off)" \
            $name $arrival $core_mean [$net getName] $error]
    }
}

# PARTITION LAG
# A stream input's budget counts from the top's mean arrival, taken at its
# reference register's late edge, while the stream unit captures it on its
# own early edge. At the top's depth of about 600 ps the 5% derates cost
# that 25 ps, and sign-off read the inputs 18 ps short. The partition's
# clock pin is fed through the given number of clock buffers next to it, so
# that its flops come later (useful skew). Its outputs' setup and its
# inputs' hold pay for it: with three buffers sign-off read +60 ps on the
# inputs' setup, but -30 ps on their hold and -10 ps on the handshake
# outputs; with one, +36 ps and +12 ps, and the outputs passed.
proc partition_flops_after_mean {name} {
    set block [ord::get_db_block]
    set master [[[$block findInst $name] getMaster] getName]
    set pin [sta::find_pin $name/clk]
    set flops [expr {[get_property $pin arrival_max_rise] + [partition_insertion $master clk [get_property $pin slew_max]]}]
    return [expr {$flops - [all_sink_arrivals [[$block findBTerm clk] getNet]]}]
}

proc delay_partition_clocks {lags} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    foreach {name count} $lags {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "no partition $name" }
        set before [partition_flops_after_mean $name]
        lassign [[$inst findITerm clk] getAvgXY] found x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $name/clk] \
                -location [list [expr {$x / double($units)}] [expr {$y / double($units) - 2.0}]] \
                -buffer_name clklag_$name -net_name clknet_lag_$name
        }
        estimate_parasitics -placement
        puts [format "clock: %s flops %.0f ps after the top's mean, %.0f ps through %d buffers" \
            $name $before [partition_flops_after_mean $name] $count]
    }
}

# The lag buffer at a partition's clock pin takes, of the given masters, the
# one that brings the partition's flops nearest their target offset from
# the top's mean. The refresh command gives the parasitics after each swap.
proc size_partition_lags {targets masters refresh} {
    set block [ord::get_db_block]
    foreach {name target} $targets {
        set buffer [net_driver [[[$block findInst $name] findITerm clk] getNet]]
        if {$buffer eq "" || ![string match clklag_* [$buffer getName]]} { error "no lag buffer at $name/clk" }
        set best_master ""
        set best_error ""
        foreach master $masters {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            uplevel #0 $refresh
            set error [expr {[partition_flops_after_mean $name] - $target}]
            puts [format "clock: %s flops %.0f ps after the top's mean through %s" $name [expr {$target + $error}] $master]
            if {$best_error eq "" || abs($error) < abs($best_error)} {
                set best_master $master
                set best_error $error
            }
        }
        $buffer swapMaster [[ord::get_db] findMaster $best_master]
        uplevel #0 $refresh
        puts [format "clock: %s flops %.0f ps after the top's mean through %s %s (target %.0f ps)" \
            $name [partition_flops_after_mean $name] [$buffer getName] $best_master $target]
    }
}

# GATED CLOCK AND PARTITIONS
# At the top, the crossbar's 960 registers hang below one clock gate, whose
# own subtree came 120 ps after the ungated leaves, while the builder put
# the partitions' clock pins where their inner trees bring their flops in
# line with the ungated leaves. After global routing the crossbar's
# registers stood 47 ps after the partitions' flops, and the top's port
# budgets, which follow the top's mean arrival (the crossbar's), left the
# stream unit's AXI4-Stream inputs 78 ps short.

# A partition's inner insertion at the slow corner: the middle of its
# view's min_clock_tree_path and max_clock_tree_path rise tables at the
# clock pin's slew. The two tables give its earliest and latest flop.
proc liberty_table_at {text start template_text slew} {
    if {![regexp -start $start {cell_rise\((\w+)\)[^"]*"([^"]*)"} $text -> template values]} {
        error "clock tree path without a cell_rise table"
    }
    set at [string first "lu_table_template($template)" $template_text]
    if {$at < 0 || ![regexp -start $at {index_1\("([^"]*)"\)} $template_text -> index]} {
        error "clock tree path table without template $template"
    }
    set xs [split $index ,]
    set ys [split $values ,]
    if {[llength $xs] != [llength $ys]} { error "clock tree path table of [llength $ys] values for [llength $xs] slews" }
    if {$slew <= [lindex $xs 0]} { return [lindex $ys 0] }
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x0 [lindex $xs [expr {$i - 1}]]
        set x1 [lindex $xs $i]
        if {$slew <= $x1} {
            set y0 [lindex $ys [expr {$i - 1}]]
            set y1 [lindex $ys $i]
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
    return [lindex $ys end]
}

proc partition_insertion {block clock_pin slew} {
    global layout_root
    set file [open $layout_root/$block/$block.slow.lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"$clock_pin\")" $text]
    if {$start < 0} { error "$block.slow.lib has no pin $clock_pin" }
    set min_at [string first "timing_type : min_clock_tree_path;" $text $start]
    set max_at [string first "timing_type : max_clock_tree_path;" $text $start]
    if {$min_at < 0 || $max_at < 0} { error "$block.slow.lib gives no clock tree path at $clock_pin" }
    set low [liberty_table_at $text $min_at $text $slew]
    set high [liberty_table_at $text $max_at $text $slew]
    return [expr {($low + $high) / 2.0}]
}

# The slow corner's late arrival of each partition's flops, on average:
# its clock pin's arrival plus its inner insertion
proc partition_flop_arrival {{skip {}}} {
    set block [ord::get_db_block]
    set total 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [string match fakeram* [$master getName]]} { continue }
        if {[$inst getName] in $skip} { continue }
        set pin [sta::find_pin "[$inst getName]/clk"]
        if {$pin eq "" || $pin eq "NULL"} { continue }
        set slew [get_property $pin slew_max]
        set arrival [get_property $pin arrival_max_rise]
        set insertion [partition_insertion [$master getName] clk $slew]
        puts [format "clock: %s/clk at %.0f ps, inner insertion %.0f ps (slew %.0f ps)" \
            [$inst getName] $arrival $insertion $slew]
        set total [expr {$total + $arrival + $insertion}]
        incr count
    }
    if {$count == 0} { error "no partition clock pins" }
    return [expr {$total / $count}]
}

# Each clock gate named moves up the tree until the mean of its registers
# meets the partitions' flops, as far as its enable's setup slack allows,
# less 20 ps. Run again after global routing, on the routed estimates.
proc balance_gated_clocks {gates {skip {}}} {
    set block [ord::get_db_block]
    set target [partition_flop_arrival $skip]
    foreach gate $gates {
        set inst [$block findInst $gate]
        if {$inst eq "NULL"} { error "no clock gate $gate" }
        set clock_pin [$inst findITerm CLK]
        set gated_net [[$inst findITerm GCLK] getNet]
        set gated_mean [sink_arrivals_from $gated_net]
        set late [expr {$gated_mean - $target}]
        set gate_arrival [pin_arrival $gate CLK]
        set enable_slack [get_property [sta::find_pin "$gate/ENA"] slack_max]
        set gate_target [expr {max($gate_arrival - $late, $gate_arrival - ($enable_slack - 20.0))}]
        if {$gate_target >= $gate_arrival} {
            puts [format "clock: %s registers %.0f ps from the partitions' flops; left in place" $gate $late]
            continue
        }
        lassign [tree_net_near $clock_pin $gate_target] gate_net gate_error
        $clock_pin connect $gate_net
        puts [format "clock: %s registers %.0f ps after the partitions' flops (%.0f ps); %s/CLK on %s (%.0f ps off its target)" \
            $gate $late $target $gate [$gate_net getName] $gate_error]
    }
}

# Registers below a net, those on the net itself included
proc sink_arrivals_from {net} {
    set total 0.0
    set count 0
    foreach leaf [concat [list $net] [tree_leaves $net]] {
        foreach iterm [$leaf getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { continue }
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    if {$count == 0} { error "no registers under [$net getName]" }
    return [expr {$total / $count}]
}
