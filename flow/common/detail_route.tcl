source flow/common/session.tcl

# DESIGN
source flow/common/corners.tcl
read_db $out_dir/5_1_grt.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
source flow/common/shift_paths.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -output_drc $out_dir/5_2_route.drc.rpt -droute_end_iter 64 -verbose 1

# SAVE
# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_db $out_dir/5_2_route.odb
write_def $out_dir/5_2_route.def
