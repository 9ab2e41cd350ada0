# Hand-off views of the ECO stage's layout: the abstract and the supply netlist, or the timing model of one corner

set design nidd_topo
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set build_dir [setting BUILD_DIR $root_dir/build]
set views_dir $build_dir/views
set view [setting VIEW timing]
set corner [setting VIEW_CORNER slow]

set threads [setting THREADS 4]
if {$threads > 8} { set threads 8 }
set_thread_count $threads

# Kit views
# One corner a session: with several corners loaded, every timing view gets the slow clock-to-output.
# The kit has its fast SRAM views at -55 C only, which the layout flow reads beside the cells' -40 C.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corners {
  slow {1p08V_125C 1p08V_125C}
  typ  {1p20V_25C 1p20V_25C}
  fast {1p32V_m40C 1p32V_m55C}
}
if {![dict exists $corners $corner]} { error "VIEW_CORNER is $corner, not one of [dict keys $corners]" }
lassign [dict get $corners $corner] cell_condition memory_condition

set memories {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

proc kit_view {memory kind suffix} {
  foreach folder [list $::platform_dir $::sram_dir] {
    set path $folder/$kind/$memory$suffix
    if {[file exists $path]} { return $path }
  }
  error "no $kind view of $memory"
}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach memory $memories {
  read_lef [kit_view $memory lef .lef]
}
read_liberty $platform_dir/lib/sg13g2_stdcell_${corner}_$cell_condition.lib
foreach memory $memories {
  read_liberty [kit_view $memory lib _${corner}_$memory_condition.lib]
}

read_db $build_dir/eco/$design.odb

# Abstract and supply netlist
# Every used layer is blocked over the die's bounding box here, and the abstract script cuts the
# blockage back to the L and around the pins.
if {$view eq "abstract"} {
  file mkdir $views_dir/abstract
  write_abstract_lef -bloat_occupied_layers $views_dir/abstract/$design.router.lef
  write_verilog -include_pwr_gnd $views_dir/$design.supply.v
  exit
}
if {$view ne "timing"} { error "VIEW is $view, not abstract or timing" }

# Constraints of the timing model
# The model is written from the functional constraints less the clock ports' driving cell, whose delay
# it would count into every arc. The copy sits beside the mode file, which sources it from its folder.
set corner_dir $views_dir/$corner
file mkdir $corner_dir
set source [open $root_dir/constraints/$design.sdc]
set lines [split [read $source] "\n"]
close $source
set clock_ports {}
foreach line $lines {
  if {[regexp {^\s*create_clock\M.*\[get_ports\s+([^\]]+)\]} $line -> port]} { lappend clock_ports $port }
}
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    set named 0
    foreach port $clock_ports {
      if {[regexp "\\m$port\\M" $line]} { incr named }
    }
    if {$named} {
      if {$named != [llength $clock_ports]} { error "views: $line names only some of the clock ports" }
      incr dropped
      continue
    }
  }
  lappend kept $line
}
if {!$dropped} { error "views: no set_driving_cell of the clock ports $clock_ports in constraints/$design.sdc" }
set target [open $corner_dir/$design.sdc w]
puts -nonewline $target [join $kept "\n"]
close $target
file copy -force $root_dir/constraints/func.sdc $corner_dir/func.sdc

# Timing of the corner
read_spef $views_dir/$design.$corner.spef
set ::clock_tree_built 1
read_sdc $corner_dir/func.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -digits 3 > $corner_dir/timing.rpt

write_timing_model -library_name ${design}_${corner}_$cell_condition -cell_name $design $corner_dir/$design.router.lib

# Flat timing at each port
# The worst path from every input and to every output, for each edge and side, for the model's check.
set records {}
set inputs [lmap port [all_inputs] { get_full_name $port }]
foreach port [lsort -dictionary $inputs] {
  if {$port in $clock_ports} continue
  foreach edge {rise fall} {
    foreach side {max min} {
      with_output_to_variable text {report_checks -${edge}_from [get_ports $port] -path_delay $side -format json -digits 6}
      lappend records [format {{"port": "%s", "direction": "input", "edge": "%s", "side": "%s", "report": %s}} \
        $port $edge $side [string map {"\n" ""} $text]]
    }
  }
}
set outputs [lmap port [all_outputs] { get_full_name $port }]
foreach port [lsort -dictionary $outputs] {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  with_output_to_variable text {report_net -digits 5 [$net getName]}
  set load ""
  foreach line [split $text "\n"] {
    if {[lindex $line 0] eq $port && [lrange $line 1 3] eq {output port pin}} { set load [lindex $line 4] }
  }
  if {![string is double -strict $load]} { error "views: no load on $port in\n$text" }
  foreach edge {rise fall} {
    foreach side {max min} {
      with_output_to_variable text {report_checks -${edge}_to [get_ports $port] -path_delay $side -format json -digits 6}
      lappend records [format {{"port": "%s", "direction": "output", "load_pf": %s, "edge": "%s", "side": "%s", "report": %s}} \
        $port $load $edge $side [string map {"\n" ""} $text]]
    }
  }
}
set target [open $corner_dir/ports.jsonl w]
puts $target [join $records "\n"]
close $target
puts "views: $corner model and [llength $records] port reports"
