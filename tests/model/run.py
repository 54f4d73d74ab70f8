#!/usr/bin/env python3
"""Tests of the bit-exact model against the algorithm, link format and model files chapters."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time
import traceback

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
CASES = ROOT / "tests" / "cases" / "model_spec"
sys.path.insert(0, str(HERE))

import reference  # noqa: E402

STAGES = ("stubs", "zones", "ghost", "address", "tracks", "frames")
WORDS_PER_LINE = {"stubs": 15, "zones": 12, "ghost": 3, "address": 3, "tracks": 3}
GENERATED = (("mixed", 3000, 21, 2000), ("burst", 500, 22, 3300))


class Failure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise Failure(message)


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def run(self, name, test, *args):
        try:
            detail = test(*args)
            self.passed += 1
            print(f"PASS  {name}" + (f"  ({detail})" if detail else ""), flush=True)
        except Failure as failure:
            self.failed += 1
            print(f"FAIL  {name}: {failure}", flush=True)
        except Exception as error:
            self.failed += 1
            where = traceback.extract_tb(error.__traceback__)[-1]
            print(f"FAIL  {name}: {type(error).__name__}: {error} (line {where.lineno})", flush=True)


class Model:
    def __init__(self, binary, flip):
        self.binary = binary
        self.flip = flip

    def __call__(self, *arguments, out):
        if self.binary is None or not self.binary.is_file():
            raise Failure(f"no model binary at {self.binary}")
        command = [str(self.binary)] + [str(a) for a in arguments]
        try:
            done = subprocess.run(command, capture_output=True, text=True, timeout=120)
        except subprocess.TimeoutExpired:
            raise Failure(f"timed out: {' '.join(command)}")
        except OSError as error:
            raise Failure(f"cannot run {command[0]}: {error}")
        if done.returncode != 0:
            raise Failure(f"exit status {done.returncode} from {' '.join(command)}: {done.stderr.strip()[-300:]}")
        if self.flip:
            flip_bit(pathlib.Path(out), self.flip)
        return done.stdout


def flip_bit(out, name):
    """Invert the lowest bit of the last field of the first data line of every file called name."""
    targets = [out] if out.is_file() and out.name == name else list(out.rglob(name)) if out.is_dir() else []
    for path in targets:
        lines = path.read_text().splitlines(keepends=True)
        for number, line in enumerate(lines):
            fields = line.split()
            if not fields or line.startswith(("#", "//")) or not re.fullmatch(r"[0-9a-f]+", fields[-1]):
                continue
            last = fields[-1]
            fields[-1] = last[:-1] + f"{int(last[-1], 16) ^ 1:x}"
            lines[number] = " ".join(fields) + "\n"
            break
        path.write_text("".join(lines))


# model files

def data_rows(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    return reference.read_rows(path)


def stage_rows(folder):
    """Every stage file of a folder as {stage: {crossing: fields}}."""
    stages = {}
    for name in STAGES:
        rows = {}
        for row in data_rows(folder / f"{name}.txt"):
            crossing = int(row[0])
            if crossing in rows:
                raise Failure(f"{name}.txt repeats crossing {crossing}")
            rows[crossing] = row[1:]
        stages[name] = rows
    return stages


def compare_stage(name, expected_lines, model_rows):
    expected = {int(line.split()[0]): line.split()[1:] for line in expected_lines}
    missing = sorted(set(expected) - set(model_rows))
    extra = sorted(set(model_rows) - set(expected))
    wrong = [c for c in sorted(expected) if c in model_rows and model_rows[c] != expected[c]]
    if missing or extra or wrong:
        parts = []
        if missing:
            parts.append(f"{len(missing)} crossings missing, first {missing[0]}")
        if extra:
            parts.append(f"{len(extra)} crossings not in the links, first {extra[0]}")
        if wrong:
            c = wrong[0]
            words = [i for i, (a, b) in enumerate(zip(expected[c], model_rows[c])) if a != b]
            first = words[0] if words else 0
            parts.append(f"{len(wrong)} crossings differ, first crossing {c} word {first}: model "
                         f"{' '.join(model_rows[c][first:first + 1])} reference "
                         f"{' '.join(expected[c][first:first + 1])}")
        raise Failure(f"{name}.txt: " + ", ".join(parts))
    return f"{len(expected)} crossings"


# expectations

# low bit and width of every field of a stage word, from the tf_pkg layouts
FIELD_BITS = {
    "stubs": {"valid": (30, 1), "sid": (27, 3), "phi": (15, 12), "theta": (8, 7), "zones": (4, 4),
              "quality": (0, 4)},
    "zones": {"valid": (112, 1), "rank": (105, 7), "zone": (103, 2), "key": (96, 7), "pattern": (92, 4)},
    "address": {"valid": (22, 1), "address": (0, 22), "mode": (18, 4), "ca": (11, 7), "cb": (5, 6), "ct": (0, 5)},
    "tracks": {"valid": (31, 1), "charge": (30, 1), "quality": (26, 4), "pt": (17, 9), "phi": (7, 10),
               "theta": (0, 7)},
    "frames": {"header": (104, 8), "track0": (72, 32), "track1": (40, 32), "track2": (8, 32), "crc": (0, 8)},
}
for station in range(4):
    for name, low, width in (("present", 22, 1), ("sid", 19, 3), ("phi", 7, 12), ("theta", 0, 7)):
        FIELD_BITS["zones"][f"s{station + 1}.{name}"] = (23 * station + low, width)
FIELD_BITS["ghost"] = FIELD_BITS["zones"]
STAGE_FIELDS = {stage: ("word",) + tuple(bits) for stage, bits in FIELD_BITS.items()}
STAGE_FIELDS["frames"] = ("frame",) + tuple(FIELD_BITS["frames"])


def decode(stage, word):
    fields = {name: reference.field(word, low, width) for name, (low, width) in FIELD_BITS[stage].items()}
    fields["word"] = word
    return fields


def decode_frame(text):
    if text == "T":
        return {"frame": "T"}
    require(len(text) == 28, f"frame {text} has {len(text)} digits, not 28")
    value = int(text, 16)
    fields = decode("frames", value)
    fields["frame"] = value
    fields["crc"] = "good" if reference.crc8(value, 111) == value & 0xFF else value & 0xFF
    return fields


EXPECT = re.compile(r"#\s*expect\s+(?:(p10|p11)\s+)?(\d+)\s+([a-z]+)(?:\[(\d+)\])?\s+(.+)$")


def parse_expectations(path):
    """Expectation lines of a case file as (line number, patterns or None, crossing, stage, index, pairs)."""
    found = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not re.match(r"#\s*expect\b", line):
            continue
        match = EXPECT.match(line)
        if not match:
            raise Failure(f"{path.name}:{number}: expectation does not parse")
        patterns, crossing, stage, index, rest = match.groups()
        if stage not in STAGE_FIELDS:
            raise Failure(f"{path.name}:{number}: unknown file {stage}")
        pairs = []
        for item in rest.split():
            name, equals, value = item.partition("=")
            allowed = STAGE_FIELDS[stage] + (("count",) if index is None and stage != "frames" else ())
            if not equals or name not in allowed:
                raise Failure(f"{path.name}:{number}: bad field {item}")
            if index is not None and stage != "frames" and int(index) >= WORDS_PER_LINE[stage]:
                raise Failure(f"{path.name}:{number}: index {index} out of range")
            if index is None and stage != "frames" and name != "count":
                raise Failure(f"{path.name}:{number}: {name} needs an index")
            if value not in ("T", "good"):
                try:
                    value = int(value, 0)
                except ValueError:
                    raise Failure(f"{path.name}:{number}: value {value} does not parse")
            pairs.append((name, value))
        found.append((number, int(patterns[1:]) if patterns else None, int(crossing), stage,
                      None if index is None else int(index), pairs))
    return found


def load_expectations(path):
    found = parse_expectations(path)
    require(found, f"{path.name} has no expectations")
    return found


def check_expectations(expectations, stages):
    """Mismatches of expectations against stage rows of one run."""
    misses = []
    for number, _, crossing, stage, index, pairs in expectations:
        row = stages[stage].get(crossing)
        if row is None:
            misses.append(f"line {number}: no crossing {crossing} in {stage}.txt")
            continue
        if stage == "frames":
            actual = decode_frame(row[1])
        elif index is None:
            actual = {"count": sum(decode(stage, int(w, 16))["valid"] for w in row)}
        else:
            actual = decode(stage, int(row[index], 16))
        for name, value in pairs:
            got = actual.get(name)
            if got != value:
                shown = f"{got:#x}" if isinstance(got, int) and name in ("word", "frame", "track0", "track1",
                                                                         "track2") else got
                misses.append(f"line {number}: {stage}{'' if index is None else f'[{index}]'} "
                              f"{name} is {shown}, expected {value if isinstance(value, str) else hex(value)}")
    return misses


def reference_rows(out):
    """Reference output in the same form as stage_rows."""
    return {name: {int(line.split()[0]): line.split()[1:] for line in lines} for name, lines in out.items()}


# tests

def test_reference_crc():
    input_crc = reference.crc8(0, 83)
    output_crc = reference.crc8(0, 111)
    if (input_crc, output_crc) != (0xF0, 0xD2):
        raise Failure(f"all-zero frames give {input_crc:02x} and {output_crc:02x}, expected f0 and d2")


def test_tables_written(model, folder):
    shutil.rmtree(folder, ignore_errors=True)
    model("tables", "--out", folder / "tables", "--pkg", folder / "pkg" / "patterns_pkg.sv", out=folder)


def read_hex(path, count, digits):
    if not path.is_file():
        raise Failure(f"missing {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("//"):
        raise Failure(f"{path.name} has no first comment line")
    values = []
    for number, line in enumerate(lines[1:], 2):
        if not re.fullmatch(f"[0-9a-f]{{{digits}}}", line):
            raise Failure(f"{path.name}:{number}: {line!r} is not {digits} hexadecimal digits")
        values.append(int(line, 16))
    if len(values) != count:
        raise Failure(f"{path.name} has {len(values)} words, expected {count}")
    return values


TABLE_SHAPES = {"phi": (4096, 3), "theta": (1024, 3), "comp_a": (1024, 2), "comp_b": (1024, 2),
                "comp_t": (128, 2), "pt_table": (1 << 22, 5)}


def shape(name):
    return TABLE_SHAPES[re.sub(r"_l\d$", "", name.split(".")[0])]


def table_expectations():
    path = CASES / "tables.expect"
    expected = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 3:
            raise Failure(f"tables.expect:{number}: expected three fields")
        expected.setdefault(fields[0], []).append((number, int(fields[1], 0), int(fields[2], 16)))
    if not expected:
        raise Failure("tables.expect holds no values")
    return expected


def test_table_words(path, wanted):
    require(wanted, f"no expected words for {path.name}")
    count, digits = shape(path.name)
    values = read_hex(path, count, digits)
    misses = [f"line {n}: word {a} is {values[a]:x}, expected {v:x}" for n, a, v in wanted if values[a] != v]
    if misses:
        raise Failure("; ".join(misses))
    return f"{len(wanted)} words"


def test_table_reference(path, expected):
    count, digits = shape(path.name)
    values = read_hex(path, count, digits)
    wrong = [a for a in range(count) if values[a] != expected[a]]
    if wrong:
        a = wrong[0]
        raise Failure(f"{len(wrong)} words differ, first address {a}: model {values[a]:x} reference {expected[a]:x}")
    return f"{count} words"


def test_patterns_package(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    text = path.read_text()
    tables = {}
    for name in ("PAT_LO", "PAT_HI", "PAT_PRI"):
        match = re.search(name + r"\s*\[[^=]*=\s*'\{(.*?)\};", text, re.S)
        if not match:
            raise Failure(f"no {name} in {path.name}")
        tables[name] = [int(v) for v in re.findall(r"-?\d+", match.group(1))]
    lows = [lo for _, windows in reference.PATTERNS for lo, _ in windows]
    highs = [hi for _, windows in reference.PATTERNS for _, hi in windows]
    priorities = [p for p, _ in reference.PATTERNS]
    for name, want in (("PAT_LO", lows), ("PAT_HI", highs), ("PAT_PRI", priorities)):
        if tables[name] != want:
            raise Failure(f"{name} is {tables[name]}, the algorithm chapter gives {want}")
    return "11 patterns"


def test_pt_reference(path):
    count = TABLE_SHAPES["pt_table"][0]
    require(path.is_file(), f"missing {path}")
    lines = path.read_text().splitlines()
    require(lines and lines[0].startswith("//"), "pt table has no first comment line")
    require(len(lines) == count + 1, f"pt table has {len(lines) - 1} words, expected {count}")

    # the check nibble is linear, so each block of 32 ct values shares one upper part
    low_check = [(ct & 0xF) ^ (ct >> 4) for ct in range(32)]
    wrong = 0
    first = None
    for upper in range(count >> 5):
        base = reference.pt_word(upper << 5)
        base_check = base >> 14
        rest = base & 0x3FFF
        block = lines[1 + (upper << 5): 33 + (upper << 5)]
        for ct in range(32):
            text = f"{(base_check ^ low_check[ct]) << 14 | rest:05x}"
            if block[ct] != text:
                wrong += 1
                if first is None:
                    first = f"address {(upper << 5) | ct:06x}: model {block[ct]} reference {text}"
    if wrong:
        raise Failure(f"{wrong} words differ, first {first}")
    return f"{count} words"


def test_case_crossing(expectations, stages):
    require(stages, "no model output")
    misses = check_expectations(expectations, stages)
    if misses:
        raise Failure("; ".join(misses))
    return f"{sum(len(e[5]) for e in expectations)} fields"


def test_reference_meets_case(expectations, link_rows, patterns):
    stages = reference_rows(reference.process(link_rows, patterns))
    misses = check_expectations(expectations, stages)
    if misses:
        raise Failure("; ".join(misses))
    return f"{len(expectations)} lines"


def test_stages_match(link_rows, folder, patterns):
    stages = stage_rows(folder)
    expected = reference.isolated_stages(link_rows, stages, patterns)
    misses = []
    for name in STAGES:
        try:
            compare_stage(name, expected[name], stages[name])
        except Failure as failure:
            misses.append(str(failure))
    if misses:
        raise Failure("; ".join(misses))
    return f"{len(link_rows)} crossings, 6 files"


def test_stage(name, link_rows, stages, patterns, cache):
    require(stages, "no model output")
    if "expected" not in cache:
        cache["expected"] = reference.isolated_stages(link_rows, stages, patterns)
    return compare_stage(name, cache["expected"][name], stages[name])


# generator checks

def gen(model, folder, crossings, seed, load, position, patterns=10):
    shutil.rmtree(folder, ignore_errors=True)
    return model("gen", "--crossings", crossings, "--seed", seed, "--load", load, "--first-orbit-pos", position,
                 "--num-patterns", patterns, "--out", folder, out=folder)


def link_counts(folder):
    """Stubs per beam crossing from links.txt, after checking every slot and gap line."""
    counts = []
    for row in data_rows(folder / "links.txt"):
        orbit_position = int(row[1])
        if len(row) != 7:
            raise Failure(f"links.txt crossing {row[0]} has {len(row)} fields")
        if reference.in_gap(orbit_position):
            if row[2:] != ["T"] * 5:
                raise Failure(f"crossing {row[0]} at orbit position {orbit_position} is in the gap but not T")
            continue
        total = 0
        for link, text in enumerate(row[2:]):
            if text == "T":
                raise Failure(f"crossing {row[0]} link {link} trains outside the gap")
            if not reference.link_ok(orbit_position, text):
                raise Failure(f"crossing {row[0]} link {link} fails its crc or crossing check")
            value = int(text, 16)
            for slot in range(3):
                word = reference.field(value, 60 - 24 * slot, 24)
                if word >> 23:
                    total += 1
                elif word:
                    raise Failure(f"crossing {row[0]} link {link} slot {slot} is empty but not zero")
        counts.append(total)
    return counts


def summary(folder):
    path = folder / "summary.txt"
    if not path.is_file():
        raise Failure(f"missing {path}")
    figures = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"([a-z][a-z ]*[a-z])\s+(-?[0-9.]+)", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def test_same_seed(model, folder):
    gen(model, folder / "a", 2000, 11, "mixed", 3000)
    gen(model, folder / "b", 2000, 11, "mixed", 3000)
    names = sorted(p.name for p in (folder / "a").iterdir())
    require(names, "gen wrote no files")
    different = [n for n in names if (folder / "a" / n).read_bytes() != (folder / "b" / n).read_bytes()]
    require(not different, f"seed 11 twice gives different {', '.join(different)}")
    return f"{len(names)} files identical"


def test_other_seed(model, folder):
    gen(model, folder / "c", 2000, 12, "mixed", 3000)
    first = data_rows(folder / "a" / "links.txt")
    second = data_rows(folder / "c" / "links.txt")
    same = sum(1 for a, b in zip(first, second) if a == b and "T" not in a)
    beam = sum(1 for a in first if "T" not in a)
    require(first != second and same <= beam // 2, f"seeds 11 and 12 give {same} identical beam crossings of {beam}")
    return f"{same} of {beam} beam crossings identical"


def check_average_load(folder):
    counts = link_counts(folder)
    require(len(counts) >= 20000, f"only {len(counts)} beam crossings")
    mean = sum(counts) / len(counts)
    require(6.5 <= mean <= 7.5, f"mean {mean:.3f} stubs per beam crossing, expected 6.5 to 7.5")
    reported = summary(folder).get("stubs per beam crossing")
    require(reported is not None and abs(reported - mean) <= 0.0005,
            f"summary gives {reported} stubs per beam crossing, links.txt {mean:.4f}")
    return f"{len(counts)} beam crossings, mean {mean:.3f}, at most {max(counts)}"


def check_stub_files_agree(folder):
    counts = link_counts(folder)
    stubs = []
    positions = {int(r[0]): int(r[1]) for r in data_rows(folder / "links.txt")}
    for row in data_rows(folder / "stubs.txt"):
        if not reference.in_gap(positions[int(row[0])]):
            stubs.append(sum(int(w, 16) >> 30 & 1 for w in row[1:]))
    if stubs != counts:
        first = next((i for i, (a, b) in enumerate(zip(stubs, counts)) if a != b), min(len(stubs), len(counts)))
        raise Failure(f"stubs.txt and links.txt disagree from beam crossing {first}")
    return f"{sum(counts)} stubs"


def check_burst_load(folder):
    counts = link_counts(folder)
    short = [i for i, c in enumerate(counts) if c != 15]
    require(counts and not short, f"{len(short)} of {len(counts)} beam crossings hold fewer than 15 stubs")
    return f"{len(counts)} beam crossings of 15 stubs"


def check_mixed_load(folder):
    counts = link_counts(folder)
    full = sum(1 for c in counts if c == 15)
    figures = summary(folder)
    bursts = figures.get("burst crossings")
    require(bursts is not None and "full crossings" in figures, "summary.txt has no burst or full crossing count")
    require(figures["full crossings"] == full,
            f"summary gives {figures['full crossings']:.0f} full crossings, links.txt {full}")
    require(1 <= bursts <= full, f"{full} full crossings against {bursts:.0f} burst crossings")
    return f"{bursts:.0f} burst crossings, {full} full"


def check_summary_figures(folder):
    figures = summary(folder)
    needed = ("efficiency", "ghosts", "ghosts per muon", "ghosts per beam crossing", "muons with two stations",
              "muons found", "fakes per beam crossing")
    absent = [n for n in needed if n not in figures]
    require(not absent, f"summary.txt lacks {', '.join(absent)}")
    require(0 < figures["efficiency"] <= 1, f"efficiency {figures['efficiency']} outside 0 to 1")
    ratio = figures["muons found"] / figures["muons with two stations"]
    require(abs(ratio - figures["efficiency"]) <= 0.00005, f"efficiency {figures['efficiency']} but {ratio:.5f} found")
    pt_rows = re.findall(r"^pt \d+ \d+ \d+ \d+ [0-9.]+$", (folder / "summary.txt").read_text(), re.M)
    require(pt_rows, "summary.txt has no efficiency against pT")
    return f"efficiency {figures['efficiency']}, ghosts {figures['ghosts']:.0f}, {len(pt_rows)} pT bins"


def generated(model, folder, crossings, seed, load, check):
    def test():
        gen(model, folder, crossings, seed, load, 0 if load != "burst" else 3000)
        return check(folder)
    return test


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tfmodel", type=pathlib.Path, help="model binary, built into --build when not given")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "modeltest")
    parser.add_argument("--flip", help="invert one bit of every model output file of this name")
    args = parser.parse_args()

    started = time.time()
    results = Results()
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    print(f"model tests into {build}", flush=True)

    # model binary
    binary = args.tfmodel.resolve() if args.tfmodel else None
    if binary is None:
        def build_model():
            done = subprocess.run(["make", "-C", str(ROOT / "model"), f"BUILD={build / 'model'}"],
                                  capture_output=True, text=True)
            if done.returncode != 0:
                raise Failure(f"make failed: {done.stderr.strip()[-300:]}")
        results.run("model builds", build_model)
        binary = build / "model" / "tfmodel"

    def binary_present():
        if not binary.is_file():
            raise Failure(f"no model binary at {binary}")
        return str(binary)
    results.run("model binary present", binary_present)
    model = Model(binary, args.flip)

    results.run("reference crc of the all-zero frames", test_reference_crc)

    # tables
    tables = build / "tables"
    results.run("tables written", test_tables_written, model, tables)
    wanted = {}
    results.run("table expectations parse", lambda: wanted.update(table_expectations()))
    for name, values in sorted(wanted.items()):
        if name == "pt_table.hex":
            continue
        results.run(f"table {name} directed words", test_table_words, tables / "tables" / name, values)
    for name, values in sorted(reference.table_words().items()):
        results.run(f"table {name} matches reference", test_table_reference, tables / "tables" / name, values)
    results.run("patterns package matches the algorithm chapter", test_patterns_package,
                tables / "pkg" / "patterns_pkg.sv")

    pt_table = build / "pt_table.hex"
    results.run("pt table written", lambda: model("pttable", "--out", pt_table, out=pt_table))
    results.run("pt table directed words", test_table_words, pt_table, wanted.get("pt_table.hex", []))
    results.run("pt table matches reference", test_pt_reference, pt_table)

    # directed cases
    case_files = sorted(CASES.glob("*.txt"))
    results.run("case files present", require, case_files, f"no link files in {CASES}")
    for path in case_files:
        name = path.stem
        expectations = []

        def parse():
            expectations.extend(load_expectations(path))
            return f"{len(expectations)} lines"
        results.run(f"case {name} expectations parse", parse)
        link_rows = reference.read_rows(path)
        for patterns in (10, 11):
            folder = build / "cases" / name / f"p{patterns}"
            mine = [e for e in expectations if e[1] in (None, patterns)]
            stages = {}

            def run_case():
                shutil.rmtree(folder, ignore_errors=True)
                model("run", "--links", path, "--out", folder, "--num-patterns", patterns, out=folder)
                stages.update(stage_rows(folder))
            results.run(f"case {name} p{patterns} runs", run_case)
            for crossing in sorted({e[2] for e in mine}):
                selected = [e for e in mine if e[2] == crossing]
                results.run(f"case {name} p{patterns} crossing {crossing}", test_case_crossing, selected, stages)
            results.run(f"case {name} p{patterns} matches reference", test_stages_match, link_rows, folder, patterns)
            results.run(f"reference meets case {name} p{patterns}", test_reference_meets_case, mine, link_rows,
                        patterns)

    # generated crossings against the reference
    for load, crossings, seed, position in GENERATED:
        for patterns in (10, 11):
            folder = build / "gen" / f"{load}_p{patterns}"
            stages = {}
            link_rows = []

            def generate():
                gen(model, folder, crossings, seed, load, position, patterns)
                link_rows.extend(data_rows(folder / "links.txt"))
                stages.update(stage_rows(folder))
                return f"{len(link_rows)} crossings"
            results.run(f"gen {load} p{patterns} written", generate)
            cache = {}
            for name in STAGES:
                results.run(f"gen {load} p{patterns} {name}.txt matches reference", test_stage, name, link_rows,
                            stages, patterns, cache)

    # generator
    folder = build / "generator"
    results.run("same seed gives the same files", test_same_seed, model, folder / "seed")
    results.run("another seed gives other crossings", test_other_seed, model, folder / "seed")
    average = folder / "average"
    results.run("average load 6.5 to 7.5 stubs per beam crossing",
                generated(model, average, 21000, 5, "average", check_average_load))
    results.run("average load stubs.txt agrees with links.txt", check_stub_files_agree, average)
    results.run("average load summary holds efficiency and ghosts", check_summary_figures, average)
    results.run("burst load fills all 15 slots", generated(model, folder / "burst", 1000, 6, "burst", check_burst_load))
    results.run("mixed load full crossings match summary",
                generated(model, folder / "mixed", 20000, 7, "mixed", check_mixed_load))

    print(f"model tests took {time.time() - started:.1f} s", flush=True)
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed or results.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
