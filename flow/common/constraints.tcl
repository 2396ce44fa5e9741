# MODE FUNC
set sdc_file constraints/$level.func.sdc
if {[info exists ::env(SDC)]} { set sdc_file $::env(SDC) }
read_sdc $sdc_file

# The scan enable is left free in the flow, so that the shift paths from
# QN to SI are timed and repaired too. Sign-off holds it in each mode. Its
# own paths are not timed at the functional clock, because it changes only
# between shift and capture, at the shift clock.
if {[llength [get_ports -quiet scan_en]]} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# WIRES
# Clock wires are estimated on M5, whose resistance is well below the
# platform's mixed clock figure, so that the tree is not oversized.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# CELLS
# Scan flops, lockup latches and clock gates are placed by script and keep
# their masters, and the smallest drives crowd the pin access.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
