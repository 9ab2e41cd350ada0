# Constraint, macro and supply checks on a placed layout, written as a report for ci_flow_checks.py
# Environment: FLOW_CHECK_DEF, FLOW_CHECK_SDC, FLOW_CHECK_REPORT, FLOW_CHECK_LAYOUT (1: macro and
# supply sections too), FLOW_CHECK_EDIT (optional script that damages the layout first)

source [file join [file dirname [info script]] .. flow setup.tcl]

read_def $env(FLOW_CHECK_DEF)
if {[info exists env(FLOW_CHECK_EDIT)] && $env(FLOW_CHECK_EDIT) ne ""} {
    source $env(FLOW_CHECK_EDIT)
}

set report [open $env(FLOW_CHECK_REPORT) w]

proc section {name lines} {
    puts $::report "begin $name"
    foreach line $lines { puts $::report $line }
    puts $::report "end $name"
    flush $::report
}

# Runs a command and returns every line that it printed through the logger.
proc captured {command} {
    utl::redirectStringBegin
    set failed [catch {uplevel #0 $command} message]
    set text [utl::redirectStringEnd]
    set lines [lsearch -all -inline -not [split $text "\n"] {}]
    if {$failed} { lappend lines "error: $message" }
    return $lines
}

proc overlap {first second} {
    expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
          [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}
}

# A box lies in a rectilinear outline when each corner, moved one unit inwards, is inside it
# and no corner of the outline lies strictly inside the box (the notch).
proc box_in_polygon {box points} {
    set vertices $points
    set x0 [expr {[$box xMin] + 1}]
    set y0 [expr {[$box yMin] + 1}]
    set x1 [expr {[$box xMax] - 1}]
    set y1 [expr {[$box yMax] - 1}]
    foreach {x y} [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1] {
        set inside 0
        set count [llength $vertices]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $vertices $i] xa ya
            lassign [lindex $vertices [expr {($i + 1) % $count}]] xb yb
            if {($ya > $y) != ($yb > $y) && $x < $xa + double($xb - $xa) * ($y - $ya) / ($yb - $ya)} {
                set inside [expr {!$inside}]
            }
        }
        if {!$inside} { return 0 }
    }
    foreach vertex $vertices {
        lassign $vertex x y
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return 0 }
    }
    return 1
}

# constraints: whatever reading the SDC prints is a finding
section sdc [captured [list read_sdc $env(FLOW_CHECK_SDC)]]

# unconstrained endpoints, missing delays and clocks
section check_setup [captured {check_setup -verbose}]

# Spare flops are meant to be unclocked: each clock pin named here, and the cell that drives it
set spare_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    set driver none
    set net [$clock getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
        }
    }
    lappend spare_clocks "[$inst getName]/CLK $driver"
}
section spare_clocks $spare_clocks

if {$env(FLOW_CHECK_LAYOUT)} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set die [$block getDieAreaPolygon]
    set core [$block getCoreAreaPolygon]

    # macros
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set lines [list "count [llength $macros]"]
    foreach inst $macros {
        set faults {}
        set status [$inst getPlacementStatus]
        if {$status ni {PLACED FIRM LOCKED COVER}} { lappend faults unplaced }
        set orient [$inst getOrient]
        if {$orient ni {R0 MX}} { lappend faults "orientation_$orient" }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { lappend faults off_grid }
        set box [$inst getBBox]
        if {![box_in_polygon $box [$die getPoints]]} { lappend faults outside_die }
        if {![box_in_polygon $box [$core getPoints]]} { lappend faults outside_core }
        foreach other $macros {
            if {$other ne $inst && [overlap $box [$other getBBox]]} { lappend faults "overlaps_[$other getName]" }
        }
        if {![llength $faults]} { set faults ok }
        lappend lines [list macro [$inst getName] [[$inst getMaster] getName] $orient $x $y [join $faults ,]]
    }
    section macros $lines

    # supply pins: every one on a supply net of its own kind
    set checked 0
    set lines {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            incr checked
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} {
                lappend lines [list open [$inst getName] [[$iterm getMTerm] getName]]
            } elseif {[$net getSigType] ne $kind} {
                lappend lines [list wrong_net [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            }
        }
    }
    section supply [linsert $lines 0 "count $checked"]

    # grid: each supply net in one piece, reaching every cell
    foreach net {VDD VSS} {
        section grid_$net [captured [list check_power_grid -net $net -dont_require_terminals]]
    }
}

close $report
