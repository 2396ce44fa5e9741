# LOCKUP LATCHES
# A lockup latch only passes shift data, which moves at the shift clock, so
# its half-cycle setup at the functional clock is not checked. Its hold is.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
    set_false_path -setup -from $lockup_latches
}
