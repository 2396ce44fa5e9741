source flow/common/session.tcl

# DESIGN
source flow/common/libraries.tcl
read_db $out_dir/2_global_place.odb
source flow/common/constraints.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# PORT BUFFERS
# Every port that switches gets a buffer of its own next to its pin, so that
# the wire outside sees one known driver or load.
buffer_ports -inputs -outputs

# A level may give the buffers of some output ports a stronger cell, held
# from later sizing (see the level's settings).
if {[info exists port_buffer_masters]} {
    set block [ord::get_db_block]
    foreach {patterns master_name} $port_buffer_masters {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { error "ports: no cell $master_name" }
        set swapped 0
        foreach bterm [$block getBTerms] {
            if {![llength [lmap pattern $patterns { expr {[string match $pattern [$bterm getName]] ? 1 : [continue]} }]]} { continue }
            foreach iterm [[$bterm getNet] getITerms] {
                if {![$iterm isOutputSignal]} { continue }
                set inst [$iterm getInst]
                $inst swapMaster $master
                set_dont_touch [get_cells [$inst getName]]
                incr swapped
            }
        }
        if {!$swapped} { error "ports: no buffer of $patterns" }
        puts "ports: $swapped buffers of $patterns are $master_name"
    }
}

# A port that reaches a partition's pin takes that pin on its own net, so
# that the wire between them is a short drop under the partition; its
# buffer, placed at the port, serves only the rest of its loads, and goes
# where there is no other load. At the top, the 1,536 AXI4-Stream port
# buffers sat in the strip under the stream unit, and their wires left 68
# spacing faults there and 17 ps on each stream input. Those port nets are
# kept from repair, which had put a buffer between port and partition pin on
# the handshake signals that also reach the top's logic (32 ps).
if {[info exists direct_partition_ports] && $direct_partition_ports} {
    set block [ord::get_db_block]
    set gone {}
    set kept {}
    set direct_nets {}
    foreach inst [$block getInsts] {
        if {![regexp {^(input|output)\d+$} [$inst getName] -> kind]} { continue }
        set in_net [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        if {$kind eq "input"} {
            set port_net $in_net
            set load_net $out_net
            set partition_pins {}
            foreach iterm [$load_net getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} { lappend partition_pins $iterm }
            }
            if {![llength $partition_pins]} { continue }
            foreach iterm $partition_pins {
                $iterm disconnect
                $iterm connect $port_net
            }
        } else {
            # A partition pin that drives the buffer's input drives the port
            # itself, and the buffer takes the input net's other loads.
            set driver ""
            foreach iterm [$in_net getITerms] {
                if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set driver $iterm }
            }
            if {$driver eq ""} { continue }
            set port_net $in_net
            set load_net $out_net
            set ports [$out_net getBTerms]
            foreach bterm $ports {
                $bterm disconnect
                $bterm connect $port_net
            }
            # The net that kept the port's name no longer holds the port. A
            # DEF reader joins a net to the port of its name, and sign-off
            # found the handshake outputs shorted through their buffers.
            $out_net rename "[$out_net getName]_in_top"
            foreach iterm [$port_net getITerms] {
                if {$iterm eq $driver || [$iterm getInst] eq $inst} { continue }
                $iterm disconnect
                $iterm connect $load_net
            }
        }
        lappend direct_nets $port_net
        set loads 0
        foreach iterm [$load_net getITerms] {
            if {[$iterm getInst] ne $inst} { incr loads }
        }
        if {$loads == 0} {
            lappend gone $inst
        } else {
            lappend kept $inst
            set box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
            $inst setLocation [$box xMin] [$box yMin]
            $inst setPlacementStatus PLACED
        }
    }
    foreach inst $gone {
        set load_net [[$inst findITerm Y] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { $iterm disconnect }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $load_net
    }
    foreach net $direct_nets {
        set_dont_touch [get_nets [$net getName]]
    }
    puts "ports: [llength $direct_nets] ports wired straight to partition pins, [llength $gone] port buffers taken off, [llength $kept] kept at their ports for the other loads"
}

# PORT BUFFERS HELD AT THE SOUTH EDGE
# The buffers of the ports on the south edge stand in the rows between the
# edge and the partition above them, each over its own port and the rows
# taken in turn, so that both of its wires are short drops. The legaliser
# then only steps them off the taps, and the nets on both sides are kept
# from repair.
if {[info exists held_port_buffers] && $held_port_buffers} {
    set block [ord::get_db_block]
    set partition_bottom [[$block getDieArea] yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set partition_bottom [expr {min($partition_bottom, [[$inst getBBox] yMin])}]
        }
    }
    set site [expr {round($site_width * [$block getDbUnitsPerMicron])}]
    set held {}
    foreach inst [$block getInsts] {
        if {![regexp {^(input|output)\d+$} [$inst getName] -> kind]} { continue }
        set port_net [[$inst findITerm [expr {$kind eq "input" ? "A" : "Y"}]] getNet]
        set bterms [$port_net getBTerms]
        if {![llength $bterms]} { continue }
        set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
        if {[$box yMin] > 0} { continue }
        lappend held [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
    }
    # Rows that run under every held port
    set held [lsort -integer -index 0 $held]
    set west [lindex $held 0 0]
    set east [lindex $held end 0]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $partition_bottom && [$box xMin] <= $west && [$box xMax] >= $east} { lappend rows [$box yMin] }
    }
    set rows [lsort -integer -unique $rows]
    if {![llength $rows]} { error "ports: no row runs under every port on the south edge" }
    set index 0
    foreach entry $held {
        lassign $entry x inst
        set width [[$inst getMaster] getWidth]
        set x [expr {(($x - $width / 2) / $site) * $site}]
        $inst setLocation $x [lindex $rows [expr {$index % [llength $rows]}]]
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { set_dont_touch [get_nets [[$iterm getNet] getName]] }
        }
        incr index
    }
    detailed_placement
    set furthest 0
    foreach entry $held {
        lassign $entry x inst
        set furthest [expr {max($furthest, abs([[$inst getBBox] xCenter] - $x))}]
    }
    puts [format "ports: %d buffers held over their ports in %d rows under the partitions, %.2f um off at most" \
        [llength $held] [llength $rows] [expr {$furthest / double([$block getDbUnitsPerMicron])}]]
}

# ELECTRICAL REPAIR
# The fanout bound gives scan_en and the other wide nets a buffer tree. A
# level may bound the wire length too, so that a far load gets a second
# buffer on the way.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
set wire_limit {}
if {[info exists max_wire_length]} { set wire_limit [list -max_wire_length $max_wire_length] }
repair_design {*}$wire_limit
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report [open $out_dir/3_place.rpt w]
set block [ord::get_db_block]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} { continue }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr cell_count
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / 1e6}]
}
puts $report [format "cells %d" $cell_count]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "row_area_um2 %.1f" $row_area]
puts $report [format "utilization_pct %.1f" [expr {100 * $cell_area / $row_area}]]
puts $report [format "wns_ps %.1f" [worst_slack -max]]
puts $report [format "tns_ps %.1f" [total_negative_slack -max]]
close $report
report_checks -path_delay max -group_path_count 5 > $out_dir/3_place.timing.rpt
report_design_area

# SAVE
write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
