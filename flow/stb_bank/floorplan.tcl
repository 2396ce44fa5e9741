source flow/common/session.tcl
source flow/common/scan.tcl
source flow/common/pins.tcl

# DESIGN
source flow/common/lefs.tcl
source flow/common/libraries.tcl
set netlist build/synth/$level/$level.v
if {[info exists ::env(NETLIST)]} { set netlist $::env(NETLIST) }
read_verilog $netlist
link_design $level
source flow/common/constraints.tcl

# DIE
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $bank_width $bank_height] \
    -core_area [list 0 0 $bank_width $bank_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# SRAM WALL
# The 13 macros stand along the south edge as columns in facing pairs
# (MY, channel, R0), so that each pair shares one pin channel. The eight
# 256x128 macros make four pairs, four 256x64 macros stand two high as the
# fifth pair, and the last 256x64 faces the row area at the east end.
# Macros sit flush with the south and west edges, because rows under 14 um
# beside a macro get no taps.
set block [ord::get_db_block]
set tall {}
set short {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend tall [$inst getName] }
        fakeram_256x64 { lappend short [$inst getName] }
    }
}
set tall [lsort -dictionary $tall]
set short [lsort -dictionary $short]
if {[llength $tall] != $tall_count || [llength $short] != $short_count} {
    error "the bank has [llength $tall] + [llength $short] SRAMs, the floorplan sizes $tall_count + $short_count"
}

set columns {}
foreach name $tall { lappend columns [list $name] }
foreach {lower upper} $short {
    if {$upper eq ""} { lappend columns [list $lower] } else { lappend columns [list $lower $upper] }
}

set macro_y_grid 2.16                  ;# rows and M4 tracks
set east_rows 15.0                     ;# row strip at the east end, wide enough for taps
set pair_count [expr {[llength $columns] / 2}]
# The macros' M4 obstructions reach their edges, so backs that touch break
# the M4 spacing rule: neighbouring pairs stand two sites apart.
set back_gap [expr {2 * $site_width}]
set channel [snap_down [expr {($bank_width - [llength $columns] * $sram_width - $pair_count * $back_gap - $east_rows) / $pair_count}] $site_width]
set stack_y [snap_up $short_height $macro_y_grid]

set x 0.0
set column_index 0
foreach column $columns {
    set orient [expr {$column_index % 2 ? "R0" : "MY"}]
    set y 0.0
    foreach name $column {
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        [$block findInst $name] setPlacementStatus FIRM
        set y $stack_y
    }
    if {$column_index % 2} {
        set x [snap_up [expr {$x + $sram_width + $back_gap}] $site_width]
    } else {
        set x [snap_up [expr {$x + $sram_width + $channel}] $site_width]
    }
    incr column_index
}

# ROWS AND TAPS
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# POWER GRID
# Rails on M1 and M2, straps on M5 and M6. The M5 straps run on over the
# SRAMs and drop onto their M4 supply bars. The M6 straps are the bank's
# supply pins, which the top joins from M7.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name bank -pins M6
add_pdn_stripe -grid bank -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} -halo [lrepeat 4 $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# PINS
# The cell-word and result pins stand on the north edge over the stream
# unit's half, each right above its stream-unit pin, and the clock takes
# the middle. The exported taps and the first 120 imported tap bits take
# the east edge next to the inner end, on M4, so that the east copies reach
# the hub through the column channel as well as through the 12 um mouth of
# the east gap, which overflowed with every tap there. The rest of the taps
# and the sequencer, configuration, status, reset and test pins share the
# inner end of the north edge next to the hub, five tracks apart, since
# on every track or every other track the top's vias from those pins up to
# M6 broke the cut spacing. With the configuration pins among the cell words instead, the
# top's global route overflowed on 13,217 tracks against 5,663.
place_pin -pin_name clk -layer M5 -location [list $bank_clock_x $bank_height]
foreach {name x} [word_pin_places] {
    place_pin -pin_name $name -layer M5 -location [list $x $bank_height]
}

# The east pins stand on every third M4 track, and the top places each
# copy so that they land on its own M4 tracks.
set edge_pin_y [expr {floor(($bank_height - $pin_clearance - $track_offset) / $track_x) * $track_x + $track_offset}]
foreach name [edge_tap_names] {
    place_pin -pin_name $name -layer M4 -location [list [expr {$bank_width - $edge_pin_length / 2}] $edge_pin_y] -pin_size [list $edge_pin_length $edge_pin_height]
    set edge_pin_y [expr {$edge_pin_y - $edge_pin_pitch}]
}

set north_names {}
foreach name [port_names {xo_* xi_* seq_* cfg_* sts_* rst_n test_mode scan_*}] {
    if {$name ni [edge_tap_names]} { lappend north_names $name }
}
set_io_pin_constraint -region top:[join $bank_xtap_range -] -pin_names $north_names
place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude right:* -exclude bottom:* \
    -min_distance 5 -min_distance_in_tracks

# SCAN FLOPS
swap_scan_flops scan_en

# SAVE
write_db $out_dir/1_floorplan.odb
write_def $out_dir/1_floorplan.def
