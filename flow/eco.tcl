# ECO stage: edits on a saved database, legalized and written as a stage of their own

source [file join [file dirname [info script]] setup.tcl]

set eco_from [setting ECO_FROM cts]
set eco_script [setting ECO_SCRIPT ""]
if {$eco_script eq ""} { error "ECO_SCRIPT names no edit script" }

if {$eco_from eq "floorplan" || $eco_from eq "place"} {
  load_design $eco_from
} else {
  load_timed $eco_from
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
