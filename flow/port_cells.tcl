# Port cells: the one buffer between each port and the logic, beside its pin

set clock_ports {core_clk hclk tck}

proc port_cell {port} {
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} { return "" }
  set iterm [lindex [$net getITerms] 0]
  if {[$iterm isOutputSignal] == ([$port getIoType] eq "INPUT")} { return "" }
  return [$iterm getInst]
}

proc signal_ports {} {
  lmap port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND} || [$port getNet] eq "NULL"} continue
    if {![llength [[$port getNet] getITerms]]} continue
    set port
  }
}

# The row position next to a pin, on the inner side of its edge: the first row or site column
# inside the core in the direction that lies in a row.
proc pin_inner_location {port master} {
  set block [ord::get_db_block]
  set box [$port getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set step [expr {5 * [$block getDbUnitsPerMicron]}]
  set width [$master getWidth]
  set height [$master getHeight]
  foreach {dx dy} [list 0 $step 0 -$step $step 0 -$step 0] {
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set probe_x [expr {$x + $dx}]
      set probe_y [expr {$y + $dy}]
      if {$probe_x < [$row_box xMin] || $probe_x > [$row_box xMax] ||
          $probe_y < [$row_box yMin] || $probe_y > [$row_box yMax]} continue
      if {$dy > 0} { return [list [expr {$x - $width / 2}] [$row_box yMin]] }
      if {$dy < 0} { return [list [expr {$x - $width / 2}] [expr {[$row_box yMax] - $height}]] }
      if {$dx > 0} { return [list [$row_box xMin] [expr {$y - $height / 2}]] }
      return [list [expr {[$row_box xMax] - $width}] [expr {$y - $height / 2}]]
    }
  }
  error "port_cells: no row beside the pin of [$port getName]"
}

# The first free site next to a pin: the legal row position with the least distance from the
# pin to the cell's centre, clear of fixed cells, port buffers already placed and every placement
# blockage. Legalization treats the partial blockages as closed, and would otherwise push the
# buffers of pins beside one into the rows behind their neighbours' (over 38 um in run r16).
proc port_site {port master obstacles} {
  set block [ord::get_db_block]
  set reach [expr {60 * [$block getDbUnitsPerMicron]}]
  set box [$port getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]
  set width [$master getWidth]
  set height [$master getHeight]
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {[$row_box getDY] != $height} continue
    if {$row_y > $pin_y + $reach || $row_y + $height < $pin_y - $reach} continue
    if {[$row_box xMin] > $pin_x + $reach || [$row_box xMax] < $pin_x - $reach} continue
    set spans {}
    foreach obstacle $obstacles {
      lassign $obstacle x1 y1 x2 y2
      if {$y2 > $row_y && $y1 < $row_y + $height} { lappend spans [list $x1 $x2] }
    }
    set wanted [list [expr {$pin_x - $width / 2}] [$row_box xMin] [expr {[$row_box xMax] - $width}]]
    foreach span $spans { lappend wanted [lindex $span 1] [expr {[lindex $span 0] - $width}] }
    set step [$row getSpacing]
    set origin [$row_box xMin]
    foreach x_wanted $wanted {
      set site [expr {int(floor(double($x_wanted - $origin) / $step))}]
      foreach x [list [expr {$origin + $site * $step}] [expr {$origin + ($site + 1) * $step}]] {
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
        set free 1
        foreach span $spans {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0; break }
        }
        if {!$free} continue
        set cost [expr {abs($x + $width / 2 - $pin_x) + abs($row_y + $height / 2 - $pin_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $row_y [$row getOrient]] }
      }
    }
  }
  if {$best eq ""} { error "port_cells: no free site within reach of [$port getName]" }
  return [lrange $best 1 end]
}

# Each port gets exactly one buffer of the given master, fixed on the first free site next to its
# pin and kept with its port net, so that no repair resizes it, moves it or hangs another load on
# the port. The legalization that follows places the other cells around it.
proc place_port_cells {input_master output_master} {
  set block [ord::get_db_block]
  set obstacles {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set placed {}
  foreach port [signal_ports] {
    if {[$port getName] in $::clock_ports} continue
    set input [expr {[$port getIoType] eq "INPUT"}]
    set cell [port_cell $port]
    if {$cell eq "" || ![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      insert_buffer -net [[$port getNet] getName] -buffer_cell [expr {$input ? $input_master : $output_master}] \
        -buffer_name port_buffer -net_name port_net
      set cell [port_cell $port]
      if {$cell eq ""} { error "port_cells: no single buffer on [$port getName] after insertion" }
    }
    set master [[ord::get_db] findMaster [expr {$input ? $input_master : $output_master}]]
    if {[$cell getMaster] ne $master} { $cell swapMaster $master }
    lassign [port_site $port $master $obstacles] x y orient
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    lappend obstacles [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
    lappend placed $cell
  }
  keep_port_cells
  return $placed
}

proc keep_port_cells {{with_clocks 0}} {
  set cells {}
  set nets {}
  foreach port [signal_ports] {
    if {!$with_clocks && [$port getName] in $::clock_ports} continue
    set cell [port_cell $port]
    if {$cell eq ""} { error "port_cells: [$port getName] has no single port cell" }
    lappend cells [$cell getName]
    lappend nets [[$port getNet] getName]
  }
  set_dont_touch [get_cells $cells]
  set_dont_touch [get_nets $nets]
  return [llength $cells]
}

proc fix_port_cells {{with_clocks 0}} {
  foreach port [signal_ports] {
    if {!$with_clocks && [$port getName] in $::clock_ports} continue
    [port_cell $port] setPlacementStatus FIRM
  }
}

# Clock ports: a buffer at the pin drives the wire to the tree's root, so the chip's clock
# driver sees one cell. It comes after the tree and adds the same delay to every sink.
proc buffer_clock_ports {master} {
  set block [ord::get_db_block]
  set um [expr {double([$block getDbUnitsPerMicron])}]
  foreach name $::clock_ports {
    set port [$block findBTerm $name]
    set cell [port_cell $port]
    if {$cell ne "" && [[$cell getMaster] getName] eq $master && [string match clock_port_buffer* [$cell getName]]} continue
    lassign [pin_inner_location $port [[ord::get_db] findMaster $master]] x y
    insert_buffer -net [[$port getNet] getName] -buffer_cell $master \
      -location [list [expr {$x / $um}] [expr {$y / $um}]] -buffer_name clock_port_buffer -net_name clock_port_net
    if {[port_cell $port] eq ""} { error "port_cells: no single buffer on $name after insertion" }
    puts "port_cells: $name buffered at its pin by [[port_cell $port] getName]"
  }
}
