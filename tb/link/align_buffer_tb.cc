#include "Valign_buffer.h"
#include "verilated.h"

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

typedef unsigned __int128 u128;

// time in thirds of a picosecond, so both periods are whole numbers
static const long long CORE = 25000;
static const long long WORD = 37500;
static const int ORBIT = 3564;
static const int GAP = 3444;
static const int SLOTS = 16;
static const int LAP = 48;

static bool in_gap(int position) { return position >= GAP && position < ORBIT; }

static int wrapped(int value, int modulus) { return (value % modulus + modulus) % modulus; }

static u128 get72(const VlWide<3>& wide) {
  return (u128)wide[0] | ((u128)wide[1] << 32) | ((u128)(wide[2] & 0xff) << 64);
}

static void set72(VlWide<3>& wide, u128 value) {
  wide[0] = (uint32_t)value;
  wide[1] = (uint32_t)(value >> 32);
  wide[2] = (uint32_t)(value >> 64) & 0xff;
}

static std::string hex72(u128 value) {
  char text[32];
  snprintf(text, sizeof text, "%02x%016llx", (unsigned)(value >> 64) & 0xff, (unsigned long long)value);
  return text;
}

// frame order (slot 0 in bits 71:48, as on wr_stubs) to bus order (slot 0 in element 0), and back
static u128 reversed(u128 value) {
  u128 mask = ((u128)1 << 24) - 1;
  return ((value & mask) << 48) | (value & (mask << 24)) | ((value >> 48) & mask);
}

// a distinct set of stubs per crossing, slot 0 of the frame in bits 71:48 as on wr_stubs
static u128 stubs_for(long long global) {
  uint64_t state = (uint64_t)global * 0x9e3779b97f4a7c15ull + 0x1234567ull;
  u128 value = 0;
  for (int s = 0; s < 3; s++) {
    state ^= state >> 29;
    state *= 0xbf58476d1ce4e5b9ull;
    state ^= state >> 32;
    bool valid = s == 0 || (state & 3) != 0;
    uint32_t word = valid ? (0x800000u | (uint32_t)(state >> 8 & 0x7fffff)) : 0;
    value |= (u128)word << (48 - 24 * s);
  }
  return value;
}

struct Write {
  int label;
  bool error;
  u128 stubs;
  long long global;
};

struct Bench;

struct Case {
  std::string name;
  long long phase = 5000;
  int base = 100;
  int delay_words = 7;
  int read_offset = 19;
  long long first_global = 0;
  long long crossings = 200;
  int margin = 2, low = 1, high = 12;
  bool judge_slot_order = false;

  std::map<long long, Write> writes;
  std::set<long long> write_reset_words;
  std::set<long long> core_reset_cycles;
  std::map<long long, bool> aligned_at_word;
  std::map<long long, std::vector<int>> settings_at_cycle;
  std::map<long long, char> expect;
  std::map<long long, int> expect_window;

  // read schedule moves and stops, as bx_counter shows them
  // From a moved cycle on, the schedule runs the given number of cycles further behind, and read_valid is low in
  // that cycle. A stop holds read_valid low in [first, second).
  std::map<long long, int> schedule_moves;
  std::vector<std::pair<long long, long long>> read_stops;

  // cycles with counter_moved high and moved_by, at the moves of a set counter
  std::map<long long, int> counter_moves;
  bool confirm_moves = false;

  // the slack recorded after a core reset must equal the offset slack kept through it
  bool confirm_offset = false;

  // hand expectations, run with the outputs of the named core cycle
  std::map<long long, std::function<void(Bench&, long long)>> at;

  int position(long long global) const { return (int)(((long long)base + global) % ORBIT); }

  // every frame outside the gap, written delay_words word cycles after twice its crossing
  void plan_writes(long long from, long long to) {
    for (long long g = from; g < to; g++)
      if (!in_gap(position(g)))
        writes[2 * g + delay_words] = Write{position(g), false, stubs_for(g), g};
  }

  long long word_of(long long global) const { return 2 * global + delay_words; }

  int shift_at(long long cycle) const {
    auto it = schedule_moves.upper_bound(cycle);
    return it == schedule_moves.begin() ? 0 : std::prev(it)->second;
  }

  long long schedule_position(long long cycle) const { return cycle - read_offset - shift_at(cycle); }

  // core cycle in which crossing global is read, on the schedule that holds from cycle on
  long long read_cycle(long long global, long long from) const {
    return 3 * global + read_offset + shift_at(from);
  }

  void move_schedule(long long cycle, int crossings_back) {
    schedule_moves[cycle] = shift_at(cycle) + 3 * crossings_back;
  }

  // a bc0 load that moves a set counter by -crossings_back, as bx_counter flags it
  void move_counter(long long cycle, int crossings_back) {
    move_schedule(cycle, crossings_back);
    counter_moves[cycle] = wrapped(-crossings_back, 16);
  }
};

struct Expected {
  bool strobe = false;
  int bx = 0;
  u128 stubs = 0;
  bool late = false, error = false, gap = false, gap_write = false;
  bool certain = true;
  long long global = 0;
};

struct Measurement {
  long long cycle;
  int value;
  bool known;
  int in_window;
};

struct Bench {
  Case& test;
  Valign_buffer* dut;
  int failures = 0;
  std::map<std::string, int> kinds;

  long long core_edge = 0, word_edge = 0;

  // rx side of the model
  int toggle[SLOTS] = {};
  int memory_label[SLOTS] = {};
  bool memory_error[SLOTS] = {};
  u128 memory_stubs[SLOTS] = {};
  long long last_write_time[SLOTS];
  bool write_reset = false;
  bool link_aligned = false;
  long long reset_asserted_time = -1;

  // core side of the model
  int sync1[SLOTS] = {}, sync2[SLOTS] = {};
  bool arrival[SLOTS] = {};
  bool drop_unsure[SLOTS] = {};
  long long last_arrival = -1000000;
  bool previous_took = false, previous_unsure = false;
  int previous_slot = -1;
  long long previous_read = -1;
  bool refused[SLOTS] = {};
  int uncertain_reads[SLOTS] = {};
  long long uncertain_from[SLOTS], uncertain_to[SLOTS];
  std::map<long long, Expected> outputs;
  std::vector<std::pair<long long, bool>> aligned_history;
  std::vector<long long> aligned_changes;
  bool aligned_core = false;

  // slack
  std::vector<Measurement> measurements;
  bool recorded = false;
  int recorded_value = -1;
  std::set<int> recorded_choices;
  long long recorded_cycle = -1;
  int margin, low, high;

  // recorded slack moved with the counter, held until the next arrival can be measured
  std::set<int> moved_choices;
  long long moved_from = -1, moved_until = -1, unaligned_move = -10, unrecorded_move = -10;
  bool confirm_pending = false;
  int aligned_moves = 0, confirmed = 0, last_recorded_seen = -1, slack_before_move = -1;
  long long moved_checks = 0;

  // offset slack: equal to the recorded slack until a core reset, kept through it with its valid bit and moved
  // with the counter, and equal again once the first measurement after the reset is recorded
  enum OffsetMode { OFFSET_SYNCED, OFFSET_CAPTURE, OFFSET_KEPT, OFFSET_SETTLING };
  OffsetMode offset_mode = OFFSET_KEPT;
  int offset_kept = 0, offset_before = 0;
  bool offset_kept_valid = false, offset_valid_before = false, offset_valid_seen = false;
  long long offset_from = 0;
  std::set<int> offset_allowed;
  long long offset_synced_checks = 0, offset_kept_checks = 0;
  int offset_moves = 0, offset_confirmed = 0, offset_holds = 0;
  int noted = -1;
  size_t hands = 0;

  // counters as ranges, the low end excludes uncertain events
  long long late_min = 0, late_max = 0, error_min = 0, error_max = 0;
  long long gap_write_min = 0, gap_write_max = 0, slack_error_min = 0, slack_error_max = 0;
  std::vector<std::pair<long long, std::vector<long long>>> counter_history;

  // observed
  int hold_cycles = 0;
  u128 hold_stubs = 0;
  int hold_bx = 0;
  long long strobes = 0, judged = 0, delivered = 0, late_reads = 0, error_reads = 0, gap_reads = 0, frame_order = 0;

  Bench(Case& c, Valign_buffer* d) : test(c), dut(d), margin(c.margin), low(c.low), high(c.high) {
    for (int s = 0; s < SLOTS; s++) {
      last_write_time[s] = -1000000000;
      uncertain_from[s] = uncertain_to[s] = -1;
    }
  }

  void fail(const std::string& kind, long long cycle, const char* format, ...) __attribute__((format(printf, 4, 5))) {
    failures++;
    if (++kinds[kind] > 5)
      return;
    char text[512];
    va_list args;
    va_start(args, format);
    vsnprintf(text, sizeof text, format, args);
    va_end(args);
    printf("ERROR %s cycle %lld: %s\n", test.name.c_str(), cycle, text);
  }

  long long core_time(long long edge) const { return edge * CORE; }
  long long word_time(long long edge) const { return test.phase + edge * WORD; }

  // read schedule shown during core cycle c
  bool read_valid(long long cycle) const {
    if (test.schedule_moves.count(cycle))
      return false;
    for (auto& [first, end] : test.read_stops)
      if (cycle >= first && cycle < end)
        return false;
    return test.schedule_position(cycle) >= 3 * test.first_global;
  }
  long long read_global(long long cycle) const { return test.schedule_position(cycle) / 3; }
  int read_phase(long long cycle) const { return (int)(test.schedule_position(cycle) % 3); }
  bool core_reset(long long cycle) const { return test.core_reset_cycles.count(cycle) != 0; }

  // first core cycle in which the second synchronizer flop shows a change made at time t
  long long arrival_cycle(long long t) const { return t / CORE + 2; }

  int slack_of(long long cycle, int slot) const {
    long long global = read_global(cycle);
    int phase = read_phase(cycle);
    long long distance = 0;
    for (;; distance++) {
      int position = test.position(global + distance);
      if ((position & 15) == slot && !in_gap(position))
        break;
      if (distance > 200)
        return -1;
    }
    return (int)(((3 * distance - phase) % LAP + LAP) % LAP);
  }

  std::vector<long long> counters() const {
    return {late_min, late_max, error_min, error_max, gap_write_min, gap_write_max, slack_error_min, slack_error_max};
  }

  // edges of the write clock, the inputs of cycle w are sampled by edge w + 1
  void word_rise() {
    long long t = word_time(word_edge);
    bool reset = test.write_reset_words.count(word_edge - 1) != 0;
    if (reset) {
      if (!write_reset) {
        for (int s = 0; s < SLOTS; s++)
          if (toggle[s]) {
            // cleared between the assertion and this edge, so its arrival is known to a cycle
            long long early = arrival_cycle(reset_asserted_time), late = arrival_cycle(t);
            uncertain_from[s] = early;
            uncertain_to[s] = late;
          }
      }
      for (int s = 0; s < SLOTS; s++)
        toggle[s] = 0;
      write_reset = true;
    } else {
      write_reset = false;
      auto it = test.writes.find(word_edge - 1);
      if (it != test.writes.end()) {
        int slot = it->second.label & 15;
        toggle[slot] ^= 1;
        memory_label[slot] = it->second.label;
        memory_error[slot] = it->second.error;
        memory_stubs[slot] = it->second.stubs;
        last_write_time[slot] = t;
      }
    }

    dut->wr_clk = 1;
    dut->eval();

    // inputs for the cycle that starts here
    bool next_reset = test.write_reset_words.count(word_edge) != 0;
    if (next_reset && !write_reset)
      reset_asserted_time = t;
    dut->wr_rst = next_reset;
    auto next = test.writes.find(word_edge);
    if (next != test.writes.end()) {
      dut->wr_en = 1;
      dut->wr_crossing = next->second.label;
      dut->wr_error = next->second.error;
      set72(dut->wr_stubs, next->second.stubs);
    } else {
      dut->wr_en = 0;
      dut->wr_crossing = rand() & 0xfff;
      dut->wr_error = rand() & 1;
      set72(dut->wr_stubs, ((u128)rand() << 40) ^ (u128)rand());
    }
    auto aligned = test.aligned_at_word.find(word_edge);
    if (aligned != test.aligned_at_word.end() && aligned->second != link_aligned) {
      link_aligned = aligned->second;
      aligned_history.push_back({t, link_aligned});
      aligned_changes.push_back(arrival_cycle(t));
    }
    dut->link_aligned = link_aligned;
    dut->eval();
    word_edge++;
  }

  void word_fall() {
    dut->wr_clk = 0;
    dut->eval();
  }

  bool near_aligned_change(long long cycle) const {
    for (long long change : aligned_changes)
      if (cycle >= change - 1 && cycle <= change + 4)
        return true;
    return false;
  }

  // decision for a read made in core cycle c, taken at the edge that ends it
  void decide(long long c) {
    if (!read_valid(c) || read_phase(c) != 0 || core_reset(c))
      return;
    long long global = read_global(c);
    int bx = test.position(global);
    int slot = bx & 15;
    bool written = arrival[slot];
    bool again = previous_took && previous_slot == slot;
    Expected result;
    result.strobe = true;
    result.bx = bx;
    result.global = global;
    bool uncertain = uncertain_reads[slot] > 0;
    if (uncertain_from[slot] >= 0 && c >= uncertain_from[slot] && c < uncertain_to[slot])
      uncertain = true;
    if (written && last_write_time[slot] > core_time(c - 1))
      uncertain = true;
    if (written && drop_unsure[slot])
      uncertain = true;
    // a second read of one entry, with a core reset or a write of the slot since the first
    if (again && !written && (previous_unsure || last_write_time[slot] > core_time(previous_read - 1)))
      uncertain = true;
    // the refusal lasts one lap, so only the next read of the slot inherits the doubt
    if (uncertain) {
      result.certain = false;
      uncertain_reads[slot] = uncertain_reads[slot] > 0 ? uncertain_reads[slot] - 1 : 1;
    }
    bool fresh = (written || again) && memory_label[slot] == bx;

    if (in_gap(bx)) {
      // a gap read uses up a refusal and sets none
      result.gap = true;
      result.gap_write = written;
      refused[slot] = false;
    } else if (fresh && !refused[slot]) {
      result.error = memory_error[slot];
      result.stubs = memory_error[slot] ? 0 : memory_stubs[slot];
      refused[slot] = false;
    } else {
      result.late = true;
      refused[slot] = !fresh;
    }
    arrival[slot] = false;
    drop_unsure[slot] = false;
    previous_took = !result.gap && !result.late;
    previous_unsure = !result.certain;
    previous_slot = slot;
    previous_read = c;

    bool counted_late = result.late && aligned_core;
    bool maybe_late = result.late && (aligned_core || near_aligned_change(c));
    if (result.certain) {
      late_min += counted_late && !near_aligned_change(c);
      error_min += result.error;
      gap_write_min += result.gap_write;
    }
    late_max += maybe_late || (!result.certain);
    error_max += result.error || !result.certain;
    gap_write_max += result.gap_write || !result.certain;
    outputs[c + 2] = result;
  }

  void measure(long long c, const std::vector<int>& arrived) {
    int code = 0;
    bool steady = true, margin_only = true;
    for (long long k = c - 1; k <= c + 6; k++)
      if (!read_valid(k)) {
        steady = false;
        margin_only = margin_only && (k == c - 1 || k == c + 6);
      }
    bool known = steady;
    for (int slot : arrived) {
      code |= slot;
      if (uncertain_from[slot] >= 0 && c >= uncertain_from[slot] - 1 && c <= uncertain_to[slot])
        known = false;
    }
    if (arrived.size() > 1)
      known = false;
    int value = known ? slack_of(c, code) : -1;
    if (value < 0)
      known = false;

    Measurement m{c, value, known, -1};
    bool aligned = aligned_core || near_aligned_change(c);
    if (aligned_core && !near_aligned_change(c) && known) {
      if (!recorded) {
        recorded = true;
        recorded_value = value;
        recorded_cycle = c;
        recorded_choices.insert(value);
        m.in_window = value >= low && value <= high;
        if (confirm_pending) {
          confirm_pending = false;
          if (moved_choices.count(value))
            confirmed++;
          else if (test.confirm_moves)
            fail("move", c, "slack %d recorded after the move, which moved the recorded slack to %d", value,
                 *moved_choices.begin());
        }
      } else {
        m.in_window = value >= low && value <= high && abs(value - recorded_value) <= margin;
      }
      slack_error_min += m.in_window == 0;
      slack_error_max += m.in_window == 0;
    } else {
      if (aligned_core && known)
        recorded_choices.insert(value);
      // one cycle either side of the pipeline the measurement may be taken, against the schedule it saw
      if (aligned_core && !recorded && !steady && margin_only && arrived.size() == 1) {
        int possible = slack_of(c, code);
        if (possible >= 0)
          recorded_choices.insert(possible);
      }
      slack_error_max += aligned || !known;
    }
    measurements.push_back(m);
  }

  void core_rise() {
    long long c = core_edge;

    // outputs of cycle c - 1
    if (c > 0)
      observe(c - 1);

    // decision of the read in cycle c - 1 and the state the reset leaves
    if (c > 0) {
      decide(c - 1);
      if (core_reset(c - 1)) {
        // the arrivals stay, and the refusals go
        for (int s = 0; s < SLOTS; s++)
          refused[s] = false;
        previous_unsure = true;
        for (auto it = outputs.begin(); it != outputs.end();)
          it = it->first >= c - 1 ? outputs.erase(it) : std::next(it);
        recorded = false;
        recorded_value = -1;
        recorded_choices.clear();
        moved_until = -1;
        confirm_pending = false;
        late_min = late_max = error_min = error_max = 0;
        gap_write_min = gap_write_max = slack_error_min = slack_error_max = 0;
        measurements.clear();
      }
    }

    // synchronizers, and the slack of the toggles that arrive in cycle c
    std::vector<int> arrived;
    for (int s = 0; s < SLOTS; s++) {
      int before = sync2[s];
      sync2[s] = sync1[s];
      sync1[s] = toggle[s];
      if (sync2[s] != before)
        arrived.push_back(s);
    }
    bool was_aligned = aligned_core;
    aligned_core = false;
    for (auto& [time, value] : aligned_history)
      if (time < core_time(c - 1))
        aligned_core = value;
    if (was_aligned != aligned_core)
      recorded = false;

    // arrival flags, dropped once the link has been quiet for 64 cycles
    // A read 64 cycles after the last arrival still takes its entry and one 66 cycles after it must not. The cycle
    // between is left free, since the arrival can be counted from the cycle that shows it or the one after.
    for (int s : arrived) {
      arrival[s] = true;
      drop_unsure[s] = false;
      last_arrival = c;
    }
    if (!arrived.empty() && c >= moved_from && c < moved_until)
      moved_until = c;
    long long quiet = c - last_arrival;
    for (int s = 0; s < SLOTS; s++) {
      if (quiet > 65)
        arrival[s] = drop_unsure[s] = false;
      else if (quiet == 65 && arrival[s])
        drop_unsure[s] = true;
    }

    // a counter move takes the recorded slack with it while aligned, three cycles per crossing modulo one lap
    auto move = test.counter_moves.find(c);
    if (move != test.counter_moves.end() && !core_reset(c) && !near_aligned_change(c)) {
      moved_choices.clear();
      if (aligned_core && recorded) {
        for (int value : recorded_choices)
          moved_choices.insert(wrapped(value - 3 * move->second, LAP));
        slack_before_move = recorded_value;
        moved_from = c + 1;
        moved_until = 1LL << 60;
        confirm_pending = true;
        aligned_moves++;
      } else if (!aligned_core) {
        unaligned_move = c;
      } else {
        unrecorded_move = c;
      }
    }

    // the kept offset slack moves with the counter while aligned and is given up when the alignment goes,
    // each from the next cycle on
    if (offset_mode == OFFSET_KEPT) {
      if (move != test.counter_moves.end() && aligned_core && !core_reset(c)) {
        offset_keep(c + 1, wrapped(offset_kept - 3 * move->second, LAP), offset_kept_valid);
        offset_moves += offset_kept_valid;
      }
      if (!aligned_core && offset_kept_valid)
        offset_keep(c + 1, offset_kept, false);
      // the first arrival that the schedule can measure may record a new value
      if (!arrived.empty() && read_valid(c) && !core_reset(c) && (aligned_core || near_aligned_change(c)))
        offset_mode = OFFSET_SETTLING;
    }

    // a cycle without the schedule drops the measurements in flight, and the next one is recorded
    if (!read_valid(c)) {
      recorded = false;
      recorded_choices.clear();
    }
    if (!arrived.empty() && !core_reset(c) && !core_reset(c - 1))
      measure(c, arrived);
    counter_history.push_back({c, counters()});

    dut->clk = 1;
    dut->eval();

    // inputs of cycle c
    dut->rst = core_reset(c);
    dut->read_valid = read_valid(c);
    dut->read_bx = read_valid(c) ? test.position(read_global(c)) : rand() & 0xfff;
    dut->read_phase = read_valid(c) ? read_phase(c) : rand() % 3;
    dut->counter_moved = move != test.counter_moves.end();
    dut->moved_by = move != test.counter_moves.end() ? move->second : rand() & 15;
    auto setting = test.settings_at_cycle.find(c);
    if (setting != test.settings_at_cycle.end()) {
      margin = setting->second[0];
      low = setting->second[1];
      high = setting->second[2];
      // a fourth value places the window around the recorded slack, as at commissioning
      if (setting->second.size() > 3) {
        low += dut->slack_recorded;
        high += dut->slack_recorded;
      }
    }
    dut->slack_margin = margin;
    dut->slack_low = low;
    dut->slack_high = high;
    dut->eval();
    core_edge++;
  }

  void core_fall() {
    dut->clk = 0;
    dut->eval();
  }

  void offset_keep(long long from, int value, bool valid) {
    offset_before = offset_kept;
    offset_valid_before = offset_kept_valid;
    offset_kept = value;
    offset_kept_valid = valid;
    offset_from = from;
  }

  // values that a measurement in flight at cycle c may have left in the offset slack
  void allow_recent(long long c) {
    for (auto& m : measurements)
      if (m.cycle >= c - 12 && m.known)
        offset_allowed.insert(m.value);
    offset_allowed.insert(recorded_choices.begin(), recorded_choices.end());
  }

  // the offset slack has no core reset, so it is judged in every cycle
  void offset_check(long long c) {
    bool reset = core_reset(c);
    switch (offset_mode) {
    case OFFSET_SYNCED:
      offset_synced_checks++;
      if (dut->offset_slack != dut->slack_recorded || dut->offset_valid != dut->slack_valid)
        fail("offset", c, "offset_slack %d valid %d, slack_recorded %d valid %d", dut->offset_slack,
             dut->offset_valid, dut->slack_recorded, dut->slack_valid);
      // the edge that ends the first reset cycle can still record a measurement
      if (reset) {
        offset_allowed = {dut->offset_slack};
        allow_recent(c);
        offset_valid_seen = dut->offset_valid;
        offset_mode = OFFSET_CAPTURE;
      }
      break;
    case OFFSET_CAPTURE:
      if (!offset_allowed.count(dut->offset_slack))
        fail("offset", c, "offset_slack %d after the core reset, %d before it", dut->offset_slack,
             *offset_allowed.begin());
      if (dut->offset_valid < offset_valid_seen && !near_aligned_change(c))
        fail("offset", c, "offset_valid cleared by the core reset");
      offset_kept = offset_before = dut->offset_slack;
      offset_kept_valid = offset_valid_before = dut->offset_valid;
      offset_from = c;
      offset_holds += offset_kept_valid;
      offset_mode = OFFSET_KEPT;
      break;
    case OFFSET_KEPT: {
      int value = c >= offset_from ? offset_kept : offset_before;
      bool valid = c >= offset_from ? offset_kept_valid : offset_valid_before;
      if (near_aligned_change(c))
        break;
      offset_kept_checks++;
      if (dut->offset_valid != valid)
        fail("offset", c, "offset_valid %d, expected %d%s", dut->offset_valid, valid,
             reset ? " in the core reset" : "");
      else if (valid && dut->offset_slack != value)
        fail("offset", c, "offset_slack %d, expected %d kept%s", dut->offset_slack, value,
             offset_moves ? " and moved with the counter" : "");
      break;
    }
    case OFFSET_SETTLING:
      if (reset) {
        offset_allowed = {offset_kept};
        allow_recent(c);
        offset_valid_seen = false;
        offset_mode = OFFSET_CAPTURE;
      } else if (recorded && c > recorded_cycle + 12 && !near_aligned_change(c)) {
        if (test.confirm_offset && offset_kept_valid) {
          if (dut->slack_recorded != offset_kept)
            fail("offset", c, "slack %d recorded after the core reset, the kept offset slack is %d",
                 dut->slack_recorded, offset_kept);
          else
            offset_confirmed++;
        }
        offset_mode = OFFSET_SYNCED;
      }
      break;
    }
  }

  // counter value against its range, allowing the pipeline a dozen cycles
  void counter_check(const char* name, long long value, int index) {
    long long lowest = 0, highest = 0;
    size_t n = counter_history.size();
    for (size_t i = n > 13 ? n - 13 : 0; i < n; i++) {
      if (i == (n > 13 ? n - 13 : 0))
        lowest = counter_history[i].second[index];
      highest = std::max(highest, counter_history[i].second[index + 1]);
      lowest = std::min(lowest, counter_history[i].second[index]);
    }
    highest = std::min<long long>(highest, 65535);
    lowest = std::min<long long>(lowest, 65535);
    if (value < lowest || value > highest)
      fail(name, core_edge - 1, "%s is %lld, expected %lld to %lld", name, value, lowest, highest);
  }

  void observe(long long c) {
    offset_check(c);
    auto hand = test.at.find(c);
    if (hand != test.at.end()) {
      hand->second(*this, c);
      hands++;
    }

    bool strobe = dut->strobe;
    u128 stubs = get72(dut->stubs);
    int bx = dut->bx;
    auto it = outputs.find(c);
    bool in_reset = core_reset(c) || core_reset(c - 1);

    if (in_reset && strobe)
      fail("reset strobe", c, "strobe while rst is high or in the first cycle after it");
    // a read whose strobe would fall in the reset or the cycle after it is cancelled by the reset
    if (in_reset && it != outputs.end()) {
      outputs.erase(it);
      it = outputs.end();
    }
    if (it == outputs.end()) {
      if (strobe && !in_reset)
        fail("strobe", c, "strobe without a read two cycles earlier");
    } else {
      Expected& e = it->second;
      if (!strobe) {
        fail("strobe", c, "no strobe two cycles after the read of crossing %d", e.bx);
      } else {
        strobes++;
        char got_kind = dut->gap ? (dut->gap_write ? 'W' : 'G') : dut->late ? 'L' : dut->error ? 'E' : 'O';
        late_reads += dut->late;
        error_reads += dut->error;
        gap_reads += dut->gap;
        if (bx != e.bx)
          fail("bx", c, "strobe for crossing %d carries bx %d", e.bx, bx);

        // stubs only ever of the crossing read, whatever the flags
        u128 own = stubs_for(e.global);
        if (stubs != 0 && stubs != reversed(own)) {
          if (stubs == own) {
            // the element order has its own case, the others judge the contents only
            if (test.judge_slot_order)
              fail("slot order", c, "crossing %d: stubs %s carry slot 0 of the frame in element 2, not element 0",
                   e.bx, hex72(stubs).c_str());
            else
              frame_order++;
          }
          else
            fail("stale", c, "crossing %d: stubs %s are not those of the crossing (%s)", e.bx,
                 hex72(stubs).c_str(), hex72(reversed(own)).c_str());
        }
        if ((dut->late || dut->error || dut->gap) && stubs != 0)
          fail("flagged stubs", c, "crossing %d: stubs with late %d error %d gap %d", e.bx, dut->late, dut->error,
               dut->gap);
        if (stubs != 0 && (stubs == own || stubs == reversed(own)))
          delivered++;

        if (e.certain) {
          judged++;
          u128 want = e.stubs;
          bool stubs_ok = stubs == reversed(want) || (want != 0 && stubs == want);
          if (!stubs_ok || dut->late != e.late || dut->error != e.error || dut->gap != e.gap ||
              dut->gap_write != e.gap_write)
            fail("read", c, "crossing %d (global %lld): late %d error %d gap %d gap_write %d stubs %s, expected %d %d %d %d %s",
                 e.bx, e.global, dut->late, dut->error, dut->gap, dut->gap_write, hex72(stubs).c_str(), e.late,
                 e.error, e.gap, e.gap_write, hex72(reversed(want)).c_str());
        }
        auto window = test.expect_window.find(e.global);
        if (window != test.expect_window.end() && window->second != dut->slack_in_window)
          fail("case", c, "crossing %d (global %lld): slack_in_window %d with slack %d, the case expects %d", e.bx,
               e.global, dut->slack_in_window, dut->slack, window->second);
        auto hand = test.expect.find(e.global);
        if (hand != test.expect.end() && hand->second != got_kind)
          fail("case", c, "crossing %d (global %lld): read as %c, the case expects %c", e.bx, e.global, got_kind,
               hand->second);
        else if (hand != test.expect.end() && hand->second == 'O' && stubs != reversed(own) &&
                 (stubs != own || test.judge_slot_order))
          fail("case", c, "crossing %d (global %lld): stubs %s, the case expects those of the crossing", e.bx,
               e.global, hex72(stubs).c_str());
        hold_cycles = 2;
        hold_stubs = stubs;
        hold_bx = bx;
      }
      outputs.erase(it);
    }
    if (!strobe && hold_cycles > 0) {
      if (stubs != hold_stubs || bx != hold_bx)
        fail("hold", c, "stubs or bx changed within the crossing of the strobe");
      hold_cycles--;
    }

    // aligned follows link_aligned through its synchronizer
    if (!near_aligned_change(c) && !in_reset && dut->aligned != aligned_core)
      fail("aligned", c, "aligned %d, link_aligned %d", dut->aligned, link_aligned);

    // slack, status and counters
    if (!in_reset) {
      std::set<int> values, windows;
      bool any = false, settled = false;
      for (auto m = measurements.rbegin(); m != measurements.rend(); ++m) {
        if (m->cycle > c)
          continue;
        if (!m->known)
          any = true;
        values.insert(m->value);
        windows.insert(m->in_window);
        if (m->cycle < c - 12) {
          settled = true;
          break;
        }
      }
      // the outputs start from zero after a core reset
      if (!settled) {
        values.insert(0);
        windows.insert(-1);
      }
      if (!any && !values.count(dut->slack) && c > test.read_offset + 3 * test.first_global + 60) {
        std::string list;
        for (int v : values)
          list += " " + std::to_string(v);
        fail("slack", c, "slack %d, expected one of the last measurements:%s", dut->slack, list.c_str());
      }
      if (aligned_core && recorded && !near_aligned_change(c) && c > recorded_cycle + 12) {
        if (!dut->slack_valid)
          fail("slack", c, "no slack recorded while aligned");
        else if (!recorded_choices.count(dut->slack_recorded))
          fail("slack", c, "slack_recorded %d, expected %d", dut->slack_recorded, recorded_value);
        if (!any && !windows.count(-1) && !windows.count(dut->slack_in_window))
          fail("window", c, "slack_in_window %d after slack %d with recorded %d, window %d to %d margin %d",
               dut->slack_in_window, dut->slack, dut->slack_recorded, low, high, margin);
      }
      if (c >= moved_from && c <= moved_until && !moved_choices.empty()) {
        moved_checks++;
        if (!dut->slack_valid)
          fail("move", c, "slack_valid low after the counter moved");
        else if (!moved_choices.count(dut->slack_recorded))
          fail("move", c, "slack_recorded %d after the counter moved, expected %d", dut->slack_recorded,
               *moved_choices.begin());
      }
      if (c == unaligned_move + 1) {
        moved_checks++;
        if (dut->slack_valid || dut->slack_recorded != last_recorded_seen)
          fail("move", c, "slack_recorded %d valid %d after a move while not aligned, %d before it",
               dut->slack_recorded, dut->slack_valid, last_recorded_seen);
      }
      // a move before the first slack recorded after a core reset leaves slack_valid low
      if (c == unrecorded_move + 1) {
        moved_checks++;
        if (dut->slack_valid)
          fail("move", c, "slack_valid high after a move with no slack recorded since the core reset");
      }
      last_recorded_seen = dut->slack_recorded;
      counter_check("late_count", dut->late_count, 0);
      counter_check("error_entry_count", dut->error_entry_count, 2);
      counter_check("gap_write_count", dut->gap_write_count, 4);
      counter_check("slack_error_count", dut->slack_error_count, 6);
    }
  }

  void run() {
    long long end_cycle = test.read_cycle(test.first_global + test.crossings, 1LL << 60) + 6;
    dut->clk = 0;
    dut->wr_clk = 0;
    dut->rst = 1;
    dut->wr_rst = 1;
    dut->wr_en = 0;
    dut->read_valid = 0;
    dut->link_aligned = 0;
    dut->eval();
    const long long never = 1LL << 62;
    while (core_edge < end_cycle) {
      long long rise_core = core_time(core_edge);
      long long rise_word = word_time(word_edge);
      long long fall_core = dut->clk ? core_time(core_edge - 1) + CORE / 2 : never;
      long long fall_word = dut->wr_clk ? word_time(word_edge - 1) + WORD / 2 : never;
      long long t = std::min(std::min(rise_core, rise_word), std::min(fall_core, fall_word));
      if (t == fall_core)
        core_fall();
      else if (t == fall_word)
        word_fall();
      else if (t == rise_core)
        core_rise();
      else
        word_rise();
    }
    for (auto& [cycle, e] : outputs)
      if (cycle < core_edge - 1)
        fail("strobe", cycle, "read of crossing %d never came out", e.bx);
    if (!test.counter_moves.empty() && moved_checks == 0)
      fail("move", core_edge, "no cycle judged the recorded slack after a counter move");
    if (test.confirm_moves && confirmed != aligned_moves)
      fail("move", core_edge, "%d of %d moves confirmed by the next recorded slack", confirmed, aligned_moves);
    if (hands != test.at.size())
      fail("case", core_edge, "%zu of %zu hand expectations run", hands, test.at.size());
    if (offset_synced_checks == 0)
      fail("offset", core_edge, "offset_slack never compared with slack_recorded");
    if (test.confirm_offset && (offset_holds == 0 || offset_confirmed == 0))
      fail("offset", core_edge, "%d core resets kept a valid offset slack, %d confirmed by the next recorded slack",
           offset_holds, offset_confirmed);
  }
};

// cases

static long long start_global = 10;

static Case base_case(const std::string& name, long long phase, int base) {
  Case c;
  c.name = name;
  c.phase = phase;
  c.base = base;
  c.first_global = start_global;
  c.crossings = 160;
  // both resets for the first cycles, writes from two crossings before the first read
  for (long long w = 0; w < 8; w++)
    c.write_reset_words.insert(w);
  for (long long k = 0; k < 12; k++)
    c.core_reset_cycles.insert(k);
  c.aligned_at_word[0] = false;
  c.aligned_at_word[2 * (start_global + 20)] = true;
  return c;
}

static std::vector<Case> make_cases() {
  std::vector<Case> cases;

  // slot 0 of the frame in element 0 of the stubs
  {
    Case c = base_case("slot_order", 1000, 150);
    c.judge_slot_order = true;
    c.plan_writes(start_global, start_global + c.crossings);
    cases.push_back(c);
  }

  // right stubs for the right crossing, with the slack recorded at alignment, at three write phases
  for (long long phase : {1000LL, 16000LL, 30000LL}) {
    Case c = base_case("stubs_phase_" + std::to_string(phase / 3) + "ps", phase, 200);
    c.plan_writes(start_global, start_global + c.crossings);
    for (long long g = start_global; g < start_global + c.crossings; g++)
      c.expect[g] = 'O';
    cases.push_back(c);
  }

  // a dropped frame is late, and its slot is refused one lap later
  {
    Case c = base_case("dropped_frame", 8000, 300);
    c.plan_writes(start_global, start_global + c.crossings);
    long long drop = start_global + 60;
    c.writes.erase(c.word_of(drop));
    for (long long g = start_global; g < start_global + c.crossings; g++)
      c.expect[g] = 'O';
    c.expect[drop] = 'L';
    c.expect[drop + 16] = 'L';
    cases.push_back(c);
  }

  // a frame that failed its CRC is written as an empty error entry
  {
    Case c = base_case("crc_error_entry", 8000, 400);
    c.plan_writes(start_global, start_global + c.crossings);
    for (long long g = start_global; g < start_global + c.crossings; g++)
      c.expect[g] = 'O';
    for (long long bad : {start_global + 50, start_global + 51, start_global + 90}) {
      Write& w = c.writes[c.word_of(bad)];
      w.error = true;
      w.stubs = 0;
      c.expect[bad] = 'E';
    }
    cases.push_back(c);
  }

  // a frame written just after its read, its slot refused one lap later and taken again the lap after
  for (int extra : {5, 7, 9}) {
    Case c = base_case("late_frame_" + std::to_string(extra) + "_words", 14000, 500);
    c.plan_writes(start_global, start_global + c.crossings);
    long long victim = start_global + 70;
    Write w = c.writes[c.word_of(victim)];
    c.writes.erase(c.word_of(victim));
    c.writes[c.word_of(victim) + extra] = w;
    for (long long g = start_global; g < start_global + c.crossings; g++)
      c.expect[g] = 'O';
    c.expect[victim] = 'L';
    c.expect[victim + 16] = 'L';
    cases.push_back(c);
  }

  // a late frame whose successor one lap later is lost, so the slot holds the older crossing
  {
    Case c = base_case("late_frame_then_dropped", 14000, 600);
    c.plan_writes(start_global, start_global + c.crossings);
    long long victim = start_global + 70;
    Write w = c.writes[c.word_of(victim)];
    c.writes.erase(c.word_of(victim));
    c.writes[c.word_of(victim) + 5] = w;
    c.writes.erase(c.word_of(victim + 16));
    for (long long g = start_global; g < start_global + c.crossings; g++)
      c.expect[g] = 'O';
    c.expect[victim] = 'L';
    c.expect[victim + 16] = 'L';
    c.expect[victim + 32] = 'L';
    cases.push_back(c);
  }

  // an entry in time but with the full crossing number of another lap
  {
    Case c = base_case("wrong_crossing_entry", 14000, 700);
    c.plan_writes(start_global, start_global + c.crossings);
    long long victim = start_global + 70;
    Write& w = c.writes[c.word_of(victim)];
    w.label = (w.label + 16) % ORBIT;
    w.stubs = stubs_for(victim + 16);
    w.global = victim + 16;
    for (long long g = start_global; g < start_global + c.crossings; g++)
      c.expect[g] = 'O';
    c.expect[victim] = 'L';
    c.expect[victim + 16] = 'L';
    cases.push_back(c);
  }

  // a link stopped for 40 crossings, longer than the buffer
  {
    Case c = base_case("stopped_link", 20000, 800);
    c.crossings = 240;
    c.plan_writes(start_global, start_global + c.crossings);
    long long stop = start_global + 60;
    for (long long g = stop; g < stop + 40; g++)
      c.writes.erase(c.word_of(g));
    for (long long g = start_global; g < start_global + c.crossings; g++)
      c.expect[g] = g >= stop && g < stop + 56 ? 'L' : 'O';
    cases.push_back(c);
  }

  // reads across the orbit gap and the orbit wrap
  {
    Case c = base_case("orbit_gap", 24000, 3300);
    c.crossings = 400;
    c.plan_writes(start_global, start_global + c.crossings);
    for (long long g = start_global; g < start_global + c.crossings; g++)
      c.expect[g] = in_gap(c.position(g)) ? 'G' : 'O';
    cases.push_back(c);
  }

  // a frame written into the gap is flagged, and its slack belongs to the crossing after the wrap
  {
    Case c = base_case("gap_write", 24000, 3300);
    c.crossings = 400;
    c.plan_writes(start_global, start_global + c.crossings);
    long long planted = 3460 - 3300;
    c.writes[c.word_of(planted)] = Write{3460, false, stubs_for(planted), planted};
    for (long long g = start_global; g < start_global + c.crossings; g++)
      c.expect[g] = in_gap(c.position(g)) ? 'G' : 'O';
    c.expect[planted] = 'W';
    cases.push_back(c);
  }

  // reads starting inside the gap, then the first frames after the wrap
  {
    Case c = base_case("orbit_wrap_start", 12000, 3500);
    c.crossings = 200;
    c.plan_writes(start_global, start_global + c.crossings);
    for (long long g = start_global; g < start_global + c.crossings; g++)
      c.expect[g] = in_gap(c.position(g)) ? 'G' : 'O';
    cases.push_back(c);
  }

  // the write moved one crossing later, back, then one crossing earlier
  {
    Case c = base_case("slack_shift_margin", 4000, 900);
    c.crossings = 300;
    long long later = start_global + 80, back = start_global + 140, earlier = start_global + 200;
    for (long long g = start_global; g < start_global + c.crossings; g++) {
      if (in_gap(c.position(g)))
        continue;
      long long word = c.word_of(g);
      if (g >= later && g < back)
        word += 2;
      if (g >= earlier)
        word -= 2;
      if (g == back - 1 || g == earlier - 1)
        continue;
      c.writes[word] = Write{c.position(g), false, stubs_for(g), g};
    }
    for (long long g = start_global; g < start_global + c.crossings; g++)
      c.expect[g] = 'O';
    c.expect[back - 1] = 'L';
    c.expect[back - 1 + 16] = 'L';
    c.expect[earlier - 1] = 'L';
    c.expect[earlier - 1 + 16] = 'L';
    for (long long g : {later - 20, back + 30, back + 40})
      c.expect_window[g] = 1;
    for (long long g : {later + 10, later + 40, earlier + 10, earlier + 50})
      c.expect_window[g] = 0;
    cases.push_back(c);
  }

  // the same shifts caught by a window of one cycle each side, with the widest margin
  {
    Case c = base_case("slack_shift_window", 4000, 1000);
    c.crossings = 300;
    c.margin = 7;
    long long later = start_global + 80, back = start_global + 140, earlier = start_global + 200;
    for (long long g = start_global; g < start_global + c.crossings; g++) {
      if (in_gap(c.position(g)))
        continue;
      long long word = c.word_of(g);
      if (g >= later && g < back)
        word += 2;
      if (g >= earlier)
        word -= 2;
      if (g == back - 1 || g == earlier - 1)
        continue;
      c.writes[word] = Write{c.position(g), false, stubs_for(g), g};
    }
    // the window is set to the recorded slack less one and plus one
    c.settings_at_cycle[3 * (start_global + 40)] = {7, -1, 1, 1};
    for (long long g = start_global; g < start_global + c.crossings; g++)
      c.expect[g] = 'O';
    c.expect[back - 1] = 'L';
    c.expect[back - 1 + 16] = 'L';
    c.expect[earlier - 1] = 'L';
    c.expect[earlier - 1 + 16] = 'L';
    for (long long g : {later - 20, back + 30, back + 40})
      c.expect_window[g] = 1;
    for (long long g : {later + 10, later + 40, earlier + 10, earlier + 50})
      c.expect_window[g] = 0;
    cases.push_back(c);
  }

  // reset of the write side alone, with writes offered during the reset and one in the first cycle after it
  for (auto [phase, offset] : std::vector<std::pair<long long, long long>>{{6000, 80}, {26000, 96}}) {
    Case c = base_case("write_reset_" + std::to_string(offset), phase, 1100);
    c.crossings = 260;
    c.plan_writes(start_global, start_global + c.crossings);
    long long first = c.word_of(start_global + offset) - 1;
    for (long long w = first; w < first + 9; w++)
      c.write_reset_words.insert(w);
    // the link view drops with the reset and returns some crossings later
    c.aligned_at_word[first] = false;
    c.aligned_at_word[first + 2 * 60] = true;
    // the planned write of the cycle after the reset is the one taken in the first edge after it
    long long after = first + 9;
    long long resumed = (after - c.delay_words) / 2;
    if (!c.writes.count(after) || c.writes[after].global != resumed) {
      printf("case %s: no write planned in the first cycle after the reset\n", c.name.c_str());
      exit(2);
    }
    // its toggle arrives whatever the reset did to the toggle before
    c.expect[resumed] = 'O';
    for (long long g = resumed + 32; g < start_global + c.crossings; g++)
      c.expect[g] = 'O';
    cases.push_back(c);
  }

  // reset of the read side alone, with reads during it and one in the first cycle after it
  for (int length : {1, 5}) {
    Case c = base_case("read_reset_" + std::to_string(length) + "_cycles", 9000, 1200);
    c.crossings = 200;
    c.plan_writes(start_global, start_global + c.crossings);
    long long read_cycle = 3 * (start_global + 90) + c.read_offset;
    for (long long k = read_cycle - length; k < read_cycle; k++)
      c.core_reset_cycles.insert(k);
    // the arrivals outlive the reset, so every read that gives a strobe takes its entry
    for (long long g = start_global; g < start_global + c.crossings; g++)
      c.expect[g] = 'O';
    cases.push_back(c);
  }

  // core held while the writes go on, the schedule back some crossings after the release, every read taken
  struct Hold {
    int crossings, lead, back;
    long long phase;
  };
  for (Hold hold : std::vector<Hold>{{40, 1, 0, 5000}, {120, 2, 0, 20000}, {240, 3, 0, 32000}, {120, 2, 1, 11000},
                                     {40, 20, 0, 26000}, {240, 40, 0, 2000}}) {
    std::string name = "core_hold_" + std::to_string(hold.crossings) + "_release_" + std::to_string(hold.lead);
    Case c = base_case(name + (hold.back ? "_behind" : ""), hold.phase, 1300 + hold.crossings);
    c.crossings = 140 + hold.crossings + hold.lead;
    c.plan_writes(start_global, start_global + c.crossings);
    // rst from phase 1 of the crossing read, read_valid low from the next cycle, as bx_counter clears it
    long long from = c.read_cycle(start_global + 60, 0) + 1;
    long long release = from + 3 * hold.crossings;
    long long first_read = release + 3 * hold.lead - 1;
    for (long long k = from; k < release; k++)
      c.core_reset_cycles.insert(k);
    c.read_stops.push_back({from + 1, first_read - 2});
    if (hold.back)
      c.move_schedule(first_read - 2, hold.back);
    for (long long g = start_global; g < start_global + c.crossings; g++)
      c.expect[g] = 'O';
    cases.push_back(c);
  }

  // the schedule moved one crossing back in running, so one crossing is read twice and its slot stays open
  for (long long phase : {5000LL, 30000LL}) {
    Case c = base_case("schedule_back_" + std::to_string(phase / 3) + "ps", phase, 1700);
    c.crossings = 200;
    c.plan_writes(start_global, start_global + c.crossings);
    long long twice = start_global + 80;
    // read_valid low in phase 1 after the first read, where a bc0 load with read_offset 19 puts it
    c.move_counter(c.read_cycle(twice, 0) + 1, 1);
    for (long long g = start_global; g < start_global + c.crossings; g++)
      c.expect[g] = 'O';
    for (long long g : {twice + 30, twice + 60})
      c.expect_window[g] = 1;
    cases.push_back(c);
  }

  // the same with an error entry read twice
  {
    Case c = base_case("schedule_back_error_entry", 17000, 1800);
    c.crossings = 200;
    c.plan_writes(start_global, start_global + c.crossings);
    long long twice = start_global + 80;
    Write& w = c.writes[c.word_of(twice)];
    w.error = true;
    w.stubs = 0;
    c.move_counter(c.read_cycle(twice, 0) + 1, 1);
    for (long long g = start_global; g < start_global + c.crossings; g++)
      c.expect[g] = 'O';
    c.expect[twice] = 'E';
    cases.push_back(c);
  }

  // the counter moved in running: the recorded slack moves with it at once, and the next measurement, with the
  // frames on their old timing, records the same value again
  // The move comes in the read of orbit position `at`. In the gap no frame arrives until the gap ends, and at
  // 3558 the counter goes from 0 back to 3563.
  struct Moved {
    std::string name;
    int back, read_offset, at;
  };
  for (Moved moved : std::vector<Moved>{{"behind", 1, 19, 2100},
                                        {"ahead", -1, 19, 2200},
                                        {"back_5", 5, 19, 2300},
                                        {"wrap_ahead", -1, 14, 2400},
                                        {"wrap_behind", 1, 12, 2500},
                                        {"in_gap", 1, 19, 3494},
                                        {"counter_wrap", 1, 19, 3558}}) {
    Case c = base_case("slack_move_" + moved.name, 5000, moved.at - 200);
    c.crossings = 400;
    c.read_offset = moved.read_offset;
    c.confirm_moves = true;
    c.plan_writes(start_global, start_global + c.crossings);
    long long at = 200;
    c.move_counter(c.read_cycle(at, 0) + 1, moved.back);
    // Reads on time before and after the move, or late where the slack is negative, apart from the crossings read
    // twice and one lap of refusals. A frame written in its read cycle may be taken or not, which the model judges.
    bool early_before = moved.read_offset < 13, late_after = moved.read_offset == 14;
    for (long long g = start_global; g < start_global + c.crossings; g++) {
      if (in_gap(c.position(g)))
        c.expect[g] = 'G';
      else if (g <= at - abs(moved.back) && !early_before)
        c.expect[g] = 'O';
      else if (g > at + 20)
        c.expect[g] = late_after ? 'L' : 'O';
    }
    cases.push_back(c);
  }

  // a counter move while the link is not aligned leaves the recorded slack, and the alignment records anew
  {
    Case c = base_case("slack_move_unaligned", 5000, 2600);
    c.crossings = 300;
    long long at = start_global + 100;
    // a link out of alignment trains and writes no frame
    c.plan_writes(start_global, at - 30);
    c.plan_writes(at + 30, start_global + c.crossings);
    c.aligned_at_word[c.word_of(at - 30)] = false;
    c.aligned_at_word[c.word_of(at + 30) - 2] = true;
    c.move_counter(c.read_cycle(at, 0) + 1, 1);
    for (long long g = start_global; g < start_global + c.crossings; g++)
      if (g < at - 30 || g > at + 60)
        c.expect[g] = 'O';
    cases.push_back(c);
  }

  // the offset slack recorded and moved with the recorded slack, and given up with the alignment
  {
    Case c = base_case("offset_slack_recorded", 5000, 2700);
    c.crossings = 300;
    long long move = start_global + 80, drop = start_global + 160, back = start_global + 200;
    c.plan_writes(start_global, drop);
    c.plan_writes(back, start_global + c.crossings);
    c.aligned_at_word[c.word_of(drop)] = false;
    c.aligned_at_word[c.word_of(back) - 2] = true;
    c.move_counter(c.read_cycle(move, 0) + 1, 1);
    for (long long g = start_global; g < start_global + c.crossings; g++)
      if (g < move - 1 || (g > move + 20 && g < drop) || g > back + 30)
        c.expect[g] = 'O';
    c.at[3 * (start_global + 10)] = [](Bench& b, long long cycle) {
      if (b.dut->offset_valid || b.dut->slack_valid)
        b.fail("case", cycle, "offset_valid %d slack_valid %d before the alignment", b.dut->offset_valid,
               b.dut->slack_valid);
    };
    c.at[c.read_cycle(move, 0) - 3] = [](Bench& b, long long cycle) {
      b.noted = b.dut->offset_slack;
      if (!b.dut->offset_valid || b.dut->offset_slack != b.dut->slack_recorded)
        b.fail("case", cycle, "offset_slack %d valid %d not recorded with slack_recorded %d", b.dut->offset_slack,
               b.dut->offset_valid, b.dut->slack_recorded);
    };
    c.at[c.read_cycle(move, 0) + 3] = [](Bench& b, long long cycle) {
      if (!b.dut->offset_valid || b.dut->offset_slack != wrapped(b.noted + 3, LAP))
        b.fail("case", cycle, "offset_slack %d valid %d after a move one crossing behind, %d before it",
               b.dut->offset_slack, b.dut->offset_valid, b.noted);
    };
    c.at[c.read_cycle(drop + 20, 0)] = [](Bench& b, long long cycle) {
      if (b.dut->offset_valid || b.dut->slack_valid)
        b.fail("case", cycle, "offset_valid %d slack_valid %d while not aligned", b.dut->offset_valid,
               b.dut->slack_valid);
    };
    c.at[c.read_cycle(back + 60, 0)] = [](Bench& b, long long cycle) {
      if (!b.dut->offset_valid || b.dut->offset_slack != wrapped(b.noted + 3, LAP) ||
          b.dut->slack_recorded != b.dut->offset_slack)
        b.fail("case", cycle, "offset_slack %d valid %d after the new alignment, slack_recorded %d",
               b.dut->offset_slack, b.dut->offset_valid, b.dut->slack_recorded);
    };
    cases.push_back(c);
  }

  // a core hold of 120 crossings with the link aligned and writing: the offset slack kept while the recorded
  // slack clears, moved by a load after the release that moves the counter, and recorded again at that value
  for (auto [suffix, back] : std::vector<std::pair<std::string, int>>{{"", 0}, {"_behind", 1}, {"_ahead", -1}}) {
    Case c = base_case("offset_slack_core_hold" + suffix, 5000, 2800);
    c.crossings = 140 + 120 + 2;
    c.confirm_offset = true;
    c.plan_writes(start_global, start_global + c.crossings);
    long long from = c.read_cycle(start_global + 60, 0) + 1;
    long long release = from + 3 * 120;
    long long first_read = release + 3 * 2 - 1;
    for (long long k = from; k < release; k++)
      c.core_reset_cycles.insert(k);
    c.read_stops.push_back({from + 1, first_read - 2});
    if (back)
      c.move_counter(first_read - 2, back);
    for (long long g = start_global; g < start_global + c.crossings; g++)
      c.expect[g] = 'O';
    int moved = 3 * back;
    c.at[from - 1] = [](Bench& b, long long cycle) {
      b.noted = b.dut->offset_slack;
      if (!b.dut->offset_valid || !b.dut->slack_valid || b.dut->offset_slack != b.dut->slack_recorded)
        b.fail("case", cycle, "offset_slack %d valid %d before the hold, slack_recorded %d valid %d",
               b.dut->offset_slack, b.dut->offset_valid, b.dut->slack_recorded, b.dut->slack_valid);
    };
    c.at[from + 30] = [](Bench& b, long long cycle) {
      if (!b.dut->offset_valid || b.dut->offset_slack != b.noted || b.dut->slack_valid || b.dut->slack_recorded)
        b.fail("case", cycle, "in the hold offset_slack %d valid %d (%d before it), slack_recorded %d valid %d",
               b.dut->offset_slack, b.dut->offset_valid, b.noted, b.dut->slack_recorded, b.dut->slack_valid);
    };
    c.at[first_read + 1] = [moved](Bench& b, long long cycle) {
      if (!b.dut->offset_valid || b.dut->offset_slack != wrapped(b.noted + moved, LAP) || b.dut->slack_valid)
        b.fail("case", cycle, "after the release offset_slack %d valid %d, expected %d, slack_valid %d",
               b.dut->offset_slack, b.dut->offset_valid, wrapped(b.noted + moved, LAP), b.dut->slack_valid);
    };
    c.at[release + 3 * 60] = [moved](Bench& b, long long cycle) {
      if (!b.dut->slack_valid || b.dut->slack_recorded != wrapped(b.noted + moved, LAP) ||
          b.dut->offset_slack != b.dut->slack_recorded || !b.dut->offset_valid)
        b.fail("case", cycle, "slack_recorded %d valid %d and offset_slack %d valid %d, expected %d",
               b.dut->slack_recorded, b.dut->slack_valid, b.dut->offset_slack, b.dut->offset_valid,
               wrapped(b.noted + moved, LAP));
    };
    cases.push_back(c);
  }

  // the link out of alignment during a core hold: offset_valid falls in the reset and rises with the next
  // recorded slack after the release
  {
    Case c = base_case("offset_slack_core_hold_unaligned", 5000, 2900);
    c.crossings = 140 + 120 + 2;
    long long drop = start_global + 90, back = start_global + 140;
    c.plan_writes(start_global, drop);
    c.plan_writes(back, start_global + c.crossings);
    c.aligned_at_word[c.word_of(drop)] = false;
    c.aligned_at_word[c.word_of(back) - 2] = true;
    long long from = c.read_cycle(start_global + 60, 0) + 1;
    long long release = from + 3 * 120;
    long long first_read = release + 3 * 2 - 1;
    for (long long k = from; k < release; k++)
      c.core_reset_cycles.insert(k);
    c.read_stops.push_back({from + 1, first_read - 2});
    for (long long g = start_global; g < start_global + c.crossings; g++)
      c.expect[g] = 'O';
    for (long long cycle : {3 * (drop + 10), 3 * (back + 10), first_read + 1})
      c.at[cycle] = [](Bench& b, long long cycle) {
        if (b.dut->offset_valid || b.dut->slack_valid)
          b.fail("case", cycle, "offset_valid %d slack_valid %d after the alignment was lost in the hold",
                 b.dut->offset_valid, b.dut->slack_valid);
      };
    c.at[release + 3 * 60] = [](Bench& b, long long cycle) {
      if (!b.dut->offset_valid || b.dut->offset_slack != b.dut->slack_recorded || !b.dut->slack_valid)
        b.fail("case", cycle, "offset_slack %d valid %d not recorded with slack_recorded %d valid %d",
               b.dut->offset_slack, b.dut->offset_valid, b.dut->slack_recorded, b.dut->slack_valid);
    };
    cases.push_back(c);
  }

  // a link that stops while the core is held for more than an orbit, so its last entries carry the crossing
  // numbers that the reads reach again; they must be dropped, and the link writes again later
  for (bool aligned : {true, false}) {
    Case c = base_case(std::string("stopped_link_core_hold") + (aligned ? "" : "_training"), 20000, 1000);
    long long stop = start_global + 80, stale = start_global + 60 + ORBIT, resume = start_global + 100 + ORBIT;
    c.crossings = resume + 60 - start_global;
    c.plan_writes(start_global, stop);
    c.plan_writes(resume, start_global + c.crossings);
    long long from = c.read_cycle(start_global + 50, 0) + 1;
    long long first_read = c.read_cycle(stale, 0);
    long long release = first_read - 5;
    for (long long k = from; k < release; k++)
      c.core_reset_cycles.insert(k);
    c.read_stops.push_back({from + 1, first_read - 2});
    if (!aligned) {
      c.aligned_at_word[c.word_of(stop) + 20] = false;
      c.aligned_at_word[c.word_of(resume) - 2] = true;
    }
    for (long long g = start_global; g < start_global + c.crossings; g++)
      c.expect[g] = g >= stale && g < resume + 16 ? 'L' : 'O';
    cases.push_back(c);
  }

  // a link that stops while the core is held, and a schedule set 12 or 25 crossings back that reads the last
  // entries some cycles after the last arrival: taken up to 64 cycles, dropped after, with the write phase moved
  // by one core cycle at a time so that the reads land on every cycle around the limit
  for (auto [behind, phase] : std::vector<std::pair<int, long long>>{{12, 15000}, {25, 15000}, {25, 40000},
                                                                      {25, 65000}}) {
    Case c = base_case("stopped_link_schedule_" + std::to_string(behind) + "_behind_" + std::to_string(phase / 3) +
                       "ps", phase, 2000 + 10 * behind);
    long long last = start_global + 80;
    c.crossings = last + 20 - start_global;
    c.plan_writes(start_global, last + 1);
    long long from = c.read_cycle(last - 16, 0) + 1;
    c.move_schedule(from + 1, behind);
    long long first_read = c.read_cycle(last - 15, from + 1);
    for (long long k = from; k < first_read - 5; k++)
      c.core_reset_cycles.insert(k);
    c.read_stops.push_back({from + 1, first_read - 2});
    long long arrival = (c.phase + (c.word_of(last) + 1) * WORD) / CORE + 2;
    for (long long g = start_global; g < last - 15; g++)
      c.expect[g] = 'O';
    for (long long g = last - 15; g <= last; g++) {
      long long quiet = c.read_cycle(g, first_read) - arrival;
      if (quiet < 60)
        c.expect[g] = 'O';
      if (quiet > 68)
        c.expect[g] = 'L';
    }
    for (long long g = last + 1; g < start_global + c.crossings; g++)
      c.expect[g] = 'L';
    cases.push_back(c);
  }

  // a schedule that reads every crossing about one crossing before its write arrives
  {
    Case c = base_case("read_ahead_one_crossing", 7000, 1900);
    c.read_offset = 10;
    c.plan_writes(start_global, start_global + c.crossings);
    for (long long g = start_global; g < start_global + c.crossings; g++)
      c.expect[g] = 'L';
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
      for (Case& c : make_cases())
        printf("align_buffer.%s\n", c.name.c_str());
      return 0;
    }
  }

  int failed = 0, run = 0;
  srand(7);
  for (Case& c : make_cases()) {
    if (!only.empty() && c.name.find(only) == std::string::npos)
      continue;
    VerilatedContext context;
    context.commandArgs(argc, argv);
    Valign_buffer* dut = new Valign_buffer(&context);
    Bench bench(c, dut);
    bench.run();
    run++;
    printf("case %s: %lld strobes (%lld judged by the model), %lld delivered (%lld in frame order), %lld late, "
           "%lld error, %lld gap\n", c.name.c_str(), bench.strobes, bench.judged, bench.delivered, bench.frame_order,
           bench.late_reads, bench.error_reads, bench.gap_reads);
    printf("  slack %d recorded %d valid %d in window %d, counts: late %d error %d gap write %d slack error %d\n",
           dut->slack, dut->slack_recorded, dut->slack_valid, dut->slack_in_window, dut->late_count,
           dut->error_entry_count, dut->gap_write_count, dut->slack_error_count);
    if (!c.counter_moves.empty())
      printf("  %zu counter moves, %d with a slack recorded, which moved from %d to %d, %d confirmed, judged in %lld "
             "cycles\n", c.counter_moves.size(), bench.aligned_moves, bench.slack_before_move,
             bench.moved_choices.empty() ? -1 : *bench.moved_choices.begin(), bench.confirmed, bench.moved_checks);
    printf("  offset slack %d valid %d, %lld cycles against slack_recorded, %lld against the kept value, %d kept "
           "through a core reset, %d moved, %d confirmed\n", dut->offset_slack, dut->offset_valid,
           bench.offset_synced_checks, bench.offset_kept_checks, bench.offset_holds, bench.offset_moves,
           bench.offset_confirmed);
    for (auto& [kind, count] : bench.kinds)
      printf("  %d failures of kind %s\n", count, kind.c_str());
    printf("RESULT align_buffer.%s %s\n", c.name.c_str(), bench.failures ? "FAIL" : "PASS");
    failed += bench.failures != 0;
    delete dut;
  }
  if (run == 0) {
    printf("no case selected\n");
    return 2;
  }
  return failed ? 1 : 0;
}
