# STANDARD CELLS
# One corner in each session (slow, fast or typical), so that no view mixes them.
if {![info exists corner]} { set corner slow }
set corner_code [dict get {slow SS fast FF typical TT} $corner]
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_${vt}_${corner_code}_nldm_*.lib*]] {
        read_liberty $file
    }
}

# SRAMS
# The kit has a typical view of each macro only, so every corner reads it.
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# PARTITIONS
foreach block $partitions {
    read_liberty $layout_root/$block/$block.$corner.lib
}
