#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RUNS = ROOT / "tests" / "cases" / "blocks" / "runs.txt"
MISSES = Path(__file__).resolve().parent / "expected_misses.txt"

SEARCH = ["sim/ecp5", "sim/board", "rtl/control", "rtl/ethernet", "rtl/sram", "rtl/link", "rtl/core", "rtl/top"]

# testbench top, files read before it, and Verilator options
BUILDS = {
    "ethernet": ("tb_ethernet", ["sim/board/board_pkg.sv"], []),
    "ethernet_slow": ("tb_ethernet", ["sim/board/board_pkg.sv"], ["-GPHY_PPM=-100.0"]),
    "sram": ("tb_memory_test", ["rtl/pkg/tf_pkg.sv"], []),
    "sram_short": ("tb_memory_test", ["rtl/pkg/tf_pkg.sv"], ["-GTEST_ADDRESS_BITS=12"]),
    "sram_late": ("tb_memory_test", ["rtl/pkg/tf_pkg.sv"], ["-GDATA_TRACE_PS=3000"]),
    "bridge": ("tb_register_bridge", ["rtl/control/register_bridge.sv"], []),
    "spy": ("tb_spy", ["rtl/pkg/tf_pkg.sv", "sim/board/board_pkg.sv"], []),
}
BENCH_FOLDERS = ["tb/unit", "tb/sram", "tb/link"]
RUN_TIMEOUT = 600
RELEASE_TIMEOUT = 4 * 3600
BUILD_TIMEOUT = 1200


def load_misses(path):
    misses = {}
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                name, _, reason = line.partition(" ")
                if not reason.strip():
                    raise SystemExit(f"{path.name}: {name} needs a reason")
                misses[name] = reason.strip()
    return misses


class Results:
    def __init__(self, pattern, misses):
        self.pattern = pattern
        self.lock = threading.Lock()
        self.passed = 0
        self.failed = 0
        self.unexpected = 0
        self.misses = misses
        self.reported = set()
        self.lines = []

    def wanted(self, name):
        return self.pattern is None or re.search(self.pattern, name) is not None

    def report(self, name, ok, note=""):
        if not self.wanted(name):
            return
        listed = name in self.misses
        with self.lock:
            self.reported.add(name)
            if ok:
                self.passed += 1
                label = "PASS"
                if listed:
                    label = "PASS (listed as a miss, remove it from tests/blocks/expected_misses.txt)"
                    self.unexpected += 1
            else:
                self.failed += 1
                label = "MISS" if listed else "FAIL"
                if listed:
                    note = f"{note} [listed: {self.misses[name]}]"
                else:
                    self.unexpected += 1
            self.lines.append((label, name, note))
            print(f"{label} {name}{'  ' + note if note else ''}", flush=True)

    def unknown_misses(self, ran):
        for name in sorted(self.misses):
            if name not in self.reported and self.wanted(name) and name.split(".")[0] in ran:
                self.failed += 1
                self.unexpected += 1
                self.lines.append(("FAIL", name, "listed in tests/blocks/expected_misses.txt but no such test"))
                print(f"FAIL {name}  listed in tests/blocks/expected_misses.txt but no such test", flush=True)


def run(command, log, cwd, timeout):
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            status = subprocess.run([str(part) for part in command], cwd=cwd, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"timed out after {timeout} s\n")
            status = None
        except OSError as error:
            handle.write(f"cannot run: {error}\n")
            status = None
    return status, time.time() - start


def tail(log, lines=2):
    try:
        text = Path(log).read_text(errors="replace").strip().splitlines()[1:]
    except OSError:
        return f"no log {log}"
    return " | ".join(text[-lines:]) or f"no output, see {log}"


def results_of(log):
    found = {}
    if not Path(log).exists():
        return found
    for line in Path(log).read_text(errors="replace").splitlines():
        match = re.match(r"RESULT (\S+) (PASS|FAIL) checks (\d+) errors (\d+)$", line)
        if match:
            found[match.group(1)] = (match.group(2) == "PASS", int(match.group(3)), int(match.group(4)))
        elif re.match(r"RESULT (\S+) FAIL", line):
            found[line.split()[1]] = (False, 0, 0)
    return found


def read_cases(path):
    """run/release NAME BUILD GROUPS ARGS and bad NAME BUILD CATCHER ARGS, one per line."""
    kinds = {"run": 4, "release": 4, "bad": 4}
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if fields[0] not in kinds or len(fields) < kinds[fields[0]] or fields[2] not in BUILDS:
            raise SystemExit(f"{path}:{number}: cannot read '{line}'")
        entries.append((fields[0], fields[1], fields[2], fields[3], fields[4:]))
    return entries


def verilate(build, name, jobs):
    top, first, options = BUILDS[name]
    out = build / f"vl_{name}"
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    bench = next((ROOT / folder / f"{top}.sv" for folder in BENCH_FOLDERS if (ROOT / folder / f"{top}.sv").exists()),
                 None)
    log = build / f"build_{name}.log"
    if bench is None:
        log.write_text(f"no testbench {top}.sv in {' '.join(BENCH_FOLDERS)}\n")
        return None
    command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-j", str(jobs), "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique", "--top-module", top,
               "-Mdir", out, "-o", top, "+libext+.sv", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O2"]
    for folder in BENCH_FOLDERS:
        command += [f"-I{folder}", "-y", folder]
    for folder in SEARCH:
        command += ["-y", folder]
    command += options + first + [bench.relative_to(ROOT)]
    status, _ = run(command, log, ROOT, BUILD_TIMEOUT)
    binary = out / top
    return binary if status == 0 and binary.exists() else None


def main():
    parser = argparse.ArgumentParser(description="Unit testbenches of the SRAM maintenance, register bridge, "
                                                 "spy and playback, and Ethernet blocks")
    parser.add_argument("--only", metavar="REGEX", help="report only the tests whose name matches")
    parser.add_argument("--build", default=str(ROOT / "build" / "blocks"), help="build folder")
    parser.add_argument("--full", action="store_true", help="release length")
    parser.add_argument("--seed", default="1", help="seed of the Verilator random initial values")
    parser.add_argument("--jobs", type=int, default=3, help="parallel processes")
    parser.add_argument("--misses", default=str(MISSES), help="list of expected misses")
    args = parser.parse_args()

    jobs = max(1, args.jobs)
    results = Results(args.only, load_misses(Path(args.misses)))
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()
    for log in build.glob("*.log"):
        log.unlink()

    missing = [tool for tool in ("verilator", "make", "g++") if shutil.which(tool) is None]
    if missing:
        results.report("tools", False, "missing " + " ".join(missing))
        print(f"{results.passed} passed, {results.failed} failed")
        return 1

    cases = [case for case in read_cases(RUNS) if case[0] != "release" or args.full]

    def needed(kind, name, build_name, groups):
        tests = [f"{build_name}.{name}.{group}" for group in groups.split(",")] if kind != "bad" \
            else [f"selfcheck.{build_name}.{name}"]
        return any(results.wanted(test) for test in tests)

    cases = [case for case in cases if needed(case[0], case[1], case[2], case[3])]
    names = sorted({case[2] for case in cases})
    binaries = {}
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {name: pool.submit(verilate, build, name, 1) for name in names}
        for name, future in futures.items():
            binaries[name] = future.result()

    def execute(case):
        kind, name, build_name, groups, arguments = case
        log = build / f"{'bad_' if kind == 'bad' else ''}{build_name}_{name}.log"
        binary = binaries.get(build_name)
        if binary is None:
            return case, log, f"build failed: {tail(build / f'build_{build_name}.log')}", 0
        seeds = ["+verilator+rand+reset+2"]
        if not any(argument.startswith("+verilator+seed+") for argument in arguments):
            seeds.insert(0, f"+verilator+seed+{args.seed}")
        timeout = RELEASE_TIMEOUT if kind == "release" else RUN_TIMEOUT
        status, seconds = run([binary] + arguments + seeds, log, build, timeout)
        return case, log, None if status is not None else "time-out", seconds

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        outcomes = list(pool.map(execute, cases))

    # clean runs first, since each bad input is judged against them
    clean = {}
    for (kind, name, build_name, groups, arguments), log, failure, seconds in outcomes:
        if kind == "bad":
            continue
        found = results_of(log)
        for group in groups.split(","):
            test = f"{build_name}.{name}.{group}"
            result = found.get(group)
            if failure:
                clean[f"{build_name}.{name}.{group}"] = False
                results.report(test, False, failure)
            elif result is None:
                clean[test] = False
                results.report(test, False, f"no result line, see {log}")
            else:
                clean[test] = result[0]
                results.report(test, result[0], f"{result[1]} checks, {result[2]} errors, {seconds:.0f} s")

    for (kind, name, build_name, catcher, arguments), log, failure, seconds in outcomes:
        if kind != "bad":
            continue
        test = f"selfcheck.{build_name}.{name}"
        group = catcher.rsplit(".", 1)[1]
        result = results_of(log).get(group)
        if failure:
            results.report(test, False, failure)
        elif f"{build_name}.{catcher}" not in clean:
            results.report(test, False, f"{build_name}.{catcher} was not run, so it cannot show the bad input")
        elif clean[f"{build_name}.{catcher}"] is not True:
            results.report(test, False, f"{build_name}.{catcher} does not pass in the clean run, "
                                        "so it cannot show the bad input")
        elif result is None:
            results.report(test, False, f"no result line for {group}, see {log}")
        else:
            results.report(test, not result[0], f"{group} {'fails' if not result[0] else 'passes'} with "
                                                f"{' '.join(arguments)} ({result[2]} errors)")

    results.unknown_misses(set(names) | {"selfcheck"})
    print(f"wall time {time.time() - started:.0f} s, logs in {build}")
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.unexpected or results.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
