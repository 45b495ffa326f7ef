#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]
MACROS = {"rsse_top": ["rsse_tile"]}
MEMORY_MODELS = [REPOSITORY / "sim/fakeregfile_128x64.sv"]
PATTERN_BITS = 64

# chains are followed from each scan_in port through buffers, inverters and the scan ports of hardened blocks
# whose chains are known, and each stage must reach exactly one SI pin or one scan_out port
TRACE_TCL = r"""
read_db @ODB@
write_verilog @NETLIST@

set block [ord::get_db_block]
set macro_chains [dict create]
@MACRO_CHAINS@

proc is_buffer {master} { return [regexp {^(BUF|HB|INV|CKINV)} $master] }
proc is_inverter {master} { return [regexp {^(INV|CKINV)} $master] }

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return [list none ""]
}

# clock port behind a clock pin, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} { return $driver }
    if {$kind ne "pin"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the scan stages that a net reaches through buffers and inverters
proc reached {net inverted} {
  global macro_chains
  set found {}
  set queue [list [list $net $inverted]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[dict exists $macro_chains $master $pin]} {
        lappend found [list macro $iterm $inverted]
      } elseif {[is_buffer $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue [list $out [expr {$inverted ^ [is_inverter $master]}]]
        }
      }
    }
  }
  return $found
}

set out [open @CHAINS@ w]
for {set i 0} {[$block findBTerm "scan_in\[$i\]"] ne "NULL"} {incr i} {
  set port "scan_in\[$i\]"
  set net [[$block findBTerm $port] getNet]
  set length 0
  set inversions 0
  set clocks [dict create]
  set end ""
  set order {}
  while {$net ne "NULL" && $length < 100000} {
    set found [reached $net 0]
    if {[llength $found] != 1} {
      set end "broken after $length stages: [llength $found] scan pins reached from net [$net getName]"
      break
    }
    lassign [lindex $found 0] kind object inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      set end $object
      break
    } elseif {$kind eq "flop"} {
      incr length
      incr inversions
      lappend order [$object getName]
      dict set clocks [clock_root [$object findITerm CLK]] 1
      set net [[$object findITerm QN] getNet]
    } else {
      set inst [$object getInst]
      set master [[$inst getMaster] getName]
      lassign [dict get $macro_chains $master [[$object getMTerm] getName]] out_pin macro_length macro_inversions clock_pin
      incr length $macro_length
      incr inversions $macro_inversions
      lappend order "[$inst getName]/$out_pin"
      dict set clocks [clock_root [$inst findITerm $clock_pin]] 1
      set net [[$inst findITerm $out_pin] getNet]
    }
  }
  if {$end eq ""} { set end "broken after $length stages: no net" }
  puts $out [list chain $port $end $length $inversions [dict keys $clocks]]
  puts $out [list order $port $order]
}
close $out
"""

BENCH = """`timescale 1ns/1ps

module scan_shift_tb;
{declarations}

  {top} dut (
{connections}
  );

  localparam int CYCLES = {cycles};
  logic [CYCLES-1:0] pattern [{chains}];
  logic observed [{chains}][CYCLES];

  initial begin
{patterns}
  end

  // shift mode throughout
  initial begin
    scan_mode = 1'b1;
    scan_en = 1'b1;
  end

  // drive at the falling edge and sample the output there, a half cycle after the shift
  initial begin
    #1.0;
    for (int n = 0; n < CYCLES; n++) begin
{drive}
      #5.0;
{clock_rise}
      #5.0;
{clock_fall}
    end
    #1.0;
    for (int c = 0; c < {chains}; c++) begin
      $write("OUT %0d ", c);
      for (int n = 0; n < CYCLES; n++) $write("%b", observed[c][n]);
      $write("\\n");
    end
    $display("SCAN_TB DONE");
    $finish;
  end

endmodule
"""


def verdict(passed, message):
    print(f"scan_shift: {'PASS' if passed else 'FAIL'} {message}")
    return 0 if passed else 1


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=REPOSITORY):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} failed with exit {result.returncode}, see {log}")
    return result.stdout


def find_database(design, given):
    if given:
        if not given.exists():
            raise CheckError(f"no database {given}")
        return given
    for stage in STAGES:
        path = REPOSITORY / "build" / design / stage
        if path.exists():
            return path
    raise CheckError(f"no placed database of {design} under build/{design}")


# chains of one design, with those of its hardened blocks first
def trace(design, build, arguments, summaries):
    for macro in MACROS.get(design, []):
        if macro not in summaries:
            trace(macro, build, arguments, summaries)
    odb = find_database(design, arguments.odb if design == arguments.design else None)
    netlist = build / f"{design}.v"
    chains_file = build / f"{design}.chains"
    macro_chains = []
    for macro in MACROS.get(design, []):
        for chain in summaries[macro]["chains"]:
            clock = chain["clocks"][0] if len(chain["clocks"]) == 1 else "core_clk"
            value = f"{{{chain['out']}}} {chain['length']} {chain['inversions']} {clock}"
            macro_chains.append(f"dict set macro_chains {macro} {{{chain['in']}}} {{{value}}}")
    script = build / f"{design}_trace.tcl"
    text = TRACE_TCL
    for token, value in [("@ODB@", str(odb)), ("@NETLIST@", str(netlist)), ("@CHAINS@", str(chains_file)),
                         ("@MACRO_CHAINS@", "\n".join(macro_chains))]:
        text = text.replace(token, value)
    script.write_text(text)
    for stale in (netlist, chains_file):
        stale.unlink(missing_ok=True)
    run(["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", str(script)],
        build / f"{design}_trace.log", arguments.timeout)

    chains = []
    for line in chains_file.read_text().splitlines():
        words = tcl_words(line)
        if words[0] == "chain":
            chains.append({"in": words[1], "out": words[2], "length": int(words[3]),
                           "inversions": int(words[4]), "clocks": tcl_words(words[5])})
        elif words[0] == "order":
            chains[-1]["order"] = tcl_words(words[2])
    if not chains:
        raise CheckError(f"no scan_in port in {odb}")
    summaries[design] = {"odb": odb, "netlist": netlist, "chains": chains}
    return summaries[design]


def tcl_words(text):
    words = []
    for match in re.finditer(r"\{((?:[^{}]|\{[^{}]*\})*)\}|(\S+)", text):
        words.append(match.group(1) if match.group(1) is not None else match.group(2))
    return words


# The platform has Verilog models for RVT cells only, so each other flavour that the netlists use gets
# the same modules under its own names.
def cell_models(netlists, build):
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist.read_text(), re.MULTILINE))
    flavours = sorted({name.rsplit("_", 1)[1] for name in used} - {"R"})
    sources = sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_*.v")) + [KIT_MODELS / "empty.v"]
    if not all(path.exists() for path in sources) or len(sources) < 6:
        raise CheckError(f"kit models missing under {KIT_MODELS}")
    text = "\n".join(path.read_text() for path in sources)
    modules = re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.MULTILINE | re.DOTALL)
    bodies = re.findall(r"^(module\s+\w+_ASAP7_75t_R\b.*?^endmodule)", text, re.MULTILINE | re.DOTALL)
    missing = sorted(name for name in used if name.rsplit("_", 1)[0].removesuffix("_ASAP7_75t") not in modules)
    if missing:
        raise CheckError(f"no kit model for {', '.join(missing[:5])}")
    generated = build / "cells_renamed.v"
    with generated.open("w") as out:
        out.write("// generated by scripts/scan_shift.py from the kit's RVT models\n`timescale 1ns/10ps\n")
        for flavour in flavours:
            for body in bodies:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body, count=1) + "\n")
    return sources + [generated], flavours


def ports(netlist, top):
    text = netlist.read_text()
    header = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^\s*(?:wire|[A-Za-z]\w*_ASAP7|endmodule)", text,
                       re.MULTILINE | re.DOTALL)
    if header is None:
        raise CheckError(f"no module {top} in {netlist}")
    found = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);", header.group(2),
                                             re.MULTILINE):
        found.append((direction, width or "", name))
    return found


def bench(top, netlist, chains, cycles, patterns, path):
    declarations = []
    connections = []
    for direction, width, name in ports(netlist, top):
        kind = "logic" if direction == "input" else "wire"
        start = " = '0" if direction == "input" else ""
        declarations.append(f"  {kind} {width + ' ' if width else ''}{name}{start};")
        connections.append(f"    .{name}({name})")
    clocks = sorted({clock for chain in chains for clock in chain["clocks"]})
    if "" in clocks:
        raise CheckError("a scan flop's clock does not trace back to a port")
    drive = []
    for index, chain in enumerate(chains):
        drive.append(f"      {chain['in']} = pattern[{index}][n];")
        drive.append(f"      observed[{index}][n] = {chain['out']};")
    text = BENCH.format(
        top=top,
        declarations="\n".join(declarations),
        connections=",\n".join(connections),
        cycles=cycles,
        chains=len(chains),
        patterns="\n".join(f"    pattern[{index}] = {cycles}'b{pattern[::-1]};" for index, pattern in enumerate(patterns)),
        drive="\n".join(drive),
        clock_rise="\n".join(f"      {clock} = 1'b1;" for clock in clocks),
        clock_fall="\n".join(f"      {clock} = 1'b0;" for clock in clocks))
    path.write_text(text)


# the delay and polarity at which the driven pattern shows at the output, if any
def find_shift(observed, pattern):
    for shift in range(len(observed) - PATTERN_BITS + 1):
        for polarity in (0, 1):
            if all(observed[n] == str(int(pattern[n - shift]) ^ polarity) for n in range(shift, len(observed))):
                return shift, polarity
    return None


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a placed netlist")
    parser.add_argument("--design", default="rsse_tile", choices=["rsse_tile", "rsse_top"])
    parser.add_argument("--odb", type=Path, help="database of the design (default: its latest placed stage)")
    parser.add_argument("--netlist", type=Path, help="simulate this netlist instead of the database's")
    parser.add_argument("--build", type=Path, default=REPOSITORY / "build/checks/scan")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    start = time.monotonic()
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    try:
        for tool in ["openroad", "iverilog", "vvp"]:
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")

        # chains from the database
        summaries = {}
        summary = trace(arguments.design, build, arguments, summaries)
        chains = summary["chains"]
        broken = [chain for chain in chains if not chain["out"].startswith("scan_out")]
        for chain in chains:
            print(f"chain {chain['in']} -> {chain['out']}: {chain['length']} flops, {chain['inversions']} "
                  f"inversions, clock {','.join(chain['clocks'])}")
        if broken:
            raise CheckError(f"{len(broken)} chains do not reach a scan_out port in {summary['odb']}")
        outs = [chain["out"] for chain in chains]
        if len(set(outs)) != len(outs):
            raise CheckError("two chains end at the same scan_out port")

        # simulation
        netlist = arguments.netlist.resolve() if arguments.netlist else summary["netlist"]
        if not netlist.exists():
            raise CheckError(f"no netlist {netlist}")
        netlists = [netlist] + [summaries[macro]["netlist"] for macro in MACROS.get(arguments.design, [])]
        models, flavours = cell_models(netlists, build)
        cycles = max(chain["length"] for chain in chains) + PATTERN_BITS
        generator = random.Random(7)
        patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in chains]
        bench_file = build / f"{arguments.design}_scan_tb.sv"
        bench(arguments.design, netlist, chains, cycles, patterns, bench_file)
        image = build / f"{arguments.design}_scan_tb.vvp"
        image.unlink(missing_ok=True)
        memories = MEMORY_MODELS if arguments.design == "rsse_top" else []
        run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", str(bench_file)]
            + [str(path) for path in netlists + memories + models],
            build / f"{arguments.design}_compile.log", arguments.timeout)
        output = run(["vvp", "-n", str(image)], build / f"{arguments.design}_simulate.log", arguments.timeout)
        observed = dict(re.findall(r"^OUT (\d+) ([01xz]+)$", output, re.MULTILINE))
        if "SCAN_TB DONE" not in output or len(observed) != len(chains):
            raise CheckError(f"simulation output unreadable, see {build / (arguments.design + '_simulate.log')}")
    except CheckError as error:
        return verdict(False, f"{arguments.design}: {error} ({time.monotonic() - start:.0f} s)")

    # each pattern must leave its chain after exactly the chain length, with the chain's polarity
    failed = 0
    for index, chain in enumerate(chains):
        bits = observed[str(index)]
        length = chain["length"]
        polarity = chain["inversions"] % 2
        window = range(length, cycles)
        if all(bits[n] == str(int(patterns[index][n - length]) ^ polarity) for n in window):
            continue
        failed += 1
        seen = find_shift(bits, patterns[index])
        if seen is None:
            unknown = sum(bits[n] in "xz" for n in window)
            print(f"chain {chain['in']} -> {chain['out']}: pattern not seen ({unknown} unknown of {len(window)} "
                  f"bits after {length} cycles)")
        else:
            print(f"chain {chain['in']} -> {chain['out']}: pattern seen after {seen[0]} cycles "
                  f"{'inverted' if seen[1] else 'true'}, expected {length} cycles "
                  f"{'inverted' if polarity else 'true'}")

    seconds = time.monotonic() - start
    flops = sum(chain["length"] for chain in chains)
    message = (f"{arguments.design} ({summary['odb'].name}, netlist {netlist.name}, models RVT renamed to "
               f"{'/'.join(flavours) or 'none'}): {len(chains) - failed} of {len(chains)} chains shift "
               f"{PATTERN_BITS} bits through {flops} flops, {seconds:.0f} s")
    return verdict(failed == 0, message)


if __name__ == "__main__":
    sys.exit(main())
