# Cell-word and result pins of banks 0 and 2 take the west half of the north
# edge and those of banks 1 and 3 the east half. The clock sits in the
# middle with the sequencer, configuration, status, reset and test pins.
place_pin -pin_name clk -layer M5 -location [list $stream_middle $stream_height]
set_io_pin_constraint -region top:[join $stream_west_range -] -pin_names [port_names {cw0_* res0_* cw2_* res2_*}]
set_io_pin_constraint -region top:[join $stream_east_range -] -pin_names [port_names {cw1_* res1_* cw3_* res3_*}]
set_io_pin_constraint -region top:[join $stream_middle_range -] \
    -pin_names [port_names {seq_* cfg_* sts_* rst_n hard_rst_n test_mode scan_*}]
place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude right:* -exclude bottom:*
