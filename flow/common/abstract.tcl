source flow/common/session.tcl

# DESIGN
set corner $::env(CORNER)
source flow/common/libraries.tcl
read_db $out_dir/3_place.odb

# CONSTRAINTS
# VIEW_SDC keeps the clock port's driving cell out of the SDC, because the
# timing model would count that driver into every arc.
set ::env(VIEW_SDC) 1
set sdc_file constraints/$level.func.sdc
if {[info exists ::env(SDC)]} { set sdc_file $::env(SDC) }
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name ${level}_$corner $out_dir/$level.$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
