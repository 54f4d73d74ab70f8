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

PACKAGE = ["rtl/pkg/tf_pkg.sv"]
ALIGN_BUFFER = ["rtl/link/align_buffer.sv"]
BX_COUNTER = ["rtl/core/bx_counter.sv"]
LINK = ["rtl/link/link_rx_pair.sv", "rtl/link/link_rx.sv", "rtl/link/align_buffer.sv", "rtl/link/rx_frontend.sv",
        "rtl/core/bx_counter.sv"]
BOARD = ["sim/board/board_pkg.sv", "sim/board/link_source.sv", "sim/board/bx_clock_source.sv"]
TX_CELLS = ["sim/ecp5/EHXPLLL.sv", "sim/ecp5/CLKDIVF.sv", "sim/ecp5/ECLKSYNCB.sv", "sim/ecp5/ECLKBRIDGECS.sv",
            "sim/ecp5/DCCA.sv", "sim/ecp5/ODDR71B.sv"]
TX = ["rtl/control/reset_sync.sv", "rtl/top/clock_gen.sv", "rtl/link/tx_launch.sv", "rtl/link/tx_serializer.sv",
      "rtl/link/link_tx.sv"]
TX_CASES = ["restarts", "late_read", "race", "bringup", "counter_behind", "counter_ahead", "publish_missed",
            "counter_late_change"]
# cases that report groups of checks
TX_GROUPS = {"publish_missed": ["outcome", "slots"], "counter_late_change": ["outcome", "slots"]}

LINK_GROUPS = ["unset_counter", "training_window", "alignment", "delivery", "slot_order", "training_time"]
LINK_RUNS = {"bringup": [], "silent": ["+silent"], "tracking": ["+tracking"]}
# groups that only one run reports
RUN_GROUPS = {"silent": ["silent"], "tracking": ["tracking"]}
LINK_TIMEOUT = 900

# bad inputs of the link bench, with the group of checks that must fail
SELFCHECKS = [
    ("selfcheck.link_rx_timeout", ["+max_orbits=2"], "link_rx.bringup.alignment"),
    ("selfcheck.link_rx_early", ["+bad_early", "+stop_on_error", "+max_orbits=1"], "link_rx.bringup.unset_counter"),
    ("selfcheck.link_rx_training_time", ["+train_gaps=4", "+stop_on_error"], "link_rx.bringup.training_time"),
    ("selfcheck.link_rx_tracking", ["+tracking", "+track_orbits=2"], "link_rx.tracking.tracking"),
]

# one-line faults planted in copies of the RTL, with the test that must catch each
PLANTS = [
    ("align_buffer_crossing_check", "align_buffer", "rtl/link/align_buffer.sv",
     "look_match <= mark[11:0] == read_bx;", "look_match <= mark[3:0] == read_bx[3:0];",
     "align_buffer.wrong_crossing_entry"),
    ("align_buffer_no_refusal", "align_buffer", "rtl/link/align_buffer.sv",
     "assign hit = fresh && !look_poisoned;", "assign hit = fresh;",
     "align_buffer.late_frame_5_words"),
    ("bx_counter_load_unarmed", "bx_counter", "rtl/core/bx_counter.sv",
     "assign bc0_load = bc0_seen && armed;", "assign bc0_load = bc0_seen;",
     "bx_counter.bc0_early_late"),
    ("bx_counter_window_late", "bx_counter", "rtl/core/bx_counter.sv",
     "gap_from[borrow][link] <= 12'(GAP_FIRST) + 12'(arrival_crossings[link]) + 12'(borrow) - 12'(WINDOW_LEAD);",
     "gap_from[borrow][link] <= 12'(GAP_FIRST + 1) + 12'(arrival_crossings[link]) + 12'(borrow) - 12'(WINDOW_LEAD);",
     "bx_counter.schedule_read_offset_19"),
    ("align_buffer_strobe_dropped", "align_buffer", "rtl/link/align_buffer.sv",
     "strobe_q <= look_valid;", "strobe_q <= look_valid && !look_slot[0];",
     "align_buffer.stubs_phase_333ps"),
    ("align_buffer_late_counted_unaligned", "align_buffer", "rtl/link/align_buffer.sv",
     "if (!look_gap && !hit && aligned && late_count != '1)", "if (!look_gap && !hit && late_count != '1)",
     "align_buffer.write_reset_96"),
    ("align_buffer_margin_ignored", "align_buffer", "rtl/link/align_buffer.sv",
     "slack_in_window <= in_range && drift <= 7'(slack_margin);", "slack_in_window <= in_range;",
     "align_buffer.slack_shift_margin"),
    ("align_buffer_reset_arrivals_lost", "align_buffer", "rtl/link/align_buffer.sv",
     "else if (change[slot])", "else if (change[slot] && !rst)",
     "align_buffer.core_hold_40_release_1"),
    ("align_buffer_unset_arrivals_lost", "align_buffer", "rtl/link/align_buffer.sv",
     "else if (change[slot])", "else if (change[slot] && read_valid)",
     "align_buffer.core_hold_40_release_20"),
    ("align_buffer_reread_refused", "align_buffer", "rtl/link/align_buffer.sv",
     "look_again <= taken && taken_slot == read_slot && !change[read_slot];", "look_again <= 1'b0;",
     "align_buffer.schedule_back_1666ps"),
    ("align_buffer_stale_kept", "align_buffer", "rtl/link/align_buffer.sv",
     "else if (quiet == 7'(QUIET_CYCLES))", "else if (1'b0)",
     "align_buffer.stopped_link_core_hold"),
    ("align_buffer_drop_early", "align_buffer", "rtl/link/align_buffer.sv",
     "localparam int QUIET_CYCLES = 64;", "localparam int QUIET_CYCLES = 32;",
     "align_buffer.stopped_link_schedule_12_behind_5000ps"),
    ("align_buffer_drop_late", "align_buffer", "rtl/link/align_buffer.sv",
     "localparam int QUIET_CYCLES = 64;", "localparam int QUIET_CYCLES = 96;",
     "align_buffer.stopped_link_schedule_25_behind_5000ps"),
    ("align_buffer_crossing_check_lap", "align_buffer", "rtl/link/align_buffer.sv",
     "look_match <= mark[11:0] == read_bx;", "look_match <= mark[3:0] == read_bx[3:0];",
     "align_buffer.read_ahead_one_crossing"),
    ("align_buffer_move_wrap_missing", "align_buffer", "rtl/link/align_buffer.sv",
     "assign moved_slack = slack_recorded >= move_cycles ? slack_recorded - move_cycles : "
     "slack_recorded - move_cycles + 6'd48;",
     "assign moved_slack = slack_recorded - move_cycles;",
     "align_buffer.slack_move_wrap_ahead"),
    ("align_buffer_move_sign", "align_buffer", "rtl/link/align_buffer.sv",
     "assign moved_slack = slack_recorded >= move_cycles ? slack_recorded - move_cycles : "
     "slack_recorded - move_cycles + 6'd48;",
     "assign moved_slack = 6'((int'(slack_recorded) + int'(move_cycles)) % 48);",
     "align_buffer.slack_move_behind"),
    ("align_buffer_move_ignored", "align_buffer", "rtl/link/align_buffer.sv",
     "if (counter_moved)\n          slack_recorded <= moved_slack;", "if (1'b0)\n          slack_recorded <= moved_slack;",
     "align_buffer.slack_move_in_gap"),
    ("align_buffer_move_unaligned", "align_buffer", "rtl/link/align_buffer.sv",
     "end else if (!read_valid) begin\n        record_pending <= 1'b1;\n        if (counter_moved)",
     "end else if (!read_valid) begin\n        record_pending <= 1'b1;\n      end\n"
     "      if (!read_valid && counter_moved) begin\n        if (counter_moved)",
     "align_buffer.slack_move_unaligned"),
    ("bx_counter_resync_count", "bx_counter", "rtl/core/bx_counter.sv",
     "resync_count <= resync_count + 16'd1;", "resync_count <= resync_count + 16'd2;",
     "bx_counter.resync_read_offset_19"),
    ("bx_counter_busy_without_mismatch", "bx_counter", "rtl/core/bx_counter.sv",
     "assign busy = !bx_valid || bc0_mismatch || recovery_request;", "assign busy = !bx_valid || recovery_request;",
     "bx_counter.bc0_early_late"),
    ("bx_counter_phase_check", "bx_counter", "rtl/core/bx_counter.sv",
     "if (marker && phased && phase != 2'd1)", "if (marker && phased && phase != 2'd2)",
     "bx_counter.powerup_preset_0"),
    ("bx_counter_missing_not_counted", "bx_counter", "rtl/core/bx_counter.sv",
     "bc0_missing_count <= bc0_missing_count + 16'd1;", "bc0_missing_count <= bc0_missing_count;",
     "bx_counter.bc0_missing"),
    ("bx_counter_window_hold_short", "bx_counter", "rtl/core/bx_counter.sv",
     "localparam int WINDOW_HOLD = 5;", "localparam int WINDOW_HOLD = 4;",
     "bx_counter.move_sweep.windows"),
    ("bx_counter_window_hold_long", "bx_counter", "rtl/core/bx_counter.sv",
     "localparam int WINDOW_HOLD = 5;", "localparam int WINDOW_HOLD = 6;",
     "bx_counter.move_behind"),
    ("bx_counter_window_hold_dropped", "bx_counter", "rtl/core/bx_counter.sv",
     "end else if (counter_moves) begin", "end else if (1'b0) begin",
     "bx_counter.move_sweep.windows"),
    ("bx_counter_move_sign", "bx_counter", "rtl/core/bx_counter.sv",
     "assign move_plain = 13'(bc0_crossing) - 13'(kept_bx);", "assign move_plain = 13'(kept_bx) - 13'(bc0_crossing);",
     "bx_counter.move_ahead"),
    ("bx_counter_move_wrap_missing", "bx_counter", "rtl/core/bx_counter.sv",
     "moved_by <= 4'(move_plain) + move_wrap;", "moved_by <= 4'(move_plain);",
     "bx_counter.move_across_wrap"),
    ("bx_counter_first_load_moved", "bx_counter", "rtl/core/bx_counter.sv",
     "assign counter_moves = (bx_valid || kept_valid) && kept_load && !kept_match;", "assign counter_moves = kept_load && !kept_match;",
     "bx_counter.powerup_preset_1700"),
    ("bx_counter_kept_reset", "bx_counter", "rtl/core/bx_counter.sv",
     "assign counter_moves = (bx_valid || kept_valid) && kept_load && !kept_match;",
     "assign counter_moves = bx_valid && kept_load && !kept_match;",
     "bx_counter.core_hold_behind_gap"),
    ("bx_counter_kept_stopped_in_reset", "bx_counter", "rtl/core/bx_counter.sv",
     "else if (kept_phase == 2'd2 && !marker)", "else if (kept_phase == 2'd2 && !marker && !rst)",
     "bx_counter.core_hold_ahead"),
    ("bx_counter_kept_never_ended", "bx_counter", "rtl/core/bx_counter.sv",
     "else if (marker != (kept_phase == 2'd1))", "else if (1'b0)",
     "bx_counter.core_hold_marker_late"),
    ("bx_counter_kept_phase_unchecked", "bx_counter", "rtl/core/bx_counter.sv",
     "else if (marker != (kept_phase == 2'd1))", "else if (!marker && kept_phase == 2'd1)",
     "bx_counter.core_hold_marker_early"),
    ("bx_counter_kept_missing_unchecked", "bx_counter", "rtl/core/bx_counter.sv",
     "else if (marker != (kept_phase == 2'd1))", "else if (marker && kept_phase != 2'd1)",
     "bx_counter.core_hold_marker_stopped"),
    ("bx_counter_kept_window_lost", "bx_counter", "rtl/core/bx_counter.sv",
     "end else begin\n      window_bx <= kept_bx_next;", "end else begin\n      window_bx <= bx_next;",
     "bx_counter.core_hold_behind_gap"),
    ("bx_counter_kept_hold_dropped", "bx_counter", "rtl/core/bx_counter.sv",
     "end else if (counter_moves) begin", "end else if (counter_moves && bx_valid) begin",
     "bx_counter.core_hold_behind_gap_end"),
    ("bx_counter_set_move_lost", "bx_counter", "rtl/core/bx_counter.sv",
     "assign counter_moves = (bx_valid || kept_valid) && kept_load && !kept_match;",
     "assign counter_moves = kept_valid && kept_load && !kept_match;",
     "bx_counter.move_after_marker_late"),
    ("align_buffer_offset_reset", "align_buffer", "rtl/link/align_buffer.sv",
     "if (!aligned) begin\n      offset_valid <= 1'b0;",
     "if (!aligned || rst) begin\n      offset_slack <= '0;\n      offset_valid <= 1'b0;",
     "align_buffer.offset_slack_core_hold"),
    ("align_buffer_offset_not_moved", "align_buffer", "rtl/link/align_buffer.sv",
     "offset_slack <= offset_moved;", "offset_slack <= offset_slack;",
     "align_buffer.offset_slack_core_hold_behind"),
    ("align_buffer_offset_kept_unaligned", "align_buffer", "rtl/link/align_buffer.sv",
     "if (!aligned) begin\n      offset_valid <= 1'b0;", "if (!aligned) begin\n      offset_valid <= offset_valid;",
     "align_buffer.offset_slack_core_hold_unaligned"),
    ("link_rx_window_ignored", "link_rx", "rtl/link/link_rx.sv",
     "assign window = window_sync[1] && valid_sync[1];", "assign window = valid_sync[1];",
     "link_rx.bringup.training_window"),
    ("link_tx_move_ignored", "link_tx", "rtl/link/link_tx.sv",
     "end else if (!marker_valid || bx_marker_moved_q == moved_previous) begin", "end else begin",
     "link_tx.counter_behind"),
]


# gap window placement across arrival and word clock phases, and drift through a tap boundary
GAP_GROUPS = ["word_phase", "training", "window", "counters", "delivery"]
GAP_SPAN_PS = 50000
GAP_CI_DELAYS = [0, 12500, 25000, 37500, 50000]
GAP_FULL_STEP_PS = 1250
GAP_TIMEOUT = 1200
GAP_SELFCHECK = ("selfcheck.gap_phase_offset", ["+links=1", "+offset_error=3", "+watch_gaps=1"], "window")

# the offset rule of the top level that the bench copies, each entry exactly once in the top, where a tuple is a
# run of consecutive lines
GAP_RULE_FILE = "rtl/top/sector_processor.sv"
GAP_RULE_LINES = [
    "localparam logic [6:0] AUTO_OFFSET = 7'd127;",
    "localparam logic [7:0] START_OFFSET = 8'd9;",
    "localparam int WRITE_LEAD = 7;",
    "if (int'(recorded) > 24)",
    "return 8'(int'(read_offset) - WRITE_LEAD - int'(recorded));",
    "offset_free <= !bx_valid || (bx >= 12'd44 && bx <= 12'(GAP_FIRST - 16)) ||",
    "(bx >= 12'(GAP_FIRST + 44) && bx <= 12'(ORBIT_LENGTH - 16));",
    "if (offset_free) begin",
    ("else if (offset_valid[link])",
     "window_offset[link] <= derived_offset(offset_slack[link], cfg_read_offset);"),
    "else if (!core_aligned[link])",
    "window_offset[link] <= START_OFFSET;",
    "slack_moved <= counter_moved;",
    "end else if (slack_moved) begin",
    ("if (cfg_arrival_offset[link] == AUTO_OFFSET && offset_valid[link])",
     "window_offset[link] <= derived_offset(offset_slack[link], cfg_read_offset);"),
]


MISSES = Path(__file__).resolve().parent / "expected_misses.txt"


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
    def __init__(self, pattern):
        self.pattern = pattern
        self.lock = threading.Lock()
        self.passed = 0
        self.failed = 0
        self.unexpected = 0
        self.misses = load_misses()

    def wanted(self, name):
        return self.pattern is None or re.search(self.pattern, name) is not None

    def report(self, name, ok, note=""):
        if not self.wanted(name):
            return
        listed = name in self.misses
        with self.lock:
            if ok:
                self.passed += 1
                label = "PASS"
                if listed:
                    label = "PASS (listed as a miss, remove it from tests/link/expected_misses.txt)"
                    self.unexpected += 1
            else:
                self.failed += 1
                label = "MISS" if listed else "FAIL"
                if listed:
                    note = f"{note} [listed: {self.misses[name]}]"
                else:
                    self.unexpected += 1
            print(f"{label} {name}{'  ' + note if note else ''}", flush=True)


def run(command, log, cwd, timeout):
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"timed out after {timeout} s\n")
            status = None
        except OSError as error:
            handle.write(f"cannot run: {error}\n")
            status = None
    return status, time.time() - start


def results_of(log):
    found = {}
    if not Path(log).exists():
        return found
    for line in Path(log).read_text(errors="replace").splitlines():
        match = re.match(r"RESULT (\S+) (PASS|FAIL)$", line)
        if match:
            found[match.group(1)] = match.group(2) == "PASS"
    return found


def verilate_cc(out, top, sources, harness, jobs):
    out.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "--top-module", top, "-Mdir", str(out),
               "-o", f"{top}_tb", "-CFLAGS", "-std=c++17 -O1"] + [str(s) for s in sources] + [str(harness)]
    status, _ = run(command, out / "build.log", ROOT, 900)
    return status == 0


def verilate_link(out, sources, jobs):
    out.mkdir(parents=True, exist_ok=True)
    primitives = sorted(str(p) for p in (ROOT / "sim" / "ecp5").glob("*.sv"))
    command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-j", str(jobs), "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--top-module", "tb_link_rx", "-Mdir", str(out), "-o", "tb_link_rx",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O2"]
    command += primitives + [str(ROOT / s) for s in BOARD] + [str(s) for s in sources]
    command += [str(ROOT / "tb" / "link" / "tb_link_rx.sv")]
    status, _ = run(command, out / "build.log", ROOT, 1200)
    return status == 0


def plant(build, name, path, old, new):
    text = (ROOT / path).read_text()
    if text.count(old) != 1:
        return None
    folder = build / "planted" / name
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / Path(path).name
    copy.write_text(text.replace(old, new))
    return copy


def swap(sources, path, copy):
    return [copy if str(s).endswith(path) else s for s in sources]


def unit_bench(results, build, top, sources, harness, seed, jobs):
    """Build a C++ bench, run every case, report each as a test and return the outcomes."""
    out = build / f"vl_{top}"
    names = []
    if verilate_cc(out, top, sources, harness, jobs):
        listed = subprocess.run([str(out / f"{top}_tb"), "--list"], capture_output=True, text=True)
        names = listed.stdout.split()
    if not names:
        results.report(f"{top}.build", False, f"see {out / 'build.log'}")
        return {}
    log = build / f"{top}.log"
    status, seconds = run([str(out / f"{top}_tb"), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"], log,
                          build, 300)
    found = results_of(log)
    for name in names:
        ok = found.get(name)
        note = f"{seconds:.1f} s" if ok is not None else f"no result line, see {log}"
        results.report(name, ok is True, note)
    return found


def planted_unit(results, build, entry, clean, seed):
    name, bench, path, old, new, catcher = entry
    test = f"planted.{name}"
    if not results.wanted(test):
        return
    copy = plant(build, name, path, old, new)
    if copy is None:
        results.report(test, False, f"the line to plant is not found exactly once in {path}")
        return
    if clean.get(catcher) is not True:
        results.report(test, False, f"{catcher} does not pass on the unchanged RTL, so it cannot show the fault")
        return
    sources = swap(PACKAGE + (ALIGN_BUFFER if bench == "align_buffer" else BX_COUNTER), path, copy)
    sources = [ROOT / s if isinstance(s, str) else s for s in sources]
    out = build / "planted" / name / f"vl_{bench}"
    harness = ROOT / "tb" / "link" / f"{bench}_tb.cc"
    if not verilate_cc(out, bench, sources, harness, 1):
        results.report(test, False, f"build failed, see {out / 'build.log'}")
        return
    log = build / "planted" / name / f"{bench}.log"
    run([str(out / f"{bench}_tb"), "--only", catcher.split(".", 1)[1], f"+verilator+seed+{seed}",
         "+verilator+rand+reset+2"], log, build, 300)
    caught = results_of(log).get(catcher)
    results.report(test, caught is False,
                   f"{catcher} {'fails' if caught is False else 'passes' if caught else 'gave no result'} on the copy")


def link_run(results, build, binary, mode, extra, needed=False):
    tests = [f"link_rx.{mode}.{group}" for group in LINK_GROUPS + RUN_GROUPS.get(mode, [])]
    if not needed and not any(results.wanted(t) for t in tests):
        return
    if binary is None:
        for t in tests:
            results.report(t, False, "build failed")
        return
    log = build / f"link_rx_{mode}.log"
    status, seconds = run([str(binary)] + extra, log, build, LINK_TIMEOUT)
    found = results_of(log)
    simulated = re.search(r"simulated ([0-9.]+) ms, (\d+) crossings, ([0-9.]+) orbits",
                          log.read_text(errors="replace"))
    figure = f"{simulated.group(1)} ms simulated ({simulated.group(3)} orbits)" if simulated else "no end of run"
    for t in tests:
        ok = found.get(t)
        note = f"{figure} in {seconds:.0f} s" if ok is not None else f"no result line, see {log}"
        results.report(t, ok is True and found.get("tb_link_rx") is not None, note)


def tx_tests(case):
    return [f"link_tx.{case}.{group}" for group in TX_GROUPS[case]] if case in TX_GROUPS else [f"link_tx.{case}"]


def verilate_tx(out, sources):
    out.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-O2", "-j", "1", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--top-module", "tb_link_tx", "-Mdir", str(out), "-o", "tb_link_tx"]
    command += [str(s) for s in sources] + [str(ROOT / "tb" / "link" / "tb_link_tx.sv")]
    status, _ = run(command, out / "build.log", ROOT, 900)
    return status == 0


def link_tx_bench(results, build, needed):
    """Build the output link bench once, run each wanted case and each case in needed, and return the outcomes."""
    cases = [case for case in TX_CASES if case in needed or any(results.wanted(t) for t in tx_tests(case))]
    if not cases:
        return {}
    out = build / "vl_link_tx"
    built = verilate_tx(out, [ROOT / s for s in TX_CELLS + PACKAGE + TX])
    clean = {}
    for case in cases:
        if not built:
            for test in tx_tests(case):
                results.report(test, False, f"build failed, see {out / 'build.log'}")
            continue
        log = build / f"link_tx.{case}.log"
        _, seconds = run([str(out / "tb_link_tx"), f"+case={case}"], log, build, 300)
        found = results_of(log)
        clean.update(found)
        for test in tx_tests(case):
            ok = found.get(test)
            results.report(test, ok is True, f"{seconds:.1f} s" if ok is not None else f"no result line, see {log}")
    return clean


def planted_tx(results, build, entry, clean):
    """Build the output link bench with a planted copy and run the case that must catch it."""
    name, _, path, old, new, catcher = entry
    test = f"planted.{name}"
    if not results.wanted(test):
        return
    copy = plant(build, name, path, old, new)
    if copy is None:
        results.report(test, False, f"the line to plant is not found exactly once in {path}")
        return
    if clean.get(catcher) is not True:
        results.report(test, False, f"{catcher} does not pass on the unchanged RTL, so it cannot show the fault")
        return
    out = build / "planted" / name / "vl_link_tx"
    if not verilate_tx(out, swap([ROOT / s for s in TX_CELLS + PACKAGE + TX], path, copy)):
        results.report(test, False, f"build failed, see {out / 'build.log'}")
        return
    log = build / "planted" / name / "link_tx.log"
    run([str(out / "tb_link_tx"), f"+case={catcher.split('.')[1]}"], log, build, 300)
    caught = results_of(log).get(catcher)
    results.report(test, caught is False,
                   f"{catcher} {'fails' if caught is False else 'passes' if caught else 'gave no result'} on the copy")


def planted_link_run(build, entry):
    """Build the link bench with a planted copy and run it until its first failure."""
    name, _, path, old, new, catcher = entry
    copy = plant(build, name, path, old, new)
    if copy is None:
        return f"the line to plant is not found exactly once in {path}"
    out = build / "planted" / name / "vl_link_rx"
    sources = swap(PACKAGE + LINK, path, copy)
    sources = [ROOT / s if isinstance(s, str) else s for s in sources]
    if not verilate_link(out, sources, 1):
        return f"build failed, see {out / 'build.log'}"
    log = build / "planted" / name / "link_rx.log"
    run([str(out / "tb_link_rx"), "+stop_on_error", "+max_orbits=3"], log, build, LINK_TIMEOUT)
    return results_of(log).get(catcher)


def gap_runs(full):
    """Runs of the gap window bench: name, plusargs, and whether the drift group is reported."""
    def delays(points):
        mask = (1 << len(points)) - 1
        return [f"+links={mask}"] + [f"+delay{k}={d}" for k, d in enumerate(points)]

    runs = [(f"word{phase}", [f"+word_phase={phase}"] + delays(GAP_CI_DELAYS), False) for phase in (0, 6)]
    # link 0 starts with its centres near 30 taps and link 1 with one pair at 28, so the drift takes both
    # through tap boundaries and at least one pair through a one-UI move
    runs.append(("drift", ["+word_phase=0", "+probe_taps=27", "+drift_orbits=10", "+drift_ps=12", "+expect_jump",
                           "+max_orbits=24"] + delays([125, 0]), True))
    if full:
        points = list(range(0, GAP_SPAN_PS + 1, GAP_FULL_STEP_PS))
        chunks = (len(points) + 4) // 5
        for phase in range(7):
            for chunk in range(chunks):
                runs.append((f"sweep_w{phase}_{chunk}", [f"+word_phase={phase}"] + delays(points[chunk::chunks]),
                             False))
    return runs


def gap_rule(results):
    """The bench places its windows by a copy of the rule of the top level, which must still read the same."""
    test = "gap_phase.offset_rule"
    if not results.wanted(test):
        return
    path = ROOT / GAP_RULE_FILE
    if not path.exists():
        results.report(test, False, f"{GAP_RULE_FILE} not found")
        return
    lines = [" ".join(line.split()) for line in path.read_text().splitlines()]

    def count(rule):
        run = rule if isinstance(rule, tuple) else (rule,)
        return sum(tuple(lines[i:i + len(run)]) == run for i in range(len(lines)))

    missing = [rule for rule in GAP_RULE_LINES if count(rule) != 1]
    results.report(test, not missing, f"not exactly once in {GAP_RULE_FILE}: {missing[0]}" if missing else "")


def verilate_gap(out, sources, jobs):
    out.mkdir(parents=True, exist_ok=True)
    primitives = sorted(str(p) for p in (ROOT / "sim" / "ecp5").glob("*.sv"))
    command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-j", str(jobs), "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--top-module", "tb_gap_phase", "-Mdir", str(out), "-o", "tb_gap_phase",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O2"]
    command += primitives + [str(ROOT / s) for s in BOARD] + [str(s) for s in sources]
    command += [str(ROOT / "tb" / "link" / "tb_gap_phase.sv")]
    status, _ = run(command, out / "build.log", ROOT, 1200)
    return status == 0


def gap_phase_bench(results, build, full, jobs, sources=None):
    """Build the gap window bench, run its runs on up to jobs processes, report each group and collect the
    figures of every link in gap_phase.csv."""
    gap_rule(results)
    runs = gap_runs(full)
    tests = [f"gap_phase.{name}.{group}" for name, _, drift in runs
             for group in GAP_GROUPS + (["tracking"] if drift else [])] + ["gap_phase.training_time"]
    wanted_check = results.wanted(GAP_SELFCHECK[0])
    if not any(results.wanted(t) for t in tests) and not wanted_check:
        return
    out = build / "vl_gap_phase"
    sources = sources or [ROOT / s for s in PACKAGE + LINK]
    if not verilate_gap(out, sources, jobs):
        for t in tests + ([GAP_SELFCHECK[0]] if wanted_check else []):
            results.report(t, False, f"build failed, see {out / 'build.log'}")
        return
    binary = out / "tb_gap_phase"
    every = results.wanted("gap_phase.training_time")
    selected = [(name, extra, drift) for name, extra, drift in runs
                if every or any(results.wanted(f"gap_phase.{name}.{g}") for g in GAP_GROUPS + ["tracking"])]
    trainings = []

    def one(entry):
        name, extra, drift = entry
        log = build / f"gap_phase_{name}.log"
        _, seconds = run([str(binary), f"+run={name}"] + extra, log, build, GAP_TIMEOUT)
        found = results_of(log)
        text = log.read_text(errors="replace") if log.exists() else ""
        simulated = re.search(r"simulated ([0-9.]+) ms, (\d+) crossings, ([0-9.]+) orbits", text)
        figure = f"{simulated.group(1)} ms simulated ({simulated.group(3)} orbits)" if simulated else "no end of run"
        for group in GAP_GROUPS + (["tracking"] if drift else []):
            test = f"gap_phase.{name}.{group}"
            ok = found.get(test)
            note = f"{figure} in {seconds:.0f} s" if ok is not None else f"no result line, see {log}"
            results.report(test, ok is True and found.get(f"gap_phase.{name}") is not None, note)
        trainings.append((name, found.get(f"gap_phase.{name}.training_time")))
        return re.findall(r"^PHASE (.*)$", text, re.M)

    def selfcheck():
        log = build / "gap_phase_selfcheck.log"
        run([str(binary), "+run=selfcheck"] + GAP_SELFCHECK[1], log, build, GAP_TIMEOUT)
        group = f"gap_phase.selfcheck.{GAP_SELFCHECK[2]}"
        caught = results_of(log).get(group)
        results.report(GAP_SELFCHECK[0], caught is False,
                       f"{group} {'fails' if caught is False else 'passes' if caught else 'gave no result'} "
                       f"with {' '.join(GAP_SELFCHECK[1])}")

    with ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        phases = pool.map(one, selected)
        check = pool.submit(selfcheck) if wanted_check else None
        rows = [row for lines in phases for row in lines]
        if check:
            check.result()

    # the training bound is a property of the link receiver, so the runs share one test
    fields = [dict(item.split("=", 1) for item in row.split()) for row in rows]
    slow = [f for f in fields if int(f.get("aligned_after", "99")) > 6]
    missing = [name for name, ok in trainings if ok is None]
    note = (f"{len(slow)} of {len(fields)} trainings took more than 6 gap windows" if not missing
            else f"no training result from {', '.join(missing)}")
    results.report("gap_phase.training_time", not slow and not missing and bool(fields) and
                   all(ok is True for _, ok in trainings), note)

    # one row per link and run, and the worst window margin of each word clock phase
    table = build / "gap_phase.csv"
    if fields:
        keys = list(fields[0])
        table.write_text(",".join(keys) + "\n" + "".join(",".join(f.get(k, "") for k in keys) + "\n" for f in fields))
        for phase in sorted({f["word"] for f in fields}, key=int):
            subset = [f for f in fields if f["word"] == phase and int(f["gaps"]) > 0]
            if not subset:
                continue
            worst = min(subset, key=lambda f: int(f["margin_ps"]))
            print(f"gap_phase word clock phase {phase}: {len(subset)} arrivals, smallest window margin "
                  f"{int(worst['margin_ps']) / 1000:.2f} ns at {int(worst['arrival_ps']) / 1000:.2f} ns "
                  f"(slack {worst['slack']}, offset {worst['offset']}), figures in {table}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="input side unit testbenches")
    parser.add_argument("--only", metavar="REGEX", help="run and report only the tests whose name matches")
    parser.add_argument("--build", default=str(ROOT / "build" / "linktest"), help="build folder")
    parser.add_argument("--seed", default="1", help="seed of the Verilator random initial values")
    parser.add_argument("--full", action="store_true", help="release length: the gap window sweep over every "
                        "word clock phase and arrival phase")
    parser.add_argument("--gap-jobs", type=int, default=2, help="processes of the gap window bench")
    args = parser.parse_args()

    results = Results(args.only)
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # results of an earlier run must never stand in for this one
    for log in build.glob("*.log"):
        log.unlink()
    shutil.rmtree(build / "planted", ignore_errors=True)

    missing = [tool for tool in ("verilator", "make", "g++") if shutil.which(tool) is None]
    if missing:
        print(f"missing tools: {' '.join(missing)}")
        results.report("tools", False, "missing " + " ".join(missing))
        print(f"{results.passed} passed, {results.failed} failed")
        return 1

    link_tests = [f"link_rx.{m}.{g}" for m in LINK_RUNS for g in LINK_GROUPS + RUN_GROUPS.get(m, [])]
    link_wanted = any(results.wanted(t) for t in link_tests + [check[0] for check in SELFCHECKS])
    link_plants = [p for p in PLANTS if p[1] == "link_rx" and results.wanted(f"planted.{p[0]}")]
    unit_plants = [p for p in PLANTS if p[1] in ("align_buffer", "bx_counter")]
    tx_plants = [p for p in PLANTS if p[1] == "link_tx" and results.wanted(f"planted.{p[0]}")]
    for name, bench, *_ in PLANTS:
        if bench not in ("align_buffer", "bx_counter", "link_rx", "link_tx"):
            results.report(f"planted.{name}", False, f"no bench named {bench}")
    link_built = threading.Event()
    binary = {}
    planted = {}

    def chain_link():
        if link_wanted or link_plants:
            ok = verilate_link(build / "vl_link_rx", [ROOT / s for s in PACKAGE + LINK], 1)
            binary["path"] = build / "vl_link_rx" / "tb_link_rx" if ok else None
        link_built.set()
        if link_wanted or link_plants:
            # a planted fault is judged against this run, so it runs whenever one is wanted
            link_run(results, build, binary["path"], "bringup", [], needed=bool(link_plants))
        if link_wanted:
            link_run(results, build, binary.get("path"), "tracking", LINK_RUNS["tracking"])

    def chain_units():
        clean = {}
        for top, sources in (("align_buffer", PACKAGE + ALIGN_BUFFER), ("bx_counter", PACKAGE + BX_COUNTER)):
            clean.update(unit_bench(results, build, top, [ROOT / s for s in sources],
                                    ROOT / "tb" / "link" / f"{top}_tb.cc", args.seed, 1))
        for entry in unit_plants:
            planted_unit(results, build, entry, clean, args.seed)
        # a planted fault is judged against the clean run of its case, so that case runs whenever one is wanted
        clean_tx = link_tx_bench(results, build, {p[5].split(".")[1] for p in tx_plants})
        for entry in tx_plants:
            planted_tx(results, build, entry, clean_tx)

        # bad inputs of the link bench, each must fail its group
        for test, extra, group in SELFCHECKS:
            if not results.wanted(test):
                continue
            link_built.wait()
            if binary.get("path") is None:
                results.report(test, False, "build failed")
                continue
            log = build / f"{test}.log"
            run([str(binary["path"])] + extra, log, build, LINK_TIMEOUT)
            caught = results_of(log).get(group)
            results.report(test, caught is False,
                           f"{group} {'fails' if caught is False else 'passes' if caught else 'gave no result'} "
                           f"with {' '.join(extra)}")

    def chain_silent():
        for entry in link_plants:
            planted[entry[0]] = planted_link_run(build, entry)
        link_built.wait()
        if link_wanted:
            link_run(results, build, binary.get("path"), "silent", ["+silent"])

    with ThreadPoolExecutor(max_workers=4) as pool:
        futures = [pool.submit(chain_link), pool.submit(chain_units), pool.submit(chain_silent),
                   pool.submit(gap_phase_bench, results, build, args.full, args.gap_jobs)]
        for future in futures:
            try:
                future.result()
            except Exception as error:  # a crash of the runner itself is a failure
                results.report("runner", False, f"{type(error).__name__}: {error}")

    # a planted fault counts only where the catching test passes on the unchanged RTL
    clean = results_of(build / "link_rx_bringup.log")
    for name, _, _, _, _, catcher in link_plants:
        caught = planted.get(name)
        if isinstance(caught, str):
            results.report(f"planted.{name}", False, caught)
        elif clean.get(catcher) is not True:
            results.report(f"planted.{name}", False, f"{catcher} does not pass on the unchanged RTL")
        else:
            results.report(f"planted.{name}", caught is False,
                           f"{catcher} {'fails' if caught is False else 'passes' if caught else 'gave no result'} "
                           "on the copy")

    print(f"wall time {time.time() - started:.0f} s, logs in {build}")
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.unexpected or results.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
