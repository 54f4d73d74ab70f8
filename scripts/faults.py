#!/usr/bin/env python3
import argparse
import csv
import difflib
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

TABLE = "tests/faults/faults.csv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "status", "note"]


# operators

def op_eq_ne(text):
    m = re.search(r"(?<![=!<>])==(?!=)|!=(?!=)", text)
    if not m:
        return None
    repl = "!=" if m.group(0) == "==" else "=="
    return text[:m.start()] + repl + text[m.end():]


def op_and_or(text):
    m = re.search(r"&&|\|\|", text)
    if not m:
        return None
    repl = "||" if m.group(0) == "&&" else "&&"
    return text[:m.start()] + repl + text[m.end():]


def op_gt_ge(text):
    m = re.search(r"(?<![=<>-])>=|(?<![=<>-])>(?![=>])", text)
    if not m or "->" in text[max(0, m.start() - 1):m.end()]:
        return None
    repl = ">" if m.group(0) == ">=" else ">="
    return text[:m.start()] + repl + text[m.end():]


def op_plus_minus(text):
    m = re.search(r" \+ | - ", text)
    if not m:
        return None
    repl = " - " if m.group(0) == " + " else " + "
    return text[:m.start()] + repl + text[m.end():]


def op_const_inc(text):
    if re.match(r"\s*(localparam|parameter|input|output|logic|typedef|wire|reg)\b", text):
        return None
    m = re.search(r"(?<![\w'.\[])(\d+)(?![\w'.])(?!\s*:)", text)
    if not m:
        return None
    return text[:m.start()] + str(int(m.group(1)) + 1) + text[m.end():]


def op_invert_if(text):
    m = re.search(r"\bif \((.*)\)", text)
    if not m or text.count("(") != text.count(")"):
        return None
    return text[:m.start()] + "if (!(" + m.group(1) + "))" + text[m.end():]


def op_lpf_freq(text):
    m = re.match(r'(\s*FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+)([\d.]+)(\s*MHZ.*)', text, re.I)
    if not m:
        return None
    value = float(m.group(2)) * 5.0 / 6.0
    return m.group(1) + ("%g" % value) + m.group(3)


def op_lpf_site(text):
    m = re.match(r'(\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([A-Z]+)(\d+)(".*)', text)
    if not m:
        return None
    return m.group(1) + m.group(2) + str(int(m.group(3)) + 1) + m.group(4)


def op_speed(text):
    m = re.search(r"(--speed\s+|SPEED\s*[:?]?=\s*)(\d)", text)
    if not m:
        return None
    return text[:m.start(2)] + ("6" if m.group(2) != "6" else "8") + text[m.end(2):]


def op_pll_div(text):
    m = re.search(r'(\.CLK(?:FB|I|OP|OS|OS2|OS3)_DIV\s*\(\s*)(\d+)', text)
    if not m:
        return None
    return text[:m.start(2)] + str(int(m.group(2)) + 1) + text[m.end(2):]


OPERATORS = {
    "eq_ne": op_eq_ne,
    "and_or": op_and_or,
    "gt_ge": op_gt_ge,
    "plus_minus": op_plus_minus,
    "const_inc": op_const_inc,
    "invert_if": op_invert_if,
    "lpf_freq": op_lpf_freq,
    "lpf_site": op_lpf_site,
    "speed": op_speed,
    "pll_div": op_pll_div,
}

RTL_OPERATORS = ["eq_ne", "and_or", "gt_ge", "plus_minus", "const_inc", "invert_if"]
FLOW_OPERATORS = ["lpf_freq", "lpf_site", "speed", "pll_div"]


def is_code(line):
    stripped = line.strip()
    return stripped and not stripped.startswith("//") and not stripped.startswith("#")


def write_table(root, rows):
    path = os.path.join(root, TABLE)
    with open(path, "w", newline="") as handle:
        handle.write("# written by scripts/faults.py draw; rows are only ever added\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        for row in rows:
            writer.writerow(row)


def read_rows(root):
    path = os.path.join(root, TABLE)
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines))


def locate(lines, row):
    original = row["original"]
    hits = [i for i, line in enumerate(lines) if line.strip() == original]
    if hits:
        wanted = int(row["line"]) - 1
        return min(hits, key=lambda i: abs(i - wanted))
    best, best_ratio = None, 0.0
    for i, line in enumerate(lines):
        if not is_code(line):
            continue
        ratio = difflib.SequenceMatcher(None, line.strip(), original).ratio()
        if ratio > best_ratio and OPERATORS[row["operator"]](line.rstrip("\n")) is not None:
            best, best_ratio = i, ratio
    return best if best_ratio >= 0.75 else None


def draw(args):
    rows = read_rows(args.root) if os.path.exists(os.path.join(args.root, TABLE)) else []
    rng = random.Random(args.seed)
    next_id = 1 + max([int(r["id"]) for r in rows] or [0])
    operators = FLOW_OPERATORS if args.flow else RTL_OPERATORS
    for _ in range(args.count):
        path = rng.choice(args.files)
        with open(os.path.join(args.root, path)) as handle:
            lines = handle.readlines()
        choices = []
        for number, line in enumerate(lines, 1):
            if not is_code(line):
                continue
            for name in operators:
                mutated = OPERATORS[name](line.rstrip("\n"))
                if mutated is not None and mutated != line.rstrip("\n"):
                    choices.append((number, name, line.strip(), mutated.strip()))
        if not choices:
            sys.exit("no line of %s takes any operator" % path)
        number, name, original, mutated = rng.choice(choices)
        rows.append({"id": str(next_id), "file": path, "line": str(number), "operator": name,
                     "original": original, "mutated": mutated, "check": args.check,
                     "status": "active", "note": ""})
        print("drew %d: %s:%d %s" % (next_id, path, number, name))
        next_id += 1
    write_table(args.root, rows)


def apply(root, row):
    path = os.path.join(root, row["file"])
    with open(path) as handle:
        lines = handle.readlines()
    index = locate(lines, row)
    if index is None:
        return "line not found"
    line = lines[index].rstrip("\n")
    mutated = OPERATORS[row["operator"]](line)
    if mutated is None or mutated == line:
        return "operator does not apply"
    lines[index] = mutated + "\n"
    with open(path, "w") as handle:
        handle.writelines(lines)
    return None


def copy_tree(root, target):
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=root,
                           check=True, capture_output=True, text=True).stdout.split("\n")
    for name in files:
        if not name or not os.path.isfile(os.path.join(root, name)):
            continue
        destination = os.path.join(target, name)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copy2(os.path.join(root, name), destination)


CHECKS = {
    "constraints": ["python3", "scripts/check_constraints.py", "."],
}


def check_command(name):
    if name in CHECKS:
        return CHECKS[name]
    if name.startswith("unit:"):
        return ["python3", "tests/unit_check.py", name[5:]]
    if name.startswith("blocks:"):
        return ["python3", "tests/blocks/run.py", "--only", name[7:], "--jobs", "2"]
    raise SystemExit("unknown check %s" % name)


def run(args):
    rows = read_rows(args.root)
    active = [r for r in rows if r["status"] == "active"]
    if len(active) < 3:
        print("fewer than three active faults")
        return 1
    if args.only:
        active = [r for r in active if r["id"] in args.only]
    survivors = 0
    for row in active:
        with tempfile.TemporaryDirectory(prefix="fault%s_" % row["id"]) as work:
            copy_tree(args.root, work)
            problem = apply(work, row)
            if problem:
                print("fault %s: %s in %s, the table needs its row fixed" % (row["id"], problem, row["file"]))
                survivors += 1
                continue
            command = check_command(row["check"])
            env = dict(os.environ, DAHLIA_BUILD=os.path.join(args.build, "fault%s" % row["id"]))
            result = subprocess.run(command, cwd=work, env=env, capture_output=True, text=True,
                                    timeout=args.timeout)
            # a check that selected no test shows nothing, so it is never taken as a catch
            if re.search(r"^0 passed, 0 failed", result.stdout, re.M):
                print("fault %s: check %s ran no test" % (row["id"], row["check"]))
                survivors += 1
                continue
            caught = result.returncode != 0
            print("fault %s %-10s %s:%s %-50s %s" % (row["id"], row["operator"], row["file"], row["line"],
                  row["check"], "caught" if caught else "SURVIVED"))
            if not caught:
                survivors += 1
                sys.stdout.write(result.stdout[-2000:])
    print("%d faults, %d caught, %d survived" % (len(active), len(active) - survivors, survivors))
    return 1 if survivors else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--count", type=int, default=1)
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--check", required=True)
    d.add_argument("--flow", action="store_true")
    d.add_argument("files", nargs="+")
    r = sub.add_parser("run")
    r.add_argument("--build", default=os.path.abspath("build/faults"))
    r.add_argument("--timeout", type=int, default=1200)
    r.add_argument("--only", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
