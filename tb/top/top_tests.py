"""Top-level testbench runs for tests/run_tests.py: build, stimulus, simulation and checks."""

import json
import pathlib
import re
import shutil
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
CHECKER = ROOT / "tb" / "top" / "check_top.py"

# crossing clock present before the bring-up goes on, in control cycles
PRESENT_CYCLES = {False: 12_500, True: 125_000}

# first orbit after the bring-up. The release length waits 0.9 ms (10.1 orbits) longer for the
# crossing clock, and orbit 38 keeps the margin that it had with the slower link training.
ORBIT = 3564
UP_ORBIT = {False: 10, True: 38}


class Result:
    def __init__(self, name, status, detail="", seconds=0.0):
        self.name = name
        self.status = status
        self.detail = detail
        self.seconds = seconds


class ScenarioError(Exception):
    pass


def scenario_lengths(cases):
    """The lengths each scenario runs at, from its runs line, None without one."""
    lengths = {}
    for path in sorted(cases.glob("*.txt")):
        lengths[path.stem] = None
        for text in path.read_text().splitlines():
            parts = text.split("#")[0].split()
            if parts and parts[0] == "runs":
                lengths[path.stem] = set(parts[1:])
    return lengths


def build(build_dir, run, verilate, rtl_files, full=False):
    sources = ["rtl/pkg/tf_pkg.sv", "rtl/pkg/patterns_pkg.sv", "sim/board/board_pkg.sv"]
    files = rtl_files()
    if files:
        sources = files[:2] + sources[2:] + [f for f in files[2:] if not f.startswith("rtl/pkg/")]
    missing = [s for s in sources if not (ROOT / s).exists()]
    if missing:
        return None, f"missing {missing[0]}"
    extra = ["--timing", "-Wno-lint", "-Wno-style", "-y", "sim/ecp5", "-y", "sim/board",
             f'-GTABLE_DIR="{ROOT / "rtl" / "tables"}"', f"-GCLOCK_PRESENT_CYCLES={PRESENT_CYCLES[full]}",
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O2"]
    return verilate("tb_top", "tb_top", sources, "tb/top/tb_top.sv", extra)


def crossing_value(text, scenario):
    """A crossing of the time base: a number, end[-N], up[+N] or up+ORBITS:POSITION."""
    match = re.fullmatch(r"(\d+)|end(-\d+)?|up(?:\+(\d+)(?::(\d+))?)?", text)
    if not match:
        raise ScenarioError(f"bad crossing '{text}'")
    number, back, after, position = match.groups()
    if number:
        return int(number)
    if text.startswith("end"):
        return scenario["length"] - 100 + (int(back) if back else 0)
    up = UP_ORBIT[scenario["full"]] * ORBIT
    if position is not None:
        return up + int(after) * ORBIT + int(position)
    return up + (int(after) if after else 0)


def parse_scenario(path, full):
    scenario = {"links": [], "corrupt": [], "absent": [], "events": [], "checks": [], "groups": [], "full": full}
    for number, text in enumerate(path.read_text().splitlines(), 1):
        parts = text.split("#")[0].split()
        if not parts:
            continue
        key, values = parts[0], parts[1:]
        try:
            if key == "stimulus":
                scenario["load"], scenario["seed"] = values[0], int(values[1])
            elif key == "length":
                scenario["length"] = int(values[1] if full else values[0])
            elif key == "link":
                scenario["links"].append(values)
            elif key == "corrupt":
                scenario["corrupt"].append(values)
            elif key == "absent":
                scenario["absent"].append(values)
            elif key == "event":
                scenario["events"].append(values)
            elif key in ("compare", "either", "alternative", "expect", "latency_max", "launch_bits"):
                scenario["checks"].append([key] + values)
            elif key == "group":
                scenario["groups"].append(values[0])
            elif key == "runs":
                scenario["runs"] = values
            else:
                raise ScenarioError(f"unknown key {key}")
        except (IndexError, ValueError) as error:
            raise ScenarioError(f"{path.name}:{number}: {error}")
    for needed in ("load", "length", "runs"):
        if needed not in scenario:
            raise ScenarioError(f"{path.name}: no {needed} line")
    return scenario


def crc8(value, top):
    crc = 0xFF
    for position in range(top, 7, -1):
        feedback = (crc >> 7 & 1) ^ (value >> position & 1)
        crc = crc << 1 & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def rewrite_links(source, target, corrupt, absent, scenario):
    """Apply corrupted frames and absent links to a model links file."""
    lines = source.read_text().splitlines()
    out = []
    changes = {}
    for link, crossing, kind in corrupt:
        changes[(int(link), crossing_value(crossing, scenario))] = kind
    windows = [(int(l), crossing_value(a, scenario), crossing_value(b, scenario)) for l, a, b in absent]
    for text in lines:
        if text.startswith("#"):
            out.append(text)
            continue
        parts = text.split()
        n = int(parts[0])
        for link in range(5):
            field = parts[2 + link]
            kind = changes.get((link, n))
            if any(l == link and a <= n <= b for l, a, b in windows) or kind == "training":
                field = "T"
            elif kind and field != "T":
                value = int(field, 16)
                if kind == "crc":
                    value ^= 0x01
                elif kind == "bx":
                    value = (value & ~(0xF << 8)) | ((((value >> 8) & 0xF) + 1) % 16) << 8
                    value = (value & ~0xFF) | crc8(value, 83)
                else:
                    raise ScenarioError(f"unknown corruption {kind}")
                field = f"{value:021x}"
            parts[2 + link] = field
        out.append(" ".join(parts))
    target.write_text("\n".join(out) + "\n")


def prepare(scenario, out, tfmodel, run):
    """Stimulus, expected frames, events and checks of one scenario."""
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    length = scenario["length"]

    # a crossing past the end would leave its event unrun or its check empty
    named = [values[1] for values in scenario["corrupt"]] + [v for values in scenario["absent"] for v in values[1:3]]
    named += [values[0] for values in scenario["events"]]
    named += [v for key, *values in scenario["checks"] if key in ("compare", "either", "alternative")
              for v in values[:2]]
    named += [v for key, *values in scenario["checks"] if key == "expect" for v in values[2:4]]
    for text in named:
        if not 0 <= crossing_value(text, scenario) <= length - 100:
            raise ScenarioError(f"crossing {text} ({crossing_value(text, scenario)}) lies after the end of "
                                f"the run ({length - 100})")

    model = out / "model"
    status = run([tfmodel, "gen", "--crossings", length, "--seed", scenario.get("seed", 1), "--load",
                  scenario["load"], "--first-orbit-pos", 0, "--out", model], out / "gen.log")
    if status != 0:
        raise ScenarioError("tfmodel gen failed")
    links = model / "links.txt"
    frames = model / "frames.txt"
    if scenario["corrupt"]:
        links = out / "links.txt"
        rewrite_links(model / "links.txt", links, scenario["corrupt"], [], scenario)
        if run([tfmodel, "run", "--links", links, "--out", out / "expected"], out / "run.log") != 0:
            raise ScenarioError("tfmodel run failed")
        frames = out / "expected" / "frames.txt"
    alternative = None
    if scenario["absent"]:
        rewrite_links(links, out / "links_absent.txt", [], scenario["absent"], scenario)
        if run([tfmodel, "run", "--links", out / "links_absent.txt", "--out", out / "absent"],
               out / "run_absent.log") != 0:
            raise ScenarioError("tfmodel run failed")
        alternative = out / "absent" / "frames.txt"

    events = []
    for values in scenario["links"]:
        link, action, *numbers = values
        events.append((0, action, [int(link)] + [int(v) for v in numbers]))
    for values in scenario["events"]:
        when, action, *numbers = values
        events.append((crossing_value(when, scenario), action, [int(v) for v in numbers]))
    events.append((length - 2, "end", []))
    events.sort(key=lambda e: e[0])
    with open(out / "events.txt", "w") as handle:
        for when, action, numbers in events:
            numbers = (numbers + [0, 0, 0, 0])[:4]
            handle.write(f"{when} {action} {' '.join(str(v) for v in numbers)}\n")

    with open(out / "checks.txt", "w") as handle:
        for key, *values in scenario["checks"]:
            if key == "latency_max":
                handle.write(f"latency_max {int(values[0])}\n")
            elif key == "launch_bits":
                handle.write(f"launch_bits {int(values[0])} {int(values[1])}\n")
            elif key == "expect":
                handle.write(f"expect {values[0]} {values[1]} {crossing_value(values[2], scenario)} "
                             f"{crossing_value(values[3], scenario)}\n")
            else:
                handle.write(f"{key} {crossing_value(values[0], scenario)} {crossing_value(values[1], scenario)}\n")
    return links, frames, alternative


def simulate(binary, out, links, pttable, run, seed, timeout):
    records = out / "records"
    records.mkdir(exist_ok=True)
    log = out / "sim.log"
    start = time.time()
    status = run([binary, f"+out={records}", f"+links={links}", f"+events={out / 'events.txt'}",
                  f"+pttable={pttable}", f"+verilator+seed+{seed}", "+verilator+rand+reset+2"], log,
                 timeout=timeout)
    return status, time.time() - start


def check(out, frames, alternative, run, result_file, checks=None):
    command = [sys.executable, CHECKER, "--run", out / "records", "--frames", frames, "--checks",
               checks or out / "checks.txt", "--result", result_file]
    if alternative:
        command += ["--alternative", alternative]
    log = result_file.with_suffix(".log")
    status = run(command, log)
    text = log.read_text().strip().splitlines()
    return status, (text[-1] if len(text) > 1 else "no checker output")


def run_all(pool, build_dir, run, binary, error, tfmodel, cases, full, seed, wanted=lambda name: True):
    lengths = {name: runs for name, runs in scenario_lengths(cases).items() if wanted(name)}
    if not lengths:
        return [Result("top.scenarios", "fail", f"no scenario in {cases}")]
    length = "full" if full else "short"
    names = [name for name, runs in lengths.items() if runs and length in runs]
    results = [Result(f"top.{name}", "fail", "no valid runs line") for name, runs in lengths.items()
               if not runs or not runs <= {"short", "full"}]
    results += [Result(f"top.{name}", "skip", "runs at release length only (--full)") for name, runs in lengths.items()
                if runs and runs <= {"short", "full"} and length not in runs]
    if binary is None or error:
        return results + [Result(f"top.{name}", "fail", error or "no binary") for name in names]

    top_dir = build_dir / "top"
    top_dir.mkdir(parents=True, exist_ok=True)
    pttable = top_dir / "pt_table.hex"
    if run([tfmodel, "pttable", "--out", pttable], top_dir / "pttable.log") != 0:
        return [Result(f"top.{name}", "fail", "tfmodel pttable failed") for name in names]

    def one(name):
        out = top_dir / name
        try:
            scenario = parse_scenario(cases / f"{name}.txt", full)
            links, frames, alternative = prepare(scenario, out, tfmodel, run)
        except (ScenarioError, OSError) as failure:
            return Result(f"top.{name}", "fail", str(failure)), None, None
        # a time-out is there to end a hung run, so it allows 50 crossings per second on a loaded machine
        status, seconds = simulate(binary, out, links, pttable, run, seed, max(2400, scenario["length"] // 50))
        if status != 0:
            return Result(f"top.{name}", "fail", f"simulation exit {status}, see {out / 'sim.log'}", seconds), \
                None, scenario
        verdict, line = check(out, frames, alternative, run, out / "result.json")
        result = Result(f"top.{name}", "pass" if verdict == 0 else "fail", f"{line} ({seconds:.0f} s)", seconds)
        return result, (out, frames, alternative), scenario

    futures = {name: pool.submit(one, name) for name in names}
    groups = {}
    done = {}
    for name in names:
        result, run_data, scenario = futures[name].result()
        results.append(result)
        done[name] = run_data
        for group in (scenario or {}).get("groups", []):
            groups.setdefault(group, []).append(name)

    # latency and launch phase agree between runs of a group
    for group, members in sorted(groups.items()):
        values = {}
        missing = []
        for name in members:
            try:
                summary = json.loads((top_dir / name / "result.json").read_text())
                values[name] = (summary["latency"], summary["phase_bits"])
            except (OSError, ValueError, KeyError):
                missing.append(name)
        if missing:
            results.append(Result(f"top.same.{group}", "fail", f"no result from {', '.join(missing)}"))
        elif len(values) < 2:
            results.append(Result(f"top.same.{group}", "fail", f"only {len(values)} run in the group"))
        elif len(set(values.values())) != 1:
            text = ", ".join(f"{n} latency {l} bit {p}" for n, (l, p) in values.items())
            results.append(Result(f"top.same.{group}", "fail", f"runs differ: {text}"))
        else:
            latency, phase = next(iter(values.values()))
            results.append(Result(f"top.same.{group}", "pass",
                                  f"{len(values)} runs at latency {latency}, first bit {phase}"))

    results += self_checks(top_dir, done, run)
    return results


def self_checks(top_dir, done, run):
    """The top checker finds one changed frame bit, a latency one above its bound and a launch outside its range."""
    finished = []
    for candidate, data in done.items():
        try:
            if data is not None:
                summary = json.loads((data[0] / "result.json").read_text())
                finished.append((summary["compared"] - summary["mismatches"], candidate))
        except (OSError, ValueError, KeyError):
            pass
    name = max(finished)[1] if finished else None
    if name is None:
        return [Result(f"selfcheck.top.{check_name}", "fail", "no finished top-level run")
                for check_name in ("bit", "latency", "launch")]
    out, frames, alternative = done[name]
    results = []
    summary = json.loads((out / "result.json").read_text())
    checks = (out / "checks.txt").read_text().splitlines()
    windows = [tuple(int(v) for v in line.split()[1:3]) for line in checks if line.startswith("compare")]
    others = [tuple(int(v) for v in line.split()[1:3]) for line in checks
              if line.startswith(("either", "alternative"))]
    bad_dir = top_dir / "selfcheck"
    bad_dir.mkdir(exist_ok=True)

    # one bit of a data frame that matched in the run
    expected = {}
    lines = frames.read_text().splitlines()
    for index, text in enumerate(lines):
        parts = text.split()
        if parts and not text.startswith("#") and parts[2] != "T":
            expected[int(parts[0])] = index
    failed = set(summary["mismatched"])
    target = next((n for first, last in windows for n in range(first, last + 1)
                   if n in expected and n not in failed and not any(a <= n <= b for a, b in others)), None)
    if target is None:
        results.append(Result("selfcheck.top.bit", "fail", f"no matching data frame in {name} to change"))
    else:
        parts = lines[expected[target]].split()
        parts[2] = parts[2][:10] + f"{int(parts[2][10], 16) ^ 4:x}" + parts[2][11:]
        lines[expected[target]] = " ".join(parts)
        bad_frames = bad_dir / "frames.txt"
        bad_frames.write_text("\n".join(lines) + "\n")
        check(out, bad_frames, alternative, run, bad_dir / "bit.json")
        try:
            caught = target in json.loads((bad_dir / "bit.json").read_text())["mismatched"]
        except (OSError, ValueError, KeyError):
            caught = False
        results.append(Result("selfcheck.top.bit", "pass" if caught else "fail",
                              f"one bit changed in the model frame of crossing {target} of {name}: "
                              f"{'reported' if caught else 'not reported'}"))

    # the latency bound at the measured latency and one below it
    outcomes = []
    for bound in (summary["latency"], summary["latency"] - 1):
        bad_checks = bad_dir / f"checks_{bound}.txt"
        bad_checks.write_text("\n".join(l if not l.startswith("latency_max") else f"latency_max {bound}"
                                        for l in checks) + "\n")
        check(out, frames, alternative, run, bad_dir / f"latency_{bound}.json", checks=bad_checks)
        try:
            failures = json.loads((bad_dir / f"latency_{bound}.json").read_text())["failures"]
            outcomes.append(any("above" in f for f in failures))
        except (OSError, ValueError, KeyError):
            outcomes.append(None)
    caught = outcomes == [False, True]
    results.append(Result("selfcheck.top.latency", "pass" if caught else "fail",
                          f"bound {summary['latency']} accepted {not outcomes[0]}, bound {summary['latency'] - 1} "
                          f"refused {outcomes[1]} in {name}"))

    # the launch range on the measured bit period and one period beside it
    outcomes = []
    phase = summary["phase_bits"]
    for low, high in ((phase, phase), (phase + 1, phase + 1)):
        bad_checks = bad_dir / f"checks_launch_{low}.txt"
        kept = [l for l in checks if not l.startswith("launch_bits")]
        bad_checks.write_text("\n".join(kept + [f"launch_bits {low} {high}"]) + "\n")
        check(out, frames, alternative, run, bad_dir / f"launch_{low}.json", checks=bad_checks)
        try:
            failures = json.loads((bad_dir / f"launch_{low}.json").read_text())["failures"]
            outcomes.append(any("first output bit" in f and "outside" in f for f in failures))
        except (OSError, ValueError, KeyError):
            outcomes.append(None)
    caught = outcomes == [False, True]
    results.append(Result("selfcheck.top.launch", "pass" if caught else "fail",
                          f"launch range {phase} to {phase} accepted {outcomes[0] is False}, {phase + 1} to "
                          f"{phase + 1} refused {outcomes[1]} in {name}"))
    return results
