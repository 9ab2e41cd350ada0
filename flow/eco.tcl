# ECO stage: edits on a saved database, legalized and written as a stage of their own

source [file join [file dirname [info script]] setup.tcl]

set eco_from [setting ECO_FROM cts]
set eco_script [setting ECO_SCRIPT ""]
if {$eco_script eq ""} { error "ECO_SCRIPT names no edit script" }

load_design $eco_from
if {$eco_from ne "floorplan" && $eco_from ne "place"} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

# Only new and resized cells may move
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
source $eco_script
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

save_stage eco
