# Clock tree stage: trees, propagated clocks, hold and setup repair

source [file join [file dirname [info script]] setup.tcl]

load_design place
file mkdir $build_dir/cts

# Port cells
# Every port must still have the one buffer that the place stage fixed beside its pin.
source $flow_dir/port_cells.tcl
puts "clock: [keep_port_cells] port cells kept"

# Trees
# IHP's Liberty limits every net to a fanout of 8, clock nets too, so leaves are clustered by 8.
# The registers behind one clock gate lie far apart, and a cluster span of 60 um left most leaf
# buffers with one to three registers (11,800 buffers); at 300 um the tree needs about 5,400.
# Clock gates stay where placement put them, next to their enable logic. Moving each to the
# middle of its registers cost 1,700 more buffers and 0.2 ns of insertion delay.
# The router's own options (a bound on skew among them) come from its hook.
set tree_options {}
run_hook clock_options
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 300 {*}$tree_options

run_hook clock_tree
buffer_clock_ports sg13g2_buf_16
keep_port_cells 1

# Trunk drivers
# On routed wires the root net of a large gated tree, a buf_8 driving four to six buffers up to
# 600 um apart, had 1.4 times the slew estimated after placement: 0.27 ns estimated became
# 0.38 ns at the slow corner in run r17, against the constraints' 0.3 ns on clock paths. The tree
# builder holds those nets to the limit on its own estimate, so every tree buffer whose loads see
# more than 0.19 ns on estimated wires is given the strongest buffer once the tree is evened.
proc max_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
set trunk_slew_aim 0.19
estimate_parasitics -placement
set upsized {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [lsearch -inline -all -not [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : ""} }] {}]
  if {[llength $driver] != 1} continue
  set master [[$driver getMaster] getName]
  if {$master ni {sg13g2_buf_4 sg13g2_buf_8}} continue
  set slew [max_load_slew $net]
  if {$slew <= $trunk_slew_aim} continue
  lappend upsized [list [$driver getName] $master $slew]
}
foreach entry $upsized {
  lassign $entry name master slew
  replace_cell [get_cells $name] sg13g2_buf_16
  puts [format "clock: %s %s to sg13g2_buf_16 (%.3f ns)" $name $master $slew]
}
puts "clock: [llength $upsized] tree buffers upsized"

# Clock gate outputs
# The gates are one-times cells that stay beside their enable logic, and the tree builder puts
# the first buffer of a gate's branch amid its registers. Where the gate's wire to its loads is
# long its edge was 0.37 to 0.38 ns at the slow corner, against the constraints' 0.3 ns on clock
# paths. Where a gate's loads see more than 0.2 ns on estimated wires, that buffer moves beside
# the gate, so that the long wire hangs on a strong driver; a gate that drives its registers
# itself gets a new buffer there.
set gate_slew_aim 0.2
estimate_parasitics -placement
set mended {}
foreach gate [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} continue
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set slew [max_load_slew $net]
  if {$slew <= $gate_slew_aim} continue
  lassign [$gate getLocation] x y
  set x [expr {$x + [[$gate getMaster] getWidth]}]
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? "" : [$iterm getInst]} }] {}]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
    [lindex $loads 0] setLocation $x $y
    set how "its buffer [[lindex $loads 0] getName] moved beside it"
  } else {
    set um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -location [list [expr {$x / $um}] [expr {$y / $um}]] \
      -buffer_name gate_buffer -net_name gate_buffer_net
    set how "a buffer added beside it"
  }
  lappend mended [format "%s (%.3f ns): %s" [$gate getName] $slew $how]
}
foreach line $mended { puts "clock: gate $line" }
puts "clock: [llength $mended] clock gate outputs mended"

# The port budgets follow the tree, so the constraints are read again once it is built.
read_port_budgets {estimate_parasitics -placement}

timing_summary $build_dir/cts/before_repair.tsv
report_clock_latency -digits 3 > $build_dir/cts/latency_before_repair.rpt

# Slew, hold and setup repair
# Hold is repaired at both corners with 0.1 ns in hand, which the SRAM inputs need at the slow
# corner once the routed wires are in. Setup comes second and may use the slack that hold cells
# leave. It keeps 0.1 ns in hand, because sign-off's extraction read 0.14 ns worse than the
# flow's own on the first routed layout.
set repair_options {}
run_hook repair_options
repair_slews
repair_timing -hold -hold_margin 0.1 {*}$repair_options
repair_timing -setup -setup_margin 0.1 {*}$repair_options
detailed_placement
fix_port_cells 1
check_placement

# Reports
estimate_parasitics -placement
set report $build_dir/cts/timing.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report
report_checks -corner slow -path_delay min -group_path_count 10 -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 3 >> $report
report_clock_latency -digits 3 >> $report
timing_summary $build_dir/cts/summary.tsv

save_stage cts
