set level $::env(LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# DESIGN
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $::env(DEF)
set db [ord::get_db]
set block [ord::get_db_block]

# FAULTS
# Every LVT cell takes its SLVT twin, one SRAM turns to face away from its
# partner, and the first signal pin moves to the south edge.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name]} { continue }
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
        break
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set height [$box getDY]
    set y0 [[$block getDieArea] yMin]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 [expr {$y0 + $height}]
    $bpin setPlacementStatus PLACED
    break
}
# One lockup latch also drives a flop's data input.
foreach inst [$block getInsts] {
    if {![string match DLL* [[$inst getMaster] getName]]} { continue }
    set latch_net [[$inst findITerm Q] getNet]
    foreach other [$block getInsts] {
        if {![string match SDFH* [[$other getMaster] getName]]} { continue }
        set data [$other findITerm D]
        $data disconnect
        $data connect $latch_net
        break
    }
    break
}
# The die grows by one site.
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]]
puts "broken: $swapped cells swapped to SLVT"

write_def $::env(BROKEN_DEF)
