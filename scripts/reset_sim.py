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
BENCH = REPOSITORY / "tests/reset/rsse_reset_tb.sv"


def verdict(passed, message):
    print(f"reset_sim: {'PASS' if passed else 'FAIL'} {message}")
    return 0 if passed else 1


def sources(root):
    files = []
    for group in SOURCE_GROUPS:
        found = sorted(root.glob(group))
        if not found:
            raise FileNotFoundError(f"no files for {group} under {root}")
        files += found
    return files


# elaboration errors, grouped by the source line that Icarus refuses
def report_constructs(log, root):
    places = {}
    for line in log.splitlines():
        match = re.match(r"(\S+\.sv):(\d+): (?:error|sorry): (.*)", line)
        if match and "constant selects in always_*" not in line:
            key = (match.group(1), int(match.group(2)))
            places.setdefault(key, set()).add(match.group(3).strip())
    for (name, number), messages in sorted(places.items()):
        path = Path(name) if Path(name).is_absolute() else root / name
        try:
            text = path.read_text().splitlines()[number - 1].strip()
        except (OSError, IndexError):
            text = "?"
        print(f"  {name}:{number}: {text}")
        for message in sorted(messages):
            print(f"      {message}")
    return places


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of rsse_top in Icarus Verilog")
    parser.add_argument("--root", type=Path, default=REPOSITORY, help="tree that holds rtl/ and sim/")
    parser.add_argument("--build", type=Path, default=REPOSITORY / "build/checks/reset")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    root = arguments.root.resolve()
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    for tool in ["iverilog", "vvp"]:
        if shutil.which(tool) is None:
            return verdict(False, f"{tool} not found")
    try:
        files = sources(root)
    except FileNotFoundError as error:
        return verdict(False, str(error))

    # elaborate
    start = time.monotonic()
    image = build / "rsse_reset_tb.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "rsse_reset_tb"] + [str(f) for f in files] + [str(BENCH)]
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return verdict(False, "elaboration timed out")
    (build / "elaborate.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.exists():
        print("Icarus refuses these constructs:")
        places = report_constructs(result.stdout + result.stderr, root)
        files_hit = len({name for name, _ in places})
        return verdict(False, f"Icarus cannot elaborate the RTL ({len(places)} source lines in {files_hit} files, "
                              f"see {build / 'elaborate.log'})")

    # simulate
    try:
        result = subprocess.run(["vvp", "-n", str(image)], cwd=root, capture_output=True, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return verdict(False, "simulation timed out")
    log = result.stdout + result.stderr
    (build / "simulate.log").write_text(log)
    seconds = time.monotonic() - start

    # rtl assertions count from the release of the core reset
    release = re.search(r"core reset released at (\d+) ps", log)
    if release is None:
        return verdict(False, "no reset release in the simulation log")
    released_at = int(release.group(1))
    assertion_times = [int(t) for t in re.findall(r"^ERROR: .*\n\s+Time: (\d+)", log, re.MULTILINE)]
    late_assertions = [t for t in assertion_times if t >= released_at]

    for line in log.splitlines():
        if not line.startswith(("ERROR:", "       Time:")):
            print(line)
    early = len(assertion_times) - len(late_assertions)
    print(f"rtl assertions failed: {len(late_assertions)} after the release, {early} before it (not judged)")

    bench = re.findall(r"^RESET_TB (PASS|FAIL)(.*)$", log, re.MULTILINE)
    if result.returncode != 0 or len(bench) != 1:
        return verdict(False, f"bench ended without one verdict (exit {result.returncode}), see {build / 'simulate.log'}")
    if bench[0][0] != "PASS":
        return verdict(False, f"bench failures{bench[0][1]}, {len(late_assertions)} rtl assertions, {seconds:.1f} s")
    if late_assertions:
        return verdict(False, f"{len(late_assertions)} rtl assertions failed after the release, {seconds:.1f} s")
    summary = re.search(r"beats (\d+), output beats (\d+)", log)
    if summary is None:
        return verdict(False, "no beat summary in the simulation log")
    return verdict(True, f"no unknown control output from the reset on, {summary.group(2)} output beats of "
                         f"{summary.group(1)} beats, {seconds:.1f} s")


if __name__ == "__main__":
    sys.exit(main())
