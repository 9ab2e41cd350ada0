# Port budgets as the flow times them, against sign-off's timing of the same netlist
# Usage: BUILD=build OUT=build/port_check sta -no_init -exit scripts/port_check.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set build [file normalize [setting BUILD $root/build]]
set design nidd_topo

set netlist $build/eco/$design.v
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
proc parasitics_file {reading corner} {
  if {$reading eq "flow"} { return $::build/eco/$::design.$corner.spef }
  return $::build/signoff/parasitics/[dict get $::corner_names $corner].spef
}

# Port groups
set groups {
  tower   {twr_valid twr_sop twr_data*}
  reset   {core_rst_n}
  cluster {clu_*}
  ahb     {ahb_* hresetn}
  jtag    {jtag_tms jtag_tdi jtag_tdo trst_n}
  scan    {scan_in* scan_out*}
}
# The scan ports are timed in shift too, where they carry the chains' data at 25 MHz
set mode_groups {func {tower reset cluster ahb jtag scan} shift {scan}}

# Timing session: one reading, one mode, one or both corners

proc session {} {
  set reading $::env(PORT_READING)
  set mode $::env(PORT_MODE)
  set corners $::env(PORT_CORNERS)
  set order $::env(PORT_ORDER)
  set result $::env(PORT_RESULT)
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set memories {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

  # Libraries
  # The flow reads the platform's copy of a macro view first, as sign-off does.
  define_corners {*}$corners
  foreach corner $corners {
    set condition [dict get $::corner_names $corner]
    set memory_condition [expr {$corner eq "fast" ? "fast_1p32V_m55C" : $condition}]
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$condition.lib
    foreach memory $memories {
      set path $platform/lib/${memory}_$memory_condition.lib
      if {![file exists $path]} { set path $sram_lib/${memory}_$memory_condition.lib }
      read_liberty -corner $corner $path
    }
  }
  read_verilog $::netlist
  link_design $::design

  # Reading order
  # A set_load read after the SPEF keeps the reduced net models of the first read until the
  # SPEF is read again, so the new order reads the parasitics on both sides of the constraints.
  set steps [expr {$order eq "old" && $reading eq "flow" ? {constraints parasitics} : {parasitics constraints parasitics}}]
  foreach step $steps {
    if {$step eq "parasitics"} {
      foreach corner $corners { read_spef -corner $corner [parasitics_file $reading $corner] }
    } else {
      set ::clock_tree_built 1
      read_sdc $::root/constraints/$mode.sdc
      set_propagated_clock [all_clocks]
    }
  }

  set out [open $result.partial w]
  if {![array exists ::clock_arrival::chosen]} { error "port_check: the constraints picked no reference pin" }
  set references {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    dict set references $clock $::clock_arrival::chosen($key)
    foreach corner $corners {
      puts $out [join [list reference $mode $clock $label $corner {*}[clock_arrival $::clock_arrival::chosen($key) $clock $corner]] \t]
    }
  }

  foreach group [dict get $::mode_groups $mode] {
    set ports [get_ports [dict get $::groups $group]]
    set inputs [lmap port $ports { if {[get_property $port direction] ne "input"} continue; set port }]
    set outputs [lmap port $ports { if {[get_property $port direction] ne "output"} continue; set port }]
    foreach corner $corners {
      foreach {side check} {max setup min hold} {
        set worst ""
        foreach {direction ports} [list from $inputs to $outputs] {
          if {![llength $ports]} continue
          set facts [worst_path [find_timing_paths -path_delay $side -corner $corner -$direction $ports \
            -group_path_count 1 -endpoint_path_count 1]]
          if {$facts ne "" && ($worst eq "" || [lindex $facts 0] < [lindex $worst 0])} { set worst $facts }
        }
        if {$worst eq ""} {
          puts $out [join [list nopath $mode $group $check $corner] \t]
          continue
        }
        puts $out [join [list slack $mode $group $check $corner {*}[path_facts $worst $references $corner]] \t]
      }
    }
  }

  # Clock tree position of the port registers
  foreach {group side} {tower from cluster to} {
    if {$group ni [dict get $::mode_groups $mode]} continue
    set ports [get_ports [dict get $::groups $group]]
    foreach corner $corners {
      set seen {}
      foreach end [find_timing_paths -path_delay min -corner $corner -$side $ports -group_path_count 100000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$end is_unconstrained]} continue
        set clock [get_name [expr {$side eq "from" ? [get_property $end startpoint_clock] : [$end target_clk]}]]
        dict set seen [register_pin $end $side] $clock
      }
      dict for {pin clock} $seen {
        puts $out [join [list register $mode $group $corner [get_full_name $pin] {*}[clock_arrival $pin $clock $corner]] \t]
      }
      if {![dict size $seen]} { puts $out [join [list noregister $mode $group $corner] \t] }
    }
  }

  puts $out end
  close $out
  file rename -force $result.partial $result
}

# Early and late arrival (ns) of the clock's active edge at a register clock pin, without the edge's own time
proc clock_arrival {pin clock corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 6 $pin
  set text [sta::redirect_string_end]
  set waveform [[sta::find_clock $clock] waveform]
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f } $line -> name mark early late]} continue
    if {$name ne $clock || ![string is double -strict $early] || ![string is double -strict $late]} continue
    set edge [sta::time_sta_ui [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]]
    return [list [format %.6f [expr {$early - $edge}]] [format %.6f [expr {$late - $edge}]]]
  }
  error "port_check: no rising arrival of $clock at [get_full_name $pin] at the $corner corner in:\n$text"
}

# The register clock pin at the far end of a port path
proc register_pin {end side} {
  set pin [expr {$side eq "from" ? [[$end target_clk_path] pin] : [launch_clock_pin [get_property $end startpoint]]}]
  if {$pin eq "" || $pin eq "NULL" || [$pin is_top_level_port]} {
    error "port_check: the path to [get_full_name [$end pin]] has no register at its far end"
  }
  return $pin
}

# A register startpoint is its output pin; its clock arrival is read at the clock pin
proc launch_clock_pin {start} {
  if {[$start is_top_level_port]} { return $start }
  set clocks [lmap pin [get_pins -of_objects [$start instance]] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
    set pin
  }]
  if {[llength $clocks] != 1} { error "port_check: [get_full_name $start] has [llength $clocks] clock pins" }
  lindex $clocks 0
}

# The worst of a search's path ends as {slack start end clock register}, read out at once because
# the next search deletes them
proc worst_path {ends} {
  set worst ""
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
  }
  if {$worst eq ""} { return "" }
  set start [get_property $worst startpoint]
  set input [$start is_top_level_port]
  set launch_clock [get_name [get_property $worst startpoint_clock]]
  set capture_clock [get_name [$worst target_clk]]
  set clock [expr {$input ? $launch_clock : $capture_clock}]
  # The register may run on another clock than the port, as trst_n's path to the BIST status
  # sender on core_clk does.
  set register_clock [expr {$input ? $capture_clock : $launch_clock}]
  set register [expr {$input ? [[$worst target_clk_path] pin] : [launch_clock_pin $start]}]
  list [sta::time_sta_ui [$worst slack]] $start [$worst pin] $clock $register $register_clock
}

# slack start end reference-pin reference-early reference-late register-pin register-early register-late
proc path_facts {worst references corner} {
  lassign $worst slack start end clock register register_clock
  if {![dict exists $references $clock]} { error "port_check: no reference pin was picked for $clock" }
  set reference [dict get $references $clock]
  set facts [list [format %.6f $slack] [get_full_name $start] [get_full_name $end] \
    [get_full_name $reference] {*}[clock_arrival $reference $clock $corner]]
  if {$register eq "NULL" || [$register is_top_level_port]} { return [concat $facts - - -] }
  concat $facts [get_full_name $register] [clock_arrival $register $register_clock $corner]
}

# Check: every session, then the comparison

proc fail {message} {
  puts "FAIL port_check: $message"
  exit 1
}

proc launch {name reading mode corners} {
  set ::env(PORT_READING) $reading
  set ::env(PORT_MODE) $mode
  set ::env(PORT_CORNERS) $corners
  set ::env(PORT_RESULT) $::out/$name.tsv
  file delete $::out/$name.tsv
  set channel [open |[list sta -no_init -threads 1 -exit $::script 2>@1] r]
  foreach key {PORT_READING PORT_MODE PORT_CORNERS PORT_RESULT} { unset ::env($key) }
  fconfigure $channel -blocking 0
  set log [open $::out/$name.log w]
  fileevent $channel readable [list collect $name $channel $log]
  incr ::running
}

proc collect {name channel log} {
  puts -nonewline $log [read $channel]
  if {![eof $channel]} return
  fconfigure $channel -blocking 1
  if {[catch { close $channel } message]} { lappend ::crashed "$name ([string trim $message])" }
  close $log
  incr ::running -1
}

proc read_results {name} {
  set path $::out/$name.tsv
  if {![file exists $path]} { fail "session $name wrote no result, see $::out/$name.log" }
  set lines [split [string trim [read [set channel [open $path]]]] \n]
  close $channel
  if {[lindex $lines end] ne "end"} { fail "session $name ended early, see $::out/$name.log" }
  lrange $lines 0 end-1
}

proc ps {seconds} { format %+.1f [expr {$seconds * 1000}] }

proc check {} {
  # ORDER=old reads the flow's constraints before its parasitics, as the flow did up to release 1.2.
  set order [setting ORDER new]
  set tolerance [setting TOLERANCE_PS 5]
  set jobs [setting JOBS 2]
  set modes [setting MODES {func shift}]
  if {$order ni {new old}} { fail "ORDER is $order, not new or old" }
  if {![string is double -strict $tolerance] || $tolerance < 0} { fail "TOLERANCE_PS is $tolerance" }
  if {![string is integer -strict $jobs] || $jobs < 1} { fail "JOBS is $jobs" }
  foreach mode $modes { if {![dict exists $::mode_groups $mode]} { fail "no port groups for mode $mode" } }
  set ::out [file normalize [setting OUT $::build/port_check]]
  file mkdir $::out
  set ::env(PORT_ORDER) $order
  set ::env(BUILD) $::build

  # Inputs
  set needed [list $::netlist]
  foreach reading {flow signoff} { foreach corner {slow fast} { lappend needed [parasitics_file $reading $corner] } }
  foreach mode $modes { lappend needed $::root/constraints/$mode.sdc }
  foreach path $needed { if {![file readable $path]} { fail "missing $path" } }
  if {[auto_execok sta] eq ""} { fail "no sta on PATH" }

  # Sessions
  # The flow times both corners in one session; sign-off times one corner a session.
  set sessions {}
  foreach mode $modes {
    lappend sessions [list flow_$mode flow $mode {slow fast}]
    foreach corner {slow fast} { lappend sessions [list signoff_${mode}_$corner signoff $mode $corner] }
  }
  set ::crashed {}
  set ::running 0
  foreach session $sessions {
    while {$::running >= $jobs} { vwait ::running }
    launch {*}$session
  }
  while {$::running > 0} { vwait ::running }
  if {[llength $::crashed]} { fail "sessions failed: [join $::crashed {; }]" }

  # Results
  set slacks {}
  set references {}
  set registers {}
  set missing {}
  foreach session $sessions {
    lassign $session name reading
    foreach line [read_results $name] {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        reference { dict set references $reading {*}[lrange $fields 1 4] [lrange $fields 5 6] }
        slack { dict set slacks $reading {*}[lrange $fields 1 4] [lrange $fields 5 end] }
        register { dict set registers $reading {*}[lrange $fields 1 3] [lindex $fields 4] [lrange $fields 5 6] }
        nopath { lappend missing "$reading [join [lrange $fields 1 end]]: no path" }
        noregister { lappend missing "$reading [join [lrange $fields 1 end]]: no register" }
        default { fail "$name: cannot read '$line'" }
      }
    }
  }

  puts "port_check: ORDER=$order, tolerance $tolerance ps, build $::build"
  puts ""
  puts "Reference pins (clock arrival early/late, ns)"
  foreach reading {flow signoff} {
    dict for {mode clocks} [dict get $references $reading] {
      dict for {clock pins} $clocks {
        dict for {pin corners} $pins {
          set times [join [lmap {corner pair} $corners { format "%s %.3f/%.3f" $corner {*}$pair }] ", "]
          puts [format "  %-8s %-6s %-9s %s  %s" $reading $mode $clock $pin $times]
        }
      }
    }
  }
  foreach mode $modes {
    foreach clock {core_clk hclk tck} {
      foreach reading {flow signoff} {
        if {![dict exists $references $reading $mode $clock]} { lappend missing "$reading $mode: no reference pin for $clock" }
      }
    }
  }

  # Slack table
  puts ""
  puts [format "%-6s %-8s %-6s %-5s %9s %9s %8s %8s %8s %8s  %s" mode group check corner flow sign-off diff_ps \
    ref_ps reg_ps rest_ps verdict]
  set failed {}
  foreach mode $modes {
    foreach group [dict get $::mode_groups $mode] {
      foreach check {setup hold} {
        foreach corner {slow fast} {
          set key [list $mode $group $check $corner]
          if {![dict exists $slacks flow {*}$key] || ![dict exists $slacks signoff {*}$key]} {
            lappend missing "[join $key]: no slack from [expr {[dict exists $slacks flow {*}$key] ? "sign-off's" : "the flow's"} ] reading"
            continue
          }
          set flow [dict get $slacks flow {*}$key]
          set signoff [dict get $slacks signoff {*}$key]
          set difference [expr {[lindex $flow 0] - [lindex $signoff 0]}]
          set verdict [expr {$difference * 1000 > $tolerance ? "FAIL" : "ok"}]
          if {$verdict eq "FAIL"} { lappend failed [join $key] }
          lassign [split_difference $flow $signoff $check] reference register rest
          puts [format "%-6s %-8s %-6s %-5s %+9.3f %+9.3f %8s %8s %8s %8s  %s" {*}$key [lindex $flow 0] [lindex $signoff 0] \
            [ps $difference] $reference $register $rest $verdict]
        }
      }
    }
  }

  puts ""
  puts "Worst paths (flow | sign-off)"
  foreach reading {flow signoff} {
    dict for {mode groups} [dict get $slacks $reading] {
      dict for {group checks} $groups {
        dict for {check corners} $checks {
          dict for {corner facts} $corners {
            puts [format "  %-8s %-6s %-8s %-6s %-5s %+.3f %s -> %s" $reading $mode $group $check $corner {*}[lrange $facts 0 2]]
          }
        }
      }
    }
  }

  # Port registers against the reference: mid arrival minus the reference's, ns
  puts ""
  puts "Port registers against the reference (mid arrival minus the reference's, ns: min mean max over the registers)"
  foreach reading {flow signoff} {
    if {![dict exists $registers $reading]} continue
    dict for {mode groups} [dict get $registers $reading] {
      dict for {group corners} $groups {
        dict for {corner pins} $corners {
          set reference_time ""
          dict for {pin times} [dict get $references $reading $mode core_clk] {
            if {[dict exists $times $corner]} { set reference_time [expr {[tcl::mathop::+ {*}[dict get $times $corner]] / 2}] }
          }
          if {$reference_time eq ""} { fail "$reading $mode: no core_clk reference at the $corner corner" }
          set offsets [lmap {pin pair} $pins { expr {[tcl::mathop::+ {*}$pair] / 2 - $reference_time} }]
          set offsets [lsort -real $offsets]
          puts [format "  %-8s %-6s %-8s %-5s %4d registers %+.3f %+.3f %+.3f" $reading $mode $group $corner \
            [llength $offsets] [lindex $offsets 0] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [lindex $offsets end]]
        }
      }
    }
  }

  puts ""
  foreach line $missing { puts "FAIL port_check: $line" }
  foreach key $failed { puts "FAIL port_check: $key: the flow reads the port budget more than $tolerance ps kinder than sign-off" }
  if {[llength $missing] || [llength $failed]} { exit 1 }
  puts "PASS port_check: every port group within $tolerance ps of sign-off"
}

# Parts of a slack difference in ps: the reference's arrival, the register's arrival (marked with * where
# the two worst paths end at different registers) and the rest
proc split_difference {flow signoff check} {
  lassign $flow - start - reference_pin reference_early reference_late register_pin register_early register_late
  lassign $signoff - other_start - other_reference other_reference_early other_reference_late other_register \
    other_register_early other_register_late
  if {$register_pin eq "-" || $other_register eq "-"} { return {- - -} }
  # Input paths launch from the reference and capture at the register; outputs the other way round.
  # Setup takes the late launch and the early capture, hold the early launch and the late capture.
  set input [expr {![string match */* $start]}]
  set launch_side [expr {$check eq "setup" ? 1 : 0}]
  set capture_side [expr {1 - $launch_side}]
  set sign [expr {$check eq "setup" ? -1 : 1}]
  set launch [expr {$input ? "reference" : "register"}]
  foreach part {reference register} {
    set side [expr {$part eq $launch ? $launch_side : $capture_side}]
    set part_sign [expr {$part eq $launch ? $sign : -$sign}]
    set here [lindex [list [set ${part}_early] [set ${part}_late]] $side]
    set there [lindex [list [set other_${part}_early] [set other_${part}_late]] $side]
    set delta($part) [expr {$part_sign * ($here - $there)}]
  }
  set total [expr {[lindex $flow 0] - [lindex $signoff 0]}]
  set mark [expr {$register_pin eq $other_register ? "" : "*"}]
  list [ps $delta(reference)] [ps $delta(register)]$mark [ps [expr {$total - $delta(reference) - $delta(register)}]]
}

if {[info exists ::env(PORT_READING)]} {
  session
} else {
  check
}
