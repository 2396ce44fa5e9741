# LAYERS
set top_layer M7

# VIEWS
# One bank abstract serves all four copies.
set partitions {stb_bank stb_stream}

# SCAN
set scan_ports {{scan_in[28] scan_out[28]}}
set sync_first_pattern {*_sync.first_stage*}

# PLACEMENT
set placement_density 0.60
set partition_halo 0.54

# POWER
set strap_pitch 10.8
