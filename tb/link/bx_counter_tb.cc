#include "Vbx_counter.h"
#include "verilated.h"

#include <array>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <set>
#include <string>
#include <vector>

static const int ORBIT = 3564;
static const int GAP = 3444;
static const int LINKS = 5;
static const int ORBIT_CYCLES = 3 * ORBIT;
static const int WINDOW_HOLD = 5;

static int wrapped(long long value, int modulus) { return (int)((value % modulus + modulus) % modulus); }

static bool in_gap(long long position) { return wrapped(position, ORBIT_CYCLES) >= 3 * GAP; }

struct Bench;

// time in ticks of the 480 MHz vco, 4 per core cycle and 12 per crossing of the time base
struct Case {
  std::string name;
  int base = 3000;
  int preset = 0;
  int read_offset = 19;
  int arrival[LINKS] = {9, 9, 9, 9, 9};
  long long crossings = 2 * ORBIT;
  long long reset_cycles = 6;

  // bc0 is high in every crossing at orbit position bc0_position, moved by the shifts from a crossing on
  int bc0_position = -1;
  std::map<long long, int> bc0_shift_from;
  std::set<long long> bc0_suppress;

  // with periodic off, bc0 is high only in the listed crossings, and bc0_preset changes from the listed cycles
  bool periodic = true;
  std::set<long long> bc0_at;
  std::map<long long, int> preset_from_cycle;
  std::set<long long> resync_at;
  std::set<long long> arm_at_cycle;
  std::set<long long> core_reset_cycles;
  std::set<long long> ref_reset_crossings;
  long long ref_glitch_crossing = -1;
  int ref_glitch_ticks = 4;

  // crossings of the time base in which the crossing reference clock has no edge
  std::set<long long> ref_stop_crossings;

  // the bench acts as the top level: every offset moves by 3 cycles per crossing of a move, two cycles after
  // the load, and each window must stay where it lies without the move
  bool follow_moves = false;
  int expected_moves = -1;

  // groups of failure kinds reported as tests of their own, an empty set takes every other kind
  std::vector<std::pair<std::string, std::set<std::string>>> groups;

  // hand expectations, run in phase 1 of the named crossing
  std::map<long long, std::function<void(Bench&)>> at;

  int position(long long k) const { return (int)(((long long)base + k) % ORBIT); }

  int preset_at(long long cycle) const {
    auto it = preset_from_cycle.upper_bound(cycle);
    return it == preset_from_cycle.begin() ? preset : std::prev(it)->second;
  }

  // first time base crossing at or after k with orbit position p
  long long next_at(long long k, int p) const {
    while (position(k) != p)
      k++;
    return k;
  }
};

// a load that moves the kept count, from its marker cycle, with the position in cycles of that count, on which
// the windows hold, in the marker cycle
struct Move {
  long long cycle;
  int from, to, crossings, moved_by;
  int held;
};

typedef std::array<int, LINKS> Offsets;

struct Bench {
  Case& test;
  Vbx_counter* dut;
  int failures = 0;
  std::map<std::string, int> kinds;

  long long tick = 0;
  int ref_shift = 0;
  bool glitched = false;
  long long counted_crossing = -1;

  // model of the documented counter, as it stands during the current core cycle
  bool valid = false, armed = true, mismatch = false, recovery = false, phase_error = false;
  int counter = 0;
  int consecutive = 0;
  long long mismatch_count = 0, missing_count = 0, resync_count = 0;
  long long phase_known_from = 1LL << 60;
  long long settled_from = 0;
  bool bc0_sample = false, resync_sample = false;
  bool bc0_pin = false, resync_pin = false;
  long long marker_cycle = -1;
  long long load_cycle = -100;
  long long loads = 0, resync_pulses = 0, hands = 0;
  long long last_read_cycle = -1;
  int last_read_bx = -1;
  bool read_break = true;

  // the count kept through a core reset, ended by a marker out of its phase or a missing one
  bool kept_valid = false;
  int kept = 0;

  // moves, and the counter as it would run without them
  std::map<long long, Move> moves;
  long long moved_pulses = 0;
  int reference = 0;
  long long reference_from = 1LL << 60;

  // arrival_offset as driven, from a cycle on
  std::map<long long, Offsets> offsets_from;

  // the counter as shown in each cycle, -1 while not set
  std::vector<int> shown_at;

  // window edges seen against the run without the moves
  long long edges = 0, compared = 0, misplaced = 0;
  int last_window = -1;
  std::set<long long> misplacing_loads;

  Bench(Case& c, Vbx_counter* d) : test(c), dut(d) {
    Offsets start;
    for (int l = 0; l < LINKS; l++)
      start[l] = c.arrival[l];
    offsets_from[-1000] = start;
  }

  const Offsets& offsets_at(long long cycle) const { return std::prev(offsets_from.upper_bound(cycle))->second; }

  int shown_position(long long cycle) const {
    return cycle >= 0 && cycle < (long long)shown_at.size() ? shown_at[cycle] : -1;
  }

  // the windows run on the counter of before a move for WINDOW_HOLD cycles after its load
  int window_position(long long cycle) const {
    auto it = moves.lower_bound(cycle - WINDOW_HOLD);
    const Move* hold = nullptr;
    for (; it != moves.end() && it->first < cycle; ++it)
      hold = &it->second;
    if (hold)
      return wrapped(hold->held + cycle - hold->cycle, ORBIT_CYCLES);
    return shown_position(cycle);
  }

  void fail(const std::string& kind, const char* format, ...) __attribute__((format(printf, 3, 4))) {
    failures++;
    if (++kinds[kind] > 5)
      return;
    char text[512];
    va_list args;
    va_start(args, format);
    vsnprintf(text, sizeof text, format, args);
    va_end(args);
    printf("ERROR %s crossing %lld cycle %lld: %s\n", test.name.c_str(), crossing_of(cycle() - 1), cycle() - 1, text);
  }

  long long cycle() const { return tick / 4; }
  long long crossing_of(long long c) const { return (4 * c - ref_shift) / 12; }
  int phase_of(long long c) const { return (int)(((4 * c - ref_shift) / 4) % 3); }
  bool core_reset(long long c) const { return c < test.reset_cycles || test.core_reset_cycles.count(c); }

  int bc0_position_for(long long k) const {
    int shift = 0;
    for (auto& [from, value] : test.bc0_shift_from)
      if (k >= from)
        shift = value;
    int p = test.bc0_position >= 0 ? test.bc0_position : test.preset;
    return ((p + shift) % ORBIT + ORBIT) % ORBIT;
  }

  bool bc0_high(long long k) const {
    if (!test.periodic)
      return test.bc0_at.count(k) != 0;
    return !test.bc0_suppress.count(k) && test.position(k) == bc0_position_for(k);
  }

  void expect(bool condition, const std::string& kind, const char* what) {
    if (!condition)
      fail(kind, "%s", what);
  }

  // a marker seen in cycle c acts at the edge that ends it, with an arm of the same cycle
  void marker(bool arm_now) {
    if (resync_sample) {
      armed = true;
      resync_count++;
    }
    int preset = test.preset_at(marker_cycle);
    if (bc0_sample && !arm_now) {
      if (armed) {
        int loaded = (preset + 1) % ORBIT;
        if (!valid || counter != loaded) {
          settled_from = marker_cycle + 4;
          read_break = true;
        }
        // a set counter is always compared, and the kept count stands for it through a core reset only
        int before = valid ? counter : kept;
        bool moved = (valid || kept_valid) && before != loaded;
        if (moved) {
          int crossings = wrapped(loaded - before + ORBIT / 2, ORBIT) - ORBIT / 2;
          moves[marker_cycle] = Move{marker_cycle, before, loaded, crossings, wrapped(crossings, 16),
                                     3 * before + phase_of(marker_cycle)};
          if (test.follow_moves) {
            // the top level takes the moved slack one cycle after counter_moved
            Offsets moved = offsets_at(marker_cycle);
            for (int l = 0; l < LINKS; l++)
              moved[l] += 3 * crossings;
            offsets_from[marker_cycle + 3] = moved;
          }
        }
        // the first window after a load from an unset counter comes two cycles later
        if (!valid) {
          if (!moved)
            reference = loaded;
          reference_from = marker_cycle + 2;
        }
        load_cycle = marker_cycle;
        counter = loaded;
        kept = loaded;
        kept_valid = true;
        valid = true;
        armed = false;
        loads++;
      } else if (counter == (preset + 1) % ORBIT) {
        mismatch = false;
        consecutive = 0;
      } else {
        mismatch = true;
        mismatch_count++;
        if (++consecutive >= 2)
          recovery = true;
      }
    } else if (!bc0_sample && valid && !armed && (counter + ORBIT - 1) % ORBIT == preset) {
      // only a running counter expects bc0, an armed one takes it wherever it comes
      missing_count++;
    }
  }

  void arm() {
    armed = true;
    mismatch = false;
    recovery = false;
    consecutive = 0;
  }

  // outputs during core cycle c, against the model of that cycle
  void observe(long long c) {
    int phase = phase_of(c);
    if ((long long)shown_at.size() <= c)
      shown_at.resize(c + 1, -1);
    shown_at[c] = dut->bx_valid ? 3 * dut->bx + dut->phase : -1;
    if (core_reset(c) || core_reset(c - 1))
      return;

    // a load that moves a set counter is flagged in the next cycle, the cycle with read_valid low
    auto moved = moves.find(c - 1);
    if (dut->counter_moved != (moved != moves.end())) {
      fail("moved", "counter_moved %d, expected %d", dut->counter_moved, moved != moves.end());
    } else if (moved != moves.end()) {
      moved_pulses++;
      const Move& m = moved->second;
      if (dut->moved_by != m.moved_by)
        fail("moved", "moved_by %d for the load from %d to %d (%+d crossings), expected %d", dut->moved_by, m.from,
             m.to, m.crossings, m.moved_by);
      if (dut->read_valid)
        fail("moved", "read_valid high with counter_moved");
    }

    if (c >= phase_known_from && dut->phase != phase)
      fail("phase", "phase %d, the crossing reference edge makes it %d", dut->phase, phase);
    if (dut->phase_error != phase_error && c > phase_known_from)
      fail("phase", "phase_error %d, expected %d", dut->phase_error, phase_error);

    if (!glitched && c >= settled_from && c >= phase_known_from) {
      if (dut->bx_valid != valid)
        fail("counter", "bx_valid %d, expected %d", dut->bx_valid, valid);
      else if (valid && dut->bx != counter)
        fail("counter", "bx %d, expected %d", dut->bx, counter);
      // read_valid is low in the cycle of a load
      if (dut->read_valid != valid && !(c > load_cycle && c <= load_cycle + 2 && !dut->read_valid))
        fail("schedule", "read_valid %d with the counter %s", dut->read_valid, valid ? "set" : "unset");
    }

    // every crossing is read once, in order, while the counter is not moved
    if (dut->read_valid && dut->read_phase == 0) {
      if (!read_break && !glitched && (c != last_read_cycle + 3 || dut->read_bx != (last_read_bx + 1) % ORBIT))
        fail("continuity", "read of crossing %d in cycle %lld follows the read of %d in cycle %lld", dut->read_bx,
             c, last_read_bx, last_read_cycle);
      last_read_cycle = c;
      last_read_bx = dut->read_bx;
      read_break = false;
    }

    // the read schedule and the gap windows follow the counter as it is shown
    // The read is registered from the counter of the cycle before, which is not the shown counter less one
    // cycle where a marker falls out of its phase.
    if (dut->read_valid) {
      int before = shown_position(c - 1);
      int want = wrapped(before + 1 - (test.read_offset == 0 ? 1 : test.read_offset), ORBIT_CYCLES);
      int got = 3 * dut->read_bx + dut->read_phase;
      if (!dut->bx_valid)
        fail("schedule", "read_valid without bx_valid");
      else if (before < 0)
        fail("schedule", "read_valid after a cycle without bx_valid");
      else if (got != want)
        fail("schedule", "read of crossing %d phase %d with the counter at %d phase %d in the cycle before, "
             "expected %d phase %d", dut->read_bx, dut->read_phase, before / 3, before % 3, want / 3, want % 3);
    }
    // each window is registered from the cycle before, with the offset reduced by one cycle, and an offset
    // reaches the bounds four cycles after it is driven
    const Offsets& bounds = offsets_at(c - 4);
    const Offsets& next = offsets_at(c - 3);
    int position = window_position(c - 1);
    for (int l = 0; l < LINKS; l++) {
      // an offset change by other than whole crossings may mix old and new bounds for one cycle
      if ((next[l] - bounds[l]) % 3 != 0)
        continue;
      bool want = position >= 0 && in_gap(position + 1 - bounds[l]);
      bool got = (dut->gap_window >> l) & 1;
      if (got != want)
        fail("window", "gap window %d is %d with the counter at %d phase %d and arrival_offset %d%s", l, got,
             dut->bx, dut->phase, bounds[l],
             position != shown_position(c - 1) ? ", held on the counter before the load" : "");
    }

    // with the offsets moved as the top level moves them, every window lies where it lies without the moves
    if (test.follow_moves && c >= reference_from && valid && !glitched) {
      int window = 0;
      for (int l = 0; l < LINKS; l++) {
        bool want = in_gap(3 * reference + phase - test.arrival[l]);
        bool got = (dut->gap_window >> l) & 1;
        window |= got << l;
        if (got != want) {
          auto last = moves.upper_bound(c);
          std::string load = "no move yet";
          misplaced++;
          if (last != moves.begin()) {
            const Move& m = std::prev(last)->second;
            misplacing_loads.insert(m.cycle);
            load = "last load from " + std::to_string(m.from) + " to " + std::to_string(m.to) + " in cycle " +
                   std::to_string(m.cycle);
          }
          fail("reference", "gap window %d is %d, %d without the moves (counter %d phase %d, %s)", l, got, want,
               dut->bx, dut->phase, load.c_str());
        }
      }
      compared++;
      if (last_window >= 0)
        edges += __builtin_popcount(window ^ last_window);
      last_window = window;
    }

    // flags and counts in phase 1, three cycles after the previous marker acted
    if (phase == 1 && !glitched && c >= settled_from && c >= phase_known_from) {
      if (dut->armed != armed)
        fail("armed", "armed %d, expected %d", dut->armed, armed);
      if (dut->bc0_mismatch != mismatch)
        fail("mismatch", "bc0_mismatch %d, expected %d", dut->bc0_mismatch, mismatch);
      if (dut->recovery_request != recovery)
        fail("recovery", "recovery_request %d, expected %d", dut->recovery_request, recovery);
      if (dut->bc0_mismatch_count != mismatch_count)
        fail("mismatch", "bc0_mismatch_count %d, expected %lld", dut->bc0_mismatch_count, mismatch_count);
      if (dut->bc0_missing_count != missing_count)
        fail("missing", "bc0_missing_count %d, expected %lld", dut->bc0_missing_count, missing_count);
      if (dut->resync_count != resync_count)
        fail("resync", "resync_count %d, expected %lld", dut->resync_count, resync_count);
      bool busy = !valid || mismatch || recovery;
      if (dut->busy != busy)
        fail("busy", "busy %d, expected %d (set %d, mismatch %d, recovery %d)", dut->busy, busy, valid, mismatch,
             recovery);
      auto hand = test.at.find(crossing_of(c));
      if (hand != test.at.end()) {
        hand->second(*this);
        hands++;
      }
    }
    resync_pulses += dut->resync_seen;
  }

  void drive_offsets(long long cycle) {
    uint64_t packed = 0;
    for (int l = 0; l < LINKS; l++)
      packed |= (uint64_t)(offsets_at(cycle)[l] & 0xff) << (8 * l);
    dut->arrival_offset = packed;
  }

  void run() {
    long long end_tick = 12 * test.crossings;
    dut->clk = 0;
    dut->ref_clk = 0;
    dut->rst = 1;
    dut->ref_rst = 1;
    dut->bc0 = 0;
    dut->resync = 0;
    dut->arm = 0;
    dut->bc0_preset = test.preset;
    dut->read_offset = test.read_offset;
    drive_offsets(0);
    dut->eval();

    for (tick = 0; tick < end_tick; tick++) {
      // a glitch moves every later reference edge one core cycle later, or earlier with -4 ticks
      if (test.ref_glitch_crossing >= 0 && !glitched && tick == 12 * test.ref_glitch_crossing + 1) {
        ref_shift = test.ref_glitch_ticks;
        glitched = true;
        kept_valid = false;
        phase_known_from = cycle() + 12;
      }
      long long t = tick - ref_shift;
      bool ref_stopped = test.ref_stop_crossings.count(t / 12) != 0;
      bool core_rise = tick % 4 == 0, core_fall = tick % 4 == 2;
      bool ref_rise = t % 12 == 0 && !ref_stopped, ref_fall = t % 12 == 6 && !ref_stopped;
      long long c = cycle();
      if (ref_stopped && t % 12 == 0)
        kept_valid = false;

      if (core_rise && c > 0) {
        observe(c - 1);

        // model: the edge that ends cycle c - 1
        if (core_reset(c - 1)) {
          read_break = true;
          valid = false;
          armed = true;
          mismatch = recovery = phase_error = false;
          consecutive = 0;
          mismatch_count = missing_count = resync_count = 0;
          settled_from = 0;
          // the model follows a glitch that fell in the reset from the release on
          if (!core_reset(c)) {
            phase_known_from = c + 4;
            glitched = false;
          }
        } else {
          bool arm_now = test.arm_at_cycle.count(c - 1) != 0;
          if (c - 1 == marker_cycle)
            marker(arm_now);
          if (arm_now)
            arm();
        }
        // a late edge starts the new grid inside a counted crossing, which must not be counted twice
        if (phase_of(c) == 0 && crossing_of(c) != counted_crossing) {
          counted_crossing = crossing_of(c);
          if (valid)
            counter = (counter + 1) % ORBIT;
          if (valid || kept_valid)
            reference = (reference + 1) % ORBIT;
          if (kept_valid)
            kept = (kept + 1) % ORBIT;
        }

        // in running the model follows a glitch once the phase is known again
        if (glitched && c >= phase_known_from && !core_reset(c))
          glitched = false;
      }

      // the reference edge samples the pins, and the core sees it one core edge later
      // A late glitch repeats the edge of its crossing while the clock is still high, which the counter never sees.
      if (ref_rise && tick > 0 && !dut->ref_clk) {
        long long k = (tick - ref_shift) / 12;
        bool held = test.ref_reset_crossings.count(k - 1) != 0 || k < 2;
        bc0_sample = !held && bc0_pin;
        resync_sample = !held && resync_pin;
        marker_cycle = c + 1;
        if (glitched && k == test.ref_glitch_crossing + 1)
          phase_error = true;
        if (phase_known_from == 1LL << 60 && !core_reset(c))
          phase_known_from = c + 4;
      }

      if (core_rise)
        dut->clk = 1;
      if (core_fall)
        dut->clk = 0;
      if (ref_rise)
        dut->ref_clk = 1;
      if (ref_fall)
        dut->ref_clk = 0;
      dut->eval();

      // inputs of the new cycles
      if (core_rise) {
        dut->rst = core_reset(c);
        dut->arm = test.arm_at_cycle.count(c) != 0;
        dut->bc0_preset = test.preset_at(c);
        drive_offsets(c);
      }
      if (ref_rise) {
        long long k = (tick - ref_shift) / 12;
        dut->ref_rst = test.ref_reset_crossings.count(k) != 0 || k < 1;
      }
      if (t % 12 == 1) {
        long long k = (tick - ref_shift) / 12;
        bc0_pin = bc0_high(k);
        resync_pin = test.resync_at.count(k) != 0;
        dut->bc0 = bc0_pin;
        dut->resync = resync_pin;
      }
      dut->eval();
    }
  }
};

// cases

// a setting bc0: the orbit position that the counter shows in the crossing of bc0, and the move of its load
struct Setting {
  int position;
  int move;
};

// a case without periodic bc0, whose first bc0 sets the counter to the time base in crossing 20
static Case moving_case(const std::string& name, int first_position) {
  Case c;
  c.name = name;
  c.periodic = false;
  c.base = wrapped(first_position - 20, ORBIT);
  c.preset = first_position;
  c.bc0_at.insert(20);
  return c;
}

// Places each setting at the first crossing from `from` on in which the counter shows its position, at least
// `spacing` crossings after the previous one, with arm and bc0_preset given in phase 0 of that crossing. With
// `alternate` the moves go one crossing back and forth, so the counter is back on the time base after each pair.
// Returns the crossing of the last bc0.
static long long place_settings(Case& c, long long from, const std::vector<Setting>& settings, bool alternate,
                                int spacing) {
  std::set<std::pair<int, int>> todo;
  for (const Setting& s : settings)
    todo.insert({s.move, s.position});
  int counter = c.position(from), shift = 0;
  long long k = from, allowed = from, last = from;
  while (!todo.empty()) {
    auto pick = todo.end();
    if (k >= allowed && alternate) {
      pick = todo.find({shift == 0 ? -1 : 1, counter});
    } else if (k >= allowed) {
      for (auto it = todo.begin(); it != todo.end() && pick == todo.end(); ++it)
        if (it->second == counter)
          pick = it;
    }
    if (pick == todo.end()) {
      k++;
      counter = (counter + 1) % ORBIT;
      continue;
    }

    // the load falls in phase 1 of the next crossing, which the counter reaches unmoved
    int move = pick->first;
    c.bc0_at.insert(k);
    c.preset_from_cycle[3 * k] = wrapped(counter + move, ORBIT);
    c.arm_at_cycle.insert(3 * k);
    todo.erase(pick);
    shift += move;
    last = k;
    allowed = k + spacing;
    k += 2;
    counter = wrapped(counter + 2 + move, ORBIT);
  }
  return last;
}

static bool crosses_wrap(const Setting& s) {
  int at_load = (s.position + 1) % ORBIT;
  return at_load + s.move < 0 || at_load + s.move >= ORBIT;
}

static std::vector<Case> make_cases() {
  std::vector<Case> cases;

  // power-up: armed, unset and busy until the first bc0, which sets the counter
  for (int preset : {0, 1700, 3563}) {
    Case c;
    c.name = "powerup_preset_" + std::to_string(preset);
    c.preset = preset;
    c.base = (preset + ORBIT - 200) % ORBIT;
    c.crossings = ORBIT + 600;
    long long first = c.next_at(0, preset);
    c.at[first] = [](Bench& b) {
      b.expect(b.dut->armed && !b.dut->bx_valid && b.dut->busy && !b.dut->read_valid && b.dut->gap_window == 0,
               "case", "counter not armed, unset and busy before the first bc0");
    };
    c.at[first + 3] = [preset](Bench& b) {
      b.expect(!b.dut->armed && b.dut->bx_valid && !b.dut->busy && b.dut->bx == (preset + 3) % ORBIT, "case",
               "the first bc0 did not set the counter to bc0_preset + 1");
    };
    cases.push_back(c);
  }

  // in running, bc0 one crossing early in one orbit and late in a later one, each counted and then agreed
  {
    Case c;
    c.name = "bc0_early_late";
    c.crossings = 5 * ORBIT + 200;
    long long first = c.next_at(0, 0);
    c.bc0_shift_from[first + ORBIT - 10] = -1;
    c.bc0_shift_from[first + 2 * ORBIT - 10] = 0;
    c.bc0_shift_from[first + 3 * ORBIT - 10] = 1;
    c.bc0_shift_from[first + 4 * ORBIT - 10] = 0;
    c.at[first + ORBIT + 3] = [](Bench& b) {
      b.expect(b.dut->bc0_mismatch && b.dut->busy && b.dut->bc0_mismatch_count == 1 && !b.dut->recovery_request,
               "case", "early bc0 not flagged as one mismatch");
    };
    c.at[first + 2 * ORBIT + 3] = [](Bench& b) {
      b.expect(!b.dut->bc0_mismatch && !b.dut->busy && b.dut->bc0_mismatch_count == 1, "case",
               "bc0 back in place did not clear the mismatch");
    };
    c.at[first + 3 * ORBIT + 3] = [](Bench& b) {
      b.expect(b.dut->bc0_mismatch && b.dut->busy && b.dut->bc0_mismatch_count == 2 && !b.dut->recovery_request,
               "case", "late bc0 not flagged as one mismatch");
    };
    c.at[first + 4 * ORBIT + 3] = [](Bench& b) {
      b.expect(!b.dut->bc0_mismatch && !b.dut->busy && !b.dut->recovery_request, "case",
               "bc0 back in place did not clear the mismatch");
    };
    cases.push_back(c);
  }

  // two consecutive mismatches ask for recovery, which holds until arm, and the next bc0 then sets the counter
  for (int shift : {-1, 1, 40}) {
    Case c;
    c.name = "two_mismatches_" + std::string(shift < 0 ? "early" : shift == 1 ? "late" : "moved");
    c.crossings = 4 * ORBIT + 200;
    long long first = c.next_at(0, 0);
    c.bc0_shift_from[first + ORBIT - 100] = shift;
    long long arm_crossing = first + 2 * ORBIT + 1000;
    c.arm_at_cycle.insert(3 * arm_crossing + 2);
    c.at[first + 2 * ORBIT + 50] = [](Bench& b) {
      b.expect(b.dut->recovery_request && b.dut->busy && b.dut->bc0_mismatch_count == 2, "case",
               "two consecutive mismatches did not request recovery");
    };
    c.at[arm_crossing - 1] = [](Bench& b) {
      b.expect(b.dut->recovery_request, "case", "recovery_request did not hold until arm");
    };
    c.at[arm_crossing + 2] = [](Bench& b) {
      b.expect(!b.dut->recovery_request && !b.dut->bc0_mismatch && b.dut->armed && b.dut->bx_valid, "case",
               "arm did not clear the request and arm the counter");
    };
    c.at[first + 3 * ORBIT + 50] = [](Bench& b) {
      b.expect(!b.dut->armed && !b.dut->busy && b.dut->bc0_mismatch_count == 2, "case",
               "the armed bc0 did not set the counter");
    };
    cases.push_back(c);
  }

  // a resync arms the counter and keeps bx_valid, the same bc0 changes nothing, and a moved bc0 sets it
  for (int read : {19, 18, 20}) {
    Case c;
    c.name = "resync_read_offset_" + std::to_string(read);
    c.read_offset = read;
    c.crossings = 4 * ORBIT;
    long long first = c.next_at(0, 0);
    long long resync1 = first + 500, resync2 = first + ORBIT + 500;
    c.resync_at = {resync1, resync2};
    c.bc0_shift_from[first + 2 * ORBIT - 300] = 7;
    c.at[resync1 + 2] = [](Bench& b) {
      b.expect(b.dut->armed && b.dut->bx_valid && !b.dut->busy && b.dut->resync_count == 1, "case",
               "resync did not arm the counter with bx_valid kept");
    };
    c.at[first + ORBIT + 2] = [](Bench& b) {
      b.expect(!b.dut->armed && b.dut->bc0_mismatch_count == 0, "case", "bc0 after a resync did not disarm");
    };
    c.at[first + 2 * ORBIT + 7 + 3] = [](Bench& b) {
      b.expect(!b.dut->armed && b.dut->bc0_mismatch_count == 0 && b.dut->bx == 3, "case",
               "bc0 moved by 7 after a resync did not set the counter");
    };
    cases.push_back(c);
  }

  // a core reset in running arms the counter, stops the schedule, and the next bc0 sets it, moved or not
  // A moved bc0 moves the kept counter, so the bench moves the offsets and every window stays in place.
  for (int variant : {0, 1, 2}) {
    Case c;
    c.name = std::string("core_reset_") + (variant == 0 ? "same_bc0" : variant == 1 ? "moved_bc0" : "bc0_first_cycle");
    c.crossings = 3 * ORBIT;
    long long first = c.next_at(0, 0);
    long long start = first + 1200;
    for (long long k = 3 * start; k < 3 * start + 7; k++)
      c.core_reset_cycles.insert(k);
    c.expected_moves = variant == 1;
    if (variant == 1) {
      c.bc0_shift_from[first + ORBIT - 300] = -1;
      c.follow_moves = true;
    }
    if (variant == 2) {
      // the marker of the bc0 falls in the first cycle after the reset
      long long bc0_crossing = first + ORBIT;
      c.core_reset_cycles.clear();
      for (long long k = 3 * (bc0_crossing + 1) - 5; k < 3 * (bc0_crossing + 1) + 1; k++)
        c.core_reset_cycles.insert(k);
    }
    if (variant != 2)
      c.at[start + 10] = [](Bench& b) {
        b.expect(b.dut->armed && !b.dut->bx_valid && b.dut->busy && !b.dut->read_valid && b.dut->gap_window == 0 &&
                     b.dut->bc0_mismatch_count == 0,
                 "case", "core reset did not arm and clear the counter");
      };
    c.at[first + ORBIT + 3] = [variant](Bench& b) {
      b.expect(!b.dut->armed && b.dut->bx_valid && b.dut->bc0_mismatch_count == 0 && b.dut->bx == (variant == 1 ? 4 : 3),
               "case", "bc0 after the core reset did not set the counter");
    };
    cases.push_back(c);
  }

  // a core hold of 80 crossings released 120 crossings before the bc0 of the second orbit, with bc0_preset
  // changed in the hold so that the load after it sets the counter `move` crossings off the kept count
  auto core_hold = [](const std::string& name, int position, int move, const std::vector<int>& arrival) {
    Case c;
    c.name = name;
    c.bc0_position = position;
    c.preset = position;
    c.base = wrapped(position - 500, ORBIT);
    for (int l = 0; l < LINKS; l++)
      c.arrival[l] = arrival[l];
    long long load = c.next_at(0, position) + ORBIT;
    for (long long k = 3 * (load - 200); k < 3 * (load - 120); k++)
      c.core_reset_cycles.insert(k);
    c.preset_from_cycle[3 * (load - 160)] = wrapped(position + move, ORBIT);
    c.crossings = load + ORBIT + 300;
    c.follow_moves = true;
    c.expected_moves = 1;
    c.at[load + 3] = [position, move](Bench& b) {
      b.expect(!b.dut->armed && b.dut->bx_valid && b.dut->bx == wrapped(position + move + 3, ORBIT), "case",
               "bc0 after the core hold did not set the counter to bc0_preset + 1");
    };
    return c;
  };

  // one crossing behind inside the gap and in its last crossing, and one ahead at the start of the gap, where
  // the windows of offsets 3 to 7 open or close within the window hold
  const std::vector<int> gap_offsets = {-31, -12, -1, 9, 40}, hold_offsets = {-1, 3, 5, 7, 40};
  cases.push_back(core_hold("core_hold_behind_gap", 3500, -1, gap_offsets));
  cases.push_back(core_hold("core_hold_behind_gap_end", 3563, -1, hold_offsets));
  cases.push_back(core_hold("core_hold_ahead", 3443, 1, hold_offsets));

  // a reference reset in the hold keeps the marker, and so the kept count
  {
    Case c = core_hold("core_hold_reference_reset", 3500, -1, gap_offsets);
    long long load = c.next_at(0, 3500) + ORBIT;
    for (long long k = load - 180; k < load - 170; k++)
      c.ref_reset_crossings.insert(k);
    cases.push_back(c);
  }

  // the marker stopped for five crossings in the hold, one cycle late or one cycle early from a crossing in it:
  // the kept count ends, and the load after the hold sets the counter as at power-up
  for (int variant : {0, 1, 2}) {
    std::string name = variant == 0 ? "stopped" : variant == 1 ? "late" : "early";
    Case c = core_hold("core_hold_marker_" + name, 3500, -1, gap_offsets);
    long long load = c.next_at(0, 3500) + ORBIT;
    if (variant == 0)
      for (long long k = load - 170; k < load - 165; k++)
        c.ref_stop_crossings.insert(k);
    else
      c.ref_glitch_crossing = load - 170;
    c.ref_glitch_ticks = variant == 2 ? -4 : 4;
    c.expected_moves = 0;
    cases.push_back(c);
  }

  // a core hold before the counter was ever set leaves nothing kept, so the first bc0 is no move
  {
    Case c;
    c.name = "core_reset_before_first_bc0";
    c.preset = 1700;
    c.base = 1000;
    long long first = c.next_at(0, 1700);
    for (long long k = 3 * (first - 400); k < 3 * (first - 300); k++)
      c.core_reset_cycles.insert(k);
    c.crossings = first + ORBIT + 300;
    c.follow_moves = true;
    c.expected_moves = 0;
    c.at[first + 3] = [](Bench& b) {
      b.expect(!b.dut->armed && b.dut->bx_valid && b.dut->bx == 1703, "case",
               "the first bc0 after the core hold did not set the counter");
    };
    cases.push_back(c);
  }

  // arm in the cycle of a bc0 marker leaves the counter armed for the next bc0
  {
    Case c;
    c.name = "arm_with_bc0";
    c.crossings = 4 * ORBIT;
    long long first = c.next_at(0, 0);
    c.arm_at_cycle.insert(3 * (first + ORBIT + 1) + 1);
    c.bc0_shift_from[first + ORBIT + 100] = 5;
    c.at[first + ORBIT + 3] = [](Bench& b) {
      b.expect(b.dut->armed, "case", "a bc0 in the cycle of arm disarmed the counter");
    };
    c.at[first + 2 * ORBIT + 5 + 3] = [](Bench& b) {
      b.expect(!b.dut->armed && b.dut->bx == 3 && b.dut->bc0_mismatch_count == 0, "case",
               "the next bc0 did not set the counter");
    };
    cases.push_back(c);
  }

  // a reset of the crossing reference domain over a bc0, and a bc0 in its first cycle after the reset
  {
    Case c;
    c.name = "reference_reset";
    c.crossings = 4 * ORBIT;
    long long first = c.next_at(0, 0);
    for (long long k = first + ORBIT - 20; k < first + ORBIT + 20; k++)
      c.ref_reset_crossings.insert(k);
    // the last held crossing, and the bc0 sampled by the first edge after the release
    long long release = first + 2 * ORBIT;
    for (long long k = release - 30; k < release; k++)
      c.ref_reset_crossings.insert(k);
    c.at[first + ORBIT + 30] = [](Bench& b) {
      b.expect(b.dut->bc0_missing_count == 1 && b.dut->bc0_mismatch_count == 0 && !b.dut->busy, "case",
               "bc0 inside a reference reset not counted as missing");
    };
    c.at[release + 3] = [](Bench& b) {
      b.expect(b.dut->bc0_missing_count == 1 && b.dut->bc0_mismatch_count == 0, "case",
               "bc0 in the first cycle after the reference reset not sampled");
    };
    cases.push_back(c);
  }

  // a missing bc0 is counted and changes nothing else
  {
    Case c;
    c.name = "bc0_missing";
    c.crossings = 3 * ORBIT;
    long long first = c.next_at(0, 0);
    c.bc0_suppress.insert(first + ORBIT);
    c.at[first + ORBIT + 3] = [](Bench& b) {
      b.expect(b.dut->bc0_missing_count == 1 && !b.dut->bc0_mismatch && !b.dut->busy, "case",
               "missing bc0 not counted alone");
    };
    cases.push_back(c);
  }

  // read schedule and gap windows over a whole orbit at several offsets
  std::vector<std::pair<int, std::vector<int>>> offsets = {
      {19, {9, 0, 1, 2, 3}}, {0, {127, 100, 64, 37, 12}}, {1, {4, 5, 6, 7, 8}}, {127, {9, 10, 11, 126, 125}},
      {64, {18, 19, 20, 21, 22}}, {2, {-35, -34, -12, -1, 0}}};
  for (auto& [read, arrival] : offsets) {
    Case c;
    c.name = "schedule_read_offset_" + std::to_string(read);
    c.read_offset = read;
    for (int l = 0; l < LINKS; l++)
      c.arrival[l] = arrival[l];
    c.crossings = ORBIT + 500;
    cases.push_back(c);
  }

  // loads that move a set counter, at orbit positions around the gap and the window edges, with fixed offsets
  // A load that agrees is placed among them, and the wrap has a case of its own.
  const int spread_offsets[LINKS] = {-31, -12, -1, 9, 40};
  const std::vector<int> spread = {2, 12, 100, 1782, 3400, 3432, 3439, 3443, 3444, 3446, 3456, 3500, 3552, 3559,
                                   3561};
  for (auto [name, move] : std::vector<std::pair<std::string, int>>{{"behind", -1}, {"ahead", 1}, {"back_5", -5}}) {
    Case c = moving_case("move_" + name, 3000);
    std::copy(spread_offsets, spread_offsets + LINKS, c.arrival);
    std::vector<Setting> settings;
    for (int position : spread)
      if (!crosses_wrap({position, move}))
        settings.push_back({position, move});
    c.expected_moves = settings.size();
    if (move == -1)
      settings.push_back({1000, 0});
    c.crossings = place_settings(c, 24, settings, false, 4) + 300;
    cases.push_back(c);
  }
  {
    Case c = moving_case("move_across_wrap", 3000);
    std::copy(spread_offsets, spread_offsets + LINKS, c.arrival);
    std::vector<Setting> settings = {{3563, -1}, {3562, 1}, {1, -5}, {3560, 5}};
    c.expected_moves = settings.size();
    c.crossings = place_settings(c, 24, settings, false, 4) + 300;
    cases.push_back(c);
  }

  // every orbit position of the setting bc0, one crossing behind and one ahead, with the offsets moved as the
  // top level moves them
  {
    Case c = moving_case("move_sweep", 3000);
    std::copy(spread_offsets, spread_offsets + LINKS, c.arrival);
    c.follow_moves = true;
    std::vector<Setting> settings;
    for (int position = 0; position < ORBIT; position++) {
      settings.push_back({position, -1});
      settings.push_back({position, 1});
    }
    c.expected_moves = settings.size();
    c.crossings = place_settings(c, 24, settings, true, 4) + 300;
    c.groups = {{"windows", {"window", "reference"}}, {"flags", {}}};
    cases.push_back(c);
  }

  // a reference edge one core cycle late or early while the counter runs ends the kept count, and a later
  // load one crossing ahead at the start of the gap must still move the set counter with the windows held
  for (int ticks : {4, -4}) {
    Case c = moving_case(std::string("move_after_marker_") + (ticks > 0 ? "late" : "early"), 3000);
    std::copy(hold_offsets.begin(), hold_offsets.end(), c.arrival);
    c.ref_glitch_crossing = 200;
    c.ref_glitch_ticks = ticks;
    c.follow_moves = true;
    c.expected_moves = 1;
    long long load = place_settings(c, 300, {{3443, 1}}, false, 4);
    c.crossings = load + 300;
    c.at[220] = [](Bench& b) {
      b.expect(b.dut->phase_error && b.dut->bx_valid && !b.dut->armed, "case",
               "the marker out of phase did not set phase_error with the counter running");
    };
    c.at[load + 3] = [](Bench& b) {
      b.expect(!b.dut->armed && b.dut->bx_valid && b.dut->bx == 3447, "case",
               "the load after the marker out of phase did not move the counter to bc0_preset + 1");
    };
    cases.push_back(c);
  }

  // a reference edge one core cycle off sets phase_error and the phase follows the marker
  {
    Case c;
    c.name = "phase_error";
    c.crossings = 600;
    c.ref_glitch_crossing = 400;
    c.at[100] = [](Bench& b) { b.expect(!b.dut->phase_error, "case", "phase_error without a glitch"); };
    cases.push_back(c);
  }

  return cases;
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string only;
  for (int i = 1; i < argc; i++) {
    if (!strcmp(argv[i], "--only") && i + 1 < argc)
      only = argv[++i];
    if (!strcmp(argv[i], "--list")) {
      for (Case& c : make_cases()) {
        if (c.groups.empty())
          printf("bx_counter.%s\n", c.name.c_str());
        for (auto& [group, members] : c.groups)
          printf("bx_counter.%s.%s\n", c.name.c_str(), group.c_str());
      }
      return 0;
    }
  }
  // a group selects its case
  only = only.substr(0, only.find('.'));

  int failed = 0, run = 0;
  for (Case& c : make_cases()) {
    if (!only.empty() && c.name.find(only) == std::string::npos)
      continue;
    VerilatedContext context;
    context.commandArgs(argc, argv);
    Vbx_counter* dut = new Vbx_counter(&context);
    Bench bench(c, dut);
    bench.run();
    run++;
    printf("case %s: %lld loads, bx %d valid %d armed %d, mismatches %d missing %d resyncs %d (pulses %lld)\n",
           c.name.c_str(), bench.loads, dut->bx, dut->bx_valid, dut->armed, dut->bc0_mismatch_count,
           dut->bc0_missing_count, dut->resync_count, bench.resync_pulses);
    // a hand expectation that falls where the flags are not judged is never run, which fails the case
    if (bench.hands != (long long)c.at.size())
      bench.fail("case", "%lld of %zu hand expectations run", bench.hands, c.at.size());
    if (bench.resync_pulses != (long long)bench.resync_count)
      bench.fail("resync", "%lld resync_seen pulses for %lld resyncs", bench.resync_pulses, bench.resync_count);
    if (!bench.moves.empty() || c.expected_moves >= 0)
      printf("  %zu moves, %lld counter_moved pulses\n", bench.moves.size(), bench.moved_pulses);
    if (c.expected_moves >= 0 && (long long)bench.moves.size() != c.expected_moves)
      bench.fail("case", "%zu loads moved the counter, the case places %d", bench.moves.size(), c.expected_moves);
    if (c.follow_moves) {
      printf("  windows against the run without the moves: %lld cycles, %lld edges, %lld window values misplaced after "
             "%zu loads\n", bench.compared, bench.edges, bench.misplaced, bench.misplacing_loads.size());
      if (bench.compared == 0 || bench.edges == 0)
        bench.fail("reference", "no window compared with the run without the moves");
    }
    for (auto& [kind, count] : bench.kinds)
      printf("  %d failures of kind %s\n", count, kind.c_str());
    if (c.groups.empty()) {
      printf("RESULT bx_counter.%s %s\n", c.name.c_str(), bench.failures ? "FAIL" : "PASS");
    } else {
      std::set<std::string> named;
      for (auto& [group, members] : c.groups)
        named.insert(members.begin(), members.end());
      for (auto& [group, members] : c.groups) {
        int count = 0;
        for (auto& [kind, number] : bench.kinds)
          if (members.empty() ? !named.count(kind) : members.count(kind) != 0)
            count += number;
        printf("RESULT bx_counter.%s.%s %s\n", c.name.c_str(), group.c_str(), count ? "FAIL" : "PASS");
      }
    }
    failed += bench.failures != 0;
    delete dut;
  }
  if (run == 0) {
    printf("no case selected\n");
    return 2;
  }
  return failed ? 1 : 0;
}
