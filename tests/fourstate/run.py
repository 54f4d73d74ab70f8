#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MISSES = Path(__file__).resolve().parent / "expected_misses.txt"

# in the order of the testbench report
GROUPS = ["status", "link_tx_p", "sram_a_addr", "sram_a_control", "sram_a_clk", "sram_b_addr", "sram_b_control",
          "sram_b_clk", "rgmii_txc", "rgmii_txd", "rgmii_tx_ctl", "mdc", "mdio_enable", "phy_reset_n", "flash",
          "mdio", "mdio_out", "sram_a_dq", "sram_b_dq"]
IMAGES = {"bringup": 0, "full": 1}
RUN_TIMEOUT = 1800


def load_misses():
    misses = {}
    if MISSES.exists():
        for line in MISSES.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                name, _, reason = line.partition(" ")
                if not reason.strip():
                    raise SystemExit(f"{MISSES.name}: {name} needs a reason")
                misses[name] = reason.strip()
    return misses


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.unexpected = 0
        self.names = set()
        self.misses = load_misses()

    def report(self, name, ok, note=""):
        self.names.add(name)
        listed = name in self.misses
        if ok:
            self.passed += 1
            label = "PASS"
            if listed:
                label = "PASS (listed as a miss, remove it from tests/fourstate/expected_misses.txt)"
                self.unexpected += 1
        else:
            self.failed += 1
            label = "MISS" if listed else "FAIL"
            if listed:
                note = f"{note} [listed: {self.misses[name]}]"
            else:
                self.unexpected += 1
        print(f"{label} {name}{'  ' + note if note else ''}", flush=True)


def sources():
    rtl = [line.split("#")[0].strip() for line in (ROOT / "rtl/files.f").read_text().splitlines()]
    cells = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "sim/ecp5").glob("*.sv"))
    board = ["sim/board/board_pkg.sv"] + sorted(str(p.relative_to(ROOT)) for p in (ROOT / "sim/board").glob("*.sv")
                                                 if p.name != "board_pkg.sv")
    return cells + board + [f for f in rtl if f] + ["tb/top/tb_fourstate.sv"]


def build(image, out):
    command_file = out / "icarus.cmd"
    command_file.write_text("+timescale+1ps/1ps\n")
    binary = out / f"{image}.vvp"
    binary.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-c", str(command_file), "-o", str(binary), "-s", "tb_fourstate",
               "-P", f"tb_fourstate.TRACK_FINDER={IMAGES[image]}"] + sources()
    log = out / f"{image}.build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    errors = [line for line in log.read_text().splitlines() if "error" in line.lower() and "sorry" not in line]
    if result.returncode != 0 or not binary.is_file():
        first = errors[0] if errors else f"exit {result.returncode}"
        return None, f"iverilog exit {result.returncode}, {len(errors)} error lines, first: {first}"
    return binary, ""


def simulate(binary, log, arguments):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["vvp", "-n", str(binary)] + arguments, cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return code, time.time() - started


def parse(log):
    text = log.read_text() if log.is_file() else ""
    groups = {}
    for match in re.finditer(r"^group (\S+) before_release\s+(\S+) at_release\s+(\S+) at_end\s+(\S+) "
                             r"first_known_ps (-?\d+) bad_after_release (\d+)(.*)$", text, re.M):
        groups[match.group(1)] = {
            "before": match.group(2), "at_release": match.group(3), "at_end": match.group(4),
            "first_known": int(match.group(5)), "bad": int(match.group(6)), "detail": match.group(7).strip()}
    control = re.search(r"^control reset released at (\d+) ps", text, re.M)
    release = re.search(r"^sequencer released every domain at (\d+) ps", text, re.M)
    results = re.findall(r"^RESULT tb_fourstate (PASS|FAIL)", text, re.M)
    errors = len(re.findall(r"^ERROR", text, re.M))
    return {"groups": groups, "control": int(control.group(1)) if control else None,
            "release": int(release.group(1)) if release else None, "results": results, "errors": errors}


def judge(results, image, log, code, seconds):
    run = parse(log)
    prefix = f"fourstate.{image}"
    complete = code == 0 and len(run["results"]) == 1
    results.report(f"{prefix}.run", complete, f"vvp exit {code}, {seconds:.0f} s, {len(run['results'])} result lines, "
                   f"{run['errors']} model error lines, log {log}")
    reached = complete and run["control"] is not None and run["release"] is not None
    results.report(f"{prefix}.release", reached,
                   f"control reset released at {run['control']} ps, every domain at {run['release']} ps")
    before = []
    for group in GROUPS:
        found = run["groups"].get(group)
        if found is None:
            results.report(f"{prefix}.{group}", False, "no report line")
            continue
        if found["before"] == "unknown":
            before.append(group)
        ok = reached and found["bad"] == 0
        note = (f"known from {found['first_known']} ps, unknown before the release: {found['before'] == 'unknown'}, "
                f"X or Z after it {found['bad']} times")
        if found["detail"]:
            note += f" ({found['detail']}), at the end {found['at_end']}"
        results.report(f"{prefix}.{group}", ok, note)
    print(f"{prefix}: unknown at some time before the control reset release: {' '.join(before) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description="four-state Icarus run of the top level from power-up")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "fourstate")
    parser.add_argument("--images", default="bringup,full")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    started = time.time()
    results = Results()
    missing = [tool for tool in ("iverilog", "vvp") if shutil.which(tool) is None]
    if missing:
        results.report("fourstate.tools", False, "missing " + " ".join(missing))
        print(f"{results.passed} passed, {results.failed} failed")
        return 1
    version = subprocess.run(["iverilog", "-V"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True).stdout
    version = version.splitlines()[0] if version else "no version line"
    if "version 13." not in version:
        results.report("fourstate.tools", False, f"{shutil.which('iverilog')} is not Icarus 13: {version}")
        print(f"{results.passed} passed, {results.failed} failed")
        return 1

    # results of an earlier run must never stand in for this one
    out = args.build.resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    images = [image for image in args.images.split(",") if image]
    for image in images:
        if image not in IMAGES:
            raise SystemExit(f"unknown image {image}")

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        builds = {image: pool.submit(build, image, out) for image in images}
        binaries = {}
        for image in images:
            binary, note = builds[image].result()
            results.report(f"fourstate.{image}.build", binary is not None, note or f"{out / (image + '.build.log')}")
            if binary is not None:
                binaries[image] = binary

        # the planted cases run on the bring-up image, an X on status after the release and a run cut short
        runs = {image: pool.submit(simulate, binary, out / f"{image}.log", []) for image, binary in binaries.items()}
        planted = {}
        if "bringup" in binaries:
            for bad in (1, 2):
                planted[bad] = pool.submit(simulate, binaries["bringup"], out / f"bringup.bad{bad}.log", [f"+bad={bad}"])

        for image, future in runs.items():
            code, seconds = future.result()
            judge(results, image, out / f"{image}.log", code, seconds)

        if "bringup" in images and "bringup" not in binaries:
            for name in ("selfcheck.fourstate.x_after_release", "selfcheck.fourstate.no_release"):
                results.report(name, False, "cannot run, the bring-up image did not build")
        if "bringup" in binaries:
            code, _ = planted[1].result()
            run = parse(out / "bringup.bad1.log")
            status = run["groups"].get("status", {})
            caught = code == 0 and run["release"] is not None and status.get("bad", 0) > 0 and run["results"] == ["FAIL"]
            results.report("selfcheck.fourstate.x_after_release", caught,
                           f"status X after the release seen {status.get('bad')} times, result {run['results']}")
            code, _ = planted[2].result()
            run = parse(out / "bringup.bad2.log")
            caught = code == 0 and run["release"] is None and run["results"] == ["FAIL"]
            results.report("selfcheck.fourstate.no_release", caught,
                           f"release {'not reached' if run['release'] is None else 'reached'}, result {run['results']}")

    for name in sorted(set(results.misses) - results.names):
        results.report(name, False, "listed in expected_misses.txt but not a test of this run")

    print(f"wall time {time.time() - started:.0f} s, logs in {out}")
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
