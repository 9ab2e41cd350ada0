#!/usr/bin/env python3
"""Clock insertion delay and skew of a laid-out block, one corner at a time, with OpenROAD's timer.

Every register and macro clock pin gets its clock arrival, midway between the early and the late
(derated) one, as sign-off counts it. For each clock the table gives the sinks, the least, mean
and largest arrival, their spread, and how far the registers at each port group and the macro
clock pins lie from the mean.

It also gives the transition at every pin of the clock nets (those the layout marks as clock
nets, from the tree's root to the register and macro pins) against the constraints' limit on
clock paths, and fails where one is over it.
"""
import argparse
import os
import re
import statistics
import subprocess
import sys
import tempfile

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")
MEMORIES = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist",
            "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
CORNERS = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"), "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C")}

# Port groups whose registers sign-off holds near the mean arrival; the resets reach every register
# of their domain and are counted with the whole clock.
PORT_GROUPS = {"tower input": "twr_*", "cluster output": "clu_*", "AHB": "ahb_*", "JTAG": "jtag_*",
               "scan": "scan_*"}


def kit_view(memory, kind, suffix):
    for folder in (os.path.join(PLATFORM, kind), os.path.join(SRAM, kind)):
        path = os.path.join(folder, memory + suffix)
        if os.path.exists(path):
            return path
    sys.exit(f"clock_report: no {kind} view of {memory}")


def session_script(args, corner, table, slew_table):
    cell_corner, macro_corner = CORNERS[corner]
    lines = [f"set_thread_count {args.threads}",
             f"read_lef {PLATFORM}/lef/sg13g2_tech.lef",
             f"read_lef {PLATFORM}/lef/sg13g2_stdcell.lef"]
    lines += [f"read_lef {kit_view(memory, 'lef', '.lef')}" for memory in MEMORIES]
    lines.append(f"read_liberty {PLATFORM}/lib/sg13g2_stdcell_{cell_corner}.lib")
    lines += [f"read_liberty {kit_view(memory, 'lib', f'_{macro_corner}.lib')}" for memory in MEMORIES]
    lines += [f"read_def {os.path.abspath(args.def_file)}",
              "set ::clock_tree_built 1",
              f"read_sdc {os.path.abspath(args.sdc)}",
              "set_propagated_clock [all_clocks]"]
    if args.spef:
        lines.append(f"read_spef {os.path.abspath(args.spef.format(corner=corner))}")
    else:
        lines += [f"source {PLATFORM}/setRC.tcl", "estimate_parasitics -placement"]
    lines += ["report_worst_slack -max",
              f"set out [open {table} w]",
              "set sinks [concat [all_registers -clock_pins] "
              "[get_pins -quiet -of_objects [get_cells -quiet -filter is_macro] -filter is_clock]]",
              # Registers that a port reaches through buffers and inverters alone, found by walking
              # the netlist, since OpenROAD's timer has no fanout query
              "proc buffered {cell} { set ref [get_property $cell ref_name]; "
              "expr {[string match sg13g2_buf* $ref] || [string match sg13g2_inv* $ref] || [string match sg13g2_dly* $ref]} }",
              "proc clocked {cell} { expr {[llength [get_pins -quiet -of_objects $cell -filter is_clock]] > 0} }",
              "proc port_registers {port direction} {",
              "  set found {}",
              "  set frontier [get_nets -quiet [get_full_name $port]]",
              "  for {set depth 0} {[llength $frontier] && $depth < 8} {incr depth} {",
              "    set next {}",
              "    foreach net $frontier {",
              "      set side [expr {$direction eq \"input\" ? \"input\" : \"output\"}]",
              "      foreach pin [get_pins -quiet -of_objects $net -filter \"direction == $side\"] {",
              "        set cell [get_cells -of_objects $pin]",
              "        if {[clocked $cell]} { lappend found [get_full_name $cell]; continue }",
              "        if {![buffered $cell]} continue",
              "        set other [expr {$direction eq \"input\" ? \"output\" : \"input\"}]",
              "        foreach through [get_pins -quiet -of_objects $cell -filter \"direction == $other\"] {",
              "          lappend next [get_nets -quiet -of_objects $through]",
              "        }",
              "      }",
              "    }",
              "    set frontier $next",
              "  }",
              "  return $found",
              "}",
              "foreach group_name {" + " ".join("{" + name + "}" for name in PORT_GROUPS) + "} pattern {"
              + " ".join(PORT_GROUPS.values()) + "} {",
              "  set cells {}",
              "  foreach port [get_ports -quiet $pattern] {",
              "    foreach cell [port_registers $port [get_property $port direction]] { lappend cells $cell }",
              "  }",
              "  foreach cell [lsort -unique $cells] { dict lappend port_cells $cell $group_name }",
              "}",
              "foreach pin $sinks {",
              "  set clocks [get_property $pin clocks]",
              "  if {![llength $clocks]} continue",
              # A register behind an inverted clock sees its rising edge half a period late, so
              # the edge that arrives first gives the tree's own delay.
              "  set late [get_property $pin arrival_max_rise]",
              "  set early [get_property $pin arrival_min_rise]",
              "  set late_fall [get_property $pin arrival_max_fall]",
              "  set early_fall [get_property $pin arrival_min_fall]",
              "  if {$late_fall ne \"\" && $early_fall ne \"\" && ($late eq \"\" || $late_fall < $late)} {",
              "    set late $late_fall",
              "    set early $early_fall",
              "  }",
              "  if {$late eq \"\" || $early eq \"\"} continue",
              "  set cell [get_full_name [get_cells -of_objects $pin]]",
              "  set groups [expr {[info exists port_cells] && [dict exists $port_cells $cell] ? "
              "[join [dict get $port_cells $cell] ,] : \"\"}]",
              "  set kind [expr {[get_property [get_cells -of_objects $pin] is_macro] ? \"macro\" : \"register\"}]",
              "  puts $out \"[get_full_name $pin]\\t[get_full_name [lindex $clocks 0]]\\t$kind\\t$early\\t$late\\t$groups\"",
              "}",
              "close $out",
              # Every pin of the clock nets with its worst transition; a pin that the timer can't
              # find is written as such, and the report fails on it
              f"set slews [open {slew_table} w]",
              "foreach net [[ord::get_db_block] getNets] {",
              "  if {[$net getSigType] ne \"CLOCK\"} continue",
              "  foreach iterm [$net getITerms] {",
              "    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]",
              "    set pin [get_pins -quiet $name]",
              "    set slew [expr {[llength $pin] == 1 ? [get_property $pin slew_max] : \"missing\"}]",
              "    puts $slews \"$name\\t[$net getName]\\t$slew\"",
              "  }",
              "}",
              "close $slews"]
    return "\n".join(lines) + "\n"


def measure(args, corner, folder):
    table = os.path.join(folder, f"arrivals_{corner}.tsv")
    slew_table = os.path.join(folder, f"clock_slews_{corner}.tsv")
    script = os.path.join(folder, f"arrivals_{corner}.tcl")
    with open(script, "w") as handle:
        handle.write(session_script(args, corner, table, slew_table))
    log = os.path.join(folder, f"arrivals_{corner}.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-threads", str(args.threads), "-exit", script],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(table) or not os.path.exists(slew_table):
        sys.exit(f"clock_report: the {corner} session failed, see {log}")
    rows = []
    with open(table) as handle:
        for line in handle:
            pin, clock, kind, early, late, groups = line.rstrip("\n").split("\t")
            rows.append((pin, clock, kind, float(early), float(late), [g for g in groups.split(",") if g]))
    if not rows:
        sys.exit(f"clock_report: no clock pin has an arrival at the {corner} corner, see {log}")
    slews = []
    with open(slew_table) as handle:
        for line in handle:
            pin, net, slew = line.rstrip("\n").split("\t")
            if slew == "missing":
                sys.exit(f"clock_report: the timer has no pin {pin} of clock net {net} at the {corner} corner")
            slews.append((pin, net, float(slew)))
    if not slews:
        sys.exit(f"clock_report: no clock net in {args.def_file}")
    return rows, slews


def clock_path_limit(sdc):
    """The constraints' transition limit on clock paths, following the files they source."""
    found = []
    with open(sdc) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["source"] and "[file dirname [info script]]" in line:
                name = re.search(r"\]\s+(\S+?)\]", line)
                if name:
                    found += [clock_path_limit(os.path.join(os.path.dirname(sdc), name.group(1)))]
            elif words[:2] == ["set_max_transition", "-clock_path"]:
                found.append(float(words[2]))
    found = [value for value in found if value is not None]
    return found[-1] if found else None


def summarize(corner, rows):
    lines = []
    for clock in sorted({row[1] for row in rows}):
        registers = [row for row in rows if row[1] == clock and row[2] == "register"]
        if not registers:
            continue
        middle = [(row[3] + row[4]) / 2 for row in registers]
        mean = statistics.fmean(middle)
        lines.append((corner, clock, "registers", len(registers), min(middle), mean, max(middle),
                      max(middle) - min(middle), max(abs(value - mean) for value in middle)))
        groups = sorted({group for row in registers for group in row[5]})
        for group in groups:
            values = [(row[3] + row[4]) / 2 for row in registers if group in row[5]]
            lines.append((corner, clock, f"ports: {group}", len(values), min(values), statistics.fmean(values),
                          max(values), max(values) - min(values), max(abs(value - mean) for value in values)))
        macros = [(row[3] + row[4]) / 2 for row in rows if row[1] == clock and row[2] == "macro"]
        if macros:
            lines.append((corner, clock, "macro clock pins", len(macros), min(macros), statistics.fmean(macros),
                          max(macros), max(macros) - min(macros), max(abs(value - mean) for value in macros)))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--sdc", required=True, help="a mode's SDC, read as after the tree")
    parser.add_argument("--spef", help="extracted parasitics, {corner} standing for the corner's name; without them wires are estimated from placement")
    parser.add_argument("--out", required=True, help="folder for the sessions and clock_report.tsv")
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()
    args.threads = min(args.threads, 8)

    os.makedirs(args.out, exist_ok=True)
    limit = clock_path_limit(args.sdc)
    if limit is None:
        sys.exit(f"clock_report: no set_max_transition -clock_path in {args.sdc} or the files it sources")
    lines = []
    over = []
    for corner in CORNERS:
        rows, slews = measure(args, corner, args.out)
        lines += summarize(corner, rows)
        worst = max(slews, key=lambda entry: entry[2])
        failing = sorted((entry for entry in slews if entry[2] > limit), key=lambda entry: -entry[2])
        over.append((corner, len(slews), worst, failing))
    header = ("corner", "clock", "sinks", "count", "least_ns", "mean_ns", "largest_ns", "spread_ns", "off_mean_ns")
    report = os.path.join(args.out, "clock_report.tsv")
    with open(report, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for line in lines:
            handle.write("\t".join(str(value) if isinstance(value, (str, int)) else f"{value:.3f}"
                                   for value in line) + "\n")
    width = max(len(line[2]) for line in lines)
    print(f"{'corner':<6} {'clock':<9} {'sinks':<{width}} {'count':>6} {'least':>7} {'mean':>7} {'largest':>7} "
          f"{'spread':>7} {'off mean':>8}")
    for line in lines:
        print(f"{line[0]:<6} {line[1]:<9} {line[2]:<{width}} {line[3]:>6} {line[4]:>7.3f} {line[5]:>7.3f} "
              f"{line[6]:>7.3f} {line[7]:>7.3f} {line[8]:>8.3f}")

    # Transitions on the clock nets
    print()
    status = 0
    with open(os.path.join(args.out, "clock_slews_over.tsv"), "w") as handle:
        handle.write("corner\tpin\tnet\tslew_ns\tlimit_ns\n")
        for corner, count, worst, failing in over:
            for pin, net, slew in failing:
                handle.write(f"{corner}\t{pin}\t{net}\t{slew:.4f}\t{limit:.3f}\n")
            verdict = "FAIL" if failing else "PASS"
            print(f"{verdict} clock transitions at the {corner} corner: {len(failing)} of {count} clock net pins over "
                  f"{limit:.3f} ns, worst {worst[0]} {worst[2]:.4f} ns")
            for pin, net, slew in failing[:5]:
                print(f"     {pin} {slew:.4f} ns on {net}")
            if failing:
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
