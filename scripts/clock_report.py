#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_timing  # noqa: E402

NAME = "clock_report"
MAX_INSERTION_PS = 595.0
MAX_SKEW_PS = 100.0
INSTANCES = ["top"] + flat_timing.TILES
JOBS = [("func", "SS", "clock"), ("func", "FF", "clock")]

# early and late arrival of the rising core_clk edge at every register clock pin and at every pin that drives
# the tree, with the driver that feeds each, so that the common part of two clock paths can be found
CLOCK_TCL = r"""
sta::worst_slack_cmd max

proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark]} continue
      if {$clock ne "core_clk" || $mark ne "^"} continue
      set time [expr {[$path arrival] * 1e12}]
      if {$found eq "" || ($side eq "min" && $time < $found) || ($side eq "max" && $time > $found)} { set found $time }
    }
    $paths finish
    lappend times $found
  }
  return $times
}

# the pin one stage nearer the clock port: the driver of a load, or the clock input of a driving cell
proc feeder {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set from [$edge from_pin]
    if {$from eq $pin || [regexp {setup|hold|width|period|recovery|removal|skew|nochange|gating} [$edge role]]} continue
    if {![sta::is_clock $from]} continue
    if {[$edge sense] eq "negative_unate"} { incr ::inverting }
    set found $from
    break
  }
  $edges finish
  return $found
}

set inverting 0
set registers [all_registers -clock_pins -edge_triggered -clock core_clk]
set others [llength [all_registers -clock_pins -edge_triggered]]
puts "FLAT registers [llength $registers] $others"
set drivers [dict create]
foreach pin $registers {
  if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lassign [arrivals $pin] early late
  if {$early eq "" || $late eq ""} {
    puts "FLAT unclocked [get_full_name $pin]"
    continue
  }
  set driver [feeder $pin]
  puts "FLAT leaf [get_full_name $pin] [expr {$driver eq "" ? "-" : [get_full_name $driver]}] $early $late"
  # climb to the port, each driving pin once
  while {$driver ne "" && ![dict exists $drivers [get_full_name $driver]]} {
    set input [feeder $driver]
    set upper [expr {$input eq "" ? "" : [feeder $input]}]
    if {$input ne "" && $upper eq ""} { set upper $input }
    lassign [arrivals $driver] early late
    dict set drivers [get_full_name $driver] 1
    puts "FLAT node [get_full_name $driver] [expr {$upper eq "" ? "-" : [get_full_name $upper]}] $early $late"
    set driver $upper
  }
}
puts "FLAT inverting $inverting"
puts "FLAT done"
"""


def instance_of(pin):
    head = pin.split("/")[0]
    return head if head in flat_timing.TILES else "top"


def skew_of(nodes, leaves, members):
    """Worst late minus early latency over pairs of member flops, less the pessimism of their common path."""
    children = {}
    for pin in members:
        children.setdefault(leaves[pin][0], []).append(("leaf", pin))
    pending = list(children)
    seen = set(pending)
    while pending:
        node = pending.pop()
        parent = nodes.get(node, ("-",))[0]
        if parent != "-" and node != parent:
            children.setdefault(parent, []).append(("node", node))
            if parent not in seen:
                seen.add(parent)
                pending.append(parent)
    worst = 0.0
    summary = {}

    def visit(node):
        nonlocal worst
        stack, order = [node], []
        while stack:
            current = stack.pop()
            order.append(current)
            stack.extend(child for kind, child in children.get(current, []) if kind == "node")
        for current in reversed(order):
            entries = []
            for kind, child in children.get(current, []):
                if kind == "leaf":
                    early, late = leaves[child][1], leaves[child][2]
                else:
                    early, late = summary[child]
                entries.append((late, early))
            summary[current] = (min(entry[1] for entry in entries), max(entry[0] for entry in entries))
            if len(entries) < 2 or current not in nodes:
                continue
            credit = nodes[current][2] - nodes[current][1]
            by_late = sorted(range(len(entries)), key=lambda index: -entries[index][0])[:2]
            by_early = sorted(range(len(entries)), key=lambda index: entries[index][1])[:2]
            for first in by_late:
                for second in by_early:
                    if first != second:
                        worst = max(worst, entries[first][0] - entries[second][1] - credit)

    roots = [node for node in children if nodes.get(node, ("-",))[0] in ("-", node)]
    for root in roots:
        visit(root)
    if len(roots) > 1:
        lates = [summary[root][1] for root in roots]
        earlies = [summary[root][0] for root in roots]
        worst = max(worst, max(lates) - min(earlies))
    return worst


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of core_clk at every flop of rsse_top "
                                                 "and its eight tiles, timed flat.")
    parser.add_argument("--stage", choices=sorted(flat_timing.STAGES), default="placed")
    parser.add_argument("--tile-database")
    parser.add_argument("--top-database")
    parser.add_argument("--sdc", default=str(flat_timing.REPOSITORY / "constraints/rsse_top.sdc"))
    parser.add_argument("--build", default=str(flat_timing.REPOSITORY / "build/own_checks/clock_report"))
    parser.add_argument("--threads", default="2")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    if not (flat_timing.KIT_LIB_DIR / "unpacked").exists():
        flat_timing.fail_message(NAME, f"kit Liberty is not unpacked in {flat_timing.KIT_LIB_DIR}")
    for tool in ("sta", "openroad"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            flat_timing.fail_message(NAME, f"{tool} is not installed")
    inputs, notes = flat_timing.resolve_inputs(arguments, NAME)
    for note in notes:
        print(f"{NAME}: input {note}")
    print(f"{NAME}: constraints {arguments.sdc} in func mode, derates 0.95 early and 1.05 late, clocks propagated")
    results = flat_timing.sessions_run(arguments, inputs, CLOCK_TCL, JOBS, NAME)

    faults = []
    table = {}
    for (mode, corner, _), lines in results.items():
        nodes, leaves = {}, {}
        for line in lines:
            if line[0] == "leaf":
                leaves[line[1]] = (line[2], float(line[3]), float(line[4]))
            elif line[0] == "node":
                if len(line) != 5 or line[3] == "" or line[4] == "":
                    flat_timing.fail_message(NAME, f"{corner}: tree pin without arrival: {' '.join(line)}")
                nodes[line[1]] = (line[2], float(line[3]), float(line[4]))
            elif line[0] == "unclocked":
                faults.append(f"{corner}: {line[1]} has no core_clk arrival")
            elif line[0] == "inverting":
                if int(line[1]):
                    faults.append(f"{corner}: {line[1]} inverting stages in the tree, whose common path is not judged")
            elif line[0] == "registers":
                print(f"{NAME}: {corner} {line[1]} register clock pins on core_clk of {line[2]} in all")
            elif line[0] == "annotation":
                if int(line[2]):
                    faults.append(f"{corner}: {line[2]} loaded nets have no parasitics")
            elif line[0] not in ("instances", "done", "unannotated_load"):
                flat_timing.fail_message(NAME, f"unparsed session line: {' '.join(line)}")
        for section in ("annotation", "registers", "inverting"):
            if not any(line[0] == section for line in lines):
                flat_timing.fail_message(NAME, f"{corner} session printed no {section} line")
        if not leaves:
            flat_timing.fail_message(NAME, f"{corner}: no flop reached by core_clk")
        groups = {instance: [] for instance in INSTANCES}
        for pin in leaves:
            groups[instance_of(pin)].append(pin)
        for instance, members in list(groups.items()) + [("all", list(leaves))]:
            if not members:
                faults.append(f"{corner}: no flop in {instance}")
                continue
            lates = [leaves[pin][2] for pin in members]
            skew = skew_of(nodes, leaves, members)
            table[(instance, corner)] = (len(members), min(lates), max(lates), sum(lates) / len(lates), skew)
            if instance == "all":
                if max(lates) > MAX_INSERTION_PS:
                    faults.append(f"{corner} insertion {max(lates):.1f} ps")
                if skew > MAX_SKEW_PS:
                    faults.append(f"{corner} skew {skew:.1f} ps")

    print(f"{NAME}: insertion is the late latency of the rising edge from the core_clk pin, skew the worst late "
          f"minus early latency over pairs of flops less their common path's pessimism")
    print(f"{'instance':10} {'corner':6} {'flops':>6} {'min ps':>8} {'max ps':>8} {'mean ps':>8} {'skew ps':>8}")
    for instance in INSTANCES + ["all"]:
        for corner in ("SS", "FF"):
            if (instance, corner) not in table:
                continue
            count, low, high, mean, skew = table[(instance, corner)]
            print(f"{instance:10} {corner:6} {count:6d} {low:8.1f} {high:8.1f} {mean:8.1f} {skew:8.1f}")

    rows = [".. list-table::", "   :header-rows: 1", "", "   * - instance", "     - flops",
            "     - insertion at SS (ps)", "     - skew at SS (ps)", "     - insertion at FF (ps)",
            "     - skew at FF (ps)"]
    for instance in INSTANCES + ["all"]:
        if (instance, "SS") not in table or (instance, "FF") not in table:
            continue
        slow, fast = table[(instance, "SS")], table[(instance, "FF")]
        rows += [f"   * - {'all nine' if instance == 'all' else instance}", f"     - {slow[0]}",
                 f"     - {slow[1]:.0f} to {slow[2]:.0f}", f"     - {slow[4]:.0f}",
                 f"     - {fast[1]:.0f} to {fast[2]:.0f}", f"     - {fast[4]:.0f}"]
    table_file = Path(arguments.build) / "table.rst"
    table_file.write_text("\n".join(rows) + "\n")
    print(f"{NAME}: table for the README in {table_file}")

    figures = ", ".join(f"{corner} insertion {table[('all', corner)][2]:.1f} ps skew {table[('all', corner)][4]:.1f} ps"
                        for corner in ("SS", "FF") if ("all", corner) in table)
    faults.sort(key=lambda fault: "parasitics" in fault)
    if faults:
        print(f"{NAME}: FAIL {len(faults)} faults ({'; '.join(faults[:6])}), limits {MAX_INSERTION_PS:.0f} and "
              f"{MAX_SKEW_PS:.0f} ps, {figures}, {arguments.stage} inputs")
        sys.exit(1)
    print(f"{NAME}: PASS {figures}, limits {MAX_INSERTION_PS:.0f} and {MAX_SKEW_PS:.0f} ps, {arguments.stage} inputs")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"{NAME}: FAIL stopped on {type(error).__name__}: {error}")
        sys.exit(1)
