# Port table of a copy with the cell behind twr_valid moved 300 um away; the database is not saved

set fault_port twr_valid
set fault_distance_um 300

# The move keeps the cell on a row and on the site grid but does not look for overlaps, which the
# table does not judge.
proc move_port_cell {port distance_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "port_table_fault: no port $port with a net" }
  set iterms [[$bterm getNet] getITerms]
  if {![llength $iterms]} { error "port_table_fault: no cell on the net of $port" }
  set instance [[lindex $iterms 0] getInst]
  set width [[$instance getMaster] getWidth]
  set pin [$bterm getBBox]
  lassign [$instance getLocation] x y
  set step [expr {round($distance_um * $dbu)}]

  # Farthest from the pin first
  set candidates {}
  foreach {dx dy} [list -$step 0 $step 0 0 -$step 0 $step] {
    set new_x [expr {$x + $dx}]
    set new_y [expr {$y + $dy}]
    lappend candidates [list [expr {abs($new_x - [$pin xCenter]) + abs($new_y - [$pin yCenter])}] $new_x $new_y]
  }
  foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
    lassign $candidate - new_x new_y
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$new_y < [$box yMin] || $new_y >= [$box yMax] || $new_x < [$box xMin] || $new_x + $width > [$box xMax]} continue
      set site_width [[$row getSite] getWidth]
      set snapped_x [expr {[$box xMin] + (($new_x - [$box xMin]) / $site_width) * $site_width}]
      # The release holds its port cells fixed, and a fixed cell cannot be moved until it is freed
      set status [$instance getPlacementStatus]
      $instance setPlacementStatus PLACED
      $instance setOrient [$row getOrient]
      $instance setLocation $snapped_x [$box yMin]
      $instance setPlacementStatus $status
      puts [format "port_table_fault: %s (%s) of %s moved from (%.2f, %.2f) to (%.2f, %.2f) um, status %s" \
        [$instance getName] [[$instance getMaster] getName] $port [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {double($snapped_x) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$instance getPlacementStatus]]
      return
    }
  }
  error "port_table_fault: no row $distance_um um from [$instance getName] in any direction"
}

set ::port_table_edit [list move_port_cell $fault_port $fault_distance_um]
source [file join [file dirname [file normalize [info script]]] port_table.tcl]
