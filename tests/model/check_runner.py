#!/usr/bin/env python3
"""Feeds every check of run.py a damaged input and requires it to fail."""

import argparse
import pathlib
import re
import shutil
import stat
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import reference  # noqa: E402
import run  # noqa: E402
from run import Failure  # noqa: E402


class Plants:
    def __init__(self):
        self.caught = 0
        self.missed = 0

    def expect(self, name, pattern, test, *args):
        """The test must raise Failure with a message matching pattern."""
        try:
            detail = test(*args)
        except Failure as failure:
            if re.search(pattern, str(failure)):
                self.caught += 1
                print(f"CAUGHT  {name}: {failure}"[:300], flush=True)
            else:
                self.missed += 1
                print(f"MISSED  {name}: failed for another reason: {failure}", flush=True)
            return
        except Exception as error:
            self.missed += 1
            print(f"MISSED  {name}: crashed with {type(error).__name__}: {error}", flush=True)
            return
        self.missed += 1
        print(f"MISSED  {name}: passed ({detail})", flush=True)

    def record(self, name, caught, detail):
        if caught:
            self.caught += 1
            print(f"CAUGHT  {name}", flush=True)
        else:
            self.missed += 1
            print(f"MISSED  {name}: {detail}", flush=True)


def copy_tree(source, target):
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    return target


def edit_line(path, crossing, change):
    """Apply change(fields) to the data line of one crossing."""
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines):
        fields = line.split()
        if fields and not line.startswith(("#", "//")) and fields[0] == str(crossing):
            lines[number] = " ".join(change(fields))
            break
    else:
        raise RuntimeError(f"no crossing {crossing} in {path}")
    path.write_text("\n".join(lines) + "\n")


def flip_word(fields, index):
    word = fields[index]
    fields[index] = word[:-1] + f"{int(word[-1], 16) ^ 1:x}"
    return fields


def mutate(fields, stage, index, name, value):
    """Change one expected field of a stage line."""
    if stage == "frames":
        if fields[2] == "T":
            return fields[:2] + ["0" * 28]
        low = 0 if name in ("frame", "crc") else run.FIELD_BITS["frames"][name][0]
        return fields[:2] + [f"{int(fields[2], 16) ^ 1 << low:028x}"]
    if index is None:
        valid = 1 << run.FIELD_BITS[stage]["valid"][0]
        width = len(fields[1])
        return fields[:1] + [f"{valid if value == 0 and i == 0 else 0:0{width}x}" for i in range(len(fields) - 1)]
    low = 0 if name == "word" else run.FIELD_BITS[stage][name][0]
    word = fields[1 + index]
    fields[1 + index] = f"{int(word, 16) ^ 1 << low:0{len(word)}x}"
    return fields


def first_busy_crossing(path):
    for row in reference.read_rows(path):
        if any(re.fullmatch(r"0*[1-9a-f][0-9a-f]*", w) for w in row[1:]) and "T" not in row:
            return int(row[0])
    raise RuntimeError(f"no nonzero line in {path}")


def wrapper(path, body):
    path.write_text("#!/usr/bin/env python3\nimport os, sys\n" + body)
    path.chmod(path.stat().st_mode | stat.S_IXUSR)
    return path


def replace_text(path, old, new):
    text = path.read_text()
    if old not in text:
        raise RuntimeError(f"{old!r} not in {path}")
    path.write_text(text.replace(old, new, 1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tfmodel", type=pathlib.Path)
    parser.add_argument("--build", type=pathlib.Path, default=run.ROOT / "build" / "modeltest" / "check")
    args = parser.parse_args()
    build = args.build.resolve()
    shutil.rmtree(build, ignore_errors=True)
    build.mkdir(parents=True)
    plants = Plants()

    binary = args.tfmodel.resolve() if args.tfmodel else build.parent / "model" / "tfmodel"
    if not args.tfmodel:
        subprocess.run(["make", "-C", str(run.ROOT / "model"), f"BUILD={build.parent / 'model'}"], check=True,
                       capture_output=True)
    model = run.Model(binary, None)

    # model binary
    missing = run.Model(build / "no" / "tfmodel", None)
    plants.expect("missing model binary", "no model binary", lambda: missing("tables", "--out", build, out=build))
    failing = run.Model(wrapper(build / "exit3", "sys.exit(3)\n"), None)
    plants.expect("model exits with status 3", "exit status 3", lambda: failing("tables", out=build))

    # reference crc
    good_crc = reference.crc8

    def crc_from_zero(value, top):
        return good_crc(value, top) ^ good_crc(0, top)
    reference.crc8 = crc_from_zero
    try:
        plants.expect("reference crc register starting at zero", "all-zero frames give", run.test_reference_crc)
    finally:
        reference.crc8 = good_crc

    # tables
    tables = build / "tables"
    run.test_tables_written(model, tables)
    wanted = run.table_expectations()
    damaged = copy_tree(tables / "tables", build / "damaged_tables")
    lines = (damaged / "comp_a.hex").read_text().splitlines()
    lines[1 + 624] = "2f"
    (damaged / "comp_a.hex").write_text("\n".join(lines) + "\n")
    plants.expect("CA word 624 changed, directed words", "word 624 is 2f", run.test_table_words,
                  damaged / "comp_a.hex", wanted["comp_a.hex"])
    plants.expect("CA word 624 changed, reference", "first address 624", run.test_table_reference,
                  damaged / "comp_a.hex", reference.table_words()["comp_a.hex"])
    lines = (damaged / "phi_l0.hex").read_text().splitlines()
    (damaged / "phi_l0.hex").write_text("\n".join(lines[:-1]) + "\n")
    plants.expect("phi table one word short", "4095 words, expected 4096", run.test_table_reference,
                  damaged / "phi_l0.hex", reference.table_words()["phi_l0.hex"])
    lines = (damaged / "theta_l3.hex").read_text().splitlines()
    (damaged / "theta_l3.hex").write_text("\n".join(lines[1:]) + "\n")
    plants.expect("theta table without its comment line", "no first comment line", run.test_table_words,
                  damaged / "theta_l3.hex", wanted["theta_l3.hex"])
    lines = (damaged / "theta_l2.hex").read_text().splitlines()
    lines[1 + 37] = "1a4"
    (damaged / "theta_l2.hex").write_text("\n".join(lines) + "\n")
    plants.expect("zone mask of theta 36 given zone 0 too", "word 37 is 1a4", run.test_table_words,
                  damaged / "theta_l2.hex", wanted["theta_l2.hex"])
    plants.expect("table without directed words", "no expected words", run.test_table_words,
                  damaged / "comp_t.hex", [])

    package = build / "damaged_patterns_pkg.sv"
    shutil.copy(tables / "pkg" / "patterns_pkg.sv", package)
    replace_text(package, "'{  2,   2,   2,   2}", "'{  2,   1,   2,   2}")
    plants.expect("pattern 10 station 2 window narrowed in the package", "PAT_HI is", run.test_patterns_package,
                  package)

    # pt table
    pt_table = build / "pt_table.hex"
    model("pttable", "--out", pt_table, out=pt_table)
    lines = pt_table.read_text().splitlines()
    lines[1 + 0x3C000C] = "1dfff"
    pt_table.write_text("\n".join(lines) + "\n")
    plants.expect("pt word check nibble changed, directed words", "word 3932172 is 1dfff", run.test_table_words,
                  pt_table, wanted["pt_table.hex"])
    plants.expect("pt word check nibble changed, reference", "1 words differ, first address 3c000c",
                  run.test_pt_reference, pt_table)
    pt_table.write_text("\n".join(lines[:-32]) + "\n")
    plants.expect("pt table 32 words short", "4194272 words", run.test_pt_reference, pt_table)
    pt_table.unlink()

    # directed cases
    empty = build / "no_cases"
    empty.mkdir()
    plants.expect("empty case folder", "no link files", run.require, sorted(empty.glob("*.txt")),
                  f"no link files in {empty}")
    bad = build / "bad_case.txt"
    bad.write_text("# expect 0 tracks[0] colour=1\n0 0 T T T T T\n")
    plants.expect("expectation with an unknown field", "bad field colour=1", run.load_expectations, bad)
    bad.write_text("# expect 0 zones[12] valid=1\n0 0 T T T T T\n")
    plants.expect("expectation index out of range", "index 12 out of range", run.load_expectations, bad)
    bad.write_text("# expect zero tracks count=1\n0 0 T T T T T\n")
    plants.expect("expectation without a crossing", "does not parse", run.load_expectations, bad)
    bad.write_text("# expect 0 tracks[1] pt=twelve\n0 0 T T T T T\n")
    plants.expect("expectation value not a number", "value twelve does not parse", run.load_expectations, bad)
    bad.write_text("# a case with no expectation\n0 0 T T T T T\n")
    plants.expect("case without expectations", "no expectations", run.load_expectations, bad)

    for path in sorted(run.CASES.glob("*.txt")):
        expectations = run.load_expectations(path)
        link_rows = reference.read_rows(path)
        for patterns in (10, 11):
            folder = build / "cases" / path.stem / f"p{patterns}"
            model("run", "--links", path, "--out", folder, "--num-patterns", patterns, out=folder)
            stages = run.stage_rows(folder)
            mine = [e for e in expectations if e[1] in (None, patterns)]

            # every expected field must notice a changed value
            silent = []
            for number, restriction, crossing, stage, index, pairs in mine:
                for position, (name, value) in enumerate(pairs):
                    changed = 0 if value in ("T", "good") else "T" if name == "frame" else value ^ 1
                    altered = pairs[:position] + [(name, changed)] + pairs[position + 1:]
                    if not run.check_expectations([(number, restriction, crossing, stage, index, altered)], stages):
                        silent.append(f"line {number} {name}")
            fields = sum(len(e[5]) for e in mine)
            plants.record(f"case {path.stem} p{patterns}: each of {fields} expected fields changed in turn",
                          not silent, f"not compared: {', '.join(silent)}")

            # the model output changed in the first field the crossing expects
            number, _, crossing, stage, index, pairs = mine[0]
            target = copy_tree(folder, build / "flipped" / path.stem / f"p{patterns}")
            edit_line(target / f"{stage}.txt", crossing, lambda f: mutate(f, stage, index, *pairs[0]))
            plants.expect(f"case {path.stem} p{patterns} crossing {crossing} with {stage} {pairs[0][0]} changed",
                          f"line {number}", run.test_case_crossing, [e for e in mine if e[2] == crossing],
                          run.stage_rows(target))

            wrong = [(number, r, c, s, i, [(n, v if v in ("T", "good") else v ^ 1) for n, v in pairs])
                     for number, r, c, s, i, pairs in mine[:1]] + mine[1:]
            plants.expect(f"reference against case {path.stem} p{patterns} with one value changed",
                          f"line {mine[0][0]}", run.test_reference_meets_case, wrong, link_rows, patterns)

    # stage files against the reference
    generated = build / "gen"
    run.gen(model, generated, 600, 31, "mixed", 3300)
    link_rows = reference.read_rows(generated / "links.txt")
    for name in run.STAGES:
        target = copy_tree(generated, build / "flipped_gen" / name)
        crossing = first_busy_crossing(target / "tracks.txt")
        if name == "frames":
            edit_line(target / "frames.txt", crossing, lambda f: flip_word(f, 2))
        else:
            row = next(r for r in reference.read_rows(target / f"{name}.txt") if int(r[0]) == crossing)
            busy = next(i for i, w in enumerate(row[1:]) if int(w, 16))
            edit_line(target / f"{name}.txt", crossing, lambda f, b=busy: flip_word(f, 1 + b))
        plants.expect(f"{name}.txt with one bit changed, all stages", f"{name}.txt: 1 crossings differ",
                      run.test_stages_match, link_rows, target, 10)
        plants.expect(f"{name}.txt with one bit changed, own stage", "1 crossings differ", run.test_stage,
                      name, link_rows, run.stage_rows(target), 10, {})
    target = copy_tree(generated, build / "flipped_gen" / "short")
    lines = (target / "ghost.txt").read_text().splitlines()
    (target / "ghost.txt").write_text("\n".join(lines[:-1]) + "\n")
    plants.expect("ghost.txt missing its last crossing", "1 crossings missing", run.test_stage, "ghost", link_rows,
                  run.stage_rows(target), 10, {})
    plants.expect("stage comparison without model output", "no model output", run.test_stage, "ghost", link_rows,
                  {}, 10, {})

    # generator
    counter = build / "calls"
    counter.write_text("0")
    drifting = run.Model(wrapper(build / "drifting_seed", (
        f"calls = int(open('{counter}').read()) + 1\n"
        f"open('{counter}', 'w').write(str(calls))\n"
        "argv = sys.argv[1:]\n"
        "argv[argv.index('--seed') + 1] = str(int(argv[argv.index('--seed') + 1]) + calls)\n"
        f"os.execv('{binary}', ['{binary}'] + argv)\n")), None)
    plants.expect("seed drifting between runs", "seed 11 twice gives different", run.test_same_seed, drifting,
                  build / "seed_drift")
    fixed = run.Model(wrapper(build / "fixed_seed", (
        "argv = sys.argv[1:]\n"
        "argv[argv.index('--seed') + 1] = '11'\n"
        f"os.execv('{binary}', ['{binary}'] + argv)\n")), None)
    run.gen(model, build / "seed_fixed" / "a", 2000, 11, "mixed", 3000)
    plants.expect("seed ignored", "identical beam crossings", run.test_other_seed, fixed, build / "seed_fixed")

    burst = build / "burst"
    run.gen(model, burst, 21000, 6, "burst", 0)
    plants.expect("burst crossings checked as average load", r"mean 15\.000", run.check_average_load, burst)
    average = build / "average"
    run.gen(model, average, 2000, 5, "average", 3000)
    plants.expect("average load over too few crossings", "only 1880 beam crossings", run.check_average_load, average)
    plants.expect("average crossings checked as burst load", "fewer than 15 stubs", run.check_burst_load, average)

    big = build / "average_big"
    run.gen(model, big, 21000, 5, "average", 0)
    target = copy_tree(big, build / "average_summary")
    replace_text(target / "summary.txt", "stubs per beam crossing ", "stubs per beam crossing 1")
    plants.expect("summary stub mean not the mean of links.txt", "summary gives", run.check_average_load, target)

    def crossing_of(folder, position):
        return next(int(r[0]) for r in reference.read_rows(folder / "links.txt") if int(r[1]) == position)

    def refill(fields, link, slot_word, slot):
        value = int(fields[2 + link], 16) >> 8 << 8
        value |= slot_word << (60 - 24 * slot)
        value = (value & ~0xFF) | reference.crc8(value, 83)
        fields[2 + link] = f"{value:021x}"
        return fields

    target = copy_tree(average, build / "links_slot")
    crossing = crossing_of(target, 10)
    edit_line(target / "links.txt", crossing, lambda f: refill(f, 2, 0x000001, 2))
    plants.expect("empty slot with a stray bit and a good crc", "empty but not zero", run.link_counts, target)
    target = copy_tree(average, build / "links_training")
    edit_line(target / "links.txt", crossing_of(target, 11), lambda f: f[:4] + ["T"] + f[5:])
    plants.expect("link training outside the gap", "trains outside the gap", run.link_counts, target)
    target = copy_tree(average, build / "links_gap")
    edit_line(target / "links.txt", crossing_of(target, 3500), lambda f: f[:2] + ["0000000000000000000f0"] + f[3:])
    plants.expect("frame inside the gap", "in the gap but not T", run.link_counts, target)
    target = copy_tree(average, build / "links_crc")
    edit_line(target / "links.txt", crossing_of(target, 12), lambda f: flip_word(f, 6))
    plants.expect("generated frame with a bad crc", "fails its crc", run.link_counts, target)

    target = copy_tree(average, build / "stubs_cleared")
    crossing = first_busy_crossing(target / "stubs.txt")
    row = next(r for r in reference.read_rows(target / "stubs.txt") if int(r[0]) == crossing)
    busy = next(i for i, w in enumerate(row[1:]) if int(w, 16))
    edit_line(target / "stubs.txt", crossing, lambda f: f[:1 + busy] + [f"{int(f[1 + busy], 16) & ~(1 << 30):08x}"]
              + f[2 + busy:])
    plants.expect("stub valid bit cleared in stubs.txt", "disagree", run.check_stub_files_agree, target)

    mixed = build / "mixed"
    run.gen(model, mixed, 3000, 7, "mixed", 0)
    target = copy_tree(mixed, build / "mixed_full")
    text = (target / "summary.txt").read_text()
    full = re.search(r"^full crossings (\d+)$", text, re.M)
    (target / "summary.txt").write_text(text.replace(full.group(0), f"full crossings {int(full.group(1)) + 1}"))
    plants.expect("summary full crossings off by one", "full crossings, links.txt", run.check_mixed_load, target)
    target = copy_tree(average, build / "no_burst")
    plants.expect("mixed check on crossings without bursts", "no burst or full crossing count|0 burst crossings",
                  run.check_mixed_load, target)

    target = copy_tree(average, build / "summary_efficiency")
    text = (target / "summary.txt").read_text()
    (target / "summary.txt").write_text(re.sub(r"^efficiency .*$\n", "", text, flags=re.M))
    plants.expect("summary without efficiency", "lacks efficiency", run.check_summary_figures, target)
    target = copy_tree(average, build / "summary_ghosts")
    (target / "summary.txt").write_text(re.sub(r"^ghosts .*$\n", "", text, count=1, flags=re.M))
    plants.expect("summary without ghost count", "lacks ghosts", run.check_summary_figures, target)
    target = copy_tree(average, build / "summary_wrong")
    (target / "summary.txt").write_text(re.sub(r"^efficiency .*$", "efficiency 0.5", text, flags=re.M))
    plants.expect("efficiency not found over muons", "efficiency 0.5 but", run.check_summary_figures, target)

    # whole runner
    for name, options in (("one bit changed in every tracks.txt", ["--tfmodel", binary, "--flip", "tracks.txt"]),
                          ("model binary that does not exist", ["--tfmodel", build / "no" / "tfmodel"])):
        def whole(options=options, name=name):
            folder = build / "runner" / re.sub(r"\W+", "_", name)
            done = subprocess.run([sys.executable, str(HERE / "run.py"), "--build", str(folder)]
                                  + [str(o) for o in options], capture_output=True, text=True, timeout=300)
            last = done.stdout.strip().splitlines()[-1] if done.stdout.strip() else ""
            match = re.fullmatch(r"(\d+) passed, (\d+) failed", last)
            run.require(match, f"last line {last!r}")
            run.require(done.returncode == 0 and int(match.group(2)) == 0,
                        f"exit status {done.returncode}, {last}")
            return last
        plants.expect(f"runner with {name}", r"exit status 1, \d+ passed, [1-9]\d* failed", whole)

    print(f"{plants.caught} caught, {plants.missed} missed")
    return 1 if plants.missed or not plants.caught else 0


if __name__ == "__main__":
    sys.exit(main())
