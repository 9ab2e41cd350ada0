# Power grid: Metal1 rails, Metal5 straps, TopMetal1 straps, SRAM macro grids

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -power VDD -ground VSS

# Rails and TopMetal1
# TopMetal1 carries the current across the block from the five feed points, so its straps are
# wide, and every rail is tied straight up to them. They are 12 um wide (60% of the layer,
# under its density limit of 70%), though the drop was no lower than with 6 um, because it builds
# up along the one strap under each feed point before the current spreads. The via stacks
# from the rails are held to four cuts across, since a stack as wide as the strap takes the
# Metal2 and Metal4 tracks beneath it, and one rail draws only microamperes through it.
set rail_width 0.44
set strap_top_width 12.0
set strap_top_pitch 40.0

define_pdn_grid -name core_grid -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch \
  -offset [expr {$strap_top_pitch / 4}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 4

# SRAM grids
# Each macro's supply pins run upright on Metal4, VDD! in the lower third and VDDARRAY! above it
# (mirrored for MX), so a 15 um pitch crosses both with several straps.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Metal5 straps
# Metal5 runs parallel to the rails, and pdngen refuses a core grid whose rails are crossed by
# nothing but parallel straps, so these are added in a second pass over the grid already built.
# Each strap lies exactly over a rail of its own net, since one over the other net would block
# that rail's vias. VSS rails lie on odd multiples of the row height and VDD rails on even ones,
# so a pair sits seven rows apart and repeats every sixteen rows. They carry the current sideways
# between the TopMetal1 straps and are 4 um wide.
set strap_m5_width 4.0
set strap_m5_pitch [expr {16 * $row_height}]
set strap_m5_spacing [expr {7 * $row_height - $strap_m5_width}]
set strap_m5_offset [expr {2 * $row_height}]

# The crossbar between the bank columns and the engines runs on Metal5 near the notch corner,
# so the straps leave that strip to signals. Its rails still reach TopMetal1.
set zone_blockage [create_obstruction -region $crossbar_box -layer Metal5]

pdngen -reset
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name built_grid -existing
define_pdn_grid -name strap_grid -voltage_domains Core
add_pdn_stripe -grid strap_grid -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -spacing $strap_m5_spacing -offset $strap_m5_offset -starts_with GROUND
add_pdn_connect -grid strap_grid -layers {Metal5 TopMetal1}
pdngen

odb::dbObstruction_destroy $zone_blockage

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
