set corner $::env(CORNER)
set mode func
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
set stage final
if {[info exists ::env(STAGE)]} { set stage $::env(STAGE) }
set layout_root build/layout
if {[info exists ::env(LAYOUT_ROOT)]} { set layout_root $::env(LAYOUT_ROOT) }
set flat_dir build/flat
if {[info exists ::env(FLAT_DIR)]} { set flat_dir $::env(FLAT_DIR) }
file mkdir $flat_dir
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Netlists written before the tree or without extraction are timed with
# PARASITICS=none (pin loads only) and CLOCKS=ideal.
set parasitics spef
if {[info exists ::env(PARASITICS)]} { set parasitics $::env(PARASITICS) }
set clocks propagated
if {[info exists ::env(CLOCKS)]} { set clocks $::env(CLOCKS) }

set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set partitions [dict create stb_bank $banks stb_stream {u_stream}]

# LIBRARIES
# One mode and one corner a session, because the pin figures below take
# the worst over every scene loaded. Partitions are linked from their
# netlists, so their own timing views are not read.
set corner_code [dict get {slow SS fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_${vt}_${corner_code}_nldm_*.lib*]] {
        read_liberty $file
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# CELLS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef

# NETLISTS
foreach level {stb_bank stb_stream tinamou_stb} {
    read_verilog $layout_root/$level/$stage.v
}
link_design -hier tinamou_stb

# PARASITICS
# A per-corner file is taken where the flow writes one.
proc spef_file {level} {
    global layout_root stage corner
    foreach name [list $stage.$corner.spef $stage.spef] {
        if {[file exists $layout_root/$level/$name]} { return $layout_root/$level/$name }
    }
    error "no parasitics for $level at $layout_root/$level/$stage.spef"
}

if {$parasitics eq "spef"} {
    dict for {level instances} $partitions {
        foreach instance $instances {
            read_spef -path $instance [spef_file $level]
        }
    }
    read_spef [spef_file tinamou_stb]
}

# CONSTRAINTS
# With the tree built, the SDC's port delays count from the mean clock
# arrival, as at sign-off.
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
read_sdc constraints/tinamou_stb.$mode.sdc
if {$mode eq "func"} { read_sdc constraints/scan_lockup.func.sdc }
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

# The SRAMs have a typical view only, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# The SDC's output loads come after the first read, so the top's file is
# read again to time them.
if {$parasitics eq "spef"} {
    read_spef [spef_file tinamou_stb]
}

# PARTITION CLOCK ARRIVAL
# Mean latency at each partition copy's own flops, midway between early and late.
# Its port budgets count from it. The pin properties give no clock
# latency, so it is read from report_arrival, as at_mean_arrival does in the constraints.
proc clock_mean {instance} {
    global clocks
    if {$clocks eq "ideal"} { return 0.0 }
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
        if {![string match $instance/* [get_full_name $pin]]} { continue }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fakeram* $master] || [string match ICG* $master]} { continue }
        with_output_to_variable text { report_arrival -digits 3 $pin }
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set total [expr {$total + ($early + $late) / 2.0}]
            incr count
        }
    }
    if {$count == 0} { return 0.0 }
    expr {$total / $count}
}

# PORT FIGURES
# A hierarchical pin is no timing point, so a bank port is timed at the
# leaf pins of its flat net: the loads inside for an input, and the driver
# inside and the loads outside for an output. The wire across the edge
# counts as outside, as in the bank's own budget.
proc timed {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Leaf pins of the net on one side of the bank's edge. A top-level output
# port counts as a load, since its path ends there.
proc net_side {pin bank role inside} {
    set found {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[string match $bank/* [get_full_name $other]] != $inside} { continue }
        set direction [get_property $other direction]
        if {[get_property $other is_port]} {
            set direction [expr {$direction eq "output" ? "input" : "output"}]
        }
        if {$direction eq [dict get {load input driver output} $role]} { lappend found $other }
    }
    $pins finish
    return $found
}

# Late figures: setup slack, latest arrival and earliest required time, at
# the loads for an input and at the driver for an output. Early figures:
# hold slack at the loads, and the earliest arrival at the driver outside
# for an input, or at the driver inside for an output, whose hold
# requirement is that arrival less the hold slack.
proc port_figures {bank port} {
    set pin [get_pins $bank/$port]
    set output [expr {[get_property $pin direction] eq "output"}]
    if {$output} {
        set loads [net_side $pin $bank load 0]
        set drivers [net_side $pin $bank driver 1]
    } else {
        set loads [net_side $pin $bank load 1]
        set drivers [net_side $pin $bank driver 0]
    }

    set setup inf
    set hold inf
    set arrival -inf
    set required inf
    set early_arrival inf
    foreach edge {rise fall} {
        set edge_setup inf
        foreach load $loads {
            set slack [get_property $load slack_max_$edge]
            set late [get_property $load arrival_max_$edge]
            if {[timed $slack] && [timed $late]} {
                set edge_setup [expr {min($edge_setup, $slack)}]
                if {!$output} {
                    set arrival [expr {max($arrival, $late)}]
                    set required [expr {min($required, $late + $slack)}]
                }
            }
            set slack [get_property $load slack_min_$edge]
            if {[timed $slack]} { set hold [expr {min($hold, $slack)}] }
        }
        foreach driver $drivers {
            set early [get_property $driver arrival_min_$edge]
            if {[timed $early]} { set early_arrival [expr {min($early_arrival, $early)}] }
        }
        set setup [expr {min($setup, $edge_setup)}]
        if {!$output || ![timed $edge_setup]} { continue }
        foreach driver $drivers {
            set late [get_property $driver arrival_max_$edge]
            if {[timed $late]} {
                set arrival [expr {max($arrival, $late)}]
                set required [expr {min($required, $late + $edge_setup)}]
            }
        }
    }
    set early_required inf
    if {$output && [timed $hold] && [timed $early_arrival]} {
        set early_required [expr {$early_arrival - $hold}]
    }
    lmap value [list $setup $hold $arrival $required $early_arrival $early_required] { format %.1f $value }
}

# SUMMARY
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set report [open $flat_dir/$mode.$corner.rpt w]
foreach line [list \
    "mode $mode" "corner $corner" "stage $stage" "parasitics $parasitics" "clocks $clocks" \
    [format "setup_wns_ps %.1f" $setup_wns] [format "setup_tns_ps %.1f" $setup_tns] \
    [format "hold_wns_ps %.1f" $hold_wns] [format "hold_tns_ps %.1f" $hold_tns]] {
    puts $report $line
    puts $line
}
close $report

# WORST PATHS
set paths $flat_dir/$mode.$corner.paths.rpt
report_checks -path_delay max -group_path_count 20 -format end > $paths
report_checks -path_delay min -group_path_count 20 -format end >> $paths
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $paths

# PARTITION PORTS
# One row a bit and copy, the clock aside
set table [open $flat_dir/$mode.$corner.ports.tsv w]
puts $table [join {level instance port direction setup_slack_ps hold_slack_ps arrival_max_ps required_max_ps
    arrival_min_ps required_min_ps clock_mean_ps} \t]
dict for {level instances} $partitions {
    foreach instance $instances {
        set clock_mean [format %.1f [clock_mean $instance]]
        foreach pin [lsort -dictionary [lmap pin [get_pins $instance/*] { get_full_name $pin }]] {
            set port [string range $pin [string length $instance/] end]
            if {$port eq "clk"} { continue }
            set direction [get_property [get_pins $pin] direction]
            set figures [port_figures $instance $port]
            puts $table [join [list $level $instance $port $direction {*}$figures $clock_mean] \t]
        }
    }
}
close $table

# AXI4-STREAM PORTS
# Worst setup and hold slack of each top-level stream port in the
# functional mode, the data buses as one row
if {$mode eq "func"} {
    set table [open $flat_dir/$mode.$corner.stream_ports.tsv w]
    puts $table [join {port direction setup_slack_ps hold_slack_ps} \t]
    foreach {port direction} {s_axis_tdata* in s_axis_tvalid in s_axis_tlast in m_axis_tready in
                              s_axis_tready out m_axis_tdata* out m_axis_tvalid out m_axis_tlast out} {
        set side [expr {$direction eq "in" ? "-from" : "-to"}]
        set row [list [string trimright $port *] $direction]
        foreach delay {max min} {
            set path [lindex [find_timing_paths $side [get_ports $port] -path_delay $delay] 0]
            if {$path eq ""} { error "no $delay path at port $port" }
            lappend row [format %.1f [expr {[get_property $path slack]}]]
        }
        puts $table [join $row \t]
    }
    close $table
}
