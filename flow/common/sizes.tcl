proc snap_down {value grid} { format %.3f [expr {floor($value / $grid + 1e-6) * $grid}] }
proc snap_up {value grid} { format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}] }

# CELL AREA
# Standard-cell area in um2 at the end of the flow (taps, scan, port, tree
# and repair buffers included, fill excluded), refit from the first routed
# run of each partition plus about 0.7% so that the final figure lands
# under its target.
set bank_cell_area 15700.0            ;# 15,583 routed
set stream_cell_area 10450.0          ;# 10,378 routed with the registered AXI4-Stream boundary
set stream_first_area 10150.0         ;# the first refit's figure, which placed the word pins

# TARGETS
set bank_utilization 0.62
set stream_utilization 0.68
set aspect_ratio 1.5                  ;# die width over height
set channel_limit 12.0
set keepout_size 30.0
set keepout_x_fraction 0.40
set keepout_y_fraction 0.55

# GRIDS
set row_height 0.27
set site_width 0.054
set partition_x_grid 0.432            ;# sites and M5 tracks
set partition_y_grid 0.54             ;# two rows
set die_y_grid 0.54
set die_x_grid [expr {$die_y_grid * $aspect_ratio}]

# SRAM WALL
set sram_width 16.72
set tall_height 84.0                  ;# fakeram_256x128
set short_height 42.0                 ;# fakeram_256x64
set tall_count 8
set short_count 5
set sram_halo 1.0
set sram_area [expr {$sram_width * ($tall_count * $tall_height + $short_count * $short_height)}]
# Core left without rows round the wall (halos and cut row ends), as
# measured on the first placed bank; the plan allowed 2,300 um2.
set sram_halo_area 1230.0

# TOP ARRANGEMENT
set edge_margin 1.0                   ;# west and east of the partitions
set south_margin 3.24                 ;# rows for the stream ports' buffers under the stream unit
set north_margin 1.0
set stream_height 39.96               ;# 148 rows, the most that keeps the band on the keep-out
set least_stream_gap 2.0              ;# stream unit to the lower banks
set band_height 46.0                  ;# between the west banks, holds the keep-out and 16 um of wiring past it
set track_x 0.048                     ;# M5 pitch, for the partitions' pins
set track_offset 0.012                ;# first M5 track from the origin

# A single pin, such as a clock, lands on the nearest M5 track below.
proc on_track {x} {
    format %.3f [expr {floor(($x - $::track_offset) / $::track_x + 1e-6) * $::track_x + $::track_offset}]
}

# A partition's clock pin stands on the M5 track halfway between two of its
# M5 strap pairs (pitch 5.4 um, the first strap centred at 0.3 um, 0.312 um
# wide together), since a pin beside a strap breaks the M5 spacing rule.
set partition_strap_pitch 5.4
set partition_strap_offset 0.3
proc clear_of_straps {x} {
    set pitch $::partition_strap_pitch
    set start [expr {floor(($x - $::partition_strap_offset) / $pitch) * $pitch + $::partition_strap_offset}]
    on_track [expr {$start + 0.252 + ($pitch - 0.312) / 2}]
}

# BANK SIZE
# The bank fixes the die: W = 2 w + channel + 2 edge_margin, H = W / 1.5,
# and H holds two banks, the band, the stream unit and the margins, so
# w * ((2 w + channel + 2 edge_margin) / 1.5 - fixed) / 2 = bank area.
set bank_area [expr {$bank_cell_area / $bank_utilization + $sram_area + $sram_halo_area}]
set vertical_fixed [expr {$south_margin + $stream_height + $least_stream_gap + $band_height + $north_margin}]
set quad_a [expr {2.0 / $aspect_ratio}]
set quad_b [expr {($channel_limit + 2 * $edge_margin) / $aspect_ratio - $vertical_fixed}]
set quad_c [expr {-2.0 * $bank_area}]
set bank_width [snap_down [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4 * $quad_a * $quad_c)) / (2 * $quad_a)}] $partition_x_grid]

# DIE
set die_width [snap_up [expr {2 * $bank_width + $channel_limit + 2 * $edge_margin}] $die_x_grid]
set die_height [format %.3f [expr {$die_width / $aspect_ratio}]]
set bank_height [snap_down [expr {($die_height - $vertical_fixed) / 2}] $partition_y_grid]

# KEEP-OUT
set keepout_x [format %.3f [expr {$keepout_x_fraction * $die_width - $keepout_size / 2}]]
set keepout_y [format %.3f [expr {$keepout_y_fraction * $die_height - $keepout_size / 2}]]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]

# STREAM UNIT
# The unit takes its width from its area at 0.68. When its area was refit
# a second time (10,150 to 10,450 um2), it grew east only: its west end
# stays where the first refit centred it, and the word pins keep the places
# that the first refit's width gave them, so that the bank's abstract keeps
# its pins.
proc stream_width_for {area} {
    snap_up [expr {$area / $::stream_utilization / $::stream_height}] $::partition_x_grid
}
set stream_width [stream_width_for $stream_cell_area]
set word_pin_span [stream_width_for $stream_first_area]
set stream_x [snap_down [expr {($die_width - $word_pin_span) / 2}] $partition_x_grid]
set stream_y $south_margin

# PARTITION ORIGINS
# Lower left corners in the die, whatever the orientation. The band is
# centred on the keep-out as far as the gap above the stream unit allows.
# Mirrored banks sit half a track off the others, so that the pins of all
# four copies land on the top's M5 tracks.
set spare_height [expr {$die_height - $vertical_fixed - 2 * $bank_height}]
set stream_gap [expr {$keepout_y + $keepout_size / 2 - $band_height / 2 - $bank_height - $stream_height - $south_margin}]
set stream_gap [snap_down [expr {min(max($stream_gap, $least_stream_gap), $least_stream_gap + $spare_height, $channel_limit)}] $row_height]
set west_x [snap_up $edge_margin $track_x]
set east_x [format %.3f [expr {[snap_down [expr {$west_x + $bank_width + $channel_limit}] $track_x] - $track_x / 2}]]
# The banks' east-edge pins lie on the bank's own M4 tracks, so every copy
# stands where those land on the top's M4 tracks (pitch 48 nm, offset 12
# nm): the lower banks at a multiple of the pitch, the flipped ones where
# their north edge in the die is half a pitch off one.
set track_y 0.048
set lower_y [snap_up [expr {$stream_y + $stream_height + $stream_gap}] $track_y]
set band_y [format %.3f [expr {$lower_y + $bank_height}]]
set upper_y [format %.3f [expr {[snap_up [expr {$band_y + $band_height + $bank_height - $track_y / 2}] $track_y] + $track_y / 2 - $bank_height}]]
set east_upper_y [format %.3f [expr {$band_y + $channel_limit}]]
foreach {flipped_y} [list $upper_y $east_upper_y] {
    set off_grid [expr {round(($flipped_y + $bank_height) * 1000) % 48}]
    if {$off_grid != 24} { error "flipped bank at y $flipped_y leaves its M4 pins off the top's tracks" }
}
set bank_places [list \
    u_bank0 [list $west_x $lower_y R0] \
    u_bank1 [list $east_x $lower_y MY] \
    u_bank2 [list $west_x $upper_y MX] \
    u_bank3 [list $east_x $east_upper_y R180]]
if {$keepout_y < $band_y || $keepout_y + $keepout_size > $upper_y} {
    error "keep-out ($keepout) leaves the band ($band_y to $upper_y)"
}

# BANK PIN RANGES
# In the bank's own frame along its north edge. One abstract serves all four
# copies, so the ranges hold for u_bank0 (R0) and follow the mirror elsewhere.
# Pins keep 1 um clear of the keep-out's x range.
set pin_clearance 1.0
set bank_keepout_left [expr {$keepout_x - $west_x - $pin_clearance}]
set bank_keepout_right [expr {$keepout_x + $keepout_size - $west_x + $pin_clearance}]
set bank_xtap_range [list $bank_keepout_right [expr {$bank_width - $pin_clearance}]]
set bank_word_range [list [expr {max($stream_x - $west_x, 0.0)}] $bank_keepout_left]
set bank_clock_x [clear_of_straps [expr {$bank_width / 2}]]

# BANK EAST-EDGE TAP PINS
# The exported taps and imported tap bits 0 to 119 (fields 0 and 1) leave
# the inner end of the north edge for the east edge, from its north end
# down.
set edge_tap_bits 120
set edge_pin_pitch 0.144              ;# three M4 tracks
set edge_pin_height 0.024
set edge_pin_length 0.084
proc edge_tap_names {} {
    set names {}
    for {set bit 0} {$bit < 60} {incr bit} { lappend names "xo_data\[$bit\]" }
    for {set bit 0} {$bit < $::edge_tap_bits} {incr bit} { lappend names "xi_data\[$bit\]" }
    return $names
}

# STREAM UNIT PIN RANGES
# In the stream unit's own frame along its north edge. Banks 0 and 2 stand
# over its west half and banks 1 and 3 over its east half. The clock, the
# sequencer and the rest take the middle, under the 12 um channel and the
# lower banks' inner ends, where no word pin stands. Packed within 8 um of
# the channel, two tracks apart, their wires broke the top's M6 rules in the
# 1.9 um gap over the stream unit (556 router violations); 24 um each side
# spreads them about eight tracks apart, and the top reaches those under a
# bank on M7.
set stream_middle [clear_of_straps [expr {$die_width / 2 - $stream_x}]]
set stream_middle_half 24.0
set stream_west_range [list $pin_clearance [expr {$stream_middle - $stream_middle_half}]]
set stream_middle_range [list [expr {$stream_middle - $stream_middle_half}] [expr {$stream_middle + $stream_middle_half}]]
set stream_east_range [list [expr {$stream_middle + $stream_middle_half}] [expr {$stream_width - $pin_clearance}]]

# CELL-WORD AND RESULT PINS
# Each bank pin of a cell word or result has its stream-unit pin straight
# below it, so that the wire between them is one M7 track over the lower
# bank. The upper banks' pins stand at the same x as the lower ones', so
# their stream pins stand two tracks nearer the middle, with a free track
# between for pin access. A position is used only where it keeps 0.1 um
# clear of the M5 straps of the bank and of the stream unit (a pair of
# straps every 5.4 um, 0.312 um wide from 0.06 um before the offset) and
# their via pads.
proc clear_of_strap_pairs {x} {
    set from_pair [expr {fmod($x - $::partition_strap_offset + 1000 * $::partition_strap_pitch, $::partition_strap_pitch)}]
    expr {$from_pair > 0.352 && $from_pair < $::partition_strap_pitch - 0.16}
}

proc word_pin_names {} {
    set names {cw_valid res_valid}
    for {set bit 0} {$bit < 308} {incr bit} { lappend names "cw_data\[$bit\]" }
    for {set bit 0} {$bit < 120} {incr bit} { lappend names "res_data\[$bit\]" }
    return $names
}

# Bank-frame x of every word pin, cell-word and result bits spread side by
# side in the order of their fields.
proc word_pin_places {} {
    global bank_word_range west_x east_x bank_width stream_x word_pin_span track_x track_offset pin_clearance
    set usable {}
    set first [expr {int(ceil(([lindex $bank_word_range 0] - $track_offset) / $track_x))}]
    set last [expr {int(floor(([lindex $bank_word_range 1] - $track_offset) / $track_x))}]
    for {set index $first} {$index <= $last} {incr index} {
        set x [expr {$index * $track_x + $track_offset}]
        set lower_west [expr {$west_x + $x - $stream_x}]
        set lower_east [expr {$east_x + $bank_width - $x - $stream_x}]
        set ok [clear_of_strap_pairs $x]
        foreach stream_pin [list $lower_west [expr {$lower_west + 2 * $track_x}] $lower_east [expr {$lower_east - 2 * $track_x}]] {
            if {![clear_of_strap_pairs $stream_pin] || $stream_pin < $pin_clearance || $stream_pin > $word_pin_span - $pin_clearance} {
                set ok 0
            }
        }
        if {$ok} { lappend usable [format %.3f $x] }
    }
    set order {}
    set index 0
    foreach name [word_pin_names] {
        if {[regexp {^cw_data\[(\d+)\]} $name -> bit]} {
            set key [expr {($bit + 0.5) / 308.0}]
        } elseif {[regexp {^res_data\[(\d+)\]} $name -> bit]} {
            set key [expr {($bit + 0.5) / 120.0}]
        } else {
            set key [expr {$index * 1e-6}]
        }
        lappend order [list $key $name]
        incr index
    }
    set order [lsort -real -index 0 $order]
    if {[llength $usable] < [llength $order]} {
        error "[llength $usable] clear tracks for [llength $order] word pins"
    }
    set step [expr {double([llength $usable]) / [llength $order]}]
    set places {}
    set index 0
    foreach item $order {
        lappend places [lindex $item 1] [lindex $usable [expr {int(($index + 0.5) * $step)}]]
        incr index
    }
    return $places
}
