# deliberate fault, expected to fail: supply
# The array supply pin of the first macro is taken off its net.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst findITerm VDDARRAY!] disconnect
    break
}
