# deliberate fault, expected to fail: endpoints:func
# The clock pin of the first spare flop is taken off its tie cell, so it is unclocked without
# being tied and must count as a finding.
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_flop [$inst getName]]} continue
    [$inst findITerm CLK] disconnect
    break
}
