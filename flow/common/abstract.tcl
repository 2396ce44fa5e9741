source flow/common/session.tcl

# DESIGN
# Views come from the final database with its extracted parasitics, or from
# an earlier stage (VIEW_STAGE) with estimated wires.
set corner $::env(CORNER)
set view_stage final
if {[info exists ::env(VIEW_STAGE)]} { set view_stage $::env(VIEW_STAGE) }
source flow/common/libraries.tcl
read_db $out_dir/$view_stage.odb

# CONSTRAINTS
# VIEW_SDC keeps the clock port's driving cell out of the SDC, because the
# timing model would count that driver into every arc.
set ::env(VIEW_SDC) 1
set ::clock_tree_built [expr {$view_stage ne "3_place"}]
set sdc_file constraints/$level.func.sdc
if {[info exists ::env(SDC)]} { set sdc_file $::env(SDC) }
read_sdc $sdc_file
if {$view_stage eq "final"} {
    read_spef $out_dir/final.spef
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name ${level}_$corner $out_dir/$level.$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
