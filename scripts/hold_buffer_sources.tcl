set level $::env(LEVEL)
set database $::env(DATABASE)
set out_file $::env(OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# Hold binds at the fast corner, which is the only one loaded.
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_${vt}_FF_nldm_*.lib*]] {
        read_liberty $file
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# DESIGN
# The flow's own constraints, with scan_en left free as the repair saw it
read_db $database
set ::clock_tree_built 1
source flow/common/constraints.tcl
source flow/common/shift_paths.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# START AND END OF A PATH
proc pin_kind {pin} {
    if {[get_property $pin is_port]} { return port }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    if {[string match fakeram* $cell]} { return sram }
    if {[string match DLL* $cell]} { return lockup }
    if {[string match SDF* $cell] && $name eq "SI"} { return scan_in }
    return register
}

proc port_bus {pin} {
    regsub {\[\d+\]$} [get_full_name $pin] {}
}

# HOLD BUFFERS
# Each buffer is judged by the worst hold path through its output. The
# chain delay is the time that every hold buffer on that path adds.
set table [open $out_file w]
puts $table [join {buffer master start_kind start end_kind end slack_ps chain_delay_ps} \t]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^hold\d+$} $name]} { continue }
    incr count
    set master [[$inst getMaster] getName]
    set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1]
    if {![llength $paths]} {
        puts $table [join [list $name $master none - none - - -] \t]
        continue
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_kind [pin_kind $start]
    set start_name [expr {$start_kind eq "port" ? [port_bus $start] : [get_full_name $start]}]
    set end_kind [pin_kind $end]
    set end_name [expr {$end_kind eq "port" ? [port_bus $end] : [get_full_name $end]}]

    set chain 0.0
    set previous {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [regexp {^hold\d+/Y$} [get_full_name $pin]]} {
            set chain [expr {$chain + $arrival - $previous}]
        }
        set previous $arrival
    }
    puts $table [join [list $name $master $start_kind $start_name $end_kind $end_name \
        [format %.1f [get_property $path slack]] [format %.1f $chain]] \t]
}
close $table
puts "hold_buffers $count"
