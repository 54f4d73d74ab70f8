#!/usr/bin/env python3
"""Check that the layout targets of the Makefile run from a clean checkout.

Every target that places and routes must synthesize first, in an empty build
folder, and flow/pnr.sh must refuse a missing netlist with a message of its own.
The targets are read with make -n, which prints the commands without running
them (recursive make lines do run, with -n passed on).
"""
import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

# targets that place and route, with the image each synthesizes
TARGETS = [
    ("release", []),
    ("seeds", []),
    ("pnr", ["SEED=1"]),
    ("bringup", []),
    ("roads11", []),
]
SYNTH = "yosys -l "
PNR = "flow/pnr.sh"


def dry_run(root, target, variables, build):
    command = ["make", "-n", "--no-print-directory", "-C", str(root), target, f"BUILD={build}"] + variables
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout, result.stderr


def check_target(root, target, variables):
    with tempfile.TemporaryDirectory(prefix="flow_check_") as scratch:
        code, out, err = dry_run(root, target, variables, Path(scratch) / "build")
    if code != 0:
        return [f"make -n {target} exits with {code}: {err.strip()[-300:]}"]
    lines = out.splitlines()
    synth = [number for number, line in enumerate(lines) if SYNTH in line]
    pnr = [number for number, line in enumerate(lines) if PNR in line]
    if not pnr:
        return [f"make -n {target} runs no place and route ({PNR} not found)"]
    if not synth:
        return [f"make -n {target} places and routes with no synthesis before it"]
    if synth[0] > pnr[0]:
        return [f"make -n {target} places and routes (line {pnr[0] + 1}) before synthesis (line {synth[0] + 1})"]
    return []


def check_missing_netlist(root):
    with tempfile.TemporaryDirectory(prefix="flow_check_") as scratch:
        environment = {"PATH": "/usr/local/bin:/usr/bin:/bin", "BUILD": str(Path(scratch) / "build"),
                       "HOME": scratch}
        result = subprocess.run(["sh", "flow/pnr.sh", "1"], cwd=root, capture_output=True, text=True,
                                env=environment, timeout=300)
        ran = (Path(scratch) / "build" / "pnr" / "seed1" / "nextpnr_status").exists()
    output = result.stdout + result.stderr
    failures = []
    if result.returncode == 0:
        failures.append("flow/pnr.sh with no netlist exits with 0")
    if "no netlist" not in output:
        failures.append("flow/pnr.sh with no netlist does not say so: " + output.strip()[-300:])
    if "Traceback" in output:
        failures.append("flow/pnr.sh with no netlist ends in a Python traceback")
    if ran:
        failures.append("flow/pnr.sh with no netlist ran nextpnr")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("root", type=Path, help="repository root")
    args = parser.parse_args()
    root = args.root.resolve()
    failures = []
    for target, variables in TARGETS:
        found = check_target(root, target, variables)
        print(f"make {target}: {'synthesis before place and route' if not found else 'FAIL'}")
        failures += found
    found = check_missing_netlist(root)
    print(f"flow/pnr.sh with no netlist: {'refused' if not found else 'FAIL'}")
    failures += found
    for failure in failures:
        print("FAIL " + failure)
    print("flow check: %d failures" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
