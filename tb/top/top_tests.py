"""Top-level testbench runs for tests/run_tests.py: build, stimulus, simulation and checks."""

import json
import pathlib
import re
import shutil
import sys
import time

import registers
from check_top import OPEN_CROSSINGS

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
CHECKER = ROOT / "tb" / "top" / "check_top.py"

# crossing clock present before the bring-up goes on, in control cycles
PRESENT_CYCLES = {False: 12_500, True: 125_000}

# memory test over the first 1,024 addresses instead of all 4M, where the top level offers it
TEST_ADDRESS_BITS = 10

# PHY reset after the control-domain reset, in control cycles, instead of 2,097,152 (16.8 ms)
PHY_RESET_CYCLES = 2048

# The Pt lookup leaves its reset in access mode, with the lookups off, so every scenario puts it in
# lookup mode as soon as the sequencer runs.
SETUP = [(0, ["0", "poll", "status", "0x2", "0x2", "40000"]), (0, ["0", "write", "mode", "0"])]

# first orbit after the bring-up, one orbit after busy falls at CI length. The release length waits
# 0.9 ms (10.1 orbits) longer for the crossing clock, and orbit 38 keeps the margin that it had with the
# slower link training.
ORBIT = 3564
UP_ORBIT = {False: 9, True: 38}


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


def scenario_seeds(path):
    """The seeds of a seeds line, each run once with its own random start values, None without one."""
    for text in path.read_text().splitlines():
        parts = text.split("#")[0].split()
        if parts and parts[0] == "seeds":
            try:
                seeds = [int(value) for value in parts[1:]]
            except ValueError:
                return []
            return seeds if seeds and len(set(seeds)) == len(seeds) else []
    return None


def build(build_dir, run, verilate, rtl_files, full=False):
    sources = ["rtl/pkg/tf_pkg.sv", "rtl/pkg/patterns_pkg.sv", "sim/board/board_pkg.sv"]
    files = rtl_files()
    if files:
        sources = files[:2] + sources[2:] + [f for f in files[2:] if not f.startswith("rtl/pkg/")]
    missing = [s for s in sources if not (ROOT / s).exists()]
    if missing:
        return None, f"missing {missing[0]}"
    # The generated C++ is about 270 MB, half of it initial code that runs once. That half is compiled
    # without optimization and the other half with -O2, which simulates 1.5 times faster than -O1. Both
    # are grouped into 16 units each instead of one per compile job, so that no single unit of 40 MB holds
    # up the build at the end.
    extra = ["--timing", "-Wno-lint", "-Wno-style", "-y", "sim/ecp5", "-y", "sim/board",
             f'-GTABLE_DIR="{ROOT / "rtl" / "tables"}"', f"-GCLOCK_PRESENT_CYCLES={PRESENT_CYCLES[full]}",
             f"-GPHY_RESET_CYCLES={PHY_RESET_CYCLES}", "--output-groups", "16",
             "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O2"]
    if not register_bus_built():
        extra.append("+define+TB_NO_REGISTER_BUS")
    if re.search(r"parameter\s+int\s+TEST_ADDRESS_BITS\b", (ROOT / "rtl" / "top" / "sector_processor.sv").read_text()):
        extra.append(f"+define+TB_TEST_ADDRESS_BITS={TEST_ADDRESS_BITS}")
    extra.append(str(ROOT / "tb" / "top" / "host.cc"))
    return verilate("tb_top", "tb_top", sources, "tb/top/tb_top.sv", extra)


def register_bus_built():
    """The host counts writes on the register bus of sector_processor, which the protocol engine drives."""
    text = (ROOT / "rtl" / "top" / "sector_processor.sv").read_text()
    return re.search(r"\bregister_protocol\b", text) is not None and re.search(r"\bbus_request\b", text) is not None


def declared_length(path, full):
    for text in path.read_text().splitlines():
        parts = text.split("#")[0].split()
        if len(parts) == 3 and parts[0] == "length" and parts[1].isdigit() and parts[2].isdigit():
            return int(parts[2] if full else parts[1])
    return 0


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
    scenario = {"links": [], "corrupt": [], "absent": [], "events": [], "checks": [], "groups": [], "full": full,
                "registers": []}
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
            elif key in ("compare", "either", "alternative", "expect", "latency_max", "launch_bits", "resume",
                         "pairs_low"):
                scenario["checks"].append([key] + values)
            elif key in ("compare_shifted", "training"):
                if len(values) != 3 or not values[2].isdigit():
                    raise ScenarioError(f"{path.name}:{number}: {key} FIRST LAST CROSSINGS")
                scenario["checks"].append([key] + values)
            elif key == "compare_after_busy":
                if len(values) != 4 or not values[3].isdigit():
                    raise ScenarioError(f"{path.name}:{number}: compare_after_busy FIRST BY LAST CYCLES")
                scenario["checks"].append([key] + values)
            elif key == "frames":
                if values != ["none"]:
                    raise ScenarioError(f"{path.name}:{number}: frames none")
                scenario["checks"].append([key] + values)
            elif key == "corrupt_range":
                if len(values) != 4:
                    raise ScenarioError(f"{path.name}:{number}: corrupt_range LINK FIRST LAST KIND")
                scenario.setdefault("corrupt_ranges", []).append(values)
            elif key == "seeds":
                scenario["seeds"] = [int(value) for value in values]
            elif key == "group":
                scenario["groups"].append(values[0])
            elif key == "runs":
                scenario["runs"] = values
            elif key == "register":
                scenario["registers"].append((number, values))
            elif key in ("playback", "output_spy", "link_spy"):
                scenario.setdefault(key, []).append((number, values))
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
    named = [v for values in scenario.get("corrupt_ranges", []) for v in values[1:3]]
    named += [values[1] for values in scenario["corrupt"]] + [v for values in scenario["absent"] for v in values[1:3]]
    named += [v for key, *values in scenario["checks"] if key == "compare_after_busy" for v in values[:3]]
    named += [values[0] for values in scenario["events"]]
    named += [v for key, *values in scenario["checks"] if key in ("compare", "either", "alternative",
                                                                   "compare_shifted", "training")
              for v in values[:2]]
    named += [v for key, *values in scenario["checks"] if key == "expect" for v in values[2:4]]
    named += [v for key, *values in scenario["checks"] if key == "resume" for v in values[:3]]
    for text in named:
        if not 0 <= crossing_value(text, scenario) <= length - 100:
            raise ScenarioError(f"crossing {text} ({crossing_value(text, scenario)}) lies after the end of "
                                f"the run ({length - 100})")
    expand_corrupt_ranges(scenario)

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
    if scenario.get("playback"):
        frames = playback_frames(scenario, links, out, tfmodel, run)
    spy_lines(scenario, links, frames)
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

    if register_bus_built():
        scenario["registers"] = SETUP + scenario["registers"]
    if scenario["registers"]:
        write_host_script(scenario, out / "host.txt", out.parent / "pt_table.hex")

    with open(out / "checks.txt", "w") as handle:
        for key, *values in scenario["checks"]:
            if key == "latency_max":
                handle.write(f"latency_max {int(values[0])}\n")
            elif key == "launch_bits":
                handle.write(f"launch_bits {int(values[0])} {int(values[1])}\n")
            elif key == "resume":
                # the output must stop and carry a data frame again by UP_BY, and from it on every crossing to
                # LAST must equal the model at LATENCY
                if len(values) != 4 or not values[3].isdigit():
                    raise ScenarioError("resume FIRST UP_BY LAST LATENCY")
                handle.write(f"resume {' '.join(str(crossing_value(v, scenario)) for v in values[:3])} "
                             f"{int(values[3])}\n")
            elif key == "pairs_low":
                if len(values) != 1 or not values[0].isdigit():
                    raise ScenarioError("pairs_low WINDOWS")
                handle.write(f"pairs_low {values[0]}\n")
            elif key == "expect":
                handle.write(f"expect {values[0]} {values[1]} {crossing_value(values[2], scenario)} "
                             f"{crossing_value(values[3], scenario)}\n")
            elif key in ("compare_shifted", "training"):
                handle.write(f"{key} {crossing_value(values[0], scenario)} "
                             f"{crossing_value(values[1], scenario)} {int(values[2])}\n")
            elif key == "compare_after_busy":
                first, by, last = (crossing_value(v, scenario) for v in values[:3])
                if not first <= by <= last:
                    raise ScenarioError("compare_after_busy FIRST BY LAST CYCLES out of order")
                handle.write(f"compare_after_busy {first} {by} {last} {int(values[3])}\n")
            elif key == "frames":
                handle.write("frames none\n")
            else:
                handle.write(f"{key} {crossing_value(values[0], scenario)} {crossing_value(values[1], scenario)}\n")
    return links, frames, alternative


def expand_corrupt_ranges(scenario):
    """corrupt_range LINK FIRST LAST KIND as one corrupt line per crossing, the gap left as training."""
    for link, first, last, kind in scenario.get("corrupt_ranges", []):
        first, last = crossing_value(first, scenario), crossing_value(last, scenario)
        if last < first:
            raise ScenarioError(f"corrupt_range of link {link} ends before it starts")
        scenario["corrupt"] += [[link, str(n), kind] for n in range(first, last + 1)]


def read_links(path):
    """Model links file as {crossing: [five frames or None for training]}."""
    links = {}
    for text in path.read_text().splitlines():
        if text.startswith("#") or not text.strip():
            continue
        parts = text.split()
        links[int(parts[0])] = [None if field == "T" else int(field, 16) for field in parts[2:7]]
    return links


def playback_frames(scenario, links, out, tfmodel, run):
    """Expected frames with playback: register lines load the entries, and the model runs on the played frames.

    playback LOAD WHEN SOURCE START COUNT loads the five links' frames of orbit positions START to
    START + COUNT - 1 of the orbit that holds crossing SOURCE from crossing LOAD on, and enables playback at
    WHEN. From the next orbit on, every orbit carries those frames at those positions and nothing at any other.
    """
    if len(scenario["playback"]) != 1:
        raise ScenarioError("one playback line per scenario")
    number, values = scenario["playback"][0]
    if len(values) != 5:
        raise ScenarioError(f"line {number}: playback LOAD WHEN SOURCE START COUNT")
    load = values.pop(0)
    when, source = crossing_value(values[0], scenario), crossing_value(values[1], scenario)
    start, count = int(values[2]), int(values[3])
    if not 0 < count <= 1024 or start + count > 3444:
        raise ScenarioError(f"line {number}: playback of {count} frames from {start} reaches the orbit gap")
    if when % ORBIT > 3000 or crossing_value(load, scenario) >= when:
        raise ScenarioError(f"line {number}: the entries must be loaded before WHEN, early enough in its orbit")
    frames = read_links(links)
    source_orbit = source - source % ORBIT
    played = [frames[source_orbit + start + k] for k in range(count)]
    if any(frame is None for entry in played for frame in entry):
        raise ScenarioError(f"line {number}: a source crossing carries training")

    entries = []
    for link in range(5):
        for k in range(count):
            frame = played[k][link]
            words = [frame & 0xFFFFFFFF, frame >> 32 & 0xFFFFFFFF, frame >> 64]
            entries.append((number, [load, "block", f"playback_entry[{link}][{k}][0]",
                                     ",".join(f"0x{w:x}" for w in words)]))
        entries.append((number, [load, "write", f"playback_start[{link}]", str(start)]))
        entries.append((number, [load, "write", f"playback_count[{link}]", str(count)]))
    for link in range(5):
        entries.append((number, [values[0], "write", f"playback_control[{link}]", "1"]))
    scenario["registers"] += entries

    first = when - when % ORBIT + ORBIT
    lines = []
    for text in links.read_text().splitlines():
        if text.startswith("#"):
            lines.append(text)
            continue
        parts = text.split()
        n = int(parts[0])
        if n >= first and n % ORBIT < 3444:
            position = n % ORBIT
            for link in range(5):
                parts[2 + link] = f"{played[position - start][link]:021x}" if start <= position < start + count \
                    else "T"
        lines.append(" ".join(parts))
    played_links = out / "links_played.txt"
    played_links.write_text("\n".join(lines) + "\n")
    if run([tfmodel, "run", "--links", played_links, "--out", out / "played"], out / "run_played.log") != 0:
        raise ScenarioError("tfmodel run failed")
    return out / "played" / "frames.txt"


def spy_lines(scenario, links, frames):
    """Register lines that start a spy capture and read its entries back against the model.

    output_spy WHEN START ENTRIES captures from input crossing START of the orbit of WHEN, and link_spy WHEN
    LINK START ENTRIES from frame count START of that link. Both read their entries 40 crossings after the
    last one, and compare them with the frames at the output pins or at the link's input pins.
    """
    expected = {}
    for text in frames.read_text().splitlines():
        parts = text.split()
        if parts and not text.startswith("#") and parts[2] != "T":
            expected[int(parts[0])] = int(parts[2], 16)
    received = read_links(links) if scenario.get("link_spy") else {}
    for key in ("output_spy", "link_spy"):
        for number, values in scenario.get(key, []):
            if len(values) != (3 if key == "output_spy" else 4):
                raise ScenarioError(f"line {number}: {key} WHEN {'LINK ' if key == 'link_spy' else ''}START ENTRIES")
            when = crossing_value(values[0], scenario)
            link = int(values[1]) if key == "link_spy" else None
            start, count = int(values[-2]), int(values[-1])
            if when % ORBIT + 100 > start or start + count >= 3444:
                raise ScenarioError(f"line {number}: the capture must start at least 100 crossings after {values[0]} "
                                    f"and end before the gap")
            base = when - when % ORBIT
            read_at = f"{base + start + count + 40}"
            prefix = "output_spy" if key == "output_spy" else f"spy"
            index = "" if key == "output_spy" else f"[{link}]"
            lines = [(number, [values[0], "write", f"{prefix}_start{index}", str(start)]),
                     (number, [values[0], "write", f"{prefix}_control{index}", "3"])]
            for k in range(count):
                n = base + start + k
                if key == "output_spy":
                    frame = expected.get(n)
                    if frame is None:
                        raise ScenarioError(f"line {number}: no model frame for crossing {n}")
                    words = [frame & 0xFFFFFFFF, frame >> 32 & 0xFFFFFFFF, frame >> 64 & 0xFFFFFFFF,
                             (frame >> 96) | (n % ORBIT) << 16]
                    name = f"output_spy_entry[{k}]"
                else:
                    frame = received[n][link]
                    if frame is None:
                        raise ScenarioError(f"line {number}: link {link} sends training in crossing {n}")
                    words = [frame & 0xFFFFFFFF, frame >> 32 & 0xFFFFFFFF, frame >> 64, 0x20000 | (n % ORBIT)]
                    name = f"spy_entry[{link}][{k}]"
                lines.append((number, [read_at, "expect_block", f"{name}[0]", ",".join(f"0x{w:x}" for w in words)]))
            scenario["registers"] += lines


def table_words(pttable, first, count):
    """Words first to first + count - 1 of the Pt table that the SRAM models are loaded with."""
    words = []
    with open(pttable) as handle:
        for index, text in enumerate(line for line in handle if not line.startswith("//")):
            if index >= first + count:
                break
            if index >= first:
                words.append(int(text, 16))
    if len(words) != count:
        raise ScenarioError(f"the Pt table has no words {first} to {first + count - 1}")
    return words


def table_value(pttable, where, text):
    """table or table^N: the Pt table word of an SRAM word address, with N xored in."""
    match = re.fullmatch(r"table(?:\^(0x[0-9a-fA-F]+|\d+))?", text)
    word = registers.address(where)
    if not match or not 0x400000 <= word < 0x1000000:
        raise registers.RegisterError(f"{text} needs an SRAM word address, not {where}")
    return f"0x{table_words(pttable, word & 0x3FFFFF, 1)[0] ^ int(match.group(1) or '0', 0):x}"


def write_host_script(scenario, path, pttable):
    """Register lines of a scenario as a host script: each access waits for its crossing, in file order.

    load_table FIRST COUNT writes the table words into the broadcast window in blocks of 128, and
    check_table pt_a|pt_b FIRST COUNT reads them back from one SRAM.
    """
    lines = []
    for number, values in sorted(scenario["registers"], key=lambda line: crossing_value(line[1][0], scenario)):
        if len(values) < 2:
            raise ScenarioError(f"line {number}: register CROSSING OP ...")
        when = crossing_value(values[0], scenario)
        if not 0 <= when <= scenario["length"] - 100:
            raise ScenarioError(f"line {number}: crossing {values[0]} lies after the end of the run")
        op, arguments = values[1], values[2:]
        lines.append(f"at {when}")
        try:
            where = arguments[registers.ADDRESS_ARGUMENT.get(op, 0)] if arguments else ""
            arguments = [table_value(pttable, where, text) if re.match(r"table(\^|$)", text) else text
                         for text in arguments]
            if op in ("load_table", "check_table"):
                window = "pt" if op == "load_table" else arguments.pop(0)
                if window not in ("pt", "pt_a", "pt_b") or len(arguments) != 2:
                    raise registers.RegisterError(f"{op} [pt_a|pt_b] FIRST COUNT")
                first, count = int(arguments[0], 0), int(arguments[1], 0)
                words = table_words(pttable, first, count)
                for at in range(0, count, 128):
                    chunk = ",".join(f"0x{w:x}" for w in words[at:at + 128])
                    base = registers.address(f"{window}[{first + at}]")
                    lines.append(f"{'block' if op == 'load_table' else 'expect_block'} 0x{base:06x} {chunk}")
                continue
            arguments = registers.resolve_arguments(op, arguments)
        except registers.RegisterError as error:
            raise ScenarioError(f"line {number}: {error}")
        lines.append(" ".join([op] + arguments))
    path.write_text("\n".join(lines) + "\n")


def simulate(binary, out, links, pttable, run, seed, timeout, extra=()):
    records = out / "records"
    records.mkdir(exist_ok=True)
    log = out / "sim.log"
    start = time.time()
    arguments = [f"+links={links}"] if links else ["+protocol"]
    if (out / "host.txt").exists():
        arguments.append(f"+host={out / 'host.txt'}")
    status = run([binary, f"+out={records}", f"+events={out / 'events.txt'}", f"+pttable={pttable}",
                  f"+verilator+seed+{seed}", "+verilator+rand+reset+2"] + arguments + list(extra), log,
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
    protocol = [path for path in PROTOCOL_CASES.glob("*.case") if wanted(f"protocol.{path.stem}")]
    lengths = {name: runs for name, runs in scenario_lengths(cases).items() if wanted(name)}
    if not lengths and not protocol:
        return [Result("top.scenarios", "fail", f"no scenario in {cases}")]
    if not lengths:
        runs = start_top_protocol(pool, build_dir, run, binary, error, tfmodel, seed, wanted)
        return host_checks(build_dir, run) + [item.result() if hasattr(item, "result") else item for item in runs]
    length = "full" if full else "short"
    names = [name for name, runs in lengths.items() if runs and length in runs]
    results = [Result(f"top.{name}", "fail", "no valid runs line") for name, runs in lengths.items()
               if not runs or not runs <= {"short", "full"}]
    skipped = "runs at release length only (--full)" if length == "short" else "runs at CI length only"
    results += [Result(f"top.{name}", "skip", skipped) for name, runs in lengths.items()
                if runs and runs <= {"short", "full"} and length not in runs]
    if binary is None or error:
        return results + [Result(f"top.{name}", "fail", error or "no binary") for name in names]

    top_dir = build_dir / "top"
    top_dir.mkdir(parents=True, exist_ok=True)
    pttable = top_dir / "pt_table.hex"
    if run([tfmodel, "pttable", "--out", pttable], top_dir / "pttable.log") != 0:
        return [Result(f"top.{name}", "fail", "tfmodel pttable failed") for name in names]

    def one(name, run_seed=seed, out=None):
        out = out or top_dir / name
        try:
            scenario = parse_scenario(cases / f"{name}.txt", full)
            links, frames, alternative = prepare(scenario, out, tfmodel, run)
        except (ScenarioError, OSError) as failure:
            return Result(f"top.{name}", "fail", str(failure)), None, None
        # a time-out is there to end a hung run, so it allows 50 crossings per second on a loaded machine
        status, seconds = simulate(binary, out, links, pttable, run, run_seed, max(2400, scenario["length"] // 50))
        if status != 0:
            return Result(f"top.{name}", "fail", f"simulation exit {status}, see {out / 'sim.log'}", seconds), \
                None, scenario
        verdict, line = check(out, frames, alternative, run, out / "result.json")
        host_passed, host_detail = host_verdict(out / "records")
        if not host_passed:
            verdict, line = 1, f"{line}; {host_detail}"
        result = Result(f"top.{name}", "pass" if verdict == 0 else "fail", f"{line} ({seconds:.0f} s)", seconds)
        frameless = any(key == "frames" for key, *values in scenario["checks"])
        return result, None if frameless else (out, frames, alternative), scenario

    # longest first, so that the pool ends together, and a scenario with seeds once for each
    order = sorted(names, key=lambda name: -declared_length(cases / f"{name}.txt", full))
    futures = {}
    for name in order:
        seeds = scenario_seeds(cases / f"{name}.txt")
        if seeds is None:
            futures[name] = pool.submit(one, name)
        else:
            futures[name] = [(value, pool.submit(one, name, value, top_dir / name / f"seed{value}")) for value in seeds]
    protocol_runs = start_top_protocol(pool, build_dir, run, binary, error, tfmodel, seed, wanted) if protocol else []
    groups = {}
    done = {}
    for name in names:
        if isinstance(futures[name], list):
            result, run_data, scenario = seeded_result(name, futures[name])
        else:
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
    results += restart_self_checks(top_dir, done, run, cases, length)
    results += window_self_checks(top_dir, done, run, cases, length)
    results += gap_window_self_checks(top_dir, done, run)
    results += host_checks(build_dir, run)
    results += [item.result() if hasattr(item, "result") else item for item in protocol_runs]
    return results


def window_self_checks(top_dir, done, run, cases, length):
    """The checker compares the frames read after busy has fallen, fails when busy does not fall, finds a data frame
    in a training window, and compares a crossing that a counter setting sends twice at both latencies."""
    results = []
    bad_dir = top_dir / "selfcheck"
    bad_dir.mkdir(exist_ok=True)

    def runs_here(test):
        for name, runs in scenario_lengths(cases).items():
            if length in (runs or {"short", "full"}):
                try:
                    if test(parse_scenario(cases / f"{name}.txt", length == "full")):
                        return True
                except (ScenarioError, ValueError):
                    return True
        return False

    def has_after_busy(scenario):
        return any(key == "compare_after_busy" for key, *_ in scenario["checks"])

    def has_repeat(scenario):
        windows = {key: [(crossing_value(values[0], scenario), crossing_value(values[1], scenario), values[-1])
                         for name, *values in scenario["checks"] if name == key]
                   for key in ("compare", "compare_shifted")}
        return any(max(a, c) <= min(b, d) and shift != "0"
                   for a, b, _ in windows["compare"] for c, d, shift in windows["compare_shifted"])

    def finished_with(test):
        for name, data in sorted(done.items()):
            if data is None or not (data[0] / "result.json").exists():
                continue
            summary = json.loads((data[0] / "result.json").read_text())
            found = test(data, (data[0] / "checks.txt").read_text().splitlines(), summary)
            if found is not None:
                return name, data, summary, found
        return None, None, None, None

    def changed_bit(frames, target, path):
        lines = frames.read_text().splitlines()
        for index, text in enumerate(lines):
            parts = text.split()
            if parts and not text.startswith("#") and int(parts[0]) == target:
                parts[2] = parts[2][:10] + f"{int(parts[2][10], 16) ^ 4:x}" + parts[2][11:]
                lines[index] = " ".join(parts)
        path.write_text("\n".join(lines) + "\n")

    def outcome(out, frames, alternative, records, result_file, test):
        command = [sys.executable, CHECKER, "--run", records, "--frames", frames, "--checks", out / "checks.txt",
                   "--result", result_file]
        if alternative:
            command += ["--alternative", alternative]
        run(command, result_file.with_suffix(".log"))
        try:
            return test(json.loads(result_file.read_text()))
        except (OSError, ValueError, KeyError):
            return None

    def time_base(records):
        head = (records / "events.txt").read_text().split("\n", 1)[0].split()
        return int(head[1]), int(head[3])

    # a changed model frame at the start of a window after busy falls, and a run in which busy stays high
    def first_after_busy(data, checks, summary):
        model = {int(text.split()[0]) for text in data[1].read_text().splitlines()
                 if text.strip() and not text.startswith("#") and text.split()[2] != "T"}
        failed = set(summary["mismatched"])
        for first, last, _ in summary.get("after_busy", []):
            target = next((n for n in range(first, last + 1) if n in model and n not in failed), None)
            if target is not None:
                return target
        return None

    name, data, summary, target = finished_with(first_after_busy)
    if data is None:
        expected = runs_here(has_after_busy)
        results.append(Result("selfcheck.top.after_busy", "fail" if expected else "skip",
                              "no finished run with a compare_after_busy window holding a matching data frame"
                              if expected else f"no scenario with compare_after_busy runs at {length} length"))
    else:
        out, frames, alternative = data
        changed_bit(frames, target, bad_dir / "frames_after_busy.txt")
        bit_caught = outcome(out, bad_dir / "frames_after_busy.txt", alternative, out / "records",
                             bad_dir / "after_busy_bit.json", lambda result: target in result["mismatched"])
        records = bad_dir / "records_after_busy"
        shutil.rmtree(records, ignore_errors=True)
        shutil.copytree(out / "records", records)
        start, period = time_base(records)
        first = min(int(line.split()[1]) for line in (out / "checks.txt").read_text().splitlines()
                    if line.startswith("compare_after_busy "))
        held = []
        for text in (records / "status.txt").read_text().splitlines():
            time, value = text.split()
            if int(time) > start + first * period and all(c in "0123456789abcdefABCDEF" for c in value):
                value = f"{int(value, 16) | 1:x}"
            held.append(f"{time} {value}")
        (records / "status.txt").write_text("\n".join(held) + "\n")
        fall_caught = outcome(out, frames, alternative, records, bad_dir / "after_busy_high.json",
                              lambda result: any("never falls" in f for f in result["failures"]))
        caught = bit_caught is True and fall_caught is True
        results.append(Result("selfcheck.top.after_busy", "pass" if caught else "fail",
                              f"one bit changed in the model frame of crossing {target} of {name}, the first "
                              f"matching one read after busy fell: {'reported' if bit_caught else 'not reported'}; "
                              f"busy held high from crossing {first}: {'refused' if fall_caught else 'not refused'}"))

    # a data frame in place of the first crossing of a training window
    def first_training(data, checks, summary):
        failed = set(summary["mismatched"])
        for line in checks:
            if line.startswith("training "):
                first, last, shift = (int(v) for v in line.split()[1:4])
                if first not in failed:
                    return first, shift
        return None

    name, data, summary, found = finished_with(first_training)
    if data is None:
        expected = runs_here(lambda scenario: any(key == "training" for key, *_ in scenario["checks"]))
        results.append(Result("selfcheck.top.training", "fail" if expected else "skip",
                              "no finished run with a training window that held" if expected
                              else f"no scenario with a training window runs at {length} length"))
    else:
        out, frames, alternative = data
        target, shift = found
        records = bad_dir / "records_training"
        shutil.rmtree(records, ignore_errors=True)
        shutil.copytree(out / "records", records)
        start, period = time_base(records)
        crossing = target + summary["latency"] + shift
        frame = "0" * 28
        for text in frames.read_text().splitlines():
            parts = text.split()
            if parts and not text.startswith("#") and int(parts[0]) == target and parts[2] != "T":
                frame = parts[2]
        lines = []
        for text in (records / "received.txt").read_text().splitlines():
            time = text.split()[0]
            lines.append(f"{time} {frame} 1" if (int(time) - start) // period == crossing else text)
        (records / "received.txt").write_text("\n".join(lines) + "\n")
        caught = outcome(out, frames, alternative, records, bad_dir / "training.json",
                         lambda result: target in result["mismatched"])
        results.append(Result("selfcheck.top.training", "pass" if caught else "fail",
                              f"a data frame in place of the training of crossing {target} of {name}: "
                              f"{'reported' if caught else 'not reported'}"))

    # the shifted copy of a crossing sent twice taken out of the records
    def repeated(data, checks, summary):
        plain = [tuple(int(v) for v in line.split()[1:3]) for line in checks if line.startswith("compare ")]
        plain += [tuple(window[:2]) for window in summary.get("after_busy", [])]
        failed = set(summary["mismatched"])
        for line in checks:
            if line.startswith("compare_shifted "):
                first, last, shift = (int(v) for v in line.split()[1:4])
                for n in range(first, last + 1):
                    if shift and n not in failed and any(a <= n <= b for a, b in plain):
                        return n, shift
        return None

    name, data, summary, found = finished_with(repeated)
    if data is None:
        expected = runs_here(has_repeat)
        results.append(Result("selfcheck.top.repeat", "fail" if expected else "skip",
                              "no finished run with a matching crossing in a plain and a shifted window" if expected
                              else f"no scenario with a crossing in a plain and a shifted window runs at {length} "
                                   f"length"))
        return results
    out, frames, alternative = data
    target, shift = found
    records = bad_dir / "records_repeat"
    shutil.rmtree(records, ignore_errors=True)
    shutil.copytree(out / "records", records)
    start, period = time_base(records)
    crossing = target + summary["latency"] + shift
    kept = [text for text in (records / "received.txt").read_text().splitlines()
            if (int(text.split()[0]) - start) // period != crossing]
    (records / "received.txt").write_text("\n".join(kept) + "\n")
    caught = outcome(out, frames, alternative, records, bad_dir / "repeat.json",
                     lambda result: target in result["mismatched"])
    results.append(Result("selfcheck.top.repeat", "pass" if caught else "fail",
                          f"the frame of crossing {target} of {name} sent {shift} crossing later taken out: "
                          f"{'reported' if caught else 'not reported'}"))
    return results


def gap_window_self_checks(top_dir, done, run):
    """The checker refuses a gap window that opens again soon after it closed, and one that closes soon after it
    opened, each planted in the window records of a run whose windows passed."""
    bad_dir = top_dir / "selfcheck"
    bad_dir.mkdir(exist_ok=True)

    def first_window(samples):
        """Opening and close of the first window of link 0 over a whole gap with the counter set."""
        opening, level = None, "0"
        for time, _, counter_set, bits in samples:
            if counter_set != "1":
                opening, level = None, "0"
                continue
            if bits[-1] == "1" and level == "0":
                opening = time
            elif bits[-1] == "0" and level == "1" and opening is not None and \
                    time - opening > OPEN_CROSSINGS * period:
                return opening, time
            level = bits[-1]
        return None

    name = data = window = None
    for candidate, candidate_data in sorted(done.items()):
        if candidate_data is None:
            continue
        try:
            failures = json.loads((candidate_data[0] / "result.json").read_text())["failures"]
            start, period = (int(v) for v in
                             (candidate_data[0] / "records" / "events.txt").read_text().split()[1:4:2])
            samples = [text.split() for text in
                       (candidate_data[0] / "records" / "gap_windows.txt").read_text().splitlines()]
            samples = [(int(time), crossing, counter_set, bits) for time, crossing, counter_set, bits in samples]
        except (OSError, ValueError, KeyError):
            continue
        window = first_window(samples)
        if window and not any(" gap window " in failure for failure in failures):
            name, data = candidate, candidate_data
            break
    if data is None:
        return [Result("selfcheck.top.gap_window", "fail", "no finished run with a closed window of link 0 whose "
                                                           "gap windows passed the checker")]
    out, frames, alternative = data
    opening, closing = window

    def forced(first, last, value):
        """The samples with link 0 held at VALUE from FIRST to before LAST."""
        def at(time):
            return next(sample for sample in reversed(samples) if sample[0] <= time)

        def line(time, sample, bits):
            return f"{time} {(time - start) // period} {sample[2]} {bits}"

        lines = [line(sample[0], sample, sample[3]) for sample in samples if sample[0] < first]
        lines.append(line(first, at(first), at(first)[3][:-1] + value))
        lines += [line(sample[0], sample, sample[3][:-1] + value) for sample in samples if first < sample[0] < last]
        lines.append(line(last, at(last), at(last)[3]))
        lines += [line(sample[0], sample, sample[3]) for sample in samples if sample[0] > last]
        return lines

    outcomes = []
    plants = (("reopen", closing + 200 * period, closing + 201 * period, "1", "opened again"),
              ("short", opening + 50 * period, closing, "0", "crossings after it opened"))
    for label, first, last, value, text in plants:
        records = bad_dir / f"records_gap_{label}"
        shutil.rmtree(records, ignore_errors=True)
        shutil.copytree(out / "records", records)
        (records / "gap_windows.txt").write_text("\n".join(forced(first, last, value)) + "\n")
        result = bad_dir / f"gap_{label}.json"
        command = [sys.executable, CHECKER, "--run", records, "--frames", frames, "--checks", out / "checks.txt",
                   "--result", result]
        if alternative:
            command += ["--alternative", alternative]
        run(command, result.with_suffix(".log"))
        try:
            failures = json.loads(result.read_text())["failures"]
            outcomes.append(any(f.startswith("link 0 gap window") and text in f for f in failures))
        except (OSError, ValueError, KeyError):
            outcomes.append(None)
    caught = outcomes == [True, True]
    return [Result("selfcheck.top.gap_window", "pass" if caught else "fail",
                   f"in {name}, link 0 open for one crossing 200 crossings after its window closed in crossing "
                   f"{(closing - start) // period}: {'refused' if outcomes[0] else 'not refused'}; its window "
                   f"closed 50 crossings after it opened in crossing {(opening - start) // period}: "
                   f"{'refused' if outcomes[1] else 'not refused'}")]


def seeded_result(name, runs):
    """One result over the runs of a scenario with seeds, which fails when any run fails."""
    if not runs:
        return Result(f"top.{name}", "fail", "seeds line without distinct whole numbers"), None, None
    outcomes = [(value, future.result()) for value, future in runs]
    failed = [(value, result) for value, (result, _, _) in outcomes if result.status != "pass"]
    seconds = max(result.seconds for _, (result, _, _) in outcomes)
    scenario = outcomes[0][1][2]
    if failed:
        listed = ", ".join(str(value) for value, _ in failed)
        return Result(f"top.{name}", "fail", f"seeds {listed} of {len(outcomes)} fail; seed {failed[0][0]}: "
                                             f"{failed[0][1].detail}", seconds), None, scenario
    return Result(f"top.{name}", "pass", f"{len(outcomes)} seeds pass, the longest run {seconds:.0f} s", seconds), \
        None, scenario


def host_checks(build_dir, run):
    """The host plays every protocol case against the reference rules, and fails each bad case."""
    out = build_dir / "host"
    shutil.rmtree(out, ignore_errors=True)
    bad = out / "bad"
    bad.mkdir(parents=True)
    cases = sorted(PROTOCOL_CASES.glob("*.case"))
    results = []
    log = out / "reference.log"
    status = run([sys.executable, ROOT / "tb" / "top" / "host_selftest.py", "--out", out / "reference"] + cases, log)
    lines = log.read_text().splitlines()
    passed = sum(1 for line in lines if line.startswith("pass "))
    results.append(Result("top.host.reference", "pass" if status == 0 and passed == len(cases) else "fail",
                          f"{passed} of {len(cases)} cases pass against murphi/cases.py" +
                          ("" if status == 0 else f", see {log}")))

    # a wrong status, a wrong read value, an unknown field, a reply never expected and a write count
    source = (PROTOCOL_CASES / "replay-after-newer-write.case").read_text()
    (bad / "wrong-status.case").write_text(source.replace("status=ok", "status=sequence", 1))
    (bad / "wrong-data.case").write_text(source.replace("expect B read status=ok seq=9 count=1 data=0x22",
                                                        "expect B read status=ok seq=9 count=1 data=0x11"))
    (bad / "unparsed.case").write_text("client A 40001\nsend A write seq=1 flavour=odd\n")
    (bad / "unexpected.case").write_text("client A 40001\nsend A open seq=0\n")
    (bad / "writes.case").write_text("client A 40001\nsend A open seq=0\nexpect A open status=ok\nwrites scratch 1\n")
    log = out / "bad.log"
    status = run([sys.executable, ROOT / "tb" / "top" / "host_selftest.py", "--out", out / "bad_runs", "--expect-fail"] +
                 sorted(bad.glob("*.case")), log)
    failed = sum(1 for line in log.read_text().splitlines() if line.startswith("FAIL "))

    # register lines of a scenario: one script that holds, and one whose expected value is wrong
    script = "at 400\nwrite 0x140010 0x55\nexpect 0x140010 0x55\nexpect 0x140010 0x50 0xf0\npoll 0x140010 0x5 0xf 50\n" \
             "block 0x140010 1,2\nexpect_block 0x140010 1,2\n"
    (out / "good.txt").write_text(script)
    (bad / "wrong-register.txt").write_text(script.replace("expect 0x140010 0x50 0xf0", "expect 0x140010 0x54"))
    good = run([sys.executable, ROOT / "tb" / "top" / "host_selftest.py", "--out", out / "registers", "--registers",
                out / "good.txt"], out / "registers.log")
    wrong = run([sys.executable, ROOT / "tb" / "top" / "host_selftest.py", "--out", out / "registers_bad", "--registers",
                 "--expect-fail", bad / "wrong-register.txt"], out / "registers_bad.log")
    results.append(Result("selfcheck.top.host", "pass" if status == 0 and failed == 5 and good == 0 and wrong == 0
                          else "fail", f"{failed} of 5 bad cases failed by the host, register script "
                          f"{'holds' if good == 0 else 'fails'}, with a wrong value {'fails' if wrong == 0 else 'holds'}"))

    # expect_delta: a change that holds, one off by one, and a delta without an earlier read
    script = "at 400\nwrite 0x140010 0x55\nread 0x140010\nwrite 0x140010 0x57\nexpect_delta 0x140010 2\n"
    (out / "delta.txt").write_text(script)
    (bad / "wrong-delta.txt").write_text(script.replace("expect_delta 0x140010 2", "expect_delta 0x140010 1"))
    (bad / "unread-delta.txt").write_text("at 400\nwrite 0x140010 0x55\nexpect_delta 0x140010 0\n")
    good = run([sys.executable, ROOT / "tb" / "top" / "host_selftest.py", "--out", out / "delta", "--registers",
                out / "delta.txt"], out / "delta.log")
    wrong = run([sys.executable, ROOT / "tb" / "top" / "host_selftest.py", "--out", out / "delta_bad", "--registers",
                 "--expect-fail", bad / "wrong-delta.txt", bad / "unread-delta.txt"], out / "delta_bad.log")
    results.append(Result("selfcheck.top.delta", "pass" if good == 0 and wrong == 0 else "fail",
                          f"a delta of 2 {'holds' if good == 0 else 'fails'}, a wrong delta and one without an "
                          f"earlier read {'both fail' if wrong == 0 else 'do not both fail'}"))
    return results


def start_top_protocol(pool, build_dir, run, binary, error, tfmodel, seed, wanted):
    top_dir = build_dir / "top"
    top_dir.mkdir(parents=True, exist_ok=True)
    if not (top_dir / "pt_table.hex").exists() and \
            run([tfmodel, "pttable", "--out", top_dir / "pt_table.hex"], top_dir / "pttable.log") != 0:
        error = error or "tfmodel pttable failed"
    return run_protocol(pool, build_dir, run, binary, error, seed, lambda stem: wanted(f"protocol.{stem}"))


def host_verdict(records):
    """Pass or fail of the host and the PHY model from a run's records, with the reason."""
    try:
        fields = (records / "host.txt").read_text().split()
        values = dict(zip(fields[0::2], (int(v) for v in fields[1::2])))
    except (OSError, ValueError):
        return False, "no host record"
    if not values.get("host"):
        return True, ""
    problems = []
    if values.get("result") != 1:
        problems.append("host script " + ("not finished" if values.get("result") == 0 else "failed"))
    if values.get("phy_violations") or values.get("phy_fcs_errors"):
        problems.append(f"{values.get('phy_violations')} RGMII timing violations and {values.get('phy_fcs_errors')} "
                        f"bad frames at the PHY")
    failures = []
    try:
        failures = [line.split(" FAIL ", 1)[1] for line in (records / "host.log").read_text().splitlines()
                    if " FAIL " in line]
    except OSError:
        problems.append("no host log")
    detail = "; ".join(problems + failures[:2])
    return not problems, detail


PROTOCOL_CASES = ROOT / "tests" / "cases" / "protocol"


def needs_domains(path):
    """A case that reaches no domain besides control runs without the crossing clock, which also saves time."""
    for text in path.read_text().splitlines():
        words = text.split("#")[0].split()
        if words and (words[0] in ("domain", "clock") or words[:2] == ["wait", "recovery"] or
                      any(re.match(r"addr=(mode|pt)", word) for word in words)):
            return True
    return False
# crossings after which a protocol case is stopped as hung (50 ms)
PROTOCOL_LIMIT = 2_000_000


def run_protocol(pool, build_dir, run, binary, error, seed, wanted=lambda name: True):
    """Each case of tests/cases/protocol played through the RGMII PHY model, links silent.

    Returns one future or result per case, so that the cases share the pool with the scenarios.
    """
    # cases with the crossing clock running take longest, so they go first
    cases = sorted((path for path in sorted(PROTOCOL_CASES.glob("*.case")) if wanted(path.stem)),
                   key=lambda path: not needs_domains(path))
    if not cases:
        return [Result("top.protocol", "fail", f"no case in {PROTOCOL_CASES}")]
    if not error and not register_bus_built():
        error = "the register protocol is not wired into sector_processor"
    if binary is None or error:
        return [Result(f"top.protocol.{path.stem}", "fail", error or "no binary") for path in cases]
    top_dir = build_dir / "top"
    pttable = top_dir / "pt_table.hex"

    def one(path):
        name = f"top.protocol.{path.stem}"
        out = top_dir / "protocol" / path.stem
        shutil.rmtree(out, ignore_errors=True)
        out.mkdir(parents=True)
        shutil.copyfile(path, out / "host.txt")
        events = [f"0 silent {link} 1 0 0" for link in range(5)] + [f"{PROTOCOL_LIMIT} end 0 0 0 0"]
        if not needs_domains(path):
            events.insert(0, "0 clock_stop 1000000000000000 0 0 0")
        (out / "events.txt").write_text("\n".join(events) + "\n")
        status, seconds = simulate(binary, out, None, pttable, run, seed, 3600)
        if status != 0:
            return Result(name, "fail", f"simulation exit {status}, see {out / 'sim.log'}", seconds)
        passed, detail = host_verdict(out / "records")
        return Result(name, "pass" if passed else "fail", f"{detail or 'every line holds'} ({seconds:.0f} s)",
                      seconds)

    return [pool.submit(one, path) for path in cases]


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
    windows = [tuple(int(v) for v in line.split()[1:3]) for line in checks
               if line.startswith(("compare ", "compare_shifted "))]
    windows += [tuple(window[:2]) for window in summary.get("after_busy", [])]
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

    # the second half of a compare window shifted by 0 crossings changes nothing, and by 1 crossing fails
    plain = next((line for line in checks if line.startswith("compare ")), None)
    if plain is None:
        results.append(Result("selfcheck.top.shift", "fail", f"no compare window in {name}"))
        return results
    first, last = (int(v) for v in plain.split()[1:3])
    middle = (first + last) // 2
    outcomes = []
    for shift in (0, 1):
        bad_checks = bad_dir / f"checks_shift_{shift}.txt"
        kept = [line for line in checks if line != plain]
        bad_checks.write_text("\n".join(kept + [f"compare {first} {middle}",
                                                f"compare_shifted {middle + 1} {last} {shift}"]) + "\n")
        check(out, frames, alternative, run, bad_dir / f"shift_{shift}.json", checks=bad_checks)
        try:
            shifted = json.loads((bad_dir / f"shift_{shift}.json").read_text())
            outcomes.append(shifted["mismatched"] == summary["mismatched"] and
                            shifted["failures"] == summary["failures"])
        except (OSError, ValueError, KeyError):
            outcomes.append(None)
    caught = outcomes == [True, False]
    results.append(Result("selfcheck.top.shift", "pass" if caught else "fail",
                          f"crossings {middle + 1} to {last} of {name} shifted by 0 hold as before "
                          f"{outcomes[0]}, shifted by 1 refused {outcomes[1] is False}"))
    return results


def restart_self_checks(top_dir, done, run, cases, length):
    """The checker finds one changed frame bit after the output resumes, and one high sample of the output pairs."""
    results = []
    bad_dir = top_dir / "selfcheck"
    bad_dir.mkdir(exist_ok=True)

    def with_check(key):
        for name, data in sorted(done.items()):
            if data is not None and (data[0] / "result.json").exists() and \
                    any(line.startswith(key + " ") for line in (data[0] / "checks.txt").read_text().splitlines()):
                return name, data
        return None, None

    # one bit of a data frame at the end of a resume window that matched in the run
    name, data = with_check("resume")
    target = None
    if data is not None:
        out, frames, alternative = data
        failed = set(json.loads((out / "result.json").read_text())["mismatched"])
        lines = frames.read_text().splitlines()
        index = {int(text.split()[0]): i for i, text in enumerate(lines) if text and not text.startswith("#")}
        for text in (out / "checks.txt").read_text().splitlines():
            if text.startswith("resume "):
                last = int(text.split()[3])
                target = next((n for n in range(last, last - 100, -1) if n not in failed and n in index and
                               lines[index[n]].split()[2] != "T"), target)
    # the scenarios with a resume window may all run at the other length
    resume_here = any(length in (runs or {"short", "full"}) and
                      any(text.split("#")[0].split()[:1] == ["resume"] for text in (cases / f"{name}.txt").read_text().splitlines())
                      for name, runs in scenario_lengths(cases).items())
    if target is None and not resume_here:
        results.append(Result("selfcheck.top.resume", "skip", f"no scenario with a resume window runs at {length} length"))
    elif target is None:
        results.append(Result("selfcheck.top.resume", "fail", "no finished run with a resume window to change"))
    else:
        parts = lines[index[target]].split()
        parts[2] = parts[2][:10] + f"{int(parts[2][10], 16) ^ 4:x}" + parts[2][11:]
        lines[index[target]] = " ".join(parts)
        bad_frames = bad_dir / "frames_resume.txt"
        bad_frames.write_text("\n".join(lines) + "\n")
        check(out, bad_frames, alternative, run, bad_dir / "resume.json")
        try:
            caught = target in json.loads((bad_dir / "resume.json").read_text())["mismatched"]
        except (OSError, ValueError, KeyError):
            caught = False
        results.append(Result("selfcheck.top.resume", "pass" if caught else "fail",
                              f"one bit changed in the model frame of crossing {target} of {name}, after the output "
                              f"resumed: {'reported' if caught else 'not reported'}"))

    # the windows of tx reset and launch attempts with every sample low, then with one sample high
    name, data = with_check("pairs_low")
    if data is None:
        results.append(Result("selfcheck.top.pairs_low", "fail", "no finished run with pairs_low"))
        return results
    out, frames, alternative = data
    records = bad_dir / "records_pairs_low"
    shutil.rmtree(records, ignore_errors=True)
    shutil.copytree(out / "records", records)
    windows = (out / "records" / "pairs_low.txt").read_text().splitlines()
    outcomes = []
    for high in (0, 1):
        planted = []
        for number, text in enumerate(windows):
            parts = text.split()
            if len(parts) == 8:
                parts[4] = str(high if number == 0 else 0)
                parts[5] = str(int(parts[1]) + 100000 if high and number == 0 else -1)
            planted.append(" ".join(parts))
        (records / "pairs_low.txt").write_text("\n".join(planted) + "\n")
        result = bad_dir / f"pairs_low_{high}.json"
        command = [sys.executable, CHECKER, "--run", records, "--frames", frames, "--checks", out / "checks.txt",
                   "--result", result]
        if alternative:
            command += ["--alternative", alternative]
        run(command, result.with_suffix(".log"))
        try:
            failures = json.loads(result.read_text())["failures"]
            outcomes.append(any("output pairs high" in f for f in failures))
        except (OSError, ValueError, KeyError):
            outcomes.append(None)
    caught = outcomes == [False, True]
    results.append(Result("selfcheck.top.pairs_low", "pass" if caught else "fail",
                          f"every sample low accepted {outcomes[0] is False}, one high sample in the power-up window "
                          f"refused {outcomes[1]} in {name}"))
    return results
