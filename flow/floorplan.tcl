# Floorplan stage: outline, macros, pins, scan flops and power grid

source [file join [file dirname [info script]] setup.tcl]

read_verilog $netlist
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area from synthesis, with every flop counted as its scan twin
source $flow_dir/scan.tcl
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The die is a 1.6:1 rectangle less its upper-right quarter. The core keeps one row of margin
# top and bottom and ten sites at the sides, so the notch corner and every core edge fall on
# the row and site grid when the height is a whole number of row pairs.
set utilization 0.52
set aspect 1.6
set site_width 0.48
set row_height 3.78
set margin_x [expr {10 * $site_width}]
set margin_y $row_height

proc core_polygon_area {width height} {
  set mx $::margin_x
  set my $::margin_y
  set lower [expr {($width - 2 * $mx) * ($height / 2.0 - 2 * $my)}]
  set upper [expr {($width / 2.0 - 2 * $mx) * ($height / 2.0)}]
  return [expr {$lower + $upper}]
}

# Smallest outline that holds the macro rows, in case synthesis gives fewer cells than planned
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}
lassign [master_size RM_IHPSG13_2P_256x32_c2_bm_bist] bank_width bank_height
lassign [master_size RM_IHPSG13_2P_256x16_c2_bm_bist] fifo_width fifo_height
lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] adjacency_width adjacency_height
lassign [master_size RM_IHPSG13_1P_256x64_c2_bm_bist] noise_width noise_height
set channel_min 100.0
set gap_min 40.0
set across_fixed [expr {2 * $bank_width + $fifo_width + $adjacency_width + 5 * $gap_min}]
set up_fixed [expr {4 * $bank_height + 2 * $channel_min + 3 * $gap_min}]

set needed [expr {($cell_area + $macro_area) / $utilization}]

# Die width and height for a number of row pairs
proc outline {row_pairs} {
  set height [expr {2 * $row_pairs * $::row_height}]
  set site_pairs [expr {round($height * $::aspect / (2 * $::site_width))}]
  return [list [expr {2 * $site_pairs * $::site_width}] $height]
}

# The chip holds the block to the outline frozen with the RTL (the specification's largest die
# area), so more cells than planned raise the utilization instead of the outline.
set die_area_max 9015275.0
set row_pairs [expr {int(ceil(sqrt($needed * 4.0 / 3.0 / $aspect) / (2 * $row_height)))}]
while {[tcl::mathop::* {*}[outline $row_pairs]] > $die_area_max} {
  incr row_pairs -1
}
while 1 {
  lassign [outline $row_pairs] die_width die_height
  if {[core_polygon_area $die_width $die_height] >= $needed
      && $die_width - 2 * $margin_x >= $across_fixed
      && $die_height / 2.0 - 2 * $margin_y >= $up_fixed} break
  if {[tcl::mathop::* {*}[outline [expr {$row_pairs + 1}]]] > $die_area_max} break
  incr row_pairs
}
if {$die_width - 2 * $margin_x < $across_fixed || $die_height / 2.0 - 2 * $margin_y < $up_fixed} {
  error "floorplan: the largest outline does not hold the macro rows"
}
if {[core_polygon_area $die_width $die_height] > 1.02 * $needed} {
  puts "WARNING: outline grown to hold the macros, utilization falls below [expr {100 * $utilization}]%"
}
set half_width [expr {$die_width / 2.0}]
set half_height [expr {$die_height / 2.0}]

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
set notch_x [expr {$half_width - $margin_x}]
set notch_y [expr {$half_height - $margin_y}]
set core_area [core_polygon_area $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width 0 $die_width $half_height $half_width $half_height $half_width $die_height 0 $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_bottom $core_right $notch_y \
                $notch_x $notch_y $notch_x $core_top $core_left $core_top]

puts [format "outline: die %.2f x %.2f um, notch corner (%.2f, %.2f), core %.0f um2" \
  $die_width $die_height $half_width $half_height $core_area]
puts [format "outline: cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_layers
run_hook floorplan_tracks

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

swap_scan_flops

source $flow_dir/pdn.tcl

file mkdir $build_dir/floorplan
set summary [open $build_dir/floorplan/outline.tsv w]
foreach name {die_width die_height half_width half_height core_area cell_area macro_area utilization} {
  puts $summary "$name\t[set $name]"
}
close $summary

save_stage floorplan
