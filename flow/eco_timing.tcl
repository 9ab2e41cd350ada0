# Timing ECO on the finished layout, on parasitics scaled as sign-off scales them

source [file join [file dirname [info script]] setup.tcl]

load_timed finish
file mkdir $build_dir/eco

# The finishing stage's parasitics, scaled as sign-off scales them
read_port_budgets [list read_corners $build_dir/finish]
timing_summary $build_dir/eco/before.tsv
report_checks -corner slow -path_delay max -group_path_count 10 -digits 3 > $build_dir/eco/before.rpt

# New and resized cells
# Only new and resized cells may move, so the routes of every other net stay as they are. The
# resizer leaves locked cells alone, so the lock comes after the repair.
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc legalize_changed {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set free [lsearch -all -exact [lmap inst [[ord::get_db_block] getInsts] { $inst getPlacementStatus }] PLACED]
  puts "eco: [llength $free] cells may move"
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}

# Repair
remove_fillers
set before [cell_masters]
set repair_options {}
run_hook repair_options
run_hook eco_options
global_route -start_incremental

# Slews
# Repair keeps 20% below the constraints' transition limits, so that the rerouted wires and the
# metal fill, which the extraction does not see, keep the edges within them.
repair_slews -slew_margin 20

# Setup
# Three passes, to 0.04, 0.12 and 0.30 ns in this stage's own timing, which now equals sign-off's
# within a few picoseconds. The last pass is what holds setup above release 1.3's 0.233 ns once
# the placement changes: on a trial with the port buffers fixed at their pins the first two found
# nothing to do at 0.178 ns, and the third took it to 0.298 ns for 2 um2 of cell area. Each runs as
# a trial, opened and closed by the router's hooks, and is kept only if it brings the ends below
# its margin closer. A pass whose steps are all taken back still strips the detailed wires of
# every net it tried (about 1,000 nets of growth engine 3's step logic), and routing them again
# moved the extracted worst slack by 34 ps on one layout and 103 ps on another.
proc shortfall {margin} {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set total [expr {$total + $margin - [sta::time_sta_ui [$path_end slack]]}]
  }
  return $total
}

proc setup_pass {margin} {
  set worst [sta::worst_slack -max]
  set missing [shortfall $margin]
  run_hook eco_pass_begin
  repair_timing -setup -setup_margin $margin {*}$::repair_options
  set gained [expr {$missing - [shortfall $margin]}]
  set ::pass_kept [expr {$gained > 0.001 && [sta::worst_slack -max] >= $worst - 1e-12}]
  run_hook eco_pass_end
  puts [format "eco: setup pass to %.2f ns %s, %.3f ns closer" $margin \
    [expr {$::pass_kept ? "kept" : "not kept"}] $gained]
}

setup_pass 0.04
setup_pass 0.12
setup_pass 0.30

# Hold
# Hold keeps 0.105 ns in hand. The stage's timing now equals sign-off's, and at 0.1 ns the padded
# paths came out at 0.1004 ns in sign-off, just under release 1.3's 0.101 ns.
repair_timing -hold -hold_margin 0.105 {*}$repair_options

# Legalizing
legalize_changed $before
global_route -end_incremental
check_placement
timing_summary $build_dir/eco/repaired.tsv

# Routes of the changed nets
set route_options {}
run_hook route_options
detailed_route -output_drc $build_dir/eco/drc.rpt -verbose 1 {*}$route_options

# Slews on the routed wires
# A resized cell with no room beside its neighbours can be legalized far away: in run r15 a
# buffer grown from buf_2 to buf_4 moved 230 um, and its driver's edge reached 1.55 ns at the slow
# corner, which the repair above, on the finishing stage's wires, could not see. So the layout
# is extracted, slews are repaired once more on its wires, and whatever that changes is
# legalized and routed the same way.
save_stage eco
extract_corners $build_dir/eco
read_port_budgets [list read_corners $build_dir/eco]
set before [cell_masters]
global_route -start_incremental
repair_slews -slew_margin 20
set changed [expr {[cell_masters] ne $before}]
puts "eco: slew repair on the routed wires [expr {$changed ? "changed cells" : "changed nothing"}]"
if {$changed} {
  legalize_changed $before
}
global_route -end_incremental
if {$changed} {
  check_placement
  detailed_route -output_drc $build_dir/eco/drc.rpt -verbose 1 {*}$route_options
}

# Register clock pins on long leaf wires
# Sign-off holds every register clock pin to 150 ps at the typical corner, and the tree's own
# repair never sees the routed wires. A register held at its macro's pins can end a long leaf
# wire: in run r16 the noise table's rdata[54] sat 170 um from its leaf buffer, routed round the
# notch corner's congestion, at 163 ps typical and 216 ps slow. So every register clock pin over
# 0.19 ns at the slow corner (about 143 ps typical, by the ratio of 1.33 on that wire) gets a leaf
# buffer of its own beside it. Hold is then repaired again, on the routed wires, to the same
# 0.105 ns, which in run r16 also padded the paths that the routes had left between 0.098 ns and
# that margin.
set clock_sinks {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match "sg13g2_*df*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[get_property $pin slew_max] > 0.19} { lappend clock_sinks $pin }
}
puts "eco: [llength $clock_sinks] register clock pins over 0.19 ns at the slow corner"
if {[llength $clock_sinks]} {
  set before [cell_masters]
  global_route -start_incremental
  foreach pin $clock_sinks {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location [list [expr {$x / $micron}] \
      [expr {$y / $micron}]] -buffer_name clock_sink_buf -net_name clock_sink_net]
    puts "eco: [get_full_name $pin] driven by [get_full_name $buffer]"
  }
  repair_timing -hold -hold_margin 0.105 {*}$repair_options
  legalize_changed $before
  global_route -end_incremental
  check_placement
  detailed_route -output_drc $build_dir/eco/drc.rpt -verbose 1 {*}$route_options
}

# Filler and checks, as in the finishing stage
place_filler
set check_dir $build_dir/eco
check_antennas -report_file $check_dir/antenna.rpt
run_hook finish_checks
save_stage eco
write_gds eco

# Extracted timing
extract_corners $build_dir/eco
read_port_budgets [list read_corners $build_dir/eco]
timing_summary $build_dir/eco/summary.tsv
