# Power grid trial: a saved layout's grid is taken off and built again by a grid script, so that
# the drop estimate can judge a grid design on real cell positions in minutes.

source [file join [file dirname [info script]] setup.tcl]

set stage [setting GRID_STAGE eco]
set grid_script [setting GRID_SCRIPT $flow_dir/pdn.tcl]
set trial_dir [setting GRID_OUT $build_dir/grid_trial]

read_db $build_dir/$stage/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline of the floorplan stage
set outline [open $build_dir/floorplan/outline.tsv]
while {[gets $outline line] >= 0} {
  lassign [split $line \t] name value
  set $name $value
}
close $outline
set site_width 0.48
set row_height 3.78
set core_left [expr {10 * $site_width}]
set core_bottom $row_height
set core_right [expr {$die_width - $core_left}]
set core_top [expr {$die_height - $row_height}]
set notch_x [expr {$half_width - $core_left}]
set notch_y [expr {$half_height - $row_height}]

# Old grid off: special wires and the supply pins on them
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  }
}

set build_dir $trial_dir
source $grid_script

file mkdir $trial_dir/layout
write_def $trial_dir/layout/$design.def

# Global routes on the new grid, with the routing stage's adjustments, when asked
if {[setting GRID_ROUTE 0]} {
  set_layers
  set_global_routing_layer_adjustment Metal2 0.45
  set_global_routing_layer_adjustment Metal3 0.35
  set_global_routing_layer_adjustment Metal4-Metal5 0.1
  global_route -congestion_report_file $trial_dir/congestion.rpt -verbose
}
