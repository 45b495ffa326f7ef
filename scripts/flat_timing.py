#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_LIB_DIR = REPOSITORY / "build/kit/lib"
TILES = [f"u_tile{index}" for index in range(8)]
LOOP_REGISTERS = "g_acs*u_acs.*"
SESSIONS = [("func", "SS", "setup"), ("func", "SS", "hold"), ("func", "FF", "hold"),
            ("shift", "SS", "setup"), ("shift", "SS", "hold"), ("shift", "FF", "hold")]
# the latest database before routing stands for the placed stage
STAGES = {"placed": ["4_cts.odb", "3_place.odb"], "final": ["6_final.odb"]}

# netlist without physical-only cells, and parasitics estimated from placement
EXPORT_TCL = r"""
source flow/common/openroad.tcl
read_kit_liberty SS sram
read_db $::env(DATABASE)
set_kit_rc
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] { incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}] }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "FLAT exported [[ord::get_db_block] getName]"
"""

# both netlists linked flat, the tile's parasitics read into each instance, the mode's constraints at one corner
LOAD_TCL = r"""
source flow/common/kit.tcl
set corner $::env(CORNER)
foreach lib [kit_liberty $corner] { read_liberty $lib }
read_liberty $kit_sram_lib
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rsse_top
puts "FLAT instances [llength [get_cells -hierarchical *]]"

read_spef $::env(TOP_SPEF)
foreach tile $::env(TILES) { read_spef -path $tile $::env(TILE_SPEF) }

# clocks are propagated before the constraints are read, so that port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers without parasitics, counted where their net has loads
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set loaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  incr unannotated
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} continue
  set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1}]
  incr loads [llength [get_ports -quiet -of_objects $net]]
  if {$loads > 0} {
    incr loaded
    if {$loaded <= 5} { puts "FLAT unannotated_load $name" }
  }
}
puts "FLAT annotation $unannotated $loaded"

proc name_of {object} { return [get_full_name $object] }
"""

TIMING_TCL = r"""
set check $::env(CHECK)
set side [expr {$check eq "setup" ? "max" : "min"}]
set worst ""
foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
  if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
}
if {$worst eq ""} {
  puts "FLAT worst $check none"
} else {
  puts [format "FLAT worst %s %.1f %s" $check [get_property $worst slack] [name_of [$worst pin]]]
}
report_checks -path_delay $side -digits 1 -group_path_count 3 > $::env(REPORT_DIR)/$check.txt

# Registers whose clock pin no rising edge reaches, such as those behind a clock gate whose test enable the
# mode holds at 1: the timer still counts them in the clock's registers, so the arrival is read instead.
set clocked 0
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "INF" || $arrival eq "-INF"} {
    incr unclocked
    if {$unclocked <= 3} { puts "FLAT unclocked_register [name_of $pin]" }
  } else {
    incr clocked
  }
}
puts "FLAT registers $clocked $unclocked"

# every exception of the session as written back, for the loop's exception check
write_sdc -no_timestamp $::env(REPORT_DIR)/constraints.sdc

if {$check eq "setup" && $::env(SDC_MODE) eq "func"} {
  set registers [dict create]
  foreach cell [all_registers -cells] { dict set registers [name_of $cell] 1 }
  foreach tile $::env(TILES) {
    set loop {}
    foreach cell [get_cells -quiet "$tile/$::env(LOOP_REGISTERS)"] {
      if {[dict exists $registers [name_of $cell]]} { lappend loop $cell }
    }
    if {[llength $loop] == 0} {
      puts "FLAT loop $tile none 0"
      continue
    }
    set ends [find_timing_paths -from $loop -to $loop -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
      puts "FLAT loop $tile none [llength $loop]"
      continue
    }
    set end [lindex $ends 0]
    set kind other
    if {[$end is_check]} { set kind check }
    if {[$end is_path_delay]} { set kind path_delay }
    if {[$end is_gated_clock]} { set kind gated_clock }
    set start [name_of [[[$end path] start_path] pin]]
    puts [format "FLAT loop %s %.1f %d %s %s %s" $tile [get_property $end slack] [llength $loop] $kind \
      $start [name_of [$end pin]]]
    report_checks -from $loop -to $loop -path_delay max -digits 1 > $::env(REPORT_DIR)/loop_$tile.txt
  }
}
puts "FLAT done"
"""

EXCEPTION = re.compile(r"^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|"
                       r"set_case_analysis|set_clock_groups|set_data_check)\b")


def fail_message(name, text):
    print(f"{name}: FAIL {text}")
    sys.exit(1)


RUNNING = []
STOPPING = threading.Event()


def run(command, log, timeout, env=None):
    started = time.time()
    if STOPPING.is_set():
        return -1, 0.0
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=REPOSITORY, stdout=handle, stderr=subprocess.STDOUT, env=env)
        RUNNING.append(process)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            return None, time.time() - started
        finally:
            RUNNING.remove(process)
    return code, time.time() - started


def stop_sessions():
    STOPPING.set()
    for process in list(RUNNING):
        process.kill()


def session_env(values):
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", str(FLOW_HOME))
    env["KIT_LIB_DIR"] = str(KIT_LIB_DIR)
    env.update({key: str(value) for key, value in values.items()})
    return env


def export_level(level, database, folder, timeout, threads):
    netlist = folder / f"{level}.v"
    spef = folder / f"{level}.spef"
    script = folder / "export.tcl"
    script.write_text(EXPORT_TCL)
    env = session_env({"DATABASE": database.resolve(), "NETLIST": netlist.resolve(), "SPEF": spef.resolve(),
                       "THREADS": threads})
    code, _ = run(["openroad", "-no_init", "-exit", str(script)], folder / f"export_{level}.log", timeout, env)
    if code is None:
        return None, f"export of {database} timed out"
    if code != 0 or not netlist.exists() or not spef.exists():
        return None, f"export of {database} failed, see {folder / f'export_{level}.log'}"
    return {"netlist": netlist, "spef": {"SS": spef, "FF": spef}}, None


def resolve_inputs(arguments, name):
    """Netlists and parasitics of both levels, named, or the reason why they are missing."""
    folder = Path(arguments.build) / "inputs"
    folder.mkdir(parents=True, exist_ok=True)
    inputs, notes = {}, []
    for level in ("rsse_tile", "rsse_top"):
        override = getattr(arguments, level.split("_")[1] + "_database")
        if arguments.stage == "final":
            database = REPOSITORY / "build" / level / STAGES["final"][0]
            out = REPOSITORY / "build/signoff" / level
            netlist = out / "layout/final.v"
            spef = {corner: out / f"parasitics/{corner}.spef" for corner in ("SS", "FF")}
            for path in [database, netlist] + list(spef.values()):
                if not path.exists():
                    fail_message(name, f"final input {path.relative_to(REPOSITORY)} is absent")
            if netlist.stat().st_mtime < database.stat().st_mtime:
                fail_message(name, f"{netlist.relative_to(REPOSITORY)} is older than {database.relative_to(REPOSITORY)}")
            inputs[level] = {"netlist": netlist, "spef": spef}
            notes.append(f"{level} {netlist.relative_to(REPOSITORY)} with sign-off parasitics")
        else:
            candidates = [REPOSITORY / "build" / level / stage for stage in STAGES["placed"]]
            database = Path(override) if override else next((path for path in candidates if path.exists()),
                                                             candidates[-1])
            if not database.exists():
                fail_message(name, f"database {database} is absent")
            stamp = time.strftime("%H:%M UTC", time.gmtime(database.stat().st_mtime))
            print(f"{name}: exporting {database} (written {stamp})")
            level_inputs, error = export_level(level, database, folder, arguments.timeout, arguments.threads)
            if error:
                fail_message(name, error)
            inputs[level] = level_inputs
            notes.append(f"{level} {database.name} of {stamp} with parasitics estimated from placement")
    return inputs, notes


def sessions_run(arguments, inputs, body, jobs, name):
    """Runs one sta session for each (mode, corner, check) and returns each one's FLAT lines."""
    results = {}

    def one(job):
        mode, corner, check = job
        folder = Path(arguments.build) / f"{mode}_{corner}_{check}"
        folder.mkdir(parents=True, exist_ok=True)
        script = folder / "session.tcl"
        script.write_text(LOAD_TCL + body)
        env = session_env({
            "CORNER": corner, "SDC_MODE": mode, "CHECK": check, "SDC": Path(arguments.sdc).resolve(),
            "TILE_NETLIST": inputs["rsse_tile"]["netlist"].resolve(),
            "TOP_NETLIST": inputs["rsse_top"]["netlist"].resolve(),
            "TILE_SPEF": inputs["rsse_tile"]["spef"][corner].resolve(),
            "TOP_SPEF": inputs["rsse_top"]["spef"][corner].resolve(),
            "TILES": " ".join(TILES), "LOOP_REGISTERS": LOOP_REGISTERS, "REPORT_DIR": folder.resolve(),
        })
        log = folder / "session.log"
        code, seconds = run(["sta", "-no_init", "-exit", str(script)], log, arguments.timeout, env)
        return job, code, seconds, log

    faults = []
    with ThreadPoolExecutor(max_workers=int(arguments.threads)) as pool:
        for job, code, seconds, log in pool.map(one, jobs):
            mode, corner, check = job
            if STOPPING.is_set():
                continue
            text = log.read_text(errors="replace")
            lines = [line.split()[1:] for line in text.splitlines() if line.startswith("FLAT ")]
            # names that the parasitics miss are counted by the annotation report instead
            errors = [line for line in text.splitlines() if re.match(r"(Error|Warning( \d+)?: .*not found)", line)
                      and ".spef line" not in line]
            if code is None:
                faults.append(f"{mode} {corner} {check} session timed out after {arguments.timeout} s")
            elif code != 0 or not any(line[:1] == ["done"] for line in lines):
                faults.append(f"{mode} {corner} {check} session stopped (exit {code}), see {log}")
            elif errors:
                faults.append(f"{mode} {corner} {check}: {len(errors)} errors or names not found, such as "
                              f"'{errors[0].strip()}' ({log})")
            if faults:
                stop_sessions()
                continue
            print(f"{name}: {mode} {corner} {check} session {seconds:.0f} s")
            results[job] = lines
    if faults:
        fail_message(name, faults[0])
    return results


def could_reach_loop(text):
    """Whether an object list of an exception can hold a tile's register, pin or net, or core_clk."""
    return bool(re.search(r"[{\s\[]u_tile\d", text) or re.search(r"get_clocks\s+\{?[^\]]*\bcore_clk\b", text))


def loop_exceptions(sdc_text):
    """Exceptions written back by the session that could reach a path between loop registers of a tile."""
    found = []
    for line in re.sub(r"\\\n\s*", " ", sdc_text).splitlines():
        match = EXCEPTION.match(line)
        if not match or match.group(1) == "set_clock_groups":
            continue
        if match.group(1) in ("set_disable_timing", "set_case_analysis"):
            if re.search(r"[{\s\[]u_tile\d", line):
                found.append(line)
            continue
        options = re.split(r"\s-(?=[a-z_]+\s)", line)
        ends = [option for option in options if re.match(r"(rise_|fall_)?(from|to|through)\s", option)]
        if all(could_reach_loop(option) for option in ends):
            found.append(line)
    return found


def main():
    name = "flat_timing"
    parser = argparse.ArgumentParser(description="Flat setup and hold of rsse_top with its eight tiles, "
                                                 "and the add-compare-select loop of each tile in place.")
    parser.add_argument("--stage", choices=sorted(STAGES), default="placed")
    parser.add_argument("--tile-database", help="tile database instead of the latest of build/rsse_tile")
    parser.add_argument("--top-database", help="top database instead of the latest of build/rsse_top")
    parser.add_argument("--sdc", default=str(REPOSITORY / "constraints/rsse_top.sdc"))
    parser.add_argument("--build", default=str(REPOSITORY / "build/own_checks/flat_timing"))
    parser.add_argument("--threads", default="2")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    if not (KIT_LIB_DIR / "unpacked").exists():
        fail_message(name, f"kit Liberty is not unpacked in {KIT_LIB_DIR} (make {KIT_LIB_DIR}/unpacked)")
    for tool in ("sta", "openroad"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            fail_message(name, f"{tool} is not installed")
    if not Path(arguments.sdc).exists():
        fail_message(name, f"constraints {arguments.sdc} are absent")

    inputs, notes = resolve_inputs(arguments, name)
    for note in notes:
        print(f"{name}: input {note}")
    print(f"{name}: constraints {arguments.sdc}, derates 0.95 early and 1.05 late, clocks propagated")
    results = sessions_run(arguments, inputs, TIMING_TCL, SESSIONS, name)

    faults = []
    loops = {}
    for (mode, corner, check), lines in results.items():
        for line in lines:
            if line[0] == "annotation":
                unannotated, loaded = int(line[1]), int(line[2])
                print(f"{name}: {mode} {corner} {check} drivers without parasitics {unannotated}, with loads {loaded}")
                if loaded:
                    faults.append(f"{mode} {corner} {check}: {loaded} loaded nets have no parasitics")
            elif line[0] == "registers":
                clocked, unclocked = int(line[1]), int(line[2])
                print(f"{name}: {mode} {corner} {check} registers clocked {clocked}, without a clock {unclocked}")
                if unclocked or not clocked:
                    faults.append(f"{mode} {corner} {check}: {unclocked} registers without a clock")
            elif line[0] == "worst":
                if line[2] == "none":
                    faults.append(f"{mode} {corner}: no {check} path found")
                    continue
                slack = float(line[2])
                print(f"{name}: {mode} {corner} worst {check} slack {slack:.1f} ps at {line[3]}")
                if slack < 0:
                    faults.append(f"{mode} {corner} {check} {slack:.1f} ps")
            elif line[0] == "loop":
                loops[line[1]] = line[2:]
            elif line[0] not in ("instances", "exported", "done", "unannotated_load", "unclocked_register"):
                fail_message(name, f"unparsed session line: {' '.join(line)}")
        for section in ("annotation", "registers", "worst"):
            if not any(line[0] == section for line in lines):
                fail_message(name, f"{mode} {corner} {check} session printed no {section} line")
        if mode == "func" and check == "setup":
            sdc_file = Path(arguments.build) / f"{mode}_{corner}_{check}" / "constraints.sdc"
            if not sdc_file.exists():
                fail_message(name, f"{sdc_file} was not written")
            covering = loop_exceptions(sdc_file.read_text())
            for line in covering:
                print(f"{name}: exception that can reach a loop: {line.strip()}")
                faults.append(f"exception over the loop: {line.strip()[:80]}")

    print(f"{name}: add-compare-select loop, func SS, registers {LOOP_REGISTERS} of each tile")
    print(f"{'instance':10} {'registers':>9} {'slack ps':>9}  worst path")
    for tile in TILES:
        if tile not in loops:
            faults.append(f"{tile}: no loop result")
            continue
        values = loops[tile]
        if values[0] == "none":
            faults.append(f"{tile}: no loop path among {values[1]} registers")
            print(f"{tile:10} {values[1]:>9} {'none':>9}")
            continue
        slack, count, kind, start, end = float(values[0]), values[1], values[2], values[3], values[4]
        print(f"{tile:10} {count:>9} {slack:9.1f}  {start} -> {end}")
        if kind != "check":
            faults.append(f"{tile}: loop path timed as {kind}")
        if slack < 0:
            faults.append(f"{tile} loop {slack:.1f} ps")
    worst_loop = min((float(values[0]) for values in loops.values() if values[0] != "none"), default=None)
    summary = f"worst loop {worst_loop:.1f} ps" if worst_loop is not None else "no loop slack"
    faults.sort(key=lambda fault: "loop" not in fault)
    if faults:
        print(f"{name}: FAIL {len(faults)} faults ({'; '.join(faults[:6])}{' ...' if len(faults) > 6 else ''}), "
              f"{summary}, {arguments.stage} inputs")
        sys.exit(1)
    print(f"{name}: PASS setup, hold and every loop slack non-negative, no exception over the loop, {summary}, "
          f"{arguments.stage} inputs")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"flat_timing: FAIL stopped on {type(error).__name__}: {error}")
        sys.exit(1)
