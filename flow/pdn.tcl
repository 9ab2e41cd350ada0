# Power grid: Metal1 rails, Metal5 straps, TopMetal1 straps, SRAM macro grids

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -power VDD -ground VSS

# Rails, Metal5 and TopMetal1
# TopMetal1 carries the current up and down the block from the five feed points, and Metal5
# carries it across, between the TopMetal1 straps. The via stacks from the rails are held to four
# cuts across, since a stack as wide as the strap takes the Metal2 and Metal4 tracks beneath it.
set rail_width 0.44
set strap_top_width 12.0
set strap_top_pitch 40.0

# Each Metal5 strap lies midway between two rails, so that neither rail's stack to TopMetal1 is
# blocked, and is narrow enough to keep clear of the stacks' Metal5 landings. A strap over a rail
# blocked the stacks there, and the generator then dropped it: that grid had Metal5 straps only
# over the SRAMs. One strap of each net every eight rows brought the estimated drop from about
# 21 and 26 mV to 12.5 and 14.4 mV (VDD and VSS); every four rows gave 10 and 11.5 mV but
# overflowed global routing on Metal3, where the router moved the horizontal wires.
set strap_m5_width 1.4
set strap_m5_pitch [expr {8 * $row_height}]
set strap_m5_spacing [expr {4 * $row_height - $strap_m5_width}]
# The offset places a strap's centre line, here midway between the rows' rails.
set strap_m5_offset [expr {4.5 * $row_height}]

# The mouth of the adjacency channel takes the engines' wires into both tables and overflowed
# global routing on Metal5 once straps ran through it, so the straps leave it to signals.
proc macros_box {master_name} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set box [$inst getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }]
  }
  return [lsort -real -index 1 $boxes]
}
lassign [macros_box RM_IHPSG13_1P_512x64_c2_bm_bist] lower_table upper_table
set mouth_box [list [expr {[lindex $lower_table 0] - 120.0}] [lindex $lower_table 3] \
  [expr {[lindex $lower_table 0] + 140.0}] [lindex $upper_table 1]]
set strap_blockages [list [create_obstruction -region $mouth_box -layer Metal5]]

# The gap between the bank pairs carries the right column's steal and response buses to the
# drain beside the column gap, and its end at the right column still overflowed on Metal3 and
# Metal5 by one to three tracks an edge, so the straps also leave the first 250 um of the gap
# beside the right column. The rows there run on past the window and reach TopMetal1 outside it.
set banks [macros_box RM_IHPSG13_2P_256x32_c2_bm_bist]
set right_column_left [tcl::mathfunc::max {*}[lmap box $banks { lindex $box 0 }]]
set pair_gap_box [list $right_column_left [lindex $banks 3 3] [expr {$right_column_left + 250.0}] [lindex $banks 4 1]]
lappend strap_blockages [create_obstruction -region $pair_gap_box -layer Metal5]

define_pdn_grid -name core_grid -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -spacing $strap_m5_spacing -offset $strap_m5_offset -starts_with GROUND
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch \
  -offset [expr {$strap_top_pitch / 4}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM grids
# Each macro's supply pins run upright on Metal4, VDD! in the lower third and VDDARRAY! above it
# (mirrored for MX). A 30 um pitch still crosses both with straps of each net, and leaves Metal5
# over the banks to the wires that cross the columns; at 15 um the gap between the bank pairs
# overflowed, and the estimated drop was 0.2 mV lower.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 30.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

foreach blockage $strap_blockages { odb::dbObstruction_destroy $blockage }

check_power_grid -net VDD
check_power_grid -net VSS

# Feed points
# One point per corner of the plan on each net, moved onto the nearest TopMetal1 strap of that net.
set feed_targets [list \
  bottom_left  $core_left  $core_bottom \
  bottom_right $core_right $core_bottom \
  top_left     $core_left  $core_top \
  notch_corner $notch_x    $notch_y \
  bottom_middle [expr {$die_width / 2.0}] $core_bottom]
set feed_reach $strap_top_pitch

proc nearest_on_net {net_name x y layer_name} {
  set best {}
  set best_distance 1e30
  set net [$::block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      set x1 [expr {double([$box xMin]) / $::dbu}]
      set y1 [expr {double([$box yMin]) / $::dbu}]
      set x2 [expr {double([$box xMax]) / $::dbu}]
      set y2 [expr {double([$box yMax]) / $::dbu}]
      # Aim at the strap's centre line, one micron in from its ends
      set px [expr {($x1 + $x2) / 2.0}]
      set py [expr {min(max($y, $y1 + 1.0), $y2 - 1.0)}]
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list [expr {round($px * 200) / 200.0}] [expr {round($py * 200) / 200.0}] $distance]
      }
    }
  }
  return $best
}

file mkdir $build_dir/floorplan
set feed_points {}
foreach net_name {VDD VSS} {
  foreach {place x y} $feed_targets {
    lassign [nearest_on_net $net_name $x $y TopMetal1] px py distance
    if {$px eq "" || $distance > $feed_reach} {
      error [format "pdn: no TopMetal1 strap of %s within %.0f um of the %s feed point" $net_name $feed_reach $place]
    }
    dict lappend feed_points $net_name [list $place $px $py]
  }
}
set toml [open $build_dir/floorplan/power_sources.toml w]
puts $toml "# Generated by flow/pdn.tcl: the five feed points of each rail, on TopMetal1 straps of its net."
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
  set points [lmap point [dict get $feed_points $net_name] { format {["TopMetal1", %.3f, %.3f]} {*}[lrange $point 1 2] }]
  puts $toml "sources.$net_name = \[[join $points {, }]\]"
}
close $toml
set tsv [open $build_dir/floorplan/power_sources.tsv w]
puts $tsv "net\tplace\tlayer\tx_um\ty_um"
foreach net_name {VDD VSS} {
  foreach point [dict get $feed_points $net_name] {
    lassign $point place px py
    puts $tsv "$net_name\t$place\tTopMetal1\t$px\t$py"
  }
}
close $tsv
