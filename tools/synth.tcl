# gatesyn tools/synth.tcl LEVEL OUT_DIR THREADS
lassign $argv level out_dir threads
set_thread_count $threads

# LIBRARIES
# Slow corner, LVT with SLVT allowed. Flops map to DFFHQN only, because the
# layout swaps each for SDFHx1, which has QN alone; Q-only flops, latches
# and scan flops stay out of synthesis.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz \
                                   $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_220122.lib.gz]
    }
    lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}
read_liberty -dont_use $barred {*}$cell_libs

# Macros last, since the first library sets the units
read_liberty $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib
set blocks {}
if {$level eq "tinamou_stb"} {
    set blocks {stb_bank stb_stream}
    foreach block $blocks {
        set view build/layout/$block/$block.slow.lib
        if {[file exists $view]} { read_liberty $view }
    }
}

# REGISTERS
# Keep every register by its RTL name, so that the sign-off checks pair the
# netlist with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# DESIGN
set sources {}
set list [open $out_dir/sources.f]
foreach line [split [read $list] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list
set box_options {}
foreach block $blocks { lappend box_options -blackbox $block }
read_rtl -top $level -include rtl/common {*}$box_options {*}$sources
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_wns > $out_dir/wns.txt
report_checks -path_count 5 -from [all_registers -clock_pins] -to [all_registers -data_pins] > $out_dir/internal.txt
write_netlist $out_dir/$level.v
write_register_record $out_dir/registers.tsv

# Cell and Vt counts for the run record
set total 0
set slvt 0
set flops 0
set file [open $out_dir/cells.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^\s+(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_(L|SL))$} $line -> count cell vt]} {
        incr total $count
        if {$vt eq "SL"} { incr slvt $count }
        if {[string match DFF* $cell]} { incr flops $count }
    }
}
close $file
set file [open $out_dir/counts.txt w]
puts $file "level $level"
puts $file "cells $total"
puts $file "flops $flops"
puts $file "slvt $slvt"
puts $file [format "slvt_pct %.1f" [expr {$total ? 100.0 * $slvt / $total : 0}]]
puts $file "wns_ps [worst_slack -max]"
set internal [open $out_dir/internal.txt]
if {[regexp {slack (-?[\d.]+)} [read $internal] -> slack]} { puts $file "internal_wns_ps $slack" }
close $internal
close $file
