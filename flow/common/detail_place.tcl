source flow/common/session.tcl

# DESIGN
source flow/common/libraries.tcl
read_db $out_dir/2_global_place.odb
source flow/common/constraints.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# PORT BUFFERS
# Every port that switches gets a buffer of its own next to its pin, so that
# the wire outside sees one known driver or load.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
# The fanout bound gives scan_en and the other wide nets a buffer tree. A
# level may bound the wire length too, so that a far load gets a second
# buffer on the way.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
set wire_limit {}
if {[info exists max_wire_length]} { set wire_limit [list -max_wire_length $max_wire_length] }
repair_design {*}$wire_limit
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report [open $out_dir/3_place.rpt w]
set block [ord::get_db_block]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} { continue }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr cell_count
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / 1e6}]
}
puts $report [format "cells %d" $cell_count]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "row_area_um2 %.1f" $row_area]
puts $report [format "utilization_pct %.1f" [expr {100 * $cell_area / $row_area}]]
puts $report [format "wns_ps %.1f" [worst_slack -max]]
puts $report [format "tns_ps %.1f" [total_negative_slack -max]]
close $report
report_checks -path_delay max -group_path_count 5 > $out_dir/3_place.timing.rpt
report_design_area

# SAVE
write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
