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
SRAM_RUNS = ROOT / "tests" / "cases" / "sram" / "runs.txt"
TABLE_RUNS = ROOT / "tests" / "cases" / "tables" / "runs.txt"
MISSES = Path(__file__).resolve().parent / "expected_misses.txt"

# Pt lookup builds by STROBE_PHASE, and maintenance builds with the parameters they set
PT_BUILDS = {"p0": ("tb_pt_lookup", ["-GSTROBE_PHASE=0"]), "any": ("tb_pt_lookup", ["-GSTROBE_PHASE=-1"]),
             "maint": ("tb_sram_maintenance", []), "narrow": ("tb_sram_maintenance", ["-GSRAM_TCO_PS=4500"])}
TABLE_UNITS = ["stub_converter", "track_builder"]
TABLE_GROUPS = ["model", "traffic", "written", "reset", "unwritten", "powerup"]
MODEL_SOURCES = ["model/convert.cc", "model/track.cc", "model/packing.cc"]
RUN_TIMEOUT = 300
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
                    label = "PASS (listed as a miss, remove it from tests/sram/expected_misses.txt)"
                    self.unexpected += 1
            else:
                self.failed += 1
                label = "MISS" if listed else "FAIL"
                if listed:
                    note = f"{note} [listed: {self.misses[name]}]"
                else:
                    self.unexpected += 1
            print(f"{label} {name}{'  ' + note if note else ''}", flush=True)

    def unknown_misses(self):
        for name in sorted(self.misses):
            if name not in self.reported and self.wanted(name):
                self.failed += 1
                self.unexpected += 1
                print(f"FAIL {name}  listed in tests/sram/expected_misses.txt but no such test", flush=True)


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
    """Group name to (passed, checks, errors) from the RESULT lines of a bench log."""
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


def read_cases(path, kinds):
    """Lines of a case file split into fields, each starting with one of kinds."""
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if fields[0] not in kinds or len(fields) < kinds[fields[0]]:
            raise SystemExit(f"{path}:{number}: cannot read '{line}'")
        entries.append((fields[0], fields[1:]))
    return entries


def verilate_pt(build, name, top, parameters, jobs):
    out = build / f"vl_pt_{name}"
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-j", str(jobs), "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique", "--top-module",
               top, "-Mdir", out, "-o", top] + parameters + ["-y", "rtl/sram", "-y", "rtl/top", "-y",
               "rtl/control", "-y", "sim/ecp5", "-y", "sim/board", "+libext+.sv", "-MAKEFLAGS",
               "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O2", "rtl/pkg/tf_pkg.sv", f"tb/sram/{top}.sv"]
    status, seconds = run(command, build / f"build_pt_{name}.log", ROOT, BUILD_TIMEOUT)
    binary = out / top
    return (binary if status == 0 and binary.exists() else None), seconds


def verilate_tables(build, unit, jobs):
    out = build / f"vl_{unit}"
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    top = f"{unit}_write_tb"
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(jobs), "-Wno-fatal", "--x-assign", "unique",
               "--x-initial", "unique", "--top-module", top, "-Mdir", out, "-o", top, "-CFLAGS",
               f"-std=c++17 -O1 -I{ROOT / 'tb' / 'unit'} -I{ROOT / 'model'}", "-MAKEFLAGS",
               "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O2", "+libext+.sv", "-y", "rtl/core",
               f'-GTABLE_DIR="{ROOT / "rtl" / "tables"}"', "rtl/pkg/tf_pkg.sv", f"tb/unit/{top}.sv",
               f"tb/unit/{top}.cc", "tb/unit/written_tables.cc"] + MODEL_SOURCES
    status, seconds = run(command, build / f"build_{unit}.log", ROOT, BUILD_TIMEOUT)
    binary = out / top
    return (binary if status == 0 and binary.exists() else None), seconds


def flip_digit(source, target, file_name):
    """A copy of a model output folder with the last digit of one word changed on its 40th data line."""
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    path = target / file_name
    lines = path.read_text().splitlines()
    data = [i for i, text in enumerate(lines) if text and not text.startswith("#")]
    position = data[min(40, len(data) - 1)]
    fields = lines[position].split()
    fields[1] = fields[1][:-1] + f"{int(fields[1][-1], 16) ^ 1:x}"
    lines[position] = " ".join(fields)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Pt lookup and table write unit testbenches")
    parser.add_argument("--only", metavar="REGEX", help="report only the tests whose name matches")
    parser.add_argument("--build", default=str(ROOT / "build" / "sramtest"), help="build folder")
    parser.add_argument("--seed", default="1", help="seed of the Verilator random initial values")
    parser.add_argument("--jobs", type=int, default=4, help="parallel processes, at most 4")
    parser.add_argument("--misses", default=str(MISSES), help="list of expected misses")
    args = parser.parse_args()

    jobs = max(1, min(4, args.jobs))
    results = Results(args.only, load_misses(Path(args.misses)))
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # results of an earlier run must never stand in for this one
    for log in build.glob("*.log"):
        log.unlink()
    shutil.rmtree(build / "selfcheck", ignore_errors=True)

    missing = [tool for tool in ("verilator", "make", "g++") if shutil.which(tool) is None]
    if missing:
        results.report("tools", False, "missing " + " ".join(missing))
        print(f"{results.passed} passed, {results.failed} failed")
        return 1

    sram_cases = read_cases(SRAM_RUNS, {"run": 4, "bad": 4})
    table_cases = read_cases(TABLE_RUNS, {"data": 6, "run": 2, "bad": 4})

    # model, Pt table and stimulus
    model = build / "model"
    tfmodel = model / "tfmodel"
    status, _ = run(["make", "-C", "model", f"-j{min(2, jobs)}", f"BUILD={model}"], build / "model.log", ROOT, 900)
    pttable = build / "pt_table.hex"
    data = {}
    if status == 0 and tfmodel.exists():
        status, _ = run([tfmodel, "pttable", "--out", pttable], build / "pttable.log", ROOT, 300)
        if status != 0:
            pttable = None
        for kind, fields in table_cases:
            if kind == "data":
                name, crossings, seed, load, first = fields[:5]
                out = build / "data" / name
                shutil.rmtree(out, ignore_errors=True)
                status, _ = run([tfmodel, "gen", "--crossings", crossings, "--seed", seed, "--load", load,
                                 "--first-orbit-pos", first, "--out", out], build / f"gen_{name}.log", ROOT, 300)
                data[name] = out if status == 0 else None
    else:
        pttable = None
    model_note = "" if tfmodel.exists() else f"model build failed: {tail(build / 'model.log')}"

    # builds, one compile job each
    binaries = {}
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {f"pt_{name}": pool.submit(verilate_pt, build, name, top, parameters, 1)
                   for name, (top, parameters) in PT_BUILDS.items()}
        futures.update({unit: pool.submit(verilate_tables, build, unit, 1) for unit in TABLE_UNITS})
        for name, future in futures.items():
            binaries[name], _ = future.result()

    # every run is one process
    tasks = []
    for kind, fields in sram_cases:
        if kind == "run":
            name, build_name, groups = fields[:3]
            tasks.append(("pt", name, build_name, groups.split(","), fields[3:], None))
        else:
            name, build_name, catcher = fields[:3]
            tasks.append(("pt_bad", name, build_name, [catcher], fields[3:], None))
    for kind, fields in table_cases:
        if kind == "run":
            unit, data_name = fields[:2]
            tasks.append(("tables", unit, unit, TABLE_GROUPS, fields[2:], data_name))
        elif kind == "bad":
            name, unit, data_name, catcher = fields[:4]
            tasks.append(("tables_bad", f"{unit}.{name}", unit, [catcher], fields[4:], data_name))

    def execute(task):
        kind, name, build_name, groups, arguments, data_name = task
        seeds = ["+verilator+rand+reset+2"]
        if not any(argument.startswith("+verilator+seed+") for argument in arguments):
            seeds.insert(0, f"+verilator+seed+{args.seed}")
        if kind.startswith("pt"):
            binary = binaries.get(f"pt_{build_name}")
            log = build / f"{'bad_' if kind == 'pt_bad' else ''}pt_{name}.log"
            if binary is None:
                return task, log, f"build failed: {tail(build / f'build_pt_{build_name}.log')}", 0
            if pttable is None:
                return task, log, model_note or f"tfmodel pttable failed: {tail(build / 'pttable.log')}", 0
            status, seconds = run([binary, f"+pttable={pttable}"] + arguments + seeds, log, build, RUN_TIMEOUT)
            return task, log, None if status is not None else "time-out", seconds
        binary = binaries.get(build_name)
        log = build / f"{'bad_' if kind == 'tables_bad' else ''}tables_{name}.log"
        if binary is None:
            return task, log, f"build failed: {tail(build / f'build_{build_name}.log')}", 0
        folder = data.get(data_name)
        if folder is None:
            return task, log, model_note or f"no stimulus {data_name}: {tail(build / f'gen_{data_name}.log')}", 0
        extra = []
        for argument in arguments:
            if argument.startswith("flip="):
                copy = build / "selfcheck" / name
                flip_digit(folder, copy, argument[5:])
                folder = copy
            else:
                extra.append(argument)
        command = [binary, "--data", folder, "--tables", ROOT / "rtl" / "tables"] + extra + seeds
        status, seconds = run(command, log, build, RUN_TIMEOUT)
        return task, log, None if status is not None else "time-out", seconds

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        outcomes = list(pool.map(execute, tasks))

    # clean runs first, since each bad input is judged against them
    clean = {}
    for (kind, name, build_name, groups, arguments, data_name), log, failure, seconds in outcomes:
        if kind not in ("pt", "tables"):
            continue
        found = results_of(log)
        unit = "sram_maintenance" if PT_BUILDS.get(build_name, ("",))[0] == "tb_sram_maintenance" else "pt_lookup"
        for group in groups:
            test = f"{unit}.{name}.{group}" if kind == "pt" else f"tables.{name}.{group}"
            key = f"{name}.{group}"
            result = found.get(group if kind == "pt" else f"{name}.{group}")
            if failure:
                clean[key] = False
                results.report(test, False, failure)
            elif result is None:
                clean[key] = False
                results.report(test, False, f"no result line, see {log}")
            else:
                clean[key] = result[0]
                results.report(test, result[0], f"{result[1]} checks, {result[2]} errors, {seconds:.0f} s")

    for (kind, name, build_name, groups, arguments, data_name), log, failure, seconds in outcomes:
        if kind not in ("pt_bad", "tables_bad"):
            continue
        catcher = groups[0]
        unit = "sram_maintenance" if PT_BUILDS.get(build_name, ("",))[0] == "tb_sram_maintenance" else "pt_lookup"
        test = f"selfcheck.{unit}.{name}" if kind == "pt_bad" else f"selfcheck.tables.{name}"
        group = catcher.rsplit(".", 1)[1] if kind == "pt_bad" else catcher
        result = results_of(log).get(group)
        if failure:
            results.report(test, False, failure)
        elif clean.get(catcher) is not True:
            results.report(test, False, f"{catcher} does not pass in the clean run, so it cannot show the bad input")
        elif result is None:
            results.report(test, False, f"no result line for {group}, see {log}")
        else:
            results.report(test, not result[0], f"{group} {'fails' if not result[0] else 'passes'} with "
                           f"{' '.join(arguments)} ({result[2]} errors)")

    results.unknown_misses()
    print(f"wall time {time.time() - started:.0f} s, logs in {build}")
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.unexpected or results.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
