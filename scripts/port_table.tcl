# The cell at every signal pin of the ECO stage, with its place, wire, loads and transitions

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set build [file normalize [setting BUILD $root/build]]
set out_dir [file normalize [setting PORT_TABLE_OUT $build/port_table]]
set sdc_file [file normalize [setting SDC_FILE $root/constraints/func.sdc]]
set corners [setting PORT_TABLE_CORNERS {slow typ fast}]
set design nidd_topo
set eco_dir $build/eco

set threads [setting THREADS 4]
if {$threads > 8} { set threads 8 }
set_thread_count $threads

# Kit views
# The typical corner reads the nominal extraction, which the hand-off views scale by 1.0.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner_views {
  slow {1p08V_125C 1p08V_125C nidd_topo.slow.spef}
  typ  {1p20V_25C 1p20V_25C nidd_topo.spef}
  fast {1p32V_m40C 1p32V_m55C nidd_topo.fast.spef}
}
foreach corner $corners {
  if {![dict exists $corner_views $corner]} { error "port_table: PORT_TABLE_CORNERS names $corner, not one of [dict keys $corner_views]" }
}
set memories {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# The platform folder carries some of the single-port macros; sign-off reads those copies first.
proc kit_view {memory kind suffix} {
  foreach folder [list $::platform_dir $::sram_dir] {
    set path $folder/$kind/$memory$suffix
    if {[file exists $path]} { return $path }
  }
  error "port_table: no $kind view of $memory"
}

foreach path [list $eco_dir/$design.odb $sdc_file] {
  if {![file readable $path]} { error "port_table: missing $path" }
}
foreach corner $corners {
  set path $eco_dir/[lindex [dict get $corner_views $corner] 2]
  if {![file readable $path]} { error "port_table: missing $path" }
}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach memory $memories {
  read_lef [kit_view $memory lef .lef]
}
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_views $corner] cell_condition memory_condition
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_${corner}_$cell_condition.lib
  foreach memory $memories {
    read_liberty -corner $corner [kit_view $memory lib _${corner}_$memory_condition.lib]
  }
}

read_db $eco_dir/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A planted fault edits the database here, before anything is measured
if {[info exists ::port_table_edit]} { uplevel #0 $::port_table_edit }

# Timing of every corner
# The corners share one session. Loads and transitions read the same as in one session a corner,
# and only the timing model mixes corners. Parasitics, constraints, then the parasitics again, as
# the timed stages read them, because the output loads that the constraints set are timed wrongly
# until the parasitics are read after them.
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::eco_dir/[lindex [dict get $::corner_views $corner] 2]
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_parasitics

# Die outline as edges named as in the pin table of the integration notes
set points [[$block getDieAreaPolygon] getPoints]
set xs [lmap point $points { lindex $point 0 }]
set ys [lmap point $points { lindex $point 1 }]
set edges {}
foreach first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $first x1 y1
  lassign $second x2 y2
  if {$y1 == $y2} {
    set kind [expr {$y1 == [tcl::mathfunc::min {*}$ys] ? "bottom" : $y1 == [tcl::mathfunc::max {*}$ys] ? "top" : "notch, horizontal"}]
    lappend edges [list $kind y $y1 [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
  } elseif {$x1 == $x2} {
    set kind [expr {$x1 == [tcl::mathfunc::min {*}$xs] ? "left" : $x1 == [tcl::mathfunc::max {*}$xs] ? "right" : "notch, vertical"}]
    lappend edges [list $kind x $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
  } else {
    error "port_table: the die outline is not rectilinear"
  }
}

proc edge_of {box} {
  set low(x) [$box xMin]
  set high(x) [$box xMax]
  set low(y) [$box yMin]
  set high(y) [$box yMax]
  foreach edge $::edges {
    lassign $edge kind axis at from to
    set along [expr {$axis eq "x" ? "y" : "x"}]
    if {($at == $low($axis) || $at == $high($axis)) && $from <= $low($along) && $high($along) <= $to} { return $kind }
  }
  return inside
}

proc microns {value} { format %.2f [expr {double($value) / $::dbu}] }

# Location of an instance pin: the centre of its shapes, or of the instance where it has none
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} { return [list $x $y] }
  set box [[$iterm getInst] getBBox]
  list [$box xCenter] [$box yCenter]
}

# Late transition at a port, the worse of rise and fall, ns
proc port_transition {name corner} {
  with_output_to_variable text { report_slews -scenes $corner -digits 5 [get_ports $name] }
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+\^\s+(\S+):(\S+)\s+v\s+(\S+):(\S+)\s*$} $line -> pin - rise - fall] && $pin eq $name} {
      if {![string is double -strict $rise] || ![string is double -strict $fall]} break
      return [format %.3f [expr {max($rise, $fall)}]]
    }
  }
  error "port_table: no transition of $name at the $corner corner in:\n$text"
}

# Port load at a corner: the pin capacitance plus the wire's, fF
proc port_load {name corner} {
  set net [get_nets -of_objects [get_ports $name]]
  if {[llength $net] != 1} { error "port_table: $name has [llength $net] nets in the timer" }
  format %.2f [expr {[$net capacitance [get_scene $corner] max] * 1e15}]
}

# Table
set columns {port direction row pin_x_um pin_y_um pin_layer edge cells instance master role status dont_touch
  distance_um wire_um}
foreach corner $corners { lappend columns load_ff_$corner }
foreach corner $corners { lappend columns transition_ns_$corner }
set rows {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

set bterms {}
foreach bterm [$block getBTerms] { dict set bterms [$bterm getName] $bterm }
foreach name [lsort -dictionary [dict keys $bterms]] {
  set bterm [dict get $bterms $name]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set direction [string tolower [$bterm getIoType]]
  set box [$bterm getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] { lappend layers [[$shape getTechLayer] getName] }
  }
  set layers [lsort -unique $layers]
  set port_facts [list $name $direction]
  set pin_facts [list [microns $pin_x] [microns $pin_y] [expr {[llength $layers] ? [join $layers ,] : "-"}] [edge_of $box]]

  set net [$bterm getNet]
  set iterms {}
  set wire_um none
  set loads [lrepeat [llength $corners] -]
  set transitions [lrepeat [llength $corners] -]
  if {$net ne "NULL"} {
    set iterms [lmap iterm [$net getITerms] { if {[$iterm getSigType] in {POWER GROUND}} continue; set iterm }]
    set wire [$net getWire]
    if {$wire ne "NULL"} { set wire_um [microns [$wire getLength]] }
    if {$direction eq "input"} {
      set loads [lmap corner $corners { port_load $name $corner }]
    } else {
      set transitions [lmap corner $corners { port_transition $name $corner }]
    }
  }
  set timing [concat $loads $transitions]

  if {![llength $iterms]} {
    lappend rows [concat $port_facts cell $pin_facts 0 - - - - - - $wire_um $timing]
  }
  foreach iterm $iterms {
    set instance [$iterm getInst]
    lassign [pin_location $iterm] x y
    set role [expr {[$iterm isOutputSignal] ? "driver" : [$iterm isInputSignal] ? "load" : "other"}]
    lappend rows [concat $port_facts cell $pin_facts [llength $iterms] [$instance getName] [[$instance getMaster] getName] \
      $role [$instance getPlacementStatus] [expr {[$instance isDoNotTouch] ? "yes" : "no"}] \
      [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] $wire_um $timing]
  }

  # Clock tree root behind a clock port
  if {$name in $clock_ports} {
    set root_buffer [$block findInst clkbuf_0_$name]
    set blank [lrepeat [expr {2 * [llength $corners]}] -]
    if {$root_buffer eq "NULL"} {
      lappend rows [concat $port_facts root $pin_facts [llength $iterms] - - - - - - $wire_um $blank]
    } else {
      set inputs [lmap iterm [$root_buffer getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
      if {[llength $inputs] != 1} { error "port_table: clkbuf_0_$name has [llength $inputs] signal inputs" }
      lassign [pin_location [lindex $inputs 0]] x y
      lappend rows [concat $port_facts root $pin_facts [llength $iterms] [$root_buffer getName] \
        [[$root_buffer getMaster] getName] load [$root_buffer getPlacementStatus] \
        [expr {[$root_buffer isDoNotTouch] ? "yes" : "no"}] [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] \
        $wire_um $blank]
    }
  }
}

file mkdir $out_dir
set table $out_dir/port_table.tsv
set channel [open $table.partial w]
puts $channel "# scripts/port_table.tcl on $eco_dir, constraints [file tail $sdc_file], corners [join $corners {, }]"
puts $channel [join $columns \t]
foreach row $rows { puts $channel [join $row \t] }
puts $channel "end\t[llength $rows]"
close $channel
file rename -force $table.partial $table
puts "port_table: [llength $rows] rows for [llength [lsort -unique [lmap row $rows { lindex $row 0 }]]] ports in $table"
