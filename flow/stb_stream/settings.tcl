# LAYERS
set top_layer M5

# VIEWS
set partitions {}

# SCAN
set scan_ports {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}
set sync_first_pattern {*_sync.first_stage*}

# PLACEMENT
set placement_density 0.75
set max_wire_length 80                ;# um, input flops stand up to 125 um from their pins

# POWER
set strap_pitch 5.4
