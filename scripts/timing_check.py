#!/usr/bin/env python3
# usage: timing_check.py REPORT_JSON [--clocks constraints/clocks.csv] [--crossings constraints/crossings.csv]
#        [--falling constraints/falling_outputs.csv] [--routed ROUTED_JSON]
import argparse
import csv
import json
import re
import sys

# assumed: same-clock hold requirement including skew within one global clock tree
HOLD_NS = 0.15

# Inputs of the delay line inside an I/O logic cell. nextpnr 0.11.1 times every input of
# the cell against the cell's clock, but the delay line has no clock: it loads on a level
# of LOADN and steps on an edge of MOVE. Paths to these ports stay in the domain that
# drives them and are held to one period of it.
DELAY_CONTROL_PORTS = ("LOADN", "MOVE", "DIRECTION")
IO_LOGIC_SUFFIX = "$IOL"


# Output registers of an I/O logic cell with an inverted clock take their data on the falling
# edge, but nextpnr 0.11.1 times the paths into them against the rising edge of the same clock.
FALLING_CLOCK = ("CLKOMUX", "INV")


def falling_cells(routed):
    module = next(iter(routed["modules"].values()))
    return sorted(name for name, cell in module["cells"].items()
                  if cell["type"] in ("IOLOGIC", "SIOLOGIC")
                  and cell.get("parameters", {}).get(FALLING_CLOCK[0]) == FALLING_CLOCK[1])


def is_delay_control(endpoint):
    return endpoint["port"] in DELAY_CONTROL_PORTS and endpoint["cell"].endswith(IO_LOGIC_SUFFIX)


def load_csv(path):
    with open(path, newline="") as handle:
        return [row for row in csv.DictReader(line for line in handle if not line.startswith("#"))]


def domain_of(event, clocks):
    m = re.match(r"(posedge|negedge) (.*)", event)
    if not m:
        return None
    net = m.group(2)
    for row in clocks:
        target = row["target"]
        if net == target or re.search(r"(^|\$)%s(\$|$)" % re.escape(target), net):
            return row["domain"]
    return "unknown:" + net


def period_ns(domain, clocks):
    for row in clocks:
        if row["domain"] == domain and row["frequency_mhz"]:
            return 1000.0 / float(row["frequency_mhz"])
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--clocks", default="constraints/clocks.csv")
    parser.add_argument("--crossings", default="constraints/crossings.csv")
    parser.add_argument("--falling", default="constraints/falling_outputs.csv")
    parser.add_argument("--routed")
    parser.add_argument("--require-all-clocks", action="store_true")
    args = parser.parse_args()

    report = json.load(open(args.report))
    clocks = load_csv(args.clocks)
    crossings = {}
    for row in load_csv(args.crossings):
        crossings[(row["source"], row["destination"])] = row
    falling = load_csv(args.falling)
    if not falling:
        sys.exit("no rows in %s" % args.falling)
    failures = []

    # setup per clock
    if "fmax" not in report or not report["fmax"]:
        sys.exit("no fmax section in %s" % args.report)
    seen = set()
    print("%-22s %10s %10s" % ("clock", "target", "achieved"))
    for net, figures in sorted(report["fmax"].items()):
        domain = domain_of("posedge " + net, clocks)
        seen.add(domain)
        ok = figures["achieved"] >= figures["constraint"]
        print("%-22s %10.2f %10.2f %s" % (domain, figures["constraint"], figures["achieved"], "" if ok else "FAIL"))
        if not ok:
            failures.append("setup: %s achieves %.2f MHz against %.2f" % (domain, figures["achieved"], figures["constraint"]))
        if domain.startswith("unknown:"):
            failures.append("clock net %s is not in the clock table" % net)
    if args.require_all_clocks:
        for row in clocks:
            if row["domain"] not in seen and row["domain"] not in ("crossing", "rgmii rx", "rx edge", "tx edge"):
                failures.append("clock %s has no timing result" % row["domain"])

    # hold and crossings from the routed arrival times
    nets = report.get("detailed_net_timings")
    if not nets:
        sys.exit("no detailed_net_timings in %s (run nextpnr with --detailed-timing-report)" % args.report)
    worst_hold = {}
    crossing_worst = {}
    delay_worst = {}
    falling_worst = {}
    for net in nets:
        launch = domain_of(net["event"], clocks)
        if launch is None:
            continue
        for endpoint in net["endpoints"]:
            low, high = endpoint["delay"]
            if is_delay_control(endpoint):
                entry = delay_worst.setdefault(launch, [-1e9, 0, ""])
                entry[1] += 1
                if high > entry[0]:
                    entry[0], entry[2] = high, "%s.%s" % (endpoint["cell"], endpoint["port"])
                continue
            capture = domain_of(endpoint["event"], clocks)
            if capture is None:
                continue
            rows = [row for row in falling if re.search(row["cell"], endpoint["cell"])]
            if rows:
                entry = falling_worst.setdefault(rows[0]["cell"], [-1e9, 0, "", rows[0]["domain"], set()])
                entry[1] += 1
                entry[4].add((launch, capture))
                if high > entry[0]:
                    entry[0], entry[2] = high, "%s.%s" % (endpoint["cell"], endpoint["port"])
            if capture == launch:
                if low < worst_hold.get(launch, (1e9,))[0]:
                    worst_hold[launch] = (low, endpoint["cell"])
                continue
            key = (launch, capture)
            entry = crossing_worst.setdefault(key, [1e9, -1e9, 0, "", ""])
            entry[2] += 1
            if low < entry[0]:
                entry[0], entry[3] = low, endpoint["cell"]
            if high > entry[1]:
                entry[1], entry[4] = high, endpoint["cell"]

    print()
    print("%-22s %10s %s" % ("hold", "min ns", "endpoint"))
    for domain, (low, cell) in sorted(worst_hold.items()):
        ok = low >= HOLD_NS
        print("%-22s %10.3f %s %s" % (domain, low, cell, "" if ok else "FAIL"))
        if not ok:
            failures.append("hold: %s path to %s arrives at %.3f ns" % (domain, cell, low))

    print()
    print("%-40s %6s %8s %8s %8s %8s" % ("crossing", "paths", "min ns", "bound", "max ns", "bound"))
    for (launch, capture), (low, high, count, low_cell, high_cell) in sorted(crossing_worst.items()):
        rule = crossings.get((launch, capture))
        name = "%s -> %s" % (launch, capture)
        if rule is None:
            failures.append("crossing %s is not in the crossing table (%d paths, e.g. %s)" % (name, count, high_cell))
            print("%-40s %6d %8.3f %8s %8.3f %8s UNLISTED" % (name, count, low, "", high, ""))
            continue
        if rule["kind"] == "none":
            failures.append("crossing %s is not allowed (%d paths, e.g. %s)" % (name, count, high_cell))
        max_bound = float(rule["max_ns"]) if rule["max_ns"] else None
        min_bound = float(rule["min_ns"]) if rule["min_ns"] else None
        verdict = ""
        if max_bound is not None and high > max_bound:
            failures.append("crossing %s max %.3f ns over %.3f at %s" % (name, high, max_bound, high_cell))
            verdict = "FAIL"
        if min_bound is not None and low < min_bound:
            failures.append("crossing %s min %.3f ns under %.3f at %s" % (name, low, min_bound, low_cell))
            verdict = "FAIL"
        print("%-40s %6d %8.3f %8s %8.3f %8s %s" % (name, count, low, rule["min_ns"] or "-", high,
                                                    rule["max_ns"] or "-", verdict))

    print()
    print("%-40s %6s %8s %8s" % ("delay line control", "paths", "max ns", "bound"))
    for launch, (high, count, cell) in sorted(delay_worst.items()):
        bound = period_ns(launch, clocks)
        verdict = ""
        if bound is None:
            failures.append("delay line control from %s has no clock period to bound it" % launch)
            verdict = "FAIL"
        elif high > bound:
            failures.append("delay line control from %s max %.3f ns over %.3f at %s" % (launch, high, bound, cell))
            verdict = "FAIL"
        print("%-40s %6d %8.3f %8s %s" % (launch + " -> delay line", count, high,
                                          "%.2f" % bound if bound else "-", verdict))

    # falling-edge output registers, half a period from the rising edge that launches their data
    print()
    print("%-40s %6s %8s %8s" % ("falling-edge output", "paths", "max ns", "bound"))
    for row in falling:
        entry = falling_worst.get(row["cell"])
        if entry is None:
            failures.append("falling-edge output %s has no timed path" % row["cell"])
            print("%-40s %6s %8s %8s FAIL" % (row["cell"], "-", "-", "-"))
            continue
        high, count, cell, domain, pairs = entry
        period = period_ns(domain, clocks)
        verdict = ""
        if period is None or pairs != {(domain, domain)}:
            failures.append("falling-edge output %s is not timed in the %s clock alone (%s)" %
                            (row["cell"], domain, ", ".join("%s -> %s" % pair for pair in sorted(pairs))))
            verdict = "FAIL"
        elif high > period / 2:
            failures.append("falling-edge output %s max %.3f ns over %.3f at %s" % (domain, high, period / 2, cell))
            verdict = "FAIL"
        print("%-40s %6d %8.3f %8s %s" % (domain + " -> " + row["note"].split(",")[0], count, high,
                                          "%.3f" % (period / 2) if period else "-", verdict))
    if args.routed:
        patterns = [row["cell"] for row in falling]
        for name in falling_cells(json.load(open(args.routed))):
            if not any(re.search(pattern, name) for pattern in patterns):
                failures.append("falling-edge output %s is not in %s" % (name, args.falling))
    else:
        print("falling-edge outputs taken from %s only, no routed netlist given" % args.falling)

    print()
    for failure in failures:
        print("FAIL " + failure)
    print("timing check: %d failures" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
