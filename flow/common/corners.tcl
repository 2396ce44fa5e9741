# SLOW AND FAST CORNERS
# Setup binds at the slow corner and hold at the fast one, so the stages
# from the clock tree on load both in one session.
define_corners slow fast
set lib_dir $platform_dir/lib/NLDM
foreach {corner corner_code} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
        foreach file [lsort [glob $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_${vt}_${corner_code}_nldm_*.lib*]] {
            read_liberty -corner $corner $file
        }
    }

    # The kit has a typical view of each SRAM only
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib

    foreach block $partitions {
        read_liberty -corner $corner $layout_root/$block/$block.$corner.lib
    }
}
unset corner
