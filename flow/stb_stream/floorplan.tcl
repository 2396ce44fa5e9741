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
    -die_area [list 0 0 $stream_width $stream_height] \
    -core_area [list 0 0 $stream_width $stream_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# POWER GRID
# Rails on M1 and M2 and straps on M5, which are the supply pins that the
# top joins from M6. M4 straps are left out: a strap over a rail blocks the
# rail's via stack up to M5, and M4 serves the horizontal signals here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name stream -pins M5
add_pdn_stripe -grid stream -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid stream -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid stream -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_connect -grid stream -layers {M1 M2}
add_pdn_connect -grid stream -layers {M2 M5}
pdngen

# PINS
# The 2,054 stream pins take the south edge, right above the engine's own
# stream pins, in the order of the data. Input field k of a cell sits beside
# output field k of the same cell, so that each converter lies between its
# two pins. The first cell of a beat goes to banks 0 and 2 and takes the
# west half, the second cell goes to banks 1 and 3 and takes the east half,
# and the handshakes sit between them. Reserved input bits and zero output
# bits fill the two ends.
set south_order {}
for {set bit 576} {$bit < 800} {incr bit} { lappend south_order "m_axis_tdata\[$bit\]" }
foreach cell {0 1} {
    set cell_order {}
    for {set field 0} {$field < 9} {incr field} {
        for {set bit 0} {$bit < 32} {incr bit} {
            lappend cell_order "s_axis_tdata\[[expr {416 * $cell + 32 * $field + $bit}]\]"
            lappend cell_order "m_axis_tdata\[[expr {288 * $cell + 32 * $field + $bit}]\]"
        }
    }
    for {set bit 288} {$bit < 416} {incr bit} { lappend cell_order "s_axis_tdata\[[expr {416 * $cell + $bit}]\]" }
    # Banks 1 and 3 are mirrored, so their word pins and the second cell run
    # from east to west.
    if {$cell == 1} { set cell_order [lreverse $cell_order] }
    lappend south_order {*}$cell_order
    if {$cell == 0} {
        lappend south_order s_axis_tvalid s_axis_tlast s_axis_tready m_axis_tvalid m_axis_tlast m_axis_tready
    }
}
for {set bit 832} {$bit < 1024} {incr bit} { lappend south_order "s_axis_tdata\[$bit\]" }
for {set bit 800} {$bit < 1024} {incr bit} { lappend south_order "m_axis_tdata\[$bit\]" }

# The pins are spread evenly over the M5 tracks that keep clear of the straps.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5} { continue }
            set clearance [expr {[$m5 getSpacing [$box getDX] [$box getDY]] + [$m5 getWidth] / 2}]
            lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
    }
}
set free_tracks {}
foreach x [[$block findTrackGrid $m5] getGridX] {
    set clear 1
    foreach strap $straps {
        if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} { set clear 0; break }
    }
    if {$clear} { lappend free_tracks $x }
}
set units [$block getDbUnitsPerMicron]
set step [expr {double([llength $free_tracks]) / [llength $south_order]}]
set index 0
foreach name $south_order {
    set x [lindex $free_tracks [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name $name -layer M5 -location [list [expr {double($x) / $units}] 0]
    incr index
}

source flow/stb_stream/north_pins.tcl

# SCAN FLOPS
swap_scan_flops scan_en

# SAVE
write_db $out_dir/1_floorplan.odb
write_def $out_dir/1_floorplan.def
