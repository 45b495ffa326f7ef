#!/usr/bin/env python3

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
SOURCE_GROUPS = ["rtl/rsse_pkg.sv", "rtl/common/*.sv", "rtl/tile/*.sv", "rtl/control/*.sv", "rtl/top/*.sv",
                 "sim/*.sv"]
BENCH = REPOSITORY / "tests/ring/rsse_ring_split_tb.sv"


def verdict(passed, message):
    print(f"ring_split_sim: {'PASS' if passed else 'FAIL'} {message}")
    return 0 if passed else 1


def sources(root):
    files = []
    for group in SOURCE_GROUPS:
        found = sorted(root.glob(group))
        if not found:
            raise FileNotFoundError(f"no files for {group} under {root}")
        files += found
    return files


def main():
    parser = argparse.ArgumentParser(description="ring node service across a core reset that reaches its flops apart")
    parser.add_argument("--root", type=Path, default=REPOSITORY, help="tree that holds rtl/ and sim/")
    parser.add_argument("--build", type=Path, default=REPOSITORY / "build/checks/ring_split")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    root = arguments.root.resolve()
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    if shutil.which("verilator") is None:
        return verdict(False, "verilator not found")
    try:
        files = sources(root)
    except FileNotFoundError as error:
        return verdict(False, str(error))

    # build
    start = time.monotonic()
    binary = build / "obj" / "Vrsse_ring_split_tb"
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--top-module", "rsse_ring_split_tb", "-Mdir", str(build / "obj"), "-j", "4"]
    command += [str(f) for f in files] + [str(BENCH)]
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return verdict(False, "build timed out")
    (build / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.exists():
        return verdict(False, f"verilator failed (exit {result.returncode}), see {build / 'build.log'}")

    # simulate
    try:
        # rtl assertions are counted below instead of stopping the run, so that the bench reaches its verdict
        result = subprocess.run([str(binary), "+verilator+error+limit+100000"], cwd=root, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return verdict(False, "simulation timed out")
    log = result.stdout + result.stderr
    (build / "simulate.log").write_text(log)
    seconds = time.monotonic() - start
    assertions = len(re.findall(r"Assertion failed", log))
    for line in log.splitlines():
        if line.startswith(("check failed", "RING_SPLIT_TB")):
            print(line)
    print(f"rtl assertions failed: {assertions}")

    bench = re.findall(r"^RING_SPLIT_TB (PASS|FAIL)(.*)$", log, re.MULTILINE)
    if result.returncode != 0 or len(bench) != 1:
        return verdict(False, f"bench ended without one verdict (exit {result.returncode}), see {build / 'simulate.log'}")
    if bench[0][0] != "PASS":
        return verdict(False, f"bench failures{bench[0][1]}, {assertions} rtl assertions, {seconds:.1f} s")
    if assertions:
        return verdict(False, f"{assertions} rtl assertions failed, see {build / 'simulate.log'}")
    return verdict(True, f"the cut reads answered with status 1, later reads and forwarding served, {seconds:.1f} s")


if __name__ == "__main__":
    sys.exit(main())
