source flow/common/session.tcl
source flow/common/scan.tcl

# DESIGN
source flow/common/libraries.tcl
read_db $out_dir/1_floorplan.odb
source flow/common/constraints.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# PARTITION NETS
# A net from one partition straight to others runs over the banks on M7,
# where no rows are. Its driver is sized inside the partition for that wire,
# so the top leaves it unbuffered rather than pull it through the channels
# to reach rows.
if {[llength $partitions]} {
    set untouched 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [llength [$net getBTerms]]} { continue }
        set iterms [$net getITerms]
        if {[llength $iterms] < 2} { continue }
        set only_blocks 1
        foreach iterm $iterms {
            if {![[[$iterm getInst] getMaster] isBlock]} { set only_blocks 0; break }
        }
        if {$only_blocks} {
            $net setDoNotTouch 1
            incr untouched
        }
    }
    puts "partition nets left unbuffered: $untouched"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $placement_density

# PINS AFTER PLACEMENT
# Where a level's free pins only face logic of its own, they are placed
# again by the cells that they serve, and the cells then follow them.
if {[file exists flow/$level/north_pins.tcl]} {
    source flow/common/pins.tcl
    source flow/$level/north_pins.tcl
    global_placement -timing_driven -routability_driven -density $placement_density
}

# PORT REGISTERS AT THEIR PINS
# A level may hold the registers of its registered ports next to their pins
# on the south edge. Global placement put them where their logic is: in the
# stream unit of build N11 half of the AXI4-Stream input registers stood
# over 29 um from their pins and a tenth over 98 um, and output data
# registers up to 162 um, so that the wire to the pin took 100 to 170 ps of
# the port's budget. Each register (and the inverters between it and an
# output pin) is set in the band of rows over the pins, at its pin's x,
# rows taken in turn; the placer then places the other cells again around
# them, and the register's other side (a whole cycle inside) takes the
# long wire.
if {[info exists held_port_registers]} {
    source flow/common/port_registers.tcl
    hold_port_registers $held_port_registers $held_register_rows
    global_placement -timing_driven -routability_driven -density $placement_density -incremental
    release_port_registers
}

# SCAN CHAINS
stitch_scan_chains $scan_ports $sync_first_pattern

# SAVE
write_db $out_dir/2_global_place.odb
write_def $out_dir/2_global_place.def
