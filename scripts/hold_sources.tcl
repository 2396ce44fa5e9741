set level $::env(LEVEL)
set database $::env(DATABASE)
set out_file $::env(OUT)
set flop_file [file rootname $out_file].flops.tsv
if {[info exists ::env(FLOPS)]} { set flop_file $::env(FLOPS) }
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
    set parasitics $::env(SPEF)
} else {
    estimate_parasitics -placement
    set parasitics "estimate_parasitics -placement"
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# PORT BUDGETS
# The early budget of each port, as the unit's SDC sets it, by pattern
set port_budgets {}
set sdc [open $sdc_file]
while {[gets $sdc line] >= 0} {
    if {[regexp {^\s*set_(input|output)_delay\s.*-min\s+(\S+)\s+\[get_ports\s+\{([^\}]+)\}\]} $line -> direction delay patterns]} {
        foreach pattern $patterns { lappend port_budgets [list $direction $pattern $delay] }
    }
}
close $sdc

proc port_budget {direction port} {
    foreach item $::port_budgets {
        lassign $item kind pattern delay
        if {$kind eq $direction && [string match $pattern $port]} { return $delay }
    }
    error "no -min $direction delay in $::sdc_file for port $port"
}

proc port_bus {name} {
    regsub {\[\d+\]$} $name {}
}

# The database escapes the brackets in a name, and the timer's names do not.
proc plain_name {name} {
    string map {\\ {}} $name
}

# CLOCK BRANCHES
# A sink's branch is the clock gate whose tree reaches its clock pin through
# buffers and inverters, or ungated where that walk ends at the clock port.
proc net_branch {net} {
    set name [$net getName]
    if {[info exists ::branch_of($name)]} { return $::branch_of($name) }
    set branch ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set branch [plain_name [$inst getName]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set branch [net_branch [$input getNet]]
                }
            }
        } else {
            set branch "driven by [plain_name [$inst getName]]"
        }
    }
    if {$branch eq ""} {
        set ports [lmap bterm [$net getBTerms] { $bterm getName }]
        set branch [expr {[llength $ports] ? "ungated" : "undriven"}]
    }
    set ::branch_of($name) $branch
    return $branch
}

proc clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} { return $iterm }
    }
    return ""
}

proc sink_branch {inst} {
    set iterm [clock_iterm $inst]
    if {$iterm eq "" || [$iterm getNet] eq "NULL"} { return "unclocked" }
    net_branch [$iterm getNet]
}

# A low-enabled latch launches and captures at the falling edge of its pin.
proc sink_edge {master} {
    expr {[string match DLL* $master] ? "fall" : "rise"}
}

proc sink_kind {master} {
    if {[string match fakeram* $master]} { return sram }
    if {[string match DLL* $master]} { return lockup }
    if {[string match ICG* $master]} { return gate }
    if {[regexp {^(SDF|DFF)} $master]} { return flop }
    return ""
}

# The port budgets count from this register's clock pin.
set reference_pin [lindex [at_mean_arrival clk] end]
if {![get_property $reference_pin is_register_clock]} {
    error "the port budgets' reference [get_full_name $reference_pin] is no register clock pin"
}
set reference [get_full_name [get_cells -of_objects $reference_pin]]
set source_line [join [list "# database" $database parasitics $parasitics reference $reference] \t]

# SINKS
# Every flop, latch, gate and SRAM with its branch, fast-corner clock
# arrival (early and late) and place
set flops [open $flop_file w]
puts $flops $source_line
puts $flops [join {name master kind branch early_ps late_ps x_um y_um} \t]
set sinks 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set kind [sink_kind $master]
    if {$kind eq ""} { continue }
    set iterm [clock_iterm $inst]
    if {$iterm eq ""} { error "no clock pin on [$inst getName] ($master)" }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set edge [sink_edge $master]
    set box [$inst getBBox]
    puts $flops [join [list [plain_name [$inst getName]] $master $kind [sink_branch $inst] \
        [format %.2f [get_property $pin arrival_min_$edge]] [format %.2f [get_property $pin arrival_max_$edge]] \
        [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]] \
        [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]] \t]
    incr sinks
}
close $flops
puts "hold_sources: $sinks clock sinks written to $flop_file"

# HOLD AND DELAY CELLS
# The repair names its cells hold<N> at every stage, the ECO's included.
# Delay cells under other names (port buffers and rebuffers that the hold
# repair resized to HB*) are taken too.
set axis_inputs {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}

proc start_of {pin} {
    if {[get_property $pin is_port]} { return [list port [get_full_name $pin]] }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set kind [expr {[string match fakeram* $master] ? "sram" : [string match DLL* $master] ? "lockup" : "flop"}]
    list $kind [get_full_name $cell]
}

proc end_of {pin} {
    if {[get_property $pin is_port]} { return [list port [get_full_name $pin]] }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set name [get_property $pin lib_pin_name]
    if {[string match DLL* $master]} { return [list lockup [get_full_name $cell]] }
    if {[string match ICG* $master]} { return [list gate [get_full_name $cell]] }
    if {[regexp {^(SDF|DFF)} $master]} {
        return [list [expr {$name eq "SI" ? "scan_in" : $name eq "D" ? "data" : "other"}] [get_full_name $cell]]
    }
    list other [get_full_name $cell]
}

proc launch_arrival {kind name} {
    if {$kind eq "port"} {
        return [get_property $::reference_pin arrival_min_rise]
    }
    set inst [[ord::get_db_block] findInst $name]
    set pin [get_pins $name/[[[clock_iterm $inst] getMTerm] getName]]
    get_property $pin arrival_min_[sink_edge [[$inst getMaster] getName]]
}

proc branch_of_cell {name} {
    sink_branch [[ord::get_db_block] findInst $name]
}

set table [open $out_file w]
puts $table $source_line
puts $table [join {name master area_um2 class detail budget_ps slack_ps cell_delay_ps start end launch_ps capture_ps skew_ps crpr_ps} \t]
set counts [dict create]
set classes [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp {^hold\d+$} $name]} {
        dict incr counts "hold<N>"
    } elseif {[string match HB* $master_name]} {
        regexp {^[A-Za-z_]+} $name prefix
        dict incr counts "$prefix<N> on HB*"
    } else {
        continue
    }
    set area [format %.5f [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $name/[[$iterm getMTerm] getName] }
    }
    if {$output eq ""} { error "no output pin on $name ($master_name)" }

    # Worst min path over every path group
    set path ""
    foreach candidate [find_timing_paths -path_delay min -through [get_pins $output] -group_path_count 1] {
        if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
    }
    if {$path eq ""} {
        puts $table [join [list $name $master_name $area none - - - - - - - - - -] \t]
        dict incr classes none
        continue
    }

    lassign [start_of [get_property $path startpoint]] start_kind start
    lassign [end_of [get_property $path endpoint]] end_kind end
    set budget -
    if {$start_kind eq "port"} {
        set bus [port_bus $start]
        set budget [port_budget input $start]
        set axis 0
        foreach pattern $axis_inputs { if {[string match $pattern $start]} { set axis 1 } }
        if {$axis} {
            set class axis_input
            set detail "$bus -min $budget"
        } else {
            set class other_input
            set detail $bus
        }
    } elseif {$end_kind eq "port"} {
        set class output
        set detail [port_bus $end]
        set budget [port_budget output $end]
    } else {
        set pair "[branch_of_cell $start] -> [branch_of_cell $end]"
        if {$end_kind in {scan_in lockup}} {
            set class scan_shift
        } elseif {$end_kind eq "data"} {
            set class reg_to_reg
        } else {
            set class other
            set pair "$start_kind to $end_kind: $pair"
        }
        set detail $pair
    }
    dict incr classes $class

    # This cell's own delay is its output's arrival less its input's.
    set cell_delay ""
    set previous ""
    foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        if {[get_full_name [get_property $point pin]] eq $output && $previous ne ""} {
            set cell_delay [expr {$arrival - $previous}]
        }
        set previous $arrival
    }
    if {$cell_delay eq ""} { error "$output is not on its own worst path" }

    set launch [launch_arrival $start_kind $start]
    # The clock arrivals are the check's own, early at launch and late at
    # capture, so the skew holds the derate's spread; the common path's
    # share of it comes back as the CRPR credit.
    set capture [expr {[$path target_clk_arrival] * 1e12}]
    set crpr [expr {-[$path check_crpr] * 1e12 + 0.0}]
    puts $table [join [list $name $master_name $area $class $detail $budget \
        [format %.2f [get_property $path slack]] [format %.2f $cell_delay] $start $end \
        [format %.2f $launch] [format %.2f $capture] [format %.2f [expr {$capture - $launch}]] \
        [format %.2f $crpr]] \t]
}
close $table

# SUMMARY
dict for {pattern count} $counts { puts "hold_sources: $count cells named $pattern" }
dict for {class count} $classes { puts "hold_sources: $count $class" }
puts "hold_sources: [tcl::mathop::+ {*}[dict values $classes]] cells written to $out_file"
