# LOCKUP LATCHES
# A lockup latch hands shift data to the next flop's scan input. In the
# functional mode scan_en is held at 0, so nothing that the latch passes is
# ever captured, and its half-cycle setup check at the functional clock is
# left out. Hold stays checked. The layout check (lockup_loads) proves that
# every latch output reaches scan inputs or scan_out ports only.
set lockup_latches [get_cells -hierarchical scan_lockup_*]
if {[llength $lockup_latches]} {
    set_false_path -setup -from $lockup_latches
}
