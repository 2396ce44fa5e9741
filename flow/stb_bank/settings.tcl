# LAYERS
set top_layer M6

# VIEWS
set partitions {}

# SCAN
set scan_ports {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]} {scan_in[4] scan_out[4]} {scan_in[5] scan_out[5]}}
set sync_first_pattern {*_sync.first_stage*}

# PLACEMENT
set placement_density 0.70

# POWER
set strap_pitch 5.4
