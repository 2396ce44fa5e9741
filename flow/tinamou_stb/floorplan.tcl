source flow/common/session.tcl
source flow/common/scan.tcl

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
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# PARTITIONS
# Banks in two rows of two round the band, u_bank3 dropped so that the gap
# between the east banks is a plain 12 um channel. The stream unit is
# centred along the south edge.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        stb_bank {
            lassign [dict get $bank_places [$inst getName]] x y orient
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
            $inst setPlacementStatus FIRM
        }
        stb_stream {
            set stream_inst $inst
            place_macro -macro_name [$inst getName] -location [list $stream_x [expr {$stream_y - $stream_drop}]] -orientation R0 -exact
            $inst setPlacementStatus FIRM
        }
    }
}

# KEEP-OUT
# The monitor's square takes no cells and no wires on M1 to M7.
set units [$block getDbUnitsPerMicron]
lassign [lmap value $keepout {expr {round($value * $units)}}] keepout_x1 keepout_y1 keepout_x2 keepout_y2
odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}

# COLUMN CHANNEL
# The placer filled the channel between the lower banks with crossbar
# cells next to the east-edge tap pins, and their nets took the channel's
# mouth at the hub to 74% of its tracks. A soft blockage keeps global
# placement out of it, so that only the pins' own wires climb it, while
# repair may still buffer there.
set channel_box [list [expr {round(($west_x + $bank_width) * $units)}] [expr {round($lower_y * $units)}] \
    [expr {round($east_x * $units)}] [expr {round($band_y * $units)}]]
[odb::dbBlockage_create $block {*}$channel_box] setSoft

# PIN ROWS
# Along the inner end of each bank's north edge, M6 and M7 are blocked for
# half a micron outside the bank. The router had dropped from M7 onto the
# M6 track that lies just inside the bank's edge to reach a pin, and shorted
# with the bank's abstract there on about 800 pins; the pins are now reached
# on M5 from the band or the gap.
set pin_row_depth 0.5
foreach {name place} $bank_places {
    lassign $place bank_x bank_y orient
    set low [expr {[lindex $bank_xtap_range 0] - $pin_row_depth}]
    set high [expr {[lindex $bank_xtap_range 1] + $pin_row_depth}]
    if {$orient in {MY R180}} {
        lassign [list [expr {$bank_width - $high}] [expr {$bank_width - $low}]] low high
    }
    set x1 [expr {round(($bank_x + $low) * $units)}]
    set x2 [expr {round(($bank_x + $high) * $units)}]
    if {$orient in {R0 MY}} {
        set y1 [expr {round(($bank_y + $bank_height) * $units)}]
        set y2 [expr {round(($bank_y + $bank_height + $pin_row_depth) * $units)}]
    } else {
        set y1 [expr {round(($bank_y - $pin_row_depth) * $units)}]
        set y2 [expr {round($bank_y * $units)}]
    }
    foreach layer {M6 M7} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    }
}

# ROWS AND TAPS
# Slivers between the partitions and the die edge take no rows. The rows
# through the keep-out are cut by hand, since the row cutter sees only
# instances and the tap cells would land in the monitor's square.
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width 3.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_y2 || [$box yMax] <= $keepout_y1} { continue }
    if {[$box xMax] <= $keepout_x1 || [$box xMin] >= $keepout_x2} { continue }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x1 [$box xMin]
    set row_x2 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($keepout_x1 - $row_x1) / $step}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orient HORIZONTAL $west_sites $step
    }
    set east_x [expr {$row_x1 + (($keepout_x2 - $row_x1 + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_x2 - $east_x) / $step}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $step
    }
}
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $partition_halo -halo_width_y $partition_halo \
    -row_min_width 3.0

# POWER GRID
# M7 straps cross the whole die and drop onto the banks' M6 supply pins.
# M6 straps run where no bank is, over the stream unit too, and drop onto
# its M5 pins. M5 straps and the M1 and M2 rails serve the top's own rows.
# The partitions' abstracts block M1 to M6 over them and the keep-out
# blocks M1 to M7, so the straps stop at their edges.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# V6 vias need the wider cut pitch, or their spacing breaks the deck.
set via6_pitch {0.34 0.08}
# Over the banks, where the top routes nothing below M7, the V6 arrays onto
# the banks' M6 supply pins take 80 nm both ways (45 nm between 32 nm cuts,
# the deck's least). At 0.34 um across the M7 strap a crossing had 6 cuts
# (1.4 ohm at 8.2 ohm a cut), and a bank's current, drawn at its pins'
# middle, dropped 7.65 mV there; 80 nm gives 21 cuts. (The same pitch on the
# top's own M6 straps left 485 router violations in the hub, where the
# larger arrays took the signal vias' room.)
set bank_via6_pitch {0.08 0.08}
define_pdn_grid -name top -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# The top's M5 straps line up with the stream unit's, so that the stream
# pins under it, which keep clear of its straps, keep clear of these too.
set m5_offset [format %.3f [expr {fmod($stream_x + 0.3, $strap_pitch)}]]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$strap_pitch / 2}] -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch $strap_pitch -offset 1.0

# Static IR analysis draws each bank's current at the middle of each of its
# M6 supply pins, so a bank whose middle lies between the M7 pairs fed it
# through 2 um of M6: 13.8 mV of drop on the east banks against 5.4 mV on
# the west ones, whose middle lies under a pair. A pair of M7 straps is
# added over the middle of each bank column that the regular pairs miss.
set m7_pair_middle [expr {1.0 + 0.336}]
set bank_middles [lsort -unique -real [lmap {name place} $bank_places { expr {[lindex $place 0] + $bank_width / 2.0} }]]
foreach middle $bank_middles {
    set phase [expr {fmod($middle - $m7_pair_middle, $strap_pitch)}]
    if {min($phase, $strap_pitch - $phase) < 0.6} { continue }
    add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch $strap_pitch \
        -offset [format %.3f [expr {$middle - 0.336}]] -number_of_straps 1
}

# Analysis draws the stream unit's current at the middle of each of its
# 0.12 um M5 supply pins, half-way up the unit, which lay 1.05 and 1.44 um
# from the nearest M6 straps (5.4 ohm of pin for 1.8 mA: 11.5 mV). A pair
# of M6 straps is added at that height (VDD over it, VSS 0.19 um below), and
# cut back to the unit's width below. (Straps of the unit's macro grid would
# replace the top's M6 straps over the unit.)
set core_y [expr {[[$block getCoreArea] yMin] / double($units)}]
set stream_middle [expr {$stream_y - $stream_drop + $stream_height / 2.0}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$strap_pitch / 2}] \
    -offset [format %.3f [expr {$stream_middle - 0.336 - $core_y}]] -number_of_straps 1

# The hub's rails ended 7 to 9 um past the last M5 strap, at the keep-out
# and at the east banks' edge, and its drop reached 14.9 mV (2.1%) there.
# M5 straps at half the pitch are added; they are cut away again after the
# grid is built everywhere but over the hub and the column channel, and
# below the lower banks, where they would crowd the stream unit's north pins.
set hub_x1 [lindex $keepout 2]
set hub_x2 $east_x
set hub_m5_offset [format %.3f [expr {$m5_offset + $strap_pitch / 2.0}]]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $hub_m5_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $via6_pitch

define_pdn_grid -name banks -macro -cells stb_bank
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch $bank_via6_pitch
define_pdn_grid -name stream -macro -cells stb_stream
add_pdn_connect -grid stream -layers {M5 M6}
pdngen

# The added M5 straps outside the hub and the column channel, and below
# the lower banks, with their vias
set cut_y [expr {round($lower_y * $units)}]
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
            set phase [expr {fmod($middle - $hub_m5_offset + 0.1, $strap_pitch) - 0.1}]
            # Each added pair is two straps, 0.192 um apart
            if {abs($phase) > 0.07 && abs($phase - 0.192) > 0.07} { continue }
            if {$middle > $hub_x1 && $middle < $hub_x2 && [$box yMax] > $cut_y} { continue }
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                if {[[$via getTopLayer] getName] ni {M3 M4 M5} && [[$via getBottomLayer] getName] ne "M5"} { continue }
            } elseif {[[$box getTechLayer] getName] ni {M3 M4 M5}} {
                continue
            }
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
puts "power: [llength $bank_middles] bank columns, $removed shapes of the added M5 straps cut"

# The added M6 pair at the stream unit's middle height is cut back to the
# unit's width, with the vias outside it, so that the top's rows beside the
# unit keep their M6 tracks (across the die, the pair moved the placement
# and the route left 191 violations in the hub and over the lower banks).
# The supply pins that pdngen drew at the pair's ends go in the final stage
# (drop_bare_supply_pins).
set pair_low [expr {round(($stream_middle - 0.6) * $units)}]
set pair_high [expr {round(($stream_middle + 0.6) * $units)}]
set unit_box [$stream_inst getBBox]
set clipped 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box yMin] < $pair_low || [$box yMax] > $pair_high} { continue }
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                if {"M6" ni [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} { continue }
                if {[$box xMax] <= [$unit_box xMin] || [$box xMin] >= [$unit_box xMax]} {
                    odb::dbSBox_destroy $box
                    incr clipped
                }
                continue
            }
            if {[[$box getTechLayer] getName] ne "M6"} { continue }
            if {[$box xMin] >= [$unit_box xMin] && [$box xMax] <= [$unit_box xMax]} { continue }
            set layer [$box getTechLayer]
            set y1 [$box yMin]
            set y2 [$box yMax]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer [$unit_box xMin] $y1 [$unit_box xMax] $y2 STRIPE
            incr clipped
        }
    }
}
puts "power: M6 pair at the stream unit's middle cut back to its width ($clipped shapes)"

# PINS
# Each stream pin stands on the south edge right under the stream unit's
# pin of the same name, so that the wire between them is a short M5 drop.
# The control, clock, reset and test pins take the west edge at the height
# of the band. North and east carry no pins.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match {[sm]_axis_*} $name]} { continue }
    set box [[$stream_inst findITerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    place_pin -pin_name $name -layer M5 -location [list $x 0]
}

set west_names {}
foreach bterm [$block getBTerms] {
    if {![string match {[sm]_axis_*} [$bterm getName]]} { lappend west_names [$bterm getName] }
}
set_io_pin_constraint -region left:$band_y-[expr {$band_y + $band_height}] -pin_names $west_names
place_pins -hor_layers {M4 M6} -ver_layers M5 -exclude top:* -exclude right:* -exclude bottom:*

# SCAN FLOPS
swap_scan_flops scan_en

# SAVE
write_db $out_dir/1_floorplan.odb
write_def $out_dir/1_floorplan.def
