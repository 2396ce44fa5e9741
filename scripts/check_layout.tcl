set level $::env(LEVEL)
set def_file $::env(DEF)
set layout_root build/layout
if {[info exists ::env(LAYOUT_ROOT)]} { set layout_root $::env(LAYOUT_ROOT) }
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# TARGETS
set utilization_limit [dict create stb_bank 62.0 stb_stream 68.0]
set layer_limit [dict create stb_bank M6 stb_stream M5 tinamou_stb M7]
set chain_ports [dict create \
    stb_bank {0 1 2 3 4 5} \
    stb_stream {0 1 2 3} \
    tinamou_stb {28}]
set chain_limit 5000
set chain_balance 0.10
set slvt_limit 28.0
set channel_limit 12.0
set pin_channel_limit 20.0            ;# between the pin edges of a facing SRAM pair
set keepout_size 30.0
set bank_orients [dict create u_bank0 R0 u_bank1 MY u_bank2 MX u_bank3 R180]
# Outlines frozen with the RTL, in um
set frozen_outline [dict create \
    tinamou_stb {577.530 385.020} \
    stb_bank {281.664 146.340} \
    stb_stream {384.912 39.960}]

# Misses that stand in signoff/pending under check_layout/LEVEL/CHECK are
# reported as open, and a listed check that passes fails, so that its row
# is removed.
set pending {}
set pending_file signoff/pending
if {[info exists ::env(PENDING)]} { set pending_file $::env(PENDING) }
if {[file exists $pending_file]} {
    set file [open $pending_file]
    foreach line [split [read $file] \n] {
        set key [lindex [split [string trim $line]] 0]
        if {[string match check_layout/$level/* $key]} { lappend pending [lindex [split $key /] 2] }
    }
    close $file
}

set failures 0
proc report {check passed figure} {
    global failures pending
    set listed [expr {$check in $pending}]
    if {$passed && !$listed} {
        puts "PASS $check: $figure"
    } elseif {$passed} {
        puts "FAIL $check: $figure, but it is still listed in signoff/pending"
        incr failures
    } elseif {$listed} {
        puts "OPEN $check: $figure (listed in signoff/pending)"
    } else {
        puts "FAIL $check: $figure"
        incr failures
    }
}

# A check that stops with an error fails with its message
proc run_check {check body} {
    if {[catch {uplevel #0 $body} message]} {
        report $check 0 "could not run ($message)"
    }
}

# DESIGN
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
if {$level eq "tinamou_stb"} {
    foreach partition {stb_bank stb_stream} {
        read_lef $layout_root/$partition/$partition.lef
    }
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
source flow/common/sizes.tcl

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc overlap_area {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$dx <= 0 || $dy <= 0} { return 0.0 }
    expr {$dx * $dy}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Area of the union of boxes, by cutting the plane at every box edge
proc union_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
            set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
                    set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
                    break
                }
            }
        }
    }
    return $area
}

proc physical_only {master} {
    expr {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}
          || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]}
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# UTILIZATION
# Placed cell area, taps included and fill left out, over the core less the
# macros and their halos.
run_check utilization {
    if {[dict exists $utilization_limit $level]} {
        set cell_area 0.0
        foreach inst $cells {
            set master [$inst getMaster]
            if {[$master isFiller] || [string match DECAP* [$master getName]]} { continue }
            set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        set blocked {}
        foreach inst $macros {
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            set halo $sram_halo
            lappend blocked [list [expr {max($x0 - $halo, [um [$core xMin]])}] [expr {max($y0 - $halo, [um [$core yMin]])}] \
                                  [expr {min($x1 + $halo, [um [$core xMax]])}] [expr {min($y1 + $halo, [um [$core yMax]])}]]
        }
        set free [expr {[um [$core dx]] * [um [$core dy]] - [union_area $blocked]}]
        set utilization [expr {100.0 * $cell_area / $free}]
        set limit [dict get $utilization_limit $level]
        report utilization [expr {$utilization <= $limit}] \
            [format "%.1f%% of %.0f um2 free core (limit %.0f%%)" $utilization $free $limit]
    }
}

# KEEP-OUT
run_check keepout {
    if {$level eq "tinamou_stb"} {
        set width [um [$die dx]]
        set height [um [$die dy]]
        set kx [expr {[um [$die xMin]] + 0.40 * $width - $keepout_size / 2}]
        set ky [expr {[um [$die yMin]] + 0.55 * $height - $keepout_size / 2}]
        set keepout [list $kx $ky [expr {$kx + $keepout_size}] [expr {$ky + $keepout_size}]]
        set inside {}
        foreach inst [$block getInsts] {
            if {[overlap_area $keepout [box_um [$inst getBBox]]] > 0} { lappend inside [$inst getName] }
        }
        report keepout_cells [expr {[llength $inside] == 0}] \
            [format "%d instances inside the keep-out at (%.2f %.2f)%s" [llength $inside] $kx $ky \
                 [expr {[llength $inside] ? " such as [lindex $inside 0]" : ""}]]

        set covered {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} { continue }
            if {[overlap_area $keepout [box_um $box]] >= $keepout_size * $keepout_size - 0.01} {
                lappend covered [$layer getName]
            }
        }
        set missing {}
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            if {$layer ni $covered} { lappend missing $layer }
        }
        report keepout_blockages [expr {[llength $missing] == 0}] \
            [expr {[llength $missing] ? "no routing blockage over the keep-out on [join $missing {, }]" : "routing blockages on M1-M7"}]

        set wired 0
        set shape [odb::dbShape]
        foreach net [$block getNets] {
            set wire [$net getWire]
            if {$wire eq "NULL"} { continue }
            set shapes [odb::dbWireShapeItr]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} { continue }
                if {[overlap_area $keepout [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]] > 0} {
                    incr wired
                }
            }
        }
        report keepout_wires [expr {$wired == 0}] "$wired wire shapes inside the keep-out"
    }
}

# PIN EDGES
proc pin_edge {bterm} {
    global die
    set box [$bterm getBBox]
    set gaps [dict create \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}] \
        west [expr {[$box xMin] - [$die xMin]}] \
        east [expr {[$die xMax] - [$box xMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    return $nearest
}

proc expected_edge {level name} {
    switch $level {
        tinamou_stb {
            if {[string match s_axis_* $name] || [string match m_axis_* $name]} { return south }
            return west
        }
        stb_bank {
            if {$name in [edge_tap_names]} { return east }
            return north
        }
        stb_stream {
            if {[string match s_axis_* $name] || [string match m_axis_* $name]} { return south }
            return any
        }
    }
}

run_check pin_edges {
    set wrong {}
    set pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} { continue }
        incr pins
        set edge [pin_edge $bterm]
        set expected [expected_edge $level [$bterm getName]]
        if {$expected eq "any" && $level ne "tinamou_stb"} { continue }
        if {$edge ne $expected} { lappend wrong "[$bterm getName] on $edge" }
    }
    report pin_edges [expr {[llength $wrong] == 0}] \
        [format "%d of %d pins off their edge%s" [llength $wrong] $pins [expr {[llength $wrong] ? ", such as [lindex $wrong 0]" : ""}]]

    if {$level eq "stb_bank"} {
        set left [expr {$keepout_x - $west_x}]
        set right [expr {$left + $keepout_size}]
        set under {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} { continue }
            set box [$bterm getBBox]
            if {[um [$box xMax]] > $left && [um [$box xMin]] < $right} { lappend under [$bterm getName] }
        }
        report pins_clear_of_keepout [expr {[llength $under] == 0}] \
            [format "%d pins in the keep-out's x range %.2f to %.2f" [llength $under] $left $right]
    }
}

# MACRO ORIENTATION
# SRAM pins lie on the left edge in R0 and MX and on the right edge in MY
# and R180. A facing pair is a right-facing macro whose pin edge looks at a
# left-facing one across a narrow channel, with their heights overlapping.
run_check macro_orientation {
    if {$level eq "stb_bank"} {
        set right_facing {}
        set left_facing {}
        foreach inst $macros {
            if {[$inst getOrient] in {MY R180}} { lappend right_facing $inst } else { lappend left_facing $inst }
        }
        set paired {}
        foreach inst $right_facing {
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            foreach other $left_facing {
                lassign [box_um [$other getBBox]] u0 v0 u1 v1
                set gap [expr {$u0 - $x1}]
                if {$gap >= 0 && $gap <= $pin_channel_limit && min($y1, $v1) > max($y0, $v0)} {
                    lappend paired $inst $other
                }
            }
        }
        set alone [expr {[llength $macros] - [llength [lsort -unique $paired]]}]
        report macro_pairs [expr {$alone <= [llength $macros] % 2}] \
            [format "%d of %d SRAMs face no partner across a channel" $alone [llength $macros]]
    }
    if {$level eq "tinamou_stb"} {
        set wrong {}
        dict for {name orient} $bank_orients {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend wrong "$name missing"
            } elseif {[$inst getOrient] ne $orient} {
                lappend wrong "$name [$inst getOrient]"
            }
        }
        report bank_orientation [expr {[llength $wrong] == 0}] \
            [expr {[llength $wrong] ? [join $wrong {, }] : "u_bank0 to u_bank3 in R0, MY, MX, R180"}]
    }
}

# CHANNELS
# Every gap between two partitions that face each other is a plain channel,
# except the band that holds the keep-out.
run_check channels {
    if {$level eq "tinamou_stb"} {
        set width [um [$die dx]]
        set height [um [$die dy]]
        set kx [expr {[um [$die xMin]] + 0.40 * $width - $keepout_size / 2}]
        set ky [expr {[um [$die yMin]] + 0.55 * $height - $keepout_size / 2}]
        set keepout [list $kx $ky [expr {$kx + $keepout_size}] [expr {$ky + $keepout_size}]]
        set widest 0.0
        set worst ""
        foreach a $macros {
            foreach b $macros {
                if {[$a getName] >= [$b getName]} { continue }
                lassign [box_um [$a getBBox]] ax0 ay0 ax1 ay1
                lassign [box_um [$b getBBox]] bx0 by0 bx1 by1
                set gap ""
                if {min($ay1, $by1) > max($ay0, $by0)} {
                    set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
                    set channel [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
                } elseif {min($ax1, $bx1) > max($ax0, $bx0)} {
                    set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
                    set channel [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
                }
                if {$gap eq "" || $gap < 0} { continue }
                if {[overlap_area $channel $keepout] > 0} { continue }
                set between 0
                foreach c $macros {
                    if {$c eq $a || $c eq $b} { continue }
                    if {[overlap_area $channel [box_um [$c getBBox]]] > 0} { set between 1 }
                }
                if {$between} { continue }
                if {$gap > $widest} {
                    set widest $gap
                    set worst "[$a getName] to [$b getName]"
                }
            }
        }
        report channels [expr {$widest <= $channel_limit + 0.001}] \
            [format "widest channel %.2f um%s (limit %.0f um)" $widest [expr {$worst ne "" ? " ($worst)" : ""}] $channel_limit]
    }
}

# ROUTING LAYERS
# Pins, supply straps and signal wires stay at or below the level's top
# layer, and the flow's own setting names that layer.
run_check routing_layers {
    set limit [dict get $layer_limit $level]
    set tech [ord::get_db_tech]
    set limit_number [[$tech findLayer $limit] getRoutingLevel]
    set highest 0
    set where ""
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set number [[$box getTechLayer] getRoutingLevel]
                if {$number > $highest} { set highest $number; set where "pin [$bterm getName]" }
            }
        }
    }
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} { continue }
                set number [[$box getTechLayer] getRoutingLevel]
                if {$number > $highest} { set highest $number; set where "strap of [$net getName]" }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} { continue }
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} { continue }
            set number [[$shape getTechLayer] getRoutingLevel]
            if {$number > $highest} { set highest $number; set where "wire of [$net getName]" }
        }
    }
    set top_name [[$tech findRoutingLayer $highest] getName]
    report routing_layers [expr {$highest <= $limit_number}] "highest layer $top_name ($where), limit $limit"

    source flow/$level/settings.tcl
    report flow_top_layer [expr {$top_layer eq $limit}] "the flow routes up to $top_layer, limit $limit"
}

# VT MIX
run_check vt_mix {
    set counted 0
    set slvt 0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[physical_only $master]} { continue }
        incr counted
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    set share [expr {$counted ? 100.0 * $slvt / $counted : 0.0}]
    report vt_mix [expr {$counted > 0 && $share <= $slvt_limit}] \
        [format "%d of %d cells SLVT, %.1f%% (limit %.0f%%)" $slvt $counted $share $slvt_limit]
}

# SCAN CHAINS
# From each scan_in port the chain is followed through the scan input of
# each flop (SI, from the flop's QN), lockup latches (D to Q) and any
# buffers or inverters that repair put in, up to its scan_out port.
proc next_links {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list latch $inst]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            lappend found [list buffer $inst]
        }
    }
    return $found
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# The next chain element behind a net, looking through up to 64 buffers or
# inverters, since repair can string long inverter pairs on a scan hop
proc next_element {net out_port seen depth} {
    set links [next_links $net]
    foreach link $links {
        lassign $link kind object
        if {$kind eq "port" && $object eq $out_port} { return $link }
        if {$kind in {flop latch} && ![dict exists $seen $object]} { return $link }
    }
    if {$depth >= 64} { return "" }
    foreach link $links {
        lassign $link kind object
        if {$kind eq "buffer"} {
            set found [next_element [output_of $object] $out_port $seen [expr {$depth + 1}]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

proc trace_chain {block in_port out_port} {
    set net [[$block findBTerm $in_port] getNet]
    set flops 0
    set seen [dict create]
    while {$net ne "NULL"} {
        set step [next_element $net $out_port $seen 0]
        if {$step eq ""} { error "$in_port ends after $flops flops without reaching $out_port" }
        lassign $step kind object
        if {$kind eq "port"} { return $flops }
        dict set seen $object 1
        if {$kind eq "flop"} { incr flops }
        set net [output_of $object]
    }
    error "$in_port breaks after $flops flops"
}

run_check scan_chains {
    set total 0
    foreach inst $cells {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr total }
    }
    set lengths {}
    foreach index [dict get $chain_ports $level] {
        lappend lengths [trace_chain $block "scan_in\[$index\]" "scan_out\[$index\]"]
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set stitched [tcl::mathop::+ {*}$lengths]
    set spread [expr {$longest ? double($longest - $shortest) / $longest : 1.0}]
    report scan_chain_count [expr {$total > 0 && $stitched == $total}] \
        [format "%d chains hold %d of %d scan flops" [llength $lengths] $stitched $total]
    report scan_chain_length [expr {$longest <= $chain_limit && $spread <= $chain_balance}] \
        [format "chains of %s flops, longest %d (limit %d), spread %.1f%% (limit %.0f%%)" \
             [join $lengths /] $longest $chain_limit [expr {100 * $spread}] [expr {100 * $chain_balance}]]
}

# OUTLINE
run_check outline {
    set die [$block getDieArea]
    set width [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]
    set height [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]
    lassign [dict get $frozen_outline $level] frozen_width frozen_height
    report outline [expr {abs($width - $frozen_width) < 0.0005 && abs($height - $frozen_height) < 0.0005}] \
        [format "%.3f x %.3f um (frozen %.3f x %.3f um)" $width $height $frozen_width $frozen_height]
}

# LOCKUP LATCH LOADS
# The functional constraints take no setup check from a lockup latch,
# because its output may reach nothing but scan inputs (SI), through
# buffers and inverters, or a scan_out port. This check is that proof.
proc lockup_sinks {net depth} {
    set sinks {}
    foreach bterm [$net getBTerms] { lappend sinks "port [$bterm getName]" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|HB)} $master] && $depth < 64} {
            lappend sinks {*}[lockup_sinks [output_of $inst] [expr {$depth + 1}]]
        } else {
            lappend sinks "$master $pin"
        }
    }
    return $sinks
}

run_check lockup_loads {
    set latches 0
    set wrong {}
    foreach inst $cells {
        if {![string match DLL* [[$inst getMaster] getName]]} { continue }
        incr latches
        foreach sink [lockup_sinks [output_of $inst] 0] {
            if {![regexp {^(SDFH\S* SI|port scan_out\[\d+\])$} $sink]} { lappend wrong "[$inst getName] -> $sink" }
        }
    }
    report lockup_loads [expr {[llength $wrong] == 0}] \
        [format "%d lockup latches, %d loads other than a scan input%s" $latches [llength $wrong] \
             [expr {[llength $wrong] ? " (first: [lindex $wrong 0])" : ""}]]
}

# VERDICT
if {$failures} {
    puts "CHECK FAIL $level: $failures checks failed"
    exit 1
}
puts "CHECK PASS $level"
exit 0
