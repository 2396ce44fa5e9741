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

# REPAIR
# The derivative operators' adders miss by more than 4% of the period, where
# the repair by default stops trading area and threshold voltage for slack.
set repair_area_per_period 10

# CLOCK TREE
# The builder keeps about 46 ps back for legalizing and routing, so a bound
# of 30 ps cannot be met and the tree falls back to its own balance. With
# 60 ps it has room, and the tree came out 45 ps shorter with 10% fewer
# hold buffers.
set clock_skew_limit 60
