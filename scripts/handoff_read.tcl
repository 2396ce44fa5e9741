set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set check_dir $handoff_dir/readback
file mkdir $check_dir
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set partitions {stb_bank stb_stream}
set copies {stb_bank {u_bank0 u_bank1 u_bank2 u_bank3} stb_stream {u_stream}}

proc fail {message} {
    puts "FAIL $::level $::mode $::corner: $message"
    exit 1
}

proc view {name} {
    set path $::handoff_dir/$name
    if {![file exists $path] || [file size $path] == 0} { fail "missing or empty $path" }
    return $path
}

# Any error of the timer while reading a view fails the session
proc read_view {command args} {
    if {[catch {$command {*}$args} message]} { fail "$command [lindex $args end]: $message" }
}

# ABSTRACTS
read_view read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_view read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_view read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_view read_lef $platform_dir/lef/fakeram_256x64.lef
read_view read_lef $platform_dir/lef/fakeram_256x128.lef
if {$level eq "tinamou_stb"} {
    foreach block $partitions {
        read_view read_lef [view $block/$block.lef]
    }
}

# LIBERTY
set corner_code [dict get {slow SS fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_${vt}_${corner_code}_nldm_*.lib*]] {
        read_view read_liberty $file
    }
}
read_view read_liberty $lib_dir/fakeram_256x64.lib
read_view read_liberty $lib_dir/fakeram_256x128.lib
if {$level eq "tinamou_stb"} {
    foreach block $partitions {
        read_view read_liberty [view $block/$block.$corner.lib]
        if {[llength [get_lib_cells -quiet ${block}_$corner/$block]] != 1} {
            fail "$block.$corner.lib holds no cell $block"
        }
    }
}

# NETLIST
read_view read_verilog [view $level/$level.v]
read_view link_design $level

# PARTITION PINS
# The abstract, the timing view and every copy in the top netlist must name
# the same pins, and the partition's own netlist the same ports.
set db [ord::get_db]
if {$level eq "tinamou_stb"} {
    foreach block $partitions {
        set master [$db findMaster $block]
        if {$master eq "NULL"} { fail "no abstract of $block" }
        set lef_pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { lappend lef_pins [$mterm getName] }
        }
        set lef_pins [lsort $lef_pins]
        set lib_pins [lsort [lmap pin [get_lib_pins ${block}_$corner/$block/*] { get_property $pin name }]]
        if {$lib_pins ne $lef_pins} { fail "$block.lef and $block.$corner.lib name different pins" }
        set port_file $check_dir/$block.ports
        if {![file exists $port_file]} { fail "no port list of $block; read the partitions first" }
        set file [open $port_file]
        set ports [lsort [split [string trim [read $file]] \n]]
        close $file
        if {$ports ne $lef_pins} { fail "$block.lef and the netlist $block.v name different pins" }
        foreach instance [dict get $copies $block] {
            set inst [[ord::get_db_block] findInst $instance]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $block} {
                fail "$instance is no copy of $block in the top netlist"
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} { continue }
                if {[$iterm getNet] eq "NULL"} { fail "input $instance/[$mterm getName] is not connected" }
            }
        }
        puts [format "PASS abstract %s: %.3f x %.3f um, %d pins, the same in %s.%s.lib and %s.v, every input of %s connected" \
            $block [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
            [llength $lef_pins] $block $corner $block [join [dict get $copies $block] ", "]]
    }
} else {
    set file [open $check_dir/$level.ports w]
    puts $file [join [lsort [lmap port [get_ports *] { get_full_name $port }]] \n]
    close $file
}

# CONSTRAINTS
set ::clock_tree_built 1
read_view read_sdc [view $level/$level.$mode.sdc]
if {[llength [all_clocks]] == 0} { fail "$level.$mode.sdc defines no clock" }
set_propagated_clock [all_clocks]

# PARASITICS
# One extraction serves every corner, because the kit's RC rules hold one
# model. A driver without parasitics counts only where its net has a load,
# since the outputs that nothing reads (such as an unused carry) have no net.
read_view read_spef [view $level/$level.spef]
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no parasitic annotation report"
}
set listed [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $annotation] 1]
set missing 0
foreach name [split [string trim $listed] \n] {
    set pin [get_pins -quiet [string trim $name]]
    if {[llength $pin] == 0} { set pin [get_ports -quiet [string trim $name]] }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL" || [llength $net] == 0} { continue }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads]} { incr missing }
}
if {$missing || $partial} {
    fail "$level.spef leaves $missing loaded nets and $partial partly without parasitics"
}

# SUMMARY
set setup [worst_slack -max]
set hold [worst_slack -min]
set clocks [join [lmap clock [all_clocks] { get_full_name $clock }] ,]
puts [format "PASS %s %s %s: netlist linked (%d cells), %s.%s.sdc with clocks %s, %s.spef on every loaded net\
 (unloaded drivers without: %d), slack as read: setup %.1f ps, hold %.1f ps" \
    $level $mode $corner [llength [get_cells *]] $level $mode $clocks $level $unannotated $setup $hold]
