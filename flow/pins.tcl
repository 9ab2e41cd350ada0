# Port placement by interface

proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return [lsort -dictionary $names]
}

# Pins are 1.2 um long, reach the die edge, and sit on every fifth track of their layer.
set pin_length 1.2
set pin_step_vertical [expr {5 * 0.48}]
set pin_step_horizontal [expr {5 * 0.42}]

proc place_edge {ports layer edge start} {
  set half [expr {$::pin_length / 2.0}]
  set position $start
  foreach port $ports {
    switch $edge {
      bottom { set location [list $position $half]; set size [list 0.2 $::pin_length]; set step $::pin_step_vertical }
      left   { set location [list $half $position]; set size [list $::pin_length 0.2]; set step $::pin_step_horizontal }
      notch_side { set location [list [expr {$::half_width - $half}] $position]; set size [list $::pin_length 0.2]; set step $::pin_step_horizontal }
      notch_floor { set location [list $position [expr {$::half_height - $half}]]; set size [list 0.2 $::pin_length]; set step $::pin_step_vertical }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
  return $position
}

# Tower input on both inner edges of the notch, starting 10 um from its corner
set tower_upper {}
set tower_lower {}
foreach port [ports_matching twr_*] {
  if {[regexp {^twr_data\[([0-9]+)\]$} $port -> bit] && $bit < 32} {
    lappend tower_lower $port
  } else {
    lappend tower_upper $port
  }
}
place_edge $tower_upper Metal3 notch_side [expr {$half_height + 10}]
place_edge [lreverse $tower_lower] Metal2 notch_floor [expr {$half_width + 10}]

# Cluster output on the left edge, centred on the short leg
set cluster [ports_matching {clu_*}]
set span [expr {[llength $cluster] * $pin_step_horizontal}]
place_edge $cluster Metal3 left [expr {($half_height + $die_height - $span) / 2.0}]

# Bottom edge: test and JTAG left of the middle, clocks and resets at the middle, AHB towards the bus controller on the right
set clocks [ports_matching {core_clk core_rst_n hclk hresetn tck trst_n}]
set test [ports_matching {jtag_* test_mode scan_en scan_in* scan_out*}]
set bus [ports_matching {ahb_*}]
set middle [expr {$die_width / 2.0}]
place_edge $test Metal2 bottom [expr {$middle - 40 - [llength $test] * $pin_step_vertical}]
place_edge $clocks Metal2 bottom [expr {$middle - [llength $clocks] * $pin_step_vertical / 2.0}]
place_edge $bus Metal2 bottom [expr {$middle + 0.75 * $half_width - [llength $bus] * $pin_step_vertical / 2.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }
