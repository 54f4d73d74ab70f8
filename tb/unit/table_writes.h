#pragma once

#include <deque>
#include <map>
#include <memory>

#include "bench.h"
#include "tables.h"

// the model reads its tables through tf::tables(), which written_tables.cc points at these
namespace tf {
void use_tables(const Tables* contents);
}

namespace writes {

using bench::Bits;
using bench::Error;

// one word of a table file, as the RTL loads it with $readmemh
inline std::vector<int> read_hex(const std::string& path, size_t words) {
    std::ifstream in(path);
    if (!in)
        throw Error(path + ": cannot open");
    std::vector<int> values;
    std::string text;
    int number = 0;
    while (std::getline(in, text)) {
        number++;
        if (!text.empty() && text.back() == '\r')
            text.pop_back();
        if (text.empty() || text.rfind("//", 0) == 0)
            continue;
        if (text.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos)
            throw Error(path + ":" + std::to_string(number) + ": not a hex word: " + text);
        values.push_back(int(std::stol(text, nullptr, 16)));
    }
    if (values.size() != words)
        throw Error(path + ": " + std::to_string(values.size()) + " words, expected " + std::to_string(words));
    return values;
}

struct Write {
    bool valid = false;
    int table = 0;
    int index = 0;
    int data = 0;
    bool directed = false;
};

struct Cycle {
    bool rst = false;
    int strobe = -1;
    std::vector<Write> writes;
};

enum Kind { NEVER = 0, WRITTEN = 1, RESET = 2 };

struct Entry {
    int table;
    int index;
};

// one crossing on the bus, and what every instance must return, filled at its lookup cycles
struct Crossing {
    long index = 0;
    int bx = 0;
    bool sweep = false;
    Bits input;
    std::vector<Bits> initial;
    std::vector<Bits> expected;
    std::vector<int> kind;
};

struct Pending {
    int table;
    int index;
    int previous;
    long commit;
};

struct Group {
    long checks = 0;
    long errors = 0;
};

class Results {
public:
    void judge(const std::string& group, bool ok, const std::string& message) {
        Group& g = groups_[group];
        g.checks++;
        if (!ok && g.errors++ < 8)
            std::printf("ERROR %s: %s\n", group.c_str(), message.c_str());
    }

    long errors(const std::string& group) { return groups_[group].errors; }

    int report(const std::string& unit, const std::vector<std::string>& order) {
        int failed = 0;
        for (const std::string& name : order) {
            Group& g = groups_[name];
            bool pass = g.checks > 0 && g.errors == 0;
            std::printf("RESULT %s.%s %s checks %ld errors %ld\n", unit.c_str(), name.c_str(), pass ? "PASS" : "FAIL",
                        g.checks, g.errors);
            failed += !pass;
        }
        return failed ? 1 : 0;
    }

private:
    std::map<std::string, Group> groups_;
};

struct Options {
    std::string data;
    std::string tables = "rtl/tables";
    std::string bad;
    bool trace = false;
    uint64_t seed = 1;
    int powerups = 8;
};

inline Options parse_options(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; i++) {
        std::string argument = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc)
                throw Error("option " + argument + " needs a value");
            return argv[++i];
        };
        if (argument == "--data")
            options.data = value();
        else if (argument == "--tables")
            options.tables = value();
        else if (argument == "--bad")
            options.bad = value();
        else if (argument == "--seed")
            options.seed = std::stoull(value());
        else if (argument == "--trace")
            options.trace = true;
        else if (argument == "--powerups")
            options.powerups = std::stoi(value());
        else if (argument.rfind("+", 0) != 0)
            throw Error("unknown argument " + argument);
    }
    if (options.data.empty())
        throw Error("--data DIR is required");
    return options;
}

// A unit supplies its ports, the entries a crossing reads and the model lookups. Its write
// semantics are those of the unit documents: a write waits one cycle and is committed in
// the next cycle that is free, the commit is held off and the pending write cleared by rst,
// and a lookup in the cycle of a write returns the old entry.
template <typename Top>
class Unit {
public:
    virtual ~Unit() = default;
    // tables as loaded at configuration, for a new session
    virtual void restart() = 0;
    virtual int ports() const = 0;
    virtual int out_width() const = 0;
    virtual int in_width() const = 0;
    virtual int tables() const = 0;
    virtual int table_size(int table) const = 0;
    virtual int data_mask(int table) const = 0;
    virtual int data_width() const = 0;
    virtual uint32_t encode(int table, int index) const = 0;
    virtual int& entry(int port, int table, int index) = 0;
    // entries that instance port reads for a crossing, with the cycle after the strobe that reads each
    virtual std::vector<std::pair<Entry, int>> reads(int port, const Crossing& crossing) const = 0;
    // fills the part of the expected output looked up in this cycle after the strobe
    virtual void lookup(int port, Crossing& crossing, int offset) = 0;
    // cycles from a write to its commit, given whether the next cycles carry strobes
    virtual int commit_delay(bool strobe_now, bool strobe_next) const = 0;
    virtual void drive_writes(Top& top, const std::vector<Write>& writes) = 0;
    virtual std::vector<Crossing> sweep(std::mt19937_64& random) = 0;
    virtual std::string describe(const Bits& value) const = 0;
};

template <typename Top>
class Bench {
public:
    Bench(Unit<Top>& unit, Results& results, const Options& options)
        : unit_(unit), results_(results), options_(options), random_(options.seed) {}

    // one session from power-up
    void session(const std::string& label, uint64_t seed, const std::vector<Crossing>& traffic, bool with_writes,
                 const std::string& sweep_group) {
        random_.seed(seed * 7919 + 17);
        unit_.restart();
        hits_ = 0;
        // bad input of the sweeps, an expected entry that is never written
        if (options_.bad == "unwritten")
            unit_.entry(0, 0, 0) ^= 1;
        std::vector<Crossing> crossings = traffic;
        size_t first_sweep = crossings.size();
        for (Crossing& crossing : unit_.sweep(random_)) {
            crossing.sweep = true;
            crossings.push_back(crossing);
        }
        for (Crossing& crossing : crossings) {
            crossing.expected.assign(unit_.ports(), Bits(unit_.out_width()));
            crossing.kind.assign(unit_.ports(), NEVER);
        }
        std::vector<Cycle> plan = make_plan(crossings, first_sweep, with_writes);

        auto context = std::make_unique<VerilatedContext>();
        context->randReset(2);
        context->randSeed(int(seed % 1000000) + 1);
        Top top(context.get());
        long before = results_.errors(sweep_group);
        simulate(top, label, plan, crossings, sweep_group);
        top.final();
        if (!with_writes)
            std::printf("%s: %ld lookups of the sweep differ from the tables\n", label.c_str(),
                        results_.errors(sweep_group) - before);
        if (with_writes)
            results_.judge("written", hits_ > 0, label + ": no crossing read a written entry");
    }

    long hits() const { return hits_; }
    long writes_taken() const { return writes_taken_; }
    long writes_dropped() const { return writes_dropped_; }
    long resets() const { return resets_; }

private:
    int below(int n) { return int(random_() % uint64_t(n)); }

    std::vector<Cycle> make_plan(const std::vector<Crossing>& crossings, size_t first_sweep, bool with_writes) {
        std::vector<Cycle> plan;
        auto cycle = [&](bool rst, int strobe) {
            Cycle c;
            c.rst = rst;
            c.strobe = strobe;
            c.writes.assign(unit_.ports(), Write());
            plan.push_back(c);
        };
        for (int i = 0; i < 4; i++)
            cycle(true, -1);
        cycle(false, -1);

        // traffic and resets
        struct Reset {
            size_t start;
            int length;
        };
        std::vector<Reset> resets;
        int next_reset = 30 + below(120);
        for (size_t c = 0; c < crossings.size(); c++) {
            if (c + 1 < first_sweep && with_writes && int(c) == next_reset) {
                int offset = below(3);
                if (offset > 0) {
                    cycle(false, int(c));
                    for (int i = 1; i < offset; i++)
                        cycle(false, -1);
                    c++;
                }
                int length = 1 + below(6);
                resets.push_back({plan.size(), length});
                for (int i = 0; i < length; i++)
                    cycle(true, -1);
                next_reset = int(c) + 30 + below(150);
                if (c >= crossings.size())
                    break;
            }
            if (c == first_sweep) {
                for (int i = 0; i < 6; i++)
                    cycle(false, -1);
                sweep_start_ = long(plan.size());
            }
            cycle(false, int(c));
            cycle(false, -1);
            cycle(false, -1);
        }
        for (int i = 0; i < 20; i++)
            cycle(false, -1);

        if (!with_writes) {
            if (options_.bad == "powerup")
                place(plan, 0, 5, {true, 0, 0, unit_.entry(0, 0, 0) ^ 1, false});
            return plan;
        }

        // strobe cycles
        std::vector<long> strobe_cycle(crossings.size(), -1);
        for (size_t t = 0; t < plan.size(); t++)
            if (plan[t].strobe >= 0)
                strobe_cycle[plan[t].strobe] = long(t);

        for (int port = 0; port < unit_.ports(); port++) {
            // writes around every reset
            for (const Reset& reset : resets) {
                long first = long(reset.start + reset.length);
                place(plan, port, long(reset.start) - 1, random_write(true));
                if (reset.length >= 3)
                    place(plan, port, long(reset.start) + 1, random_write(true));
                Write write = random_write(true);
                int strobe = first < long(plan.size()) ? plan[first].strobe : -1;
                if (strobe >= 0) {
                    auto read = unit_.reads(port, crossings[strobe]);
                    for (auto& [entry, offset] : read)
                        if (offset >= 1) {
                            write.table = entry.table;
                            write.index = entry.index;
                            break;
                        }
                }
                place(plan, port, first, write);
            }

            // writes aimed at coming lookups
            for (size_t c = 0; c < first_sweep; c++) {
                if (strobe_cycle[c] < 0 || below(3) == 0)
                    continue;
                auto read = unit_.reads(port, crossings[c]);
                if (read.empty())
                    continue;
                auto [entry, offset] = read[below(int(read.size()))];
                Write write = random_write(false);
                write.table = entry.table;
                write.index = entry.index;
                place(plan, port, strobe_cycle[c] + offset - 4 + below(6), write);
            }

            // random writes
            for (size_t t = 6; t + 30 < plan.size(); t += 5 + below(20)) {
                if (plan[t].strobe >= 0 && crossings[plan[t].strobe].sweep)
                    break;
                place(plan, port, long(t), random_write(false));
            }
        }
        return plan;
    }

    Write random_write(bool directed) {
        Write write;
        write.valid = true;
        write.table = below(unit_.tables());
        write.index = below(unit_.table_size(write.table));
        write.data = int(random_() & ((1u << unit_.data_width()) - 1));
        write.directed = directed;
        return write;
    }

    // writes at least two cycles apart on a port, and none once the sweep is near
    void place(std::vector<Cycle>& plan, int port, long t, Write write) {
        if (t < 5 || t >= sweep_start_ - 4)
            return;
        if (options_.bad == "unwritten" && port == 0 && write.table == 0 && write.index == 0)
            return;
        for (long u = std::max(0L, t - 1); u <= t + 1; u++)
            if (plan[u].writes[port].valid)
                return;
        plan[t].writes[port] = write;
    }

    void simulate(Top& top, const std::string& label, const std::vector<Cycle>& plan, std::vector<Crossing>& crossings,
                  const std::string& sweep_group) {
        int ports = unit_.ports();
        std::vector<std::deque<std::pair<int, long>>> flight(ports);
        std::vector<int> hold(ports, 0);
        std::vector<Bits> held(ports);
        std::vector<uint64_t> held_bx(ports, 0);
        std::vector<std::vector<Pending>> pending(ports);
        std::map<long, int> history;
        int current = -1;
        int hold_in = 0;
        bool previous_rst = true;
        // inputs start at random values, so the first evaluation sees them idle
        top.clk = 0;
        top.rst = 1;
        top.in_strobe = 0;
        unit_.drive_writes(top, std::vector<Write>(ports));
        top.eval();
        int latency = int(top.latency);
        long expected_latency = 3 + (options_.bad == "latency");
        bool honour_reset = options_.bad != "reset";

        results_.judge("traffic", latency == 3, label + ": LATENCY " + std::to_string(latency) + ", unit document 3");

        auto key = [](int port, int table, int index) { return (long(port) << 24) | (long(table) << 16) | index; };

        for (size_t t = 0; t < plan.size(); t++) {
            const Cycle& cycle = plan[t];
            bool strobe_next = t + 1 < plan.size() && plan[t + 1].strobe >= 0;

            // writes committed by now stay, a reset drops the others and the crossings in flight
            for (int port = 0; port < ports; port++) {
                auto& list = pending[port];
                list.erase(std::remove_if(list.begin(), list.end(), [&](const Pending& p) { return p.commit < long(t); }),
                           list.end());
            }
            if (cycle.rst && honour_reset)
                for (int port = 0; port < ports; port++) {
                    for (const Pending& p : pending[port]) {
                        unit_.entry(port, p.table, p.index) = p.previous;
                        history[key(port, p.table, p.index)] = RESET;
                        writes_dropped_++;
                    }
                    pending[port].clear();
                }

            // lookups of this cycle see the writes of earlier cycles
            auto look = [&](int index, int offset) {
                Crossing& crossing = crossings[index];
                for (int port = 0; port < ports; port++) {
                    unit_.lookup(port, crossing, offset);
                    for (auto& [entry, at] : unit_.reads(port, crossing))
                        if (at == offset) {
                            auto found = history.find(key(port, entry.table, entry.index));
                            if (found != history.end())
                                crossing.kind[port] = std::max(crossing.kind[port], found->second);
                        }
                }
            };
            if (!cycle.rst && cycle.strobe >= 0)
                look(cycle.strobe, 0);
            if (!cycle.rst && t > 0 && plan[t - 1].strobe >= 0 && !plan[t - 1].rst)
                look(plan[t - 1].strobe, 1);

            // writes of this cycle, seen from the next one
            for (int port = 0; port < ports; port++) {
                const Write& write = cycle.writes[port];
                if (!write.valid)
                    continue;
                // a write after the reset that the expectation leaves out, the bad input of the power-up check
                if (options_.bad == "powerup" && label.rfind("powerup", 0) == 0)
                    continue;
                long k = key(port, write.table, write.index);
                if (options_.trace)
                    std::printf("trace %s cycle %zu port %d table %d index %d data %03x%s%s%s\n", label.c_str(), t, port,
                                write.table, write.index, write.data, write.directed ? " directed" : "",
                                cycle.rst ? " in rst" : "", cycle.strobe >= 0 ? " strobe cycle" : "");
                if (write.directed || cycle.rst)
                    history[k] = RESET;
                else if (history.find(k) == history.end())
                    history[k] = WRITTEN;
                if (cycle.rst && honour_reset) {
                    writes_dropped_ += cycle.rst;
                    continue;
                }
                int& value = unit_.entry(port, write.table, write.index);
                Pending p{write.table, write.index, value, long(t) + unit_.commit_delay(cycle.strobe >= 0, strobe_next)};
                if (options_.bad == "order")
                    delayed_.push_back({long(t) + 1, port, write.table, write.index,
                                        write.data & unit_.data_mask(write.table)});
                else
                    value = write.data & unit_.data_mask(write.table);
                pending[port].push_back(p);
                writes_taken_++;
            }

            // crossing bus inputs
            top.rst = cycle.rst;
            top.in_strobe = cycle.strobe >= 0;
            if (cycle.strobe >= 0) {
                current = cycle.strobe;
                hold_in = 2;
            } else if (hold_in > 0 && !cycle.rst) {
                hold_in--;
            } else {
                current = -1;
                hold_in = 0;
            }
            if (current >= 0) {
                bench::put(top.in_data, crossings[current].input);
                top.in_bx = crossings[current].bx;
            } else {
                bench::put(top.in_data, noise(unit_.in_width()));
                top.in_bx = random_() & 0xfff;
            }
            unit_.drive_writes(top, cycle.writes);
            top.clk = 0;
            top.eval();

            if (options_.trace && cycle.rst != previous_rst)
                std::printf("trace %s cycle %zu rst %d\n", label.c_str(), t, int(cycle.rst));
            if (cycle.rst) {
                for (auto& queue : flight)
                    queue.clear();
                std::fill(hold.begin(), hold.end(), 0);
                if (!previous_rst)
                    resets_++;
            }

            Bits out_data = bench::take(top.out_data, ports * unit_.out_width());
            Bits out_bx = bench::take(top.out_bx, 12 * ports);
            for (int port = 0; port < ports; port++) {
                bool strobe = (uint64_t(top.out_strobe) >> port) & 1;
                Bits data = out_data.slice(port * unit_.out_width(), unit_.out_width());
                uint64_t bx = out_bx.get(12 * port, 12);
                std::string where = label + " port " + std::to_string(port) + " cycle " + std::to_string(t);
                if (hold[port] > 0) {
                    results_.judge("traffic", !strobe && data == held[port] && bx == held_bx[port],
                                   where + ": output changed or strobed within two cycles of its strobe");
                    hold[port]--;
                }
                if (!strobe)
                    continue;
                if (cycle.rst || previous_rst) {
                    results_.judge("traffic", false, where + ": output strobe in or just after rst");
                    continue;
                }
                hold[port] = 2;
                held[port] = data;
                held_bx[port] = bx;
                if (flight[port].empty()) {
                    results_.judge("traffic", false, where + ": output strobe with no crossing in flight");
                    continue;
                }
                int index = flight[port].front().first;
                long strobed = flight[port].front().second;
                flight[port].pop_front();
                Crossing& crossing = crossings[index];
                results_.judge("traffic", long(t) - strobed == expected_latency && bx == uint64_t(crossing.bx),
                               where + ": latency " + std::to_string(long(t) - strobed) + " bx " + std::to_string(bx));
                std::string group = crossing.kind[port] == RESET     ? "reset"
                                    : crossing.kind[port] == WRITTEN ? "written"
                                    : crossing.sweep                 ? sweep_group
                                                                     : "traffic";
                if (crossing.expected[port] != crossing.initial[port])
                    hits_++;
                bool ok = data == crossing.expected[port];
                results_.judge(group, ok,
                               where + " crossing " + std::to_string(crossing.index) + (crossing.sweep ? " (sweep)" : "") +
                                   "\n  got      " + unit_.describe(data) + "\n  expected " +
                                   unit_.describe(crossing.expected[port]));
            }
            if (cycle.strobe >= 0)
                for (auto& queue : flight)
                    queue.push_back({cycle.strobe, long(t)});

            top.clk = 1;
            top.eval();
            previous_rst = cycle.rst;

            // a write applied one cycle late in the expectation, the bad input of the order check
            for (const auto& late : delayed_)
                if (late.cycle == long(t))
                    unit_.entry(late.port, late.table, late.index) = late.value;
            delayed_.erase(std::remove_if(delayed_.begin(), delayed_.end(),
                                          [&](const Late& late) { return late.cycle <= long(t); }),
                           delayed_.end());
        }
        for (int port = 0; port < ports; port++)
            results_.judge("traffic", flight[port].empty(),
                           label + ": " + std::to_string(flight[port].size()) + " crossings never came out");
    }

    Bits noise(int width) {
        Bits value(width);
        for (auto& word : value.words)
            word = uint32_t(random_());
        return value.slice(0, width);
    }

    struct Late {
        long cycle;
        int port;
        int table;
        int index;
        int value;
    };

    Unit<Top>& unit_;
    Results& results_;
    const Options& options_;
    std::mt19937_64 random_;
    std::vector<Late> delayed_;
    long sweep_start_ = 0;
    long hits_ = 0;
    long writes_taken_ = 0;
    long writes_dropped_ = 0;
    long resets_ = 0;
};

}  // namespace writes
