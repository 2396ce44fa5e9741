set corner slow
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
if {$corner ni {slow fast}} { error "CORNER must be slow or fast, not $corner" }
set db_file $::env(DB)
if {![file exists $db_file]} { error "no database $db_file" }
# PARASITICS is "estimate", for the global routes as at 5_1_grt, or the
# SPEF of the routed layout.
set parasitics $::env(PARASITICS)
if {$parasitics ne "estimate" && ![file exists $parasitics]} { error "no parasitics file $parasitics" }
set rc_file ""
if {[info exists ::env(RC_FILE)]} { set rc_file $::env(RC_FILE) }
if {$rc_file ne "" && ![file exists $rc_file]} { error "no wire values file $rc_file" }

source flow/common/session.tcl
source flow/common/clock_sinks.tcl

# DESIGN
# One corner in the session, as the final figures take them, so that every
# arrival below is that corner's own.
source flow/common/libraries.tcl
read_db $db_file
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} { error "$db_file has no clk port" }
set clock_net [$clock_port getNet]
if {$clock_net eq "NULL"} { error "the clk port of $db_file drives no net" }
set ::clock_tree_built 1
source flow/common/constraints.tcl
source flow/common/shift_paths.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# WIRES
# The layer values that the settings give for the global routes replace the
# platform's, as in the global route stage. A file of set_layer_rc lines
# (RC_FILE) goes on top of them, for trials.
if {$parasitics eq "estimate"} {
    if {[info exists routed_layer_rc]} {
        dict for {layer values} $routed_layer_rc {
            set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
        }
    }
    if {$rc_file ne ""} { source $rc_file }
    if {[info exists ::env(SPEF_OUT)]} {
        estimate_parasitics -global_routing -spef_file $::env(SPEF_OUT)
    } else {
        estimate_parasitics -global_routing
    }
} else {
    read_spef $parasitics
}

# Every driver on the clock tree must have parasitics, or its arrivals
# would count pin loads only.
proc clock_tree_nets {root_net} {
    set nets {}
    set queue [list $root_net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} { continue }
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    return $nets
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} { error "unread annotation report: $annotation" }
set unannotated [dict create]
foreach line [split $annotation \n] { dict set unannotated [string trim $line] 1 }
set missing [dict exists $unannotated clk]
# A tree buffer left without loads (the bypass tap that the divided clock's
# balance moved away from) has no wire to annotate and times nothing.
foreach net [clock_tree_nets $clock_net] {
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] < 2} { continue }
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq $net
            && [dict exists $unannotated [$driver getName]/[[$iterm getMTerm] getName]]} { incr missing }
    }
}
if {$missing} { error "$missing clock tree drivers without parasitics from $parasitics" }

# FIGURES
# Each partition's flops arrive at its clock pin's arrival plus the middle
# of its own view's clock tree paths, read from this corner's view.
proc corner_insertion {master slew} {
    global layout_root corner
    set file [open $layout_root/$master/$master.$corner.lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"clk\")" $text]
    if {$start < 0} { error "$master.$corner.lib has no pin clk" }
    set min_at [string first "timing_type : min_clock_tree_path;" $text $start]
    set max_at [string first "timing_type : max_clock_tree_path;" $text $start]
    if {$min_at < 0 || $max_at < 0} { error "$master.$corner.lib gives no clock tree path at clk" }
    return [expr {([liberty_table_at $text $min_at $text $slew] + [liberty_table_at $text $max_at $text $slew]) / 2.0}]
}

proc figure {name value} {
    global level corner parasitics rc_file routed_layer_rc
    if {![string is double -strict $value]} { error "$name is not a number ($value)" }
    set source [expr {$parasitics eq "estimate" ? "estimate" : "spef"}]
    if {$parasitics eq "estimate" && [info exists routed_layer_rc]} { append source " routed_layer_rc" }
    if {$parasitics eq "estimate" && $rc_file ne ""} { append source " [file rootname [file tail $rc_file]]" }
    puts [format "%s\t%s\t%s\t%s\t%.1f" $level $corner $source $name $value]
}

set top_mean [all_sink_arrivals $clock_net]
figure mean $top_mean
set partition_count 0
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} { continue }
    set pin [sta::find_pin [$inst getName]/clk]
    if {$pin eq "" || $pin eq "NULL"} { error "partition [$inst getName] has no clk pin" }
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    set flops [expr {$arrival + [corner_insertion [$master getName] $slew]}]
    figure [$inst getName]/clk $arrival
    figure "[$inst getName]/clk slew" $slew
    figure "[$inst getName] flops" $flops
    figure "[$inst getName] flops after mean" [expr {$flops - $top_mean}]
    incr partition_count
}
if {[llength $partitions] && $partition_count == 0} { error "no partition instances in $db_file" }
