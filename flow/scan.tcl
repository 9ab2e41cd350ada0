# Full scan: flop swap after the floorplan, stitching by location after the first global placement

set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Chains by clock domain, in port order
set scan_domains {
  core_clk {0 1 2 3 4 5 6 7}
  hclk     {8}
  tck      {9}
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [$bterm getNet]
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $old_master]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $old_master]] $name]
    dict for {pin net} $pins { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped for their scan twins"

  # Clock gates that synthesis inferred have their test enable tied low
  set moved 0
  set gates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    incr gates
    set pin [$inst findITerm SCE]
    set old [$pin getNet]
    if {$old eq $enable} continue
    $pin disconnect
    $pin connect $enable
    if {$old ne "NULL"} { drop_dead_driver $old }
    incr moved
  }
  puts "scan: test enable of $moved of $gates clock gates moved to scan_en"
}

# Clock tracing
# Follows a clock pin back through buffers, inverters and clock gates to its port, and
# returns the port and whether the flop sees the falling edge.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$driver findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  return {}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# A first synchronizer stage takes its D, through buffers only, from a flop of another domain.
proc first_sync_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    if {[[$driver getMaster] getName] in $::scan_masters} {
      return [expr {[lindex [clock_of $driver] 0] ne $domain}]
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# A flop with a reset has its RESET_B driven by logic or a port, not by a tie cell.
proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL"} { return 0 }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { return 0 }
  if {[llength [$net getBTerms]]} { return 1 }
  set driver [driver_of $net]
  if {$driver eq ""} { return 0 }
  return [expr {![string match sg13g2_tie* [[$driver getMaster] getName]]}]
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Removes buffers and tie cells left driving nothing once a scan output is taken over.
proc drop_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [driver_of $net]
    if {$driver eq ""} return
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_tie* $master]} return
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc stitch_scan_chains {order_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::scan_masters [dict values $::scan_twins]
  set band [expr {20 * $dbu}]

  # Flops by domain
  set flops [dict create]
  set unclocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::scan_masters} continue
    lassign [clock_of $inst] domain inverted
    if {![dict exists $::scan_domains $domain]} { lappend unclocked [$inst getName]; continue }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend flops $domain [list $inverted $row $key $inst]
  }
  if {[llength $unclocked]} {
    error "scan: [llength $unclocked] flops on no known clock, such as [lrange $unclocked 0 4]"
  }

  set out [open $order_file w]
  puts $out "chain\tposition\tclock\tedge\tinstance\tscan_in\tscan_out"
  dict for {domain chains} $::scan_domains {
    if {![dict exists $flops $domain]} { error "scan: no flops on $domain" }

    # Snake through 20 um bands, then cut into chains of equal length
    set ordered [lsort -integer -index 2 [dict get $flops $domain]]
    set ordered [lsort -integer -index 1 $ordered]
    set count [llength $ordered]
    set chain_count [llength $chains]
    set start 0
    foreach chain $chains index [lsearch -all $chains *] {
      set length [expr {$count / $chain_count + ($index < $count % $chain_count)}]
      set members [lrange $ordered $start [expr {$start + $length - 1}]]
      incr start $length

      # Falling-edge flops lead their chain, so no bit is lost in shift
      set members [concat [lsearch -all -inline -index 0 $members 1] [lsearch -all -inline -index 0 $members 0]]
      set members [lmap member $members { lindex $member 3 }]

      # End every chain on a flop with a reset that is no first synchronizer stage, so its
      # scan output is known after reset and never carries a metastable value to a port
      set last [expr {[llength $members] - 1}]
      for {set swap $last} {$swap >= 0} {incr swap -1} {
        set candidate [lindex $members $swap]
        if {[has_reset $candidate] && ![first_sync_stage $candidate $domain]} break
      }
      if {$swap < 0} { error "scan: chain $chain has no flop with a reset to end on" }
      set tail [lindex $members $last]
      lset members $last [lindex $members $swap]
      lset members $swap $tail

      set scan_in "scan_in\[$chain\]"
      set scan_out "scan_out\[$chain\]"
      set previous [port_net $scan_in]
      foreach inst $members position [lsearch -all $members *] {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
        set edge [expr {[lindex [clock_of $inst] 1] ? "fall" : "rise"}]
        puts $out "$chain\t$position\t$domain\t$edge\t[$inst getName]\t$scan_in\t$scan_out"
      }
      set port [$block findBTerm $scan_out]
      set old [$port getNet]
      $port disconnect
      $port connect $previous
      drop_dead_driver $old
      puts "scan: chain $chain on $domain, [llength $members] flops"
    }
  }
  close $out
}

# Every clock gate must open in shift, so its SCE pin has to follow scan_en through buffers and
# pairs of inverters alone.
proc check_gate_test_enables {} {
  set enable [port_net scan_en]
  set gates 0
  set stray {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    incr gates
    set net [[$inst findITerm SCE] getNet]
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL" && $net ne $enable} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_inv_* $master]} {
        set inverted [expr {!$inverted}]
      } elseif {![string match sg13g2_buf_* $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$net ne $enable || $inverted} { lappend stray [$inst getName] }
  }
  if {[llength $stray]} {
    error "scan: [llength $stray] of $gates clock gates have a test enable off scan_en, such as [lrange $stray 0 4]"
  }
  puts "scan: every one of $gates clock gates has its test enable on scan_en"
}
