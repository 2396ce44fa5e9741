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
