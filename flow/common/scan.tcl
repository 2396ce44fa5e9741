# SCAN FLOP SWAP
# The kit's scan_replace crashes on this kit, so each DFFHQNxN is swapped
# here for SDFHxN of the same Vt. Both have QN only, and SDFH's QN follows
# !SI in shift, so the chains invert.
proc swap_scan_flops {scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set count 0
    set excluded {}
    if {[info exists ::scan_excluded]} { set excluded $::scan_excluded }
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} { continue }
        if {[lsearch -exact $excluded [$inst getName]] >= 0} {
            puts "scan: [$inst getName] left out"
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr count
    }
    puts "scan: $count flops swapped"
}

# SCAN STITCHING
# Flops are stitched by location after global placement. They are grouped
# by the net on their clock pin, each group is walked in a serpentine over
# stripes of the core, and the walk is cut into chains of equal length. A
# DLLx1 lockup latch, open while its launching clock is low, joins two flops
# on different clock nets. Before the tree is built, the nets behind the
# clock gates and the root net are the only branches that can be told apart.
proc serpentine_key {x y stripe} {
    set row [expr {int($y / $stripe)}]
    if {$row % 2} { set x [expr {-$x}] }
    return [list $row $x]
}

proc compare_keys {a b} {
    foreach u $a v $b {
        if {$u < $v} { return -1 }
        if {$u > $v} { return 1 }
    }
    return 0
}

proc ordered_by_location {insts stripe} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend keyed [list [serpentine_key $x $y $stripe] $inst]
    }
    set ordered {}
    foreach item [lsort -command compare_keys -index 0 $keyed] { lappend ordered [lindex $item 1] }
    return $ordered
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[string tolower $pin]"]
        $iterm connect $net
    }
    return $net
}

proc stitch_scan_chains {port_pairs sync_first_pattern} {
    set block [ord::get_db_block]
    set stripe [expr {20 * 0.27 * [$block getDbUnitsPerMicron]}]
    set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

    # Groups by clock net, in the order of their centroids
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {clock insts} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $insts {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $insts]
        lappend keyed [list [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $stripe] $clock]
    }
    set walk {}
    foreach item [lsort -command compare_keys -index 0 $keyed] {
        lappend walk {*}[ordered_by_location [dict get $groups [lindex $item 1]] $stripe]
    }

    # Equal cuts
    set total [llength $walk]
    set chain_count [llength $port_pairs]
    set latches 0
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set flops [lrange $walk $first $last]

        # Each chain ends at its flop nearest the scan_out pin, because in the
        # functional mode that flop drives the port under the port budget.
        # The walk is turned round that flop, and its two ends join by one
        # long shift-only hop. A synchronizer's first stage never ends a chain.
        lassign [lindex $port_pairs $chain] scan_in scan_out
        set pin_box [[lindex [[$block findBTerm $scan_out] getBPins] 0] getBBox]
        set best 0
        set best_distance ""
        set index 0
        foreach inst $flops {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
            if {![string match $sync_first_pattern [$inst getName]] \
                    && ($best_distance eq "" || $distance < $best_distance)} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flops [concat [lrange $flops [expr {$best + 1}] end] [lrange $flops 0 $best]]

        set in_term [$block findBTerm $scan_in]
        set previous_net [$in_term getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block $scan_in]
            $in_term connect $previous_net
        }
        set previous_clock ""
        set previous_inst ""
        foreach inst $flops {
            set clock_net [[$inst findITerm CLK] getNet]
            if {$previous_clock ne "" && [$clock_net getName] ne [$previous_clock getName]} {
                set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
                [$latch findITerm D] connect $previous_net
                [$latch findITerm CLK] connect $previous_clock
                set previous_net [odb::dbNet_create $block "scan_lockup_${latches}_q"]
                [$latch findITerm Q] connect $previous_net
                lassign [$previous_inst getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                incr latches
            }
            [$inst findITerm SI] connect $previous_net
            set previous_net [output_net $inst QN]
            set previous_clock $clock_net
            set previous_inst $inst
        }

        # The RTL ties scan_out low: drop the tie and drive the port from the chain
        set out_term [$block findBTerm $scan_out]
        set tie_net [$out_term getNet]
        if {$tie_net ne "NULL"} {
            $out_term disconnect
            if {[llength [$tie_net getBTerms]] == 0} {
                set loads 0
                foreach iterm [$tie_net getITerms] {
                    if {[$iterm isInputSignal]} { incr loads }
                }
                if {$loads == 0} {
                    foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
                    odb::dbNet_destroy $tie_net
                }
            }
        }
        $out_term connect $previous_net
        lappend lengths [llength $flops]
    }
    puts "scan: $total flops in chains of [join $lengths {, }], $latches lockup latches"
}
