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
if {$view_stage eq "final"} {
    read_spef $out_dir/final.spef
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# PIN NOTCHES
# The abstract's obstruction of each layer reaches 42 nm past the block's
# edge, so a top wire that comes onto a pin on the edge crosses it, and the
# router reported a short with the block at every such pin. The part past
# the edge is cut away over each pin on that layer, as wide as the pin and
# 72 nm on each side (with only the spacing rule's width on each side, the
# router's wires met the cut's walls: 944 spacing faults).
proc notch_edge_pins {lef_file} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set top [expr {[$die yMax] / double($units)}]
    set pins_on [dict create]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box yMax] != [$die yMax]} { continue }
                dict lappend pins_on [[$box getTechLayer] getName] \
                    [list [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}]]
            }
        }
    }
    set file [open $lef_file]
    set text [read $file]
    close $file
    set notched 0
    dict for {layer spans} $pins_on {
        set pattern "LAYER $layer ;\n\\s+RECT\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+) ;"
        set obstructions [string first "\n  OBS" $text]
        if {$obstructions < 0 || ![regexp -indices -start $obstructions $pattern $text whole]} { continue }
        regexp -start $obstructions $pattern $text -> x1 y1 x2 y2
        if {$y2 <= $top} { continue }
        set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
        set spacing [expr {max(3 * $spacing / double($units), 0.072)}]
        set rects [list [list $x1 $y1 $x2 $top]]
        set from $x1
        foreach span [lsort -real -index 0 $spans] {
            lassign $span low high
            set cut_low [expr {$low - $spacing}]
            if {$cut_low > $from} { lappend rects [list $from $top $cut_low $y2] }
            set from [expr {$high + $spacing}]
            incr notched
        }
        if {$from < $x2} { lappend rects [list $from $top $x2 $y2] }
        set lines "LAYER $layer ;"
        foreach rect $rects {
            append lines [format "\n     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
        }
        set text [string replace $text [lindex $whole 0] [lindex $whole 1] $lines]
    }
    set file [open $lef_file w]
    puts -nonewline $file $text
    close $file
    puts "abstract: $notched pin notches in the obstruction past the north edge"
}

# VIEWS
write_timing_model -library_name ${level}_$corner $out_dir/$level.$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
    notch_edge_pins $out_dir/$level.lef
}
