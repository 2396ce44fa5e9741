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

# SCAN CHAINS
stitch_scan_chains $scan_ports $sync_first_pattern

# SAVE
write_db $out_dir/2_global_place.odb
write_def $out_dir/2_global_place.def
