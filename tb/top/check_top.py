#!/usr/bin/env python3
"""Check one top-level run against the model: frames, latency, launch phase and status flags."""

import argparse
import json
import sys

UI_PS = 25000 / 14
ORBIT = 3564
LINKS = 5
STATUS_BITS = {"busy": 0, "ready": 1, "error": 2, "link_ok": 3}


class Failure(Exception):
    pass


def read_frames(path):
    frames = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            if not text.strip() or text.startswith("#"):
                continue
            parts = text.split()
            if len(parts) != 3 or (parts[2] != "T" and len(parts[2]) != 28):
                raise Failure(f"{path}:{number}: unreadable line")
            frames[int(parts[0])] = parts[2].lower()
    if not frames:
        raise Failure(f"{path}: no frames")
    return frames


def pt_missing(frame):
    """The frame with the Pt fields of its valid tracks and the CRC cleared."""
    value = int(frame, 16) >> 8
    for track in range(3):
        shift = 72 - 32 * track - 8
        word = value >> shift & 0xFFFFFFFF
        if word >> 31:
            value &= ~(0x7FFE0000 << shift)
    return value


def read_run(directory):
    with open(f"{directory}/events.txt") as handle:
        head = handle.readline().split()
        if len(head) != 4 or head[0] != "start_ps" or head[2] != "period_ps":
            raise Failure(f"{directory}/events.txt: no start line")
        start, period = int(head[1]), int(head[3])
        finished = None
        for text in handle:
            parts = text.split()
            if len(parts) >= 3 and parts[2] == "finish":
                finished = int(parts[1])
    if finished is None:
        raise Failure(f"{directory}: the run did not finish")

    received = []
    with open(f"{directory}/received.txt") as handle:
        for number, text in enumerate(handle, 1):
            parts = text.split()
            if len(parts) != 3:
                raise Failure(f"{directory}/received.txt:{number}: unreadable line")
            received.append((int(parts[0]), parts[1].lower(), parts[2] == "1"))

    first_bit = {}
    with open(f"{directory}/sent.txt") as handle:
        for number, text in enumerate(handle, 1):
            parts = text.split()
            if len(parts) != 4:
                raise Failure(f"{directory}/sent.txt:{number}: unreadable line")
            crossing, time = int(parts[1]), int(parts[3])
            first_bit[crossing] = min(time, first_bit.get(crossing, time))

    status = []
    with open(f"{directory}/status.txt") as handle:
        for number, text in enumerate(handle, 1):
            parts = text.split()
            if len(parts) != 2:
                raise Failure(f"{directory}/status.txt:{number}: unreadable line")
            value = int(parts[1], 16) if all(c in "0123456789abcdefABCDEF" for c in parts[1]) else None
            status.append((int(parts[0]), value))
    return start, period, finished, received, first_bit, status


def read_pairs_low(directory):
    """Windows of tx reset or launch attempts: start and end in ps, samples, high samples, first high, its value."""
    windows = []
    with open(f"{directory}/pairs_low.txt") as handle:
        for number, text in enumerate(handle, 1):
            parts = text.split()
            if len(parts) != 8 or parts[0] != "window" or parts[7] not in ("closed", "open"):
                raise Failure(f"{directory}/pairs_low.txt:{number}: unreadable line")
            windows.append((int(parts[1]), int(parts[2]), int(parts[3]), int(parts[4]), int(parts[5]), parts[6]))
    return windows


def read_gap_windows(directory):
    """Samples of the five gap windows at each change: time in ps, counter set, the window bits of links 0 to 4."""
    samples = []
    with open(f"{directory}/gap_windows.txt") as handle:
        for number, text in enumerate(handle, 1):
            parts = text.split()
            if len(parts) != 4 or parts[2] not in ("0", "1") or len(parts[3]) != LINKS:
                raise Failure(f"{directory}/gap_windows.txt:{number}: unreadable line")
            samples.append((int(parts[0]), parts[2] == "1", parts[3][::-1].lower()))
    return samples


# A window opens once per orbit gap and stays open over the gap's 120 crossings.
REOPEN_CROSSINGS = 3000
OPEN_CROSSINGS = 100


def gap_window_failures(samples, start, period, finished):
    """Windows that open again within REOPEN_CROSSINGS of their close or close within OPEN_CROSSINGS of their opening.

    Only a counter that stays set, with the core out of reset, is judged. A window open from the sample in which
    the counter is set may close early, and every link must open its window at least once an orbit while the
    counter stays set.
    """
    failures = []
    opened = [None] * LINKS
    closed = [None] * LINKS
    partial = [False] * LINKS
    since = [None] * LINKS
    missed = [False] * LINKS
    set_since = None
    count = 0

    def where(time):
        n = (time - start) // period
        return f"crossing {n} (orbit position {n % ORBIT})"

    def none_opened(time):
        for link in range(LINKS):
            if since[link] is not None and not missed[link] and time - since[link] > (ORBIT + 130) * period:
                failures.append(f"link {link} gap window not opened from {where(since[link])} to {where(time)}")
                missed[link] = True

    for time, counter_set, bits in samples:
        none_opened(time)
        if not counter_set:
            set_since = None
            opened = [None] * LINKS
            closed = [None] * LINKS
            since = [None] * LINKS
            continue
        first = set_since is None
        if first:
            set_since = time
            since = [time] * LINKS
        for link in range(LINKS):
            bit = bits[link]
            if bit not in "01":
                failures.append(f"link {link} gap window unknown at {where(time)}")
                continue
            if bit == "1" and opened[link] is None:
                if closed[link] is not None and time - closed[link] < REOPEN_CROSSINGS * period:
                    failures.append(f"link {link} gap window opened again at {where(time)}, "
                                    f"{(time - closed[link]) / period:.2f} crossings after it closed at "
                                    f"{where(closed[link])}")
                opened[link] = since[link] = time
                partial[link] = first or time - set_since <= period
            elif bit == "0" and opened[link] is not None:
                if not partial[link] and time - opened[link] < OPEN_CROSSINGS * period:
                    failures.append(f"link {link} gap window closed at {where(time)}, "
                                    f"{(time - opened[link]) / period:.2f} crossings after it opened at "
                                    f"{where(opened[link])}")
                closed[link] = time
                opened[link] = None
                count += 1
    none_opened(start + finished * period)
    return failures, count


def read_scenario(path):
    """The check lines of a scenario, already with the crossing numbers of this length."""
    checks = {"compare": [], "either": [], "alternative": [], "expect": [], "latency_max": None,
              "launch_bits": None, "resume": [], "pairs_low": None, "compare_shifted": [], "after_busy": [],
              "training": [], "frames": True}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            parts = text.split("#")[0].split()
            if not parts:
                continue
            key = parts[0]
            try:
                if key in ("compare", "either", "alternative"):
                    checks[key].append((int(parts[1]), int(parts[2])))
                elif key == "expect":
                    checks["expect"].append((parts[1], parts[2], int(parts[3]), int(parts[4])))
                elif key == "latency_max":
                    checks["latency_max"] = int(parts[1])
                elif key == "launch_bits":
                    checks["launch_bits"] = (int(parts[1]), int(parts[2]))
                elif key == "resume":
                    first, up_by, last, latency = (int(v) for v in parts[1:5])
                    if len(parts) != 5 or not first <= up_by <= last:
                        raise ValueError
                    checks["resume"].append((first, up_by, last, latency))
                elif key == "pairs_low":
                    if len(parts) != 2 or int(parts[1]) < 1:
                        raise ValueError
                    checks["pairs_low"] = int(parts[1])
                elif key == "compare_shifted":
                    checks["compare_shifted"].append((int(parts[1]), int(parts[2]), int(parts[3])))
                elif key == "training":
                    if len(parts) != 4 or int(parts[1]) > int(parts[2]):
                        raise ValueError
                    checks["training"].append((int(parts[1]), int(parts[2]), int(parts[3])))
                elif key == "compare_after_busy":
                    first, by, last, cycles = (int(v) for v in parts[1:5])
                    if len(parts) != 5 or not first <= by <= last or cycles < 0:
                        raise ValueError
                    checks["after_busy"].append((first, by, last, cycles))
                elif key == "frames" and parts[1:] == ["none"]:
                    checks["frames"] = False
                else:
                    raise Failure(f"{path}:{number}: unknown check {key}")
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: unreadable check '{text.strip()}'")
    if not checks["frames"]:
        if checks["compare"] or checks["compare_shifted"] or checks["after_busy"] or checks["training"] or \
                checks["either"] or checks["alternative"]:
            raise Failure(f"{path}: a compare window with frames none")
        if not checks["expect"]:
            raise Failure(f"{path}: frames none and no status expectation")
        return checks
    if not checks["compare"] and not checks["compare_shifted"] and not checks["after_busy"]:
        raise Failure(f"{path}: no compare window")
    if checks["latency_max"] is None:
        raise Failure(f"{path}: no latency_max")
    return checks


def check(arguments):
    notes = []
    failures = []
    start, period, finished, received, first_bit, status = read_run(arguments.run)
    expected = read_frames(arguments.frames)
    alternative = read_frames(arguments.alternative) if arguments.alternative else None
    checks = read_scenario(arguments.checks)

    def crossing_of(time):
        return (time - start) // period

    def in_windows(n, windows):
        return any(first <= n <= last for first, last in windows)

    window_failures, closed_windows = gap_window_failures(read_gap_windows(arguments.run), start, period, finished)
    notes.append(f"{closed_windows} gap windows closed with the counter set")

    if not checks["frames"]:
        failures = window_failures + status_failures(checks, start, period, status)
        return report(arguments, {"latency": None, "phase_bits": None, "compared": 0, "mismatches": 0,
                                  "mismatched": [], "failures": failures},
                      failures[0] if failures else f"{len(checks['expect'])} status expectations, no frames")

    # windows that open with the first crossing read after busy has fallen
    after_busy = []
    for first, by, last, cycles in checks["after_busy"]:
        window, problem = window_after_busy(first, by, last, cycles, start, period, status)
        if problem:
            failures.append(problem)
            continue
        after_busy.append(window)
        notes.append(f"busy fell in crossing {window[2]}, compared from input crossing {window[0]} to {last}")
    plain = checks["compare"] + [(first, last) for first, last, _ in after_busy]

    def shifts_of(n):
        """The shifts of the windows that hold crossing n, 0 for a plain one."""
        shifts = {0} if in_windows(n, plain) else set()
        return shifts | {shift for first, last, shift in checks["compare_shifted"] if first <= n <= last}

    # output crossings by the crossing of their first bit
    by_crossing = {}
    for time, frame, crc_ok in received:
        by_crossing.setdefault(crossing_of(time), []).append((time, frame, crc_ok))

    # latency of every data frame in the compare windows
    latencies = {}
    phases = {}
    for k, records in by_crossing.items():
        for time, frame, crc_ok in records:
            if frame == "t" or not crc_ok:
                continue
            # the header is the orbit position modulo 256, unique over any 64 crossings
            header = int(frame[:2], 16)
            n = next((m for m in range(k, k - 64, -1) if (m % ORBIT) % 256 == header), None)
            shifts = set() if n is None else shifts_of(n)
            # a crossing sent twice, in a plain and a shifted window, is compared in both but not measured
            if len(shifts) != 1:
                continue
            shift = shifts.pop()
            if n not in first_bit:
                failures.append(f"output frame for input crossing {n} but no input frame was sent")
                continue
            latency = k - crossing_of(first_bit[n]) - shift
            latencies.setdefault(latency, []).append(n)
            phase = round(((time - start) % period) / UI_PS)
            phases.setdefault(phase, []).append(n)

    if not latencies:
        raise Failure("no data frame in the compare windows")
    if len(latencies) > 1:
        summary = ", ".join(f"{l} crossings for {len(ns)} frames (first input {min(ns)})"
                            for l, ns in sorted(latencies.items()))
        failures.append(f"latency differs between frames: {summary}")
    latency = max(latencies, key=lambda l: len(latencies[l]))
    if max(latencies) > checks["latency_max"]:
        failures.append(f"latency {max(latencies)} crossings above {checks['latency_max']}")
    if len(phases) > 1:
        summary = ", ".join(f"bit {p} for {len(ns)} frames (first input {min(ns)})" for p, ns in sorted(phases.items()))
        failures.append(f"first output bit on more than one edge: {summary}")
    phase = max(phases, key=lambda p: len(phases[p]))

    # every crossing of the windows, exactly one frame at the measured latency
    compared = mismatches = pt_only = 0
    mismatched = []
    for first, last, shift in [(first, last, 0) for first, last in plain] + checks["compare_shifted"]:
        if last > finished - latency - shift - 2:
            failures.append(f"compare window ends at {last}, after the last output of the run")
            last = finished - latency - shift - 2
        for n in range(first, last + 1):
            records = by_crossing.get(n + latency + shift, [])
            want = expected.get(n)
            other = None
            if in_windows(n, checks["either"] + checks["alternative"]):
                if alternative is None:
                    raise Failure("an either or alternative window needs --alternative")
                other = alternative.get(n)
                if in_windows(n, checks["alternative"]):
                    want, other = other, None
            if want is None:
                failures.append(f"no model frame for input crossing {n}")
                break
            if len(records) != 1:
                mismatches += 1
                mismatched.append(n)
                if mismatches <= 10:
                    failures.append(f"input crossing {n}: {len(records)} output frames in crossing "
                                    f"{n + latency + shift}")
                continue
            time, frame, crc_ok = records[0]
            compared += 1
            if frame != want and frame != other:
                mismatches += 1
                mismatched.append(n)
                if frame != "t" and want != "t" and pt_missing(frame) == pt_missing(want):
                    pt_only += 1
                if mismatches <= 10:
                    failures.append(f"input crossing {n}: got {frame} expected {want}" +
                                    (f" or {other}" if other else ""))
            elif frame != "t" and not crc_ok:
                mismatches += 1
                mismatched.append(n)
                if mismatches <= 10:
                    failures.append(f"input crossing {n}: CRC error at the sink")
    # crossings that a break in the output's crossing numbers sends as training
    for first, last, shift in checks["training"]:
        for n in range(first, last + 1):
            records = by_crossing.get(n + latency + shift, [])
            compared += 1
            if len(records) != 1 or records[0][1] != "t":
                mismatches += 1
                mismatched.append(n)
                if mismatches <= 10:
                    got = ", ".join(frame for _, frame, _ in records) or "nothing"
                    failures.append(f"input crossing {n}: got {got} in crossing {n + latency + shift}, expected "
                                    f"training")
    if mismatches > 10:
        failures.append(f"{mismatches} crossings differ in all")
    if pt_only:
        failures.append(f"{pt_only} of them differ only in the charge, quality and pt of valid tracks, with the CRC")
    if checks["launch_bits"]:
        low, high = checks["launch_bits"]
        if not low <= phase <= high:
            failures.append(f"first output bit {phase} bit periods after the crossing start, outside {low} to {high}")

    # after the output stops, every crossing from its first data frame on, at a stated latency
    for first, up_by, last, resume_latency in checks["resume"]:
        if last > finished - resume_latency - 2:
            failures.append(f"resume window ends at {last}, after the last output of the run")
            continue
        up = stop = None
        for n in range(first, up_by + 1):
            records = by_crossing.get(n + resume_latency, [])
            data = len(records) == 1 and records[0][1] != "t" and records[0][2]
            if stop is None and not data:
                stop = n
            elif stop is not None and data:
                up = n
                break
        if up is None:
            failures.append(f"the output did not {'resume' if stop is not None else 'stop'} for input crossings "
                            f"{first} to {up_by} at latency {resume_latency}")
            continue
        notes.append(f"output resumed at input crossing {up}, latency {resume_latency}")
        resumed = differ = 0
        for n in range(up, last + 1):
            records = by_crossing.get(n + resume_latency, [])
            want = expected.get(n)
            if want is None:
                failures.append(f"no model frame for input crossing {n}")
                break
            resumed += 1
            if len(records) == 1 and records[0][1] == want and (want == "t" or records[0][2]):
                continue
            differ += 1
            mismatched.append(n)
            if differ <= 10:
                got = ", ".join(f"{frame}{'' if crc_ok else ' (bad CRC)'}" for _, frame, crc_ok in records) or "nothing"
                failures.append(f"input crossing {n} after the output resumed at {up}: got {got} in crossing "
                                f"{n + resume_latency}, expected {want}")
        if differ > 10:
            failures.append(f"{differ} of {resumed} crossings differ after the output resumed at {up}")
        compared += resumed
        mismatches += differ

    # output pairs low while the tx domain is in reset or a launch attempt runs
    if checks["pairs_low"] is not None:
        windows = read_pairs_low(arguments.run)
        sampled = [w for w in windows if w[2] > 0]
        if len(sampled) < checks["pairs_low"]:
            failures.append(f"{len(sampled)} windows of tx reset or launch attempts were sampled at the output "
                            f"pairs, expected at least {checks['pairs_low']}")
        if not windows or windows[0][0] > start:
            failures.append("no window of tx reset or launch attempts from power-up")
        for begin, end, samples, high, first_high, value in windows:
            if high:
                failures.append(f"output pairs high in {high} of {samples} samples from {begin / 1e6:.3f} to "
                                f"{end / 1e6:.3f} us, while the tx domain was in reset or a launch attempt ran, "
                                f"first at {first_high / 1e6:.4f} us (crossing {crossing_of(first_high)}, "
                                f"pairs {value})")
        notes.append(f"{len(sampled)} windows of tx reset or launch attempts, "
                     f"{sum(w[2] for w in windows)} samples of the output pairs")

    failures += window_failures
    failures += status_failures(checks, start, period, status)
    for note in notes:
        print(f"  note: {note}")
    return report(arguments, {"latency": latency, "phase_bits": phase, "compared": compared,
                              "mismatches": mismatches, "mismatched": mismatched, "failures": failures,
                              "after_busy": after_busy},
                  f"compared {compared} latency {latency} first bit {phase} mismatches {mismatches}")


def window_after_busy(first, by, last, cycles, start, period, status):
    """The input crossings from the first one read after busy falls in FIRST to BY, through LAST.

    A crossing is read CYCLES core cycles after its start, three cycles to a crossing. The last fall inside
    FIRST to BY is taken, and busy must then stay low through LAST.
    """
    begin, end = start + first * period, start + (by + 1) * period
    level, fall = None, None
    for time, value in status:
        if value is None:
            if begin <= time < end:
                return None, f"status busy unknown in {first} to {by}"
            continue
        current = value & 1
        if begin < time < end and level == 1 and current == 0:
            fall = time
        level = current
    if fall is None:
        return None, f"status busy never falls in {first} to {by}"
    for time, value in status:
        if fall < time < start + (last + 1) * period and (value is None or value & 1):
            return None, f"status busy rises again in crossing {(time - start) // period} after its fall in " \
                         f"{(fall - start) // period}, before {last}"
    n = max(first, (3 * (fall - start) - cycles * period) // (3 * period) + 1)
    if n > last:
        return None, f"busy falls in crossing {(fall - start) // period}, after the read of {last}"
    return (n, last, (fall - start) // period), None


def status_failures(checks, start, period, status):
    failures = []
    for signal, kind, first, last in checks["expect"]:
        if signal not in STATUS_BITS or kind not in ("low", "high", "rises", "falls"):
            raise Failure(f"unknown expectation {signal} {kind}")
        bit = STATUS_BITS[signal]
        begin, end = start + first * period, start + (last + 1) * period
        level = None
        seen = set()
        for time, value in status:
            if value is None:
                if time < end:
                    level = "x"
                continue
            current = (value >> bit) & 1
            if time <= begin:
                level = current
            elif time < end:
                if level is not None and level != current:
                    seen.add("rises" if current else "falls")
                level = current
                seen.add(current)
        if level == "x":
            failures.append(f"status {signal} unknown in {first} to {last}")
            continue
        seen_levels = {v for v in seen if v in (0, 1)}
        if kind == "low" and (1 in seen_levels or (not seen_levels and level != 0)):
            failures.append(f"status {signal} not low throughout {first} to {last}")
        if kind == "high" and (0 in seen_levels or (not seen_levels and level != 1)):
            failures.append(f"status {signal} not high throughout {first} to {last}")
        if kind in ("rises", "falls") and kind not in seen:
            failures.append(f"status {signal} never {kind} in {first} to {last}")
    return failures


def report(arguments, result, summary):
    if arguments.result:
        with open(arguments.result, "w") as handle:
            json.dump(result, handle, indent=1)
    for failure in result["failures"]:
        print(f"  {failure}")
    print(f"{'PASS' if not result['failures'] else 'FAIL'} {summary}")
    return 0 if not result["failures"] else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="directory with the testbench records")
    parser.add_argument("--frames", required=True, help="model frames.txt")
    parser.add_argument("--alternative", help="model frames.txt with a link absent, for 'either' windows")
    parser.add_argument("--checks", required=True, help="scenario checks at this run length")
    parser.add_argument("--result", help="JSON summary for comparisons between runs")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except (OSError, ValueError, Failure) as error:
        print(f"FAIL {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
