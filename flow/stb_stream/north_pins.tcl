# The notch blockages of an earlier pass come off first, since the pin
# placer takes them for used tracks.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set top_edge [[$block getDieArea] yMax]
set notch_low [expr {$top_edge - round($north_notch_depth * $units)}]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m5 && [$box yMin] >= $notch_low} { odb::dbObstruction_destroy $obstruction }
}

# Each cell-word and result pin stands right under its pin on the lower
# bank (banks 0 and 1), and the upper bank's pin two tracks nearer the
# middle, so that the wires between them are single M7 tracks. The clock
# sits in the middle with the sequencer, configuration, status, reset and
# test pins.
place_pin -pin_name clk -layer M5 -location [list $stream_middle $stream_height]
foreach {name x} [word_pin_places] {
    set lower_west [expr {$west_x + $x - $stream_x}]
    set lower_east [expr {$east_x + $bank_width - $x - $stream_x}]
    foreach {bank place} [list 0 $lower_west 2 [expr {$lower_west + 2 * $track_x}] 1 $lower_east 3 [expr {$lower_east - 2 * $track_x}]] {
        regsub {^(cw|res)_} $name "\\1${bank}_" stream_name
        place_pin -pin_name $stream_name -layer M5 -location [list [format %.3f $place] $stream_height] \
            -pin_size [list $word_pin_width $word_pin_length]
    }
}
set_pin_length -ver_length $north_pin_length
set_io_pin_constraint -region top:[join $stream_middle_range -] \
    -pin_names [port_names {seq_* cfg_* sts_* rst_n hard_rst_n test_mode scan_*}]
place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude right:* -exclude bottom:* \
    -min_distance 6 -min_distance_in_tracks

# NOTCH CLEARANCE
# The abstract's obstruction is cut round each north pin (see the abstract
# stage), so the unit's own M5 wires of other nets keep out of that cut.
# Blockages flank each pin one spacing away, short of the next pin or
# strap, and close the cut under a pin that ends at the edge.
set side [expr {round(0.072 * $units)}]
set gap [$m5 getSpacing]

set shapes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $m5 || [$box yMax] < $top_edge} { continue }
            lappend shapes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] pin]
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box yMax] < $notch_low} { continue }
            lappend shapes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] strap]
        }
    }
}
set shapes [lsort -integer -index 0 $shapes]

set flanks 0
set blockages [dict create]
for {set index 0} {$index < [llength $shapes]} {incr index} {
    lassign [lindex $shapes $index] x1 x2 y1 y2 kind
    if {$kind ne "pin"} { continue }
    set west [expr {$x1 - $side}]
    if {$index > 0} { set west [expr {max($west, [lindex $shapes $index-1 1] + $gap)}] }
    set east [expr {$x2 + $side}]
    if {$index + 1 < [llength $shapes]} { set east [expr {min($east, [lindex $shapes $index+1 0] - $gap)}] }
    if {$west < $x1 - $gap} { dict set blockages [list $west $notch_low [expr {$x1 - $gap}] $top_edge] 1 }
    if {$east > $x2 + $gap} { dict set blockages [list [expr {$x2 + $gap}] $notch_low $east $top_edge] 1 }
    if {$y2 == $top_edge && $y1 - $gap > $notch_low} {
        dict set blockages [list $x1 $notch_low $x2 [expr {$y1 - $gap}]] 1
    }
    incr flanks
}
foreach rect [dict keys $blockages] {
    odb::dbObstruction_create $block $m5 {*}$rect
}
puts "pins: $flanks north pins with [dict size $blockages] blockages round their notches"
