read_db $::env(DB)
set block [ord::get_db_block]

# SWAP
# The first two-input AND becomes an OR with the same pins.
set replacement [[ord::get_db] findMaster OR2x2_ASAP7_75t_L]
set changed ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "AND2x2_ASAP7_75t_L"} {
        $inst swapMaster $replacement
        set changed [$inst getName]
        break
    }
}
if {$changed eq ""} {
    puts "FAIL no AND2x2_ASAP7_75t_L to change in $::env(DB)"
    exit 1
}
puts "changed $changed from AND2x2_ASAP7_75t_L to OR2x2_ASAP7_75t_L"
write_db $::env(BROKEN_DB)
