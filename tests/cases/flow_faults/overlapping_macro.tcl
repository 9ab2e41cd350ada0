# deliberate fault, expected to fail: macros
# The second claim bank is moved onto the first.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} { lappend banks $inst }
}
lassign [[lindex $banks 0] getLocation] x y
set moved [lindex $banks 1]
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setLocation $x $y
$moved setPlacementStatus $status
