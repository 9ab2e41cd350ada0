# Placement stage: global placement, scan stitching, timing-driven placement, repair, legalization

source [file join [file dirname [info script]] setup.tcl]

load_design floorplan
source $flow_dir/scan.tcl
set block [ord::get_db_block]
file mkdir $build_dir/place

# First global placement, for scan order only
set density [setting PLACE_DENSITY 0.60]
global_placement -density $density -skip_io
run_hook place_first

# Read registers at the macro pins
# The macros give read data 5.1 to 6.6 ns after the clock, yet the placer pulls their read
# registers towards the loads (1.3 mm away for the noise table in one run). Each register behind
# a read pin, through buffers or an inverter, is set just outside the halo, level with its pin,
# and held there through timing-driven placement, so that the long wire comes after it.
proc read_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master in $::scan_masters} {
      lappend found $inst
    } elseif {$depth < 4 && ([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend found {*}[read_registers [$output getNet] [expr {$depth + 1}]] }
      }
    }
  }
  return $found
}

set scan_masters [dict values $scan_twins]
set macro_halo 12.0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {round($macro_halo * [$block getDbUnitsPerMicron]) + $row_height}]
set held {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    lassign [$pin getAvgXY] found x y
    if {!$found} continue
    foreach inst [read_registers [$pin getNet] 0] {
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set target_y [expr {[$box yMin] - $reach - $height}]
      } else {
        set target_y [expr {[$box yMax] + $reach}]
      }
      $inst setLocation [expr {$x - $width / 2}] $target_y
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}
puts "place: [llength $held] read registers held at their macro pins"

# Scan chains by location
stitch_scan_chains $build_dir/place/scan_chains.tsv

# Constant nets
# Synthesis ties every constant pin to one cell: 20,924 reset pins of registers without a reset
# on one tie-high, and 180 scan enables and some macro pins on one tie-low. Repair grew those
# constant nets into trees of one-times buffers, which the router's timing gives no edge, while
# sign-off's timer read 1.8 ns edges on them. The timed placement's own repair must not buffer
# them, so they are kept as they are through it.
set constant_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend constant_nets [[$iterm getNet] getName] }
  }
}
set_dont_touch [get_nets $constant_nets]

# Timing-driven placement at the real clock
global_placement -timing_driven -routability_driven -density $density
foreach inst $held { $inst setPlacementStatus PLACED }
run_hook place_global

# Tie cells
# Each constant pin gets a tie cell of its own beside it, and repair then joins ties that stand
# close, up to the fanout limit. The ties come after the timed placement: placed with 23,000 ties
# in the netlist, the logic around the corner of the L spread out and global routing overflowed
# there by 102 tracks (run r12). The spares' ties are kept.
unset_dont_touch [get_nets $constant_nets]
foreach tie_pin {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
  lassign [split $tie_pin /] tie_cell tie_port
  set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
  repair_tie_fanout $tie_library/$tie_cell/$tie_port
}

# Spare cells, after the chains and before repair and legalization
source $flow_dir/spares.tcl
save_stage place_global

# Port buffers and electrical repair
# buffer_ports also puts a buffer on scan_en, which repair then grows into a tree for its
# thousands of scan flop and clock gate loads. Every port buffer is then set beside its pin and
# kept there. Repair had replaced some by its own cells far inside, and the notch's twr_valid
# then drove 815 um of wire, which the hand-off timing model could not follow (run r13).
estimate_parasitics -placement
buffer_ports
source $flow_dir/port_cells.tcl
puts "place: [llength [place_port_cells sg13g2_buf_4 sg13g2_buf_4]] port buffers beside their pins"
repair_slews

# Timing before setup repair
proc timing_summary {file_name} {
  set out [open $file_name w]
  puts $out "wns_ns\t[format %.3f [sta::worst_slack -max]]"
  puts $out "tns_ns\t[format %.3f [sta::total_negative_slack -max]]"
  puts $out "failing_endpoints\t[sta::endpoint_violation_count max]"
  puts $out "hold_ns\t[format %.3f [sta::worst_slack -min]]"
  foreach corner {slow fast} {
    puts $out "hold_${corner}_ns\t[format %.3f [sta::worst_slack -min -corner $corner]]"
  }
  puts $out "hold_failing_endpoints\t[sta::endpoint_violation_count min]"
  puts $out "cell_area_um2\t[sta::format_area [rsz::design_area] 0]"
  close $out
}
timing_summary $build_dir/place/before_repair.tsv

# Setup repair
# Hold waits for the clock tree. Setup repair still pads the few hold ends that its own moves
# break, and with the delay cells barred it does so with buffers, which the scan chain trace
# of the floorplan check follows. The router's own repair options, if any, come from its hook.
set repair_options {}
run_hook place_repair_options
set_dont_use {sg13g2_dlygate*}
repair_timing -setup {*}$repair_options
run_hook place_repair
save_stage place_repair

detailed_placement
fix_port_cells
improve_placement

# Legalization moves some cells a long way (over 200 um) out of the macro halos, and the paths
# through them then cross a macro twice, so setup is repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup {*}$repair_options
unset_dont_use {sg13g2_dlygate*}
detailed_placement
check_placement -verbose
check_gate_test_enables
run_hook place_detailed

# Timing reports
estimate_parasitics -placement
set report $build_dir/place/timing.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout input_pins} -digits 3 > $report
report_checks -corner slow -path_delay min -group_path_count 10 -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_design_area >> $report

# Worst paths in short
# One line for each pair of start and end registers, bus bits folded, worst first: the cells on
# the path (the launching register included), the delay in cells and in wires, the largest
# fanout on the way, and how far it runs between its pins (the sum of its Manhattan steps)
# against the distance from start to end.
proc pin_place {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { return [list $x $y] }
    set box [[$iterm getInst] getBBox]
  } else {
    set box [[$::block findBTerm [get_full_name $pin]] getBBox]
  }
  return [list [$box xCenter] [$box yCenter]]
}

proc register_name {pin} {
  regsub -all {\[[0-9]+\]} [regsub {\$_.*$} [get_full_name $pin] ""] {[*]} name
  return $name
}

proc path_summary {file_name count} {
  set dbu [$::block getDbUnitsPerMicron]
  set out [open $file_name w]
  puts $out "slack_ns\tcells\tcell_ns\twire_ns\tmax_fanout\trun_um\tspan_um\tstart\tend"
  set seen {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set pair [list [register_name [$path_end startpoint]] [register_name [$path_end endpoint]]]
    if {[dict exists $seen $pair]} continue
    dict set seen $pair 1
    if {[dict size $seen] > $count} break
    set cell 0.0
    set wire 0.0
    set run 0
    set cells 0
    set fanout 0
    set previous {}
    set points [$path_end points]
    foreach point $points {
      set pin [$point pin]
      lassign [pin_place $pin] x y
      set arrival [sta::time_sta_ui [$point arrival]]
      set output [expr {[get_property $pin direction] eq "output"}]
      if {[llength $previous]} {
        lassign $previous last_x last_y last_arrival last_output
        if {$last_output} {
          set wire [expr {$wire + $arrival - $last_arrival}]
          incr run [expr {abs($x - $last_x) + abs($y - $last_y)}]
        } else {
          set cell [expr {$cell + $arrival - $last_arrival}]
        }
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$output && $iterm ne "NULL"} {
        incr cells
        set net [$iterm getNet]
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        set fanout [expr {max($fanout, $loads)}]
      }
      set previous [list $x $y $arrival $output]
    }
    lassign [pin_place [[lindex $points 0] pin]] first_x first_y
    set span [expr {abs($x - $first_x) + abs($y - $first_y)}]
    puts $out [format "%.3f\t%d\t%.3f\t%.3f\t%d\t%.0f\t%.0f\t%s\t%s" \
      [sta::time_sta_ui [$path_end slack]] $cells $cell $wire $fanout \
      [expr {double($run) / $dbu}] [expr {double($span) / $dbu}] {*}$pair]
  }
  close $out
}
path_summary $build_dir/place/worst_paths.tsv 20

timing_summary $build_dir/place/summary.tsv

save_stage place
