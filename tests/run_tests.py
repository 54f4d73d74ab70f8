#!/usr/bin/env python3
"""Build and run the testbenches of the sector processor."""

import argparse
import concurrent.futures
import fcntl
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb"
MODEL_BUILD = ROOT / "build" / "model"
TFMODEL = MODEL_BUILD / "tfmodel"
COMPILE_JOBS = 1
TABLES = ROOT / "rtl" / "tables"
MISSES = ROOT / "tests" / "expected_misses.txt"
UNIT_CASES = ROOT / "tests" / "cases" / "unit"
TOP_CASES = ROOT / "tests" / "cases" / "top"
PACKAGES = ["rtl/pkg/tf_pkg.sv", "rtl/pkg/patterns_pkg.sv"]
RTL_DIRS = ["rtl/core", "rtl/link", "rtl/sram", "rtl/control", "rtl/ethernet", "rtl/top"]

# crossings of each generated data set, short and full
DATA_SETS = {
    "mixed": ("mixed", 1, 3300, 3000, 200000),
    "average": ("average", 2, 0, 2000, 100000),
    "burst": ("burst", 3, 1700, 1000, 50000),
}


class Result:
    def __init__(self, name, status, detail="", seconds=0.0):
        self.name = name
        self.status = status
        self.detail = detail
        self.seconds = seconds


def run(command, log, cwd=ROOT, timeout=3600):
    """Run a command with its output in a log file, and return its exit status."""
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(str(c) for c in command) + "\n")
        handle.flush()
        try:
            return subprocess.run([str(c) for c in command], cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except FileNotFoundError as error:
            handle.write(f"{error}\n")
            return 127
        except subprocess.TimeoutExpired:
            handle.write(f"timed out after {timeout} s\n")
            return 124


def tail(log, lines=3):
    try:
        text = log.read_text().strip().splitlines()[1:]
    except OSError:
        return f"no log {log}"
    return " | ".join(text[-lines:]) or f"no output, see {log}"


def rtl_files():
    listing = ROOT / "rtl" / "files.f"
    if not listing.exists():
        return None
    files = []
    for line in listing.read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            files.append(line)
    return files


# model and data

def build_model(jobs):
    log = BUILD / "logs" / "model.log"
    status = run(["make", "-C", "model", f"-j{jobs}", f"BUILD={MODEL_BUILD}"], log)
    if status != 0 or not TFMODEL.exists():
        return f"model build failed: {tail(log)}"
    return None


def generate(full):
    """Model output for the generated runs and the directed cases, keyed by name."""
    data = {}
    for name, (load, seed, first, short, long) in DATA_SETS.items():
        crossings = long if full else short
        out = BUILD / "data" / name
        shutil.rmtree(out, ignore_errors=True)
        log = BUILD / "logs" / f"gen_{name}.log"
        status = run([TFMODEL, "gen", "--crossings", crossings, "--seed", seed, "--load", load,
                      "--first-orbit-pos", first, "--out", out], log)
        data[name] = out if status == 0 else f"tfmodel gen failed: {tail(log)}"
        for patterns in (11,):
            out11 = BUILD / "data" / f"{name}_p{patterns}"
            shutil.rmtree(out11, ignore_errors=True)
            status = run([TFMODEL, "gen", "--crossings", crossings, "--seed", seed, "--load", load,
                          "--first-orbit-pos", first, "--num-patterns", patterns, "--out", out11],
                         BUILD / "logs" / f"gen_{name}_p{patterns}.log")
            data[f"{name}_p{patterns}"] = out11 if status == 0 else "tfmodel gen failed"
    for case in sorted(UNIT_CASES.glob("*.txt")):
        for patterns in (10, 11):
            key = f"case_{case.stem}" + ("" if patterns == 10 else "_p11")
            out = BUILD / "cases" / (case.stem + ("" if patterns == 10 else "_p11"))
            shutil.rmtree(out, ignore_errors=True)
            log = BUILD / "logs" / f"{key}.log"
            status = run([TFMODEL, "run", "--links", case, "--num-patterns", patterns, "--out", out], log)
            if status == 0:
                # tfmodel run writes no links.txt, the testbenches read the case itself
                shutil.copyfile(case, out / "links.txt")
            data[key] = out if status == 0 else f"tfmodel run failed: {tail(log)}"
    return data


# verilator builds

def verilate(name, top, sources, main, extra=(), timeout=3600):
    """A C++ harness when main is given, otherwise a testbench run by --binary."""
    out = BUILD / "obj" / name
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    command = ["verilator", "--cc", "--exe", "--build"] if main.endswith(".cc") else ["verilator", "--binary"]
    command += ["-j", str(COMPILE_JOBS), "-Wno-fatal", "--x-assign", "unique", "--x-initial", "unique", "--top-module", top,
                "-Mdir", out, "-o", name, "-CFLAGS", f"-std=c++17 -I{ROOT / 'tb' / 'unit'}", "+libext+.sv"]
    if "-MAKEFLAGS" not in extra:
        command += ["-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O2"]
    for directory in RTL_DIRS:
        command += ["-y", directory]
    command += list(extra) + list(sources) + [main]
    log = BUILD / "logs" / f"build_{name}.log"
    status = run(command, log, timeout=timeout)
    binary = out / name
    if status != 0 or not binary.exists():
        return None, f"build failed: {tail(log)}"
    return binary, None


UNIT_BUILDS = {
    "zone_matcher_p10": ("zone_matcher_tb", ["-GNUM_PATTERNS=10"], [f"zone{z}" for z in range(4)]),
    "zone_matcher_p11": ("zone_matcher_tb", ["-GNUM_PATTERNS=11"], [f"zone{z}" for z in range(4)]),
    "stub_converter": ("stub_converter_tb", [], [f"link{l}" for l in range(5)]),
    "ghost_cancel": ("ghost_cancel_tb", [], ["ghost"]),
    "track_builder": ("track_builder_tb", [], [f"track{t}" for t in range(3)]),
}


# the 11-pattern matcher is the start of the later change, and its build of about 700 s runs at release length
RELEASE_ONLY_UNITS = ("zone_matcher_p11",)


def unit_test_names(only_build=None):
    names = []
    for build, (_, _, instances) in UNIT_BUILDS.items():
        if only_build and build != only_build:
            continue
        base = "unit." + build.replace("_p10", ".p10").replace("_p11", ".p11")
        names += [f"{base}.{instance}" if len(instances) > 1 else base for instance in instances]
    return names


def build_unit(build):
    top, extra, _ = UNIT_BUILDS[build]
    sources = PACKAGES + [f"tb/unit/{top}.sv"]
    extra = list(extra)
    if build in ("stub_converter", "track_builder"):
        extra.append(f'-GTABLE_DIR="{TABLES}"')
    return verilate(build, top, sources, f"tb/unit/{top}.cc", extra)


def unit_runs(build, data):
    """MODE:DIR arguments, the generated runs in every mode and each directed case steady."""
    suffix = "_p11" if build.endswith("_p11") else ""
    runs, missing = [], []
    for name in DATA_SETS:
        entry = data.get(name + suffix)
        if not isinstance(entry, pathlib.Path):
            missing.append(f"{name}{suffix}: {entry}")
            continue
        modes = ["steady", "gaps", "reset"] if name == "mixed" else ["steady"]
        runs += [f"{mode}:{entry}" for mode in modes]
    for case in sorted(UNIT_CASES.glob("*.txt")):
        entry = data.get(f"case_{case.stem}{suffix}")
        if not isinstance(entry, pathlib.Path):
            missing.append(f"{case.stem}: {entry}")
            continue
        runs.append(f"steady:{entry}")
    return runs, missing


def run_unit(build, binary, data, seed):
    _, _, instances = UNIT_BUILDS[build]
    base = "unit." + build.replace("_p10", ".p10").replace("_p11", ".p11")
    names = {instance: (f"{base}.{instance}" if len(instances) > 1 else base) for instance in instances}
    runs, missing = unit_runs(build, data)
    if missing:
        return [Result(names[i], "fail", "no model data: " + "; ".join(missing)) for i in instances]
    log = BUILD / "logs" / f"run_{build}.log"
    start = time.time()
    status = run([binary, "--seed", seed, f"+verilator+seed+{seed}", "+verilator+rand+reset+2"] + runs, log)
    seconds = time.time() - start
    lines = {}
    for line in log.read_text().splitlines():
        match = re.match(r"(PASS|FAIL) (\S+) (.*)", line)
        if match:
            lines[match.group(2)] = (match.group(1), match.group(3))
    results = []
    for instance in instances:
        if instance not in lines:
            results.append(Result(names[instance], "fail", f"no result line (exit {status}), see {log}", seconds))
        elif lines[instance][0] == "PASS" and status in (0, 1):
            results.append(Result(names[instance], "pass", lines[instance][1], seconds))
        else:
            results.append(Result(names[instance], "fail", f"{lines[instance][1]}, see {log}", seconds))
    return results


def check_cases(data):
    results = []
    cases = sorted(UNIT_CASES.glob("*.txt"))
    if not cases:
        return [Result("cases.unit", "fail", f"no directed cases in {UNIT_CASES}")]
    for case in cases:
        name = f"cases.{case.stem}"
        entry = data.get(f"case_{case.stem}")
        if not isinstance(entry, pathlib.Path):
            results.append(Result(name, "fail", str(entry)))
            continue
        log = BUILD / "logs" / f"{name}.log"
        status = run([sys.executable, ROOT / "tb" / "unit" / "check_expect.py", case, entry], log)
        results.append(Result(name, "pass" if status == 0 else "fail", tail(log, 2)))
    return results


def check_case_files():
    """The committed cases are what make_cases.py writes today."""
    out = BUILD / "cases_regenerated"
    shutil.rmtree(out, ignore_errors=True)
    log = BUILD / "logs" / "cases.regenerate.log"
    status = run([sys.executable, ROOT / "tb" / "unit" / "make_cases.py", "--out", out], log)
    if status != 0:
        return Result("cases.regenerate", "fail", tail(log))
    committed = sorted(p.name for p in UNIT_CASES.glob("*.txt"))
    written = sorted(p.name for p in out.glob("*.txt"))
    if committed != written:
        return Result("cases.regenerate", "fail", f"files differ: {committed} against {written}")
    for name in written:
        if (out / name).read_text() != (UNIT_CASES / name).read_text():
            return Result("cases.regenerate", "fail", f"{name} differs from make_cases.py output")
    return Result("cases.regenerate", "pass", f"{len(written)} files")


# checkers fed with bad input must fail

def flip_bit(source, target, file_name, line_index, field_index):
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    path = target / file_name
    lines = path.read_text().splitlines()
    data_lines = [i for i, text in enumerate(lines) if text and not text.startswith("#")]
    position = data_lines[min(line_index, len(data_lines) - 1)]
    fields = lines[position].split()
    digit = int(fields[field_index][-1], 16) ^ 1
    fields[field_index] = fields[field_index][:-1] + f"{digit:x}"
    lines[position] = " ".join(fields)
    path.write_text("\n".join(lines) + "\n")


def mismatch_counts(log):
    counts = {}
    for line in log.read_text().splitlines():
        match = re.match(r"(PASS|FAIL) (\S+) compared \d+ mismatches (\d+)", line)
        if match:
            counts[match.group(2)] = int(match.group(3))
    return counts


def self_checks(binaries, data):
    """Each unit checker, given one changed word, reports exactly one more mismatch than on the good files."""
    results = []
    mixed = data.get("mixed")
    if not isinstance(mixed, pathlib.Path):
        return [Result("selfcheck.unit", "fail", "no model data")]

    for build, file_name, field, owner in (("stub_converter", "stubs.txt", 4, "link1"),
                                           ("zone_matcher_p10", "zones.txt", 5, "zone1"),
                                           ("ghost_cancel", "ghost.txt", 1, "ghost"),
                                           ("track_builder", "address.txt", 1, "track0")):
        name = f"selfcheck.{build}.bit"
        binary = binaries.get(build)
        if binary is None:
            results.append(Result(name, "fail", "no binary"))
            continue
        bad = BUILD / "selfcheck" / build
        flip_bit(mixed, bad, file_name, 40, field)
        counts = []
        for directory, label in ((mixed, "good"), (bad, "bad")):
            log = BUILD / "logs" / f"{name}.{label}.log"
            run([binary, "--seed", "1", f"steady:{directory}"], log)
            counts.append(mismatch_counts(log).get(owner))
        caught = None not in counts and counts[1] == counts[0] + 1
        results.append(Result(name, "pass" if caught else "fail",
                              f"one digit changed in {file_name}, {owner} mismatches {counts[0]} on the good files "
                              f"and {counts[1]} on the changed ones"))

    # a missing stage file
    binary = binaries.get("ghost_cancel")
    name = "selfcheck.missing_file"
    if binary is None:
        results.append(Result(name, "fail", "no binary"))
    else:
        bad = BUILD / "selfcheck" / "missing"
        shutil.rmtree(bad, ignore_errors=True)
        shutil.copytree(mixed, bad)
        (bad / "ghost.txt").unlink()
        log = BUILD / "logs" / f"{name}.log"
        status = run([binary, f"steady:{bad}"], log)
        results.append(Result(name, "pass" if status == 2 else "fail", f"ghost.txt removed: exit {status}"))

    # a wrong expectation in a directed case
    name = "selfcheck.cases"
    entry = data.get("case_plateaus")
    if not isinstance(entry, pathlib.Path):
        results.append(Result(name, "fail", "no model data"))
    else:
        case = BUILD / "selfcheck" / "plateaus.txt"
        case.parent.mkdir(parents=True, exist_ok=True)
        text = (UNIT_CASES / "plateaus.txt").read_text()
        case.write_text(text.replace("key=40", "key=41", 1))
        log = BUILD / "logs" / f"{name}.log"
        status = run([sys.executable, ROOT / "tb" / "unit" / "check_expect.py", case, entry], log)
        results.append(Result(name, "pass" if status == 1 else "fail", f"key 40 expected as 41: exit {status}"))
    return results


# lint and top level

def lint():
    files = rtl_files()
    if files is None:
        return Result("lint.sector_processor", "fail", "rtl/files.f does not exist")
    missing = [f for f in files if not (ROOT / f).exists()]
    if missing:
        return Result("lint.sector_processor", "fail", f"missing {missing[0]}")
    log = BUILD / "logs" / "lint.log"
    start = time.time()
    status = run(["verilator", "--lint-only", "-Wall", "--timing", "--top-module", "sector_processor"] +
                 sorted(str(p.relative_to(ROOT)) for p in (ROOT / "sim" / "ecp5").glob("*.sv")) + files, log)
    return Result("lint.sector_processor", "pass" if status == 0 else "fail",
                  "clean" if status == 0 else tail(log), time.time() - start)


def block_benches(full, jobs):
    """tests/blocks/run.py as one result, its own list of misses included."""
    log = BUILD / "logs" / "blocks.log"
    command = [sys.executable, ROOT / "tests" / "blocks" / "run.py", "--build", BUILD / "blocks", "--jobs", jobs]
    if full:
        command.append("--full")
    start = time.time()
    status = run(command, log, timeout=6 * 3600 if full else 3600)
    return Result("blocks", "pass" if status == 0 else "fail", f"{tail(log, 1)}, see {log}", time.time() - start)


def load_misses():
    misses = {}
    if not MISSES.exists():
        return misses, None
    for number, line in enumerate(MISSES.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = line.split(None, 1)
        if len(parts) < 2:
            return misses, f"{MISSES.name}:{number}: a listed miss needs a reason"
        misses[parts[0]] = parts[1]
    return misses, None


def summarize(results, misses, only):
    """Result lines, the closing count line last, and whether the run fails."""
    lines = []
    passed = failed = skipped = 0
    bad = False
    names = {r.name for r in results}
    for result in sorted(results, key=lambda r: r.name):
        listed = result.name in misses
        if result.status == "skip":
            skipped += 1
            label = "SKIP"
        elif result.status == "pass":
            passed += 1
            label = "PASS"
            if listed:
                label = "PASS (listed as a miss, remove it from tests/expected_misses.txt)"
                bad = True
        else:
            failed += 1
            label = "MISS" if listed else "FAIL"
            bad = bad or not listed
        detail = result.detail
        if listed and result.status != "pass":
            detail = f"{detail} [listed: {misses[result.name]}]"
        lines.append(f"{label:4} {result.name}  {detail}")
    for name in sorted(misses):
        if name not in names and not only:
            lines.append(f"FAIL {name}  listed in tests/expected_misses.txt but no such test")
            failed += 1
            bad = True
    summary = f"{passed} passed, {failed} failed"
    if skipped:
        summary += f", {skipped} skipped"
    lines.append(summary)
    return lines, bad


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    length = parser.add_mutually_exclusive_group()
    length.add_argument("--short", action="store_true", help="CI length (default)")
    length.add_argument("--full", action="store_true", help="release length")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", help="regular expression on test names; builds and runs only what they need")
    parser.add_argument("--build", type=pathlib.Path, help="build folder (default build/tb, model in build/model)")
    parser.add_argument("--compile-jobs", type=int,
                        help="parallel compile jobs of each Verilator build (default: cores shared by --jobs)")
    arguments = parser.parse_args()
    jobs = max(1, arguments.jobs)

    global BUILD, MODEL_BUILD, TFMODEL, COMPILE_JOBS
    if arguments.build:
        BUILD = arguments.build.resolve()
        MODEL_BUILD = BUILD / "model"
        TFMODEL = MODEL_BUILD / "tfmodel"
    COMPILE_JOBS = max(1, arguments.compile_jobs or (os.cpu_count() or 1) // jobs)

    def wanted(*names):
        return not arguments.only or any(re.search(arguments.only, name) for name in names)
    BUILD.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # one run at a time in build/tb
    lock = open(BUILD / ".lock", "w")
    try:
        fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
    except OSError:
        print(f"waiting for another run holding {BUILD / '.lock'}", flush=True)
        fcntl.flock(lock, fcntl.LOCK_EX)
    shutil.rmtree(BUILD / "logs", ignore_errors=True)

    import top_tests

    results = []
    misses, error = load_misses()
    if error:
        print(error)
        return 1

    tools = [tool for tool in ("verilator", "make", "g++") if shutil.which(tool) is None]
    model_error = build_model(jobs)
    if tools:
        model_error = f"missing tools: {' '.join(tools)}"
    data = {} if model_error else generate(arguments.full)

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        # longest builds first
        top_names = [f"top.{path.stem}" for path in sorted(TOP_CASES.glob("*.txt"))]
        top_names += [f"top.protocol.{path.stem}" for path in sorted((ROOT / "tests" / "cases" / "protocol").glob("*.case"))]
        top_wanted = wanted(*top_names, "selfcheck.top.bit", "selfcheck.top.latency", "selfcheck.top.launch",
                            "selfcheck.top.resume", "selfcheck.top.pairs_low", "selfcheck.top.after_busy",
                            "selfcheck.top.repeat", "selfcheck.top.training", "selfcheck.top.shift",
                            "selfcheck.top.gap_window")
        top_future = pool.submit(top_tests.build, BUILD, run, verilate, rtl_files, arguments.full) \
            if top_wanted else None
        builds = {build: pool.submit(build_unit, build) for build in UNIT_BUILDS
                  if (arguments.full or build not in RELEASE_ONLY_UNITS)
                  and wanted(*unit_test_names(build), f"selfcheck.{build}.bit", "selfcheck.missing_file")}
        if not arguments.full:
            for build in RELEASE_ONLY_UNITS:
                for name in unit_test_names(build):
                    results.append(Result(name, "skip", "release length only, to keep CI within its time"))
        lint_future = pool.submit(lint) if wanted("lint.sector_processor") else None
        block_future = pool.submit(block_benches, arguments.full, 3 if arguments.full else 2) \
            if wanted("blocks") else None

        binaries = {}
        unit_futures = []
        for build, future in builds.items():
            binary, failure = future.result()
            if binary is None or model_error:
                _, _, instances = UNIT_BUILDS[build]
                base = "unit." + build.replace("_p10", ".p10").replace("_p11", ".p11")
                for instance in instances:
                    name = f"{base}.{instance}" if len(instances) > 1 else base
                    results.append(Result(name, "fail", model_error or failure))
                continue
            binaries[build] = binary
            unit_futures.append(pool.submit(run_unit, build, binary, data, arguments.seed))

        if model_error:
            results.append(Result("cases.unit", "fail", model_error))
        else:
            results += check_cases(data)
            results.append(check_case_files())
            results += self_checks(binaries, data)
        for future in unit_futures:
            results += future.result()
        if lint_future:
            results.append(lint_future.result())
        if block_future:
            results.append(block_future.result())

        if top_future:
            top_binary, top_error = top_future.result()
            results += top_tests.run_all(pool, BUILD, run, top_binary, top_error or model_error, TFMODEL,
                                         TOP_CASES, arguments.full, arguments.seed,
                                         lambda name: wanted(f"top.{name}", "selfcheck.top.bit",
                                                             "selfcheck.top.latency", "selfcheck.top.launch",
                                                             "selfcheck.top.resume", "selfcheck.top.pairs_low",
                                                             "selfcheck.top.after_busy", "selfcheck.top.repeat",
                                                             "selfcheck.top.training", "selfcheck.top.shift",
                                                             "selfcheck.top.gap_window"))

    if arguments.only:
        results = [r for r in results if re.search(arguments.only, r.name)]

    lines, bad = summarize(results, misses, arguments.only)
    for line in lines[:-1]:
        print(line)
    print(f"elapsed {time.time() - start:.0f} s")
    print(lines[-1])
    return 1 if bad else 0


if __name__ == "__main__":
    sys.path.insert(0, str(ROOT / "tb" / "top"))
    sys.exit(main())
