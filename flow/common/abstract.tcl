source flow/common/session.tcl

# DESIGN
# Views come from the final database with its extracted parasitics, or from
# an earlier stage (VIEW_STAGE) with estimated wires.
set corner $::env(CORNER)
set view_stage final
if {[info exists ::env(VIEW_STAGE)]} { set view_stage $::env(VIEW_STAGE) }
source flow/common/libraries.tcl
read_db $out_dir/$view_stage.odb

# CONSTRAINTS
# VIEW_SDC keeps the clock port's driving cell out of the SDC, because the
# timing model would count that driver into every arc.
set ::env(VIEW_SDC) 1
set ::clock_tree_built [expr {$view_stage ne "3_place"}]
set sdc_file constraints/$level.func.sdc
if {[info exists ::env(SDC)]} { set sdc_file $::env(SDC) }
read_sdc $sdc_file
# The functional views carry the same lockup-latch exception as sign-off's
# functional mode. Without it the timing model took the half-cycle paths
# through the scan lockup latches for the block's minimum period (1.84 ns
# in the stream unit, 1.14 ns in the bank), which the top's sign-off then
# held against the 709 ps clock.
if {![info exists ::env(SDC)]} {
    read_sdc constraints/scan_lockup.func.sdc
}
if {$view_stage eq "final"} {
    read_spef $out_dir/final.spef
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# PIN NOTCHES
# The abstract's obstruction of each layer reaches 23 to 42 nm past the
# block's north and south edges, so a top wire that comes onto a pin on
# either edge (ending there or straddling it) crosses it, and the router reported a short or a spacing
# fault with the block at every such pin (the banks' north pins; the stream
# unit's AXI4-Stream pins on its south edge, 69 faults at the top). The part
# past the edge is cut away over each pin on that layer, as wide as the pin
# and 72 nm on each side (with only the spacing rule's width on each side,
# the router's wires met the cut's walls: 944 spacing faults).
proc notch_edge_pins {lef_file} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set top [expr {[$die yMax] / double($units)}]
    set bottom [expr {[$die yMin] / double($units)}]
    set pins_on [dict create]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                # A pin ends at the edge or straddles it
                if {[$box yMax] >= [$die yMax] && [$box yMin] < [$die yMax]} {
                    set edge north
                } elseif {[$box yMin] <= [$die yMin] && [$box yMax] > [$die yMin]} {
                    set edge south
                } else {
                    continue
                }
                dict lappend pins_on [[$box getTechLayer] getName] \
                    [list $edge [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}]]
            }
        }
    }
    set file [open $lef_file]
    set text [read $file]
    close $file
    set notched 0
    dict for {layer pins} $pins_on {
        set pattern "LAYER $layer ;\n\\s+RECT\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+) ;"
        set obstructions [string first "\n  OBS" $text]
        if {$obstructions < 0 || ![regexp -indices -start $obstructions $pattern $text whole]} { continue }
        regexp -start $obstructions $pattern $text -> x1 y1 x2 y2
        set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
        set spacing [expr {max(3 * $spacing / double($units), 0.072)}]
        set core_low $y1
        set core_high $y2
        set rects {}
        foreach {edge outer_low outer_high} [list north $top $y2 south $y1 $bottom] {
            set spans [lmap pin $pins { if {[lindex $pin 0] ne $edge} { continue }; lrange $pin 1 2 }]
            if {![llength $spans]} { continue }
            if {$edge eq "north"} {
                if {$y2 <= $top} { continue }
                set core_high $top
                set band [list $top $y2]
            } else {
                if {$y1 >= $bottom} { continue }
                set core_low $bottom
                set band [list $y1 $bottom]
            }
            set from $x1
            foreach span [lsort -real -index 0 $spans] {
                lassign $span low high
                set cut_low [expr {$low - $spacing}]
                if {$cut_low > $from} { lappend rects [list $from [lindex $band 0] $cut_low [lindex $band 1]] }
                set from [expr {$high + $spacing}]
                incr notched
            }
            if {$from < $x2} { lappend rects [list $from [lindex $band 0] $x2 [lindex $band 1]] }
        }
        if {![llength $rects]} { continue }
        set lines "LAYER $layer ;"
        foreach rect [concat [list [list $x1 $core_low $x2 $core_high]] $rects] {
            append lines [format "\n     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
        }
        set text [string replace $text [lindex $whole 0] [lindex $whole 1] $lines]
    }
    set file [open $lef_file w]
    puts -nonewline $file $text
    close $file
    puts "abstract: $notched pin notches in the obstruction past the north and south edges"
}

# VIEWS
write_timing_model -library_name ${level}_$corner $out_dir/$level.$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
    notch_edge_pins $out_dir/$level.lef
}
