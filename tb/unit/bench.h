#pragma once

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <fstream>
#include <functional>
#include <random>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "verilated.h"

namespace bench {

constexpr int NUM_LINKS = 5;
constexpr int ORBIT_LENGTH = 3564;
constexpr int GAP_FIRST = 3444;
constexpr int STUB_BITS = 24;
constexpr int CSTUB_BITS = 31;
constexpr int CAND_BITS = 113;
constexpr int TRACK_BITS = 32;
constexpr int ADDRESS_BITS = 23;

struct Error : std::runtime_error {
    using std::runtime_error::runtime_error;
};

// any width, bit 0 in the low word
struct Bits {
    int width = 0;
    std::vector<uint32_t> words;

    Bits() = default;
    explicit Bits(int w) : width(w), words((w + 31) / 32, 0) {}

    uint64_t get(int lsb, int count) const {
        uint64_t value = 0;
        for (int i = 0; i < count; i++) {
            int position = lsb + i;
            if (position < width && (words[position / 32] >> (position % 32)) & 1)
                value |= uint64_t(1) << i;
        }
        return value;
    }

    void set(int lsb, int count, uint64_t value) {
        for (int i = 0; i < count; i++) {
            int position = lsb + i;
            if (position >= width)
                throw Error("bit " + std::to_string(position) + " outside a " + std::to_string(width) + "-bit value");
            uint32_t mask = uint32_t(1) << (position % 32);
            if ((value >> i) & 1)
                words[position / 32] |= mask;
            else
                words[position / 32] &= ~mask;
        }
    }

    void insert(int lsb, const Bits& part) {
        for (int position = 0; position < part.width; position += 32) {
            int count = std::min(32, part.width - position);
            set(lsb + position, count, part.get(position, count));
        }
    }

    Bits slice(int lsb, int count) const {
        Bits part(count);
        for (int position = 0; position < count; position += 32) {
            int n = std::min(32, count - position);
            part.set(position, n, get(lsb + position, n));
        }
        return part;
    }

    bool any() const {
        for (uint32_t word : words)
            if (word)
                return true;
        return false;
    }

    bool operator==(const Bits& other) const { return width == other.width && words == other.words; }
    bool operator!=(const Bits& other) const { return !(*this == other); }

    Bits masked(const Bits& mask) const {
        Bits result = *this;
        for (size_t i = 0; i < words.size(); i++)
            result.words[i] &= i < mask.words.size() ? mask.words[i] : 0;
        return result;
    }

    std::string hex() const {
        static const char symbols[] = "0123456789abcdef";
        int digits = (width + 3) / 4;
        std::string text(digits, '0');
        for (int d = 0; d < digits; d++)
            text[digits - 1 - d] = symbols[get(4 * d, 4)];
        return text;
    }

    static Bits parse(const std::string& text, int digits, int width) {
        if (int(text.size()) != digits)
            throw Error("field '" + text + "' has " + std::to_string(text.size()) + " digits, expected " +
                        std::to_string(digits));
        Bits value(digits * 4);
        for (int d = 0; d < digits; d++) {
            char c = text[digits - 1 - d];
            int nibble;
            if (c >= '0' && c <= '9')
                nibble = c - '0';
            else if (c >= 'a' && c <= 'f')
                nibble = c - 'a' + 10;
            else if (c >= 'A' && c <= 'F')
                nibble = c - 'A' + 10;
            else
                throw Error("field '" + text + "' is not hexadecimal");
            value.set(4 * d, 4, uint64_t(nibble));
        }
        if (value.slice(width, digits * 4 - width).any())
            throw Error("field '" + text + "' sets bits above bit " + std::to_string(width - 1));
        return value.slice(0, width);
    }

    static Bits ones(int w) {
        Bits value(w);
        for (int position = 0; position < w; position += 32)
            value.set(position, std::min(32, w - position), ~uint64_t(0));
        return value;
    }
};

// port access, narrow and wide
template <typename T>
void put(T& port, const Bits& value) {
    port = T(value.get(0, int(sizeof(T) * 8)));
}
template <std::size_t N>
void put(VlWide<N>& port, const Bits& value) {
    for (std::size_t i = 0; i < N; i++)
        port[i] = i < value.words.size() ? value.words[i] : 0;
}
template <typename T>
Bits take(const T& port, int width) {
    Bits value(width);
    value.set(0, std::min<int>(width, 64), uint64_t(port));
    return value;
}
template <std::size_t N>
Bits take(const VlWide<N>& port, int width) {
    Bits value(width);
    for (std::size_t i = 0; i < N && i < value.words.size(); i++)
        value.words[i] = port[i];
    if (width % 32)
        value.words.back() &= (uint32_t(1) << (width % 32)) - 1;
    return value;
}

inline std::vector<std::string> split(const std::string& text) {
    std::vector<std::string> fields;
    std::stringstream stream(text);
    std::string field;
    while (stream >> field)
        fields.push_back(field);
    return fields;
}

inline long parse_count(const std::string& text, const std::string& where) {
    if (text.empty() || text.size() > 12 || text.find_first_not_of("0123456789") != std::string::npos)
        throw Error(where + "bad number '" + text + "'");
    return std::stol(text);
}

// one stage file, every line checked
struct StageLine {
    long crossing;
    std::vector<Bits> words;
};

inline std::vector<StageLine> read_stage(const std::string& path, int fields, int digits, int width) {
    std::ifstream in(path);
    if (!in)
        throw Error(path + ": cannot open");
    std::vector<StageLine> lines;
    std::string text;
    int number = 0;
    while (std::getline(in, text)) {
        number++;
        if (!text.empty() && text.back() == '\r')
            text.pop_back();
        if (text.empty() || text[0] == '#')
            continue;
        std::string where = path + ":" + std::to_string(number) + ": ";
        std::vector<std::string> parts = split(text);
        if (int(parts.size()) != fields + 1)
            throw Error(where + "expected " + std::to_string(fields + 1) + " fields, found " +
                        std::to_string(parts.size()));
        StageLine line;
        line.crossing = parse_count(parts[0], where);
        try {
            for (int f = 0; f < fields; f++)
                line.words.push_back(Bits::parse(parts[1 + f], digits, width));
        } catch (const Error& error) {
            throw Error(where + error.what());
        }
        lines.push_back(line);
    }
    if (lines.empty())
        throw Error(path + ": no crossings");
    return lines;
}

struct LinkLine {
    long crossing;
    int bx;
    bool training[NUM_LINKS];
    Bits frame[NUM_LINKS];
};

inline std::vector<LinkLine> read_links(const std::string& path) {
    std::ifstream in(path);
    if (!in)
        throw Error(path + ": cannot open");
    std::vector<LinkLine> lines;
    std::string text;
    int number = 0;
    while (std::getline(in, text)) {
        number++;
        if (!text.empty() && text.back() == '\r')
            text.pop_back();
        if (text.empty() || text[0] == '#')
            continue;
        std::string where = path + ":" + std::to_string(number) + ": ";
        std::vector<std::string> parts = split(text);
        if (parts.size() != 2 + NUM_LINKS)
            throw Error(where + "expected 7 fields, found " + std::to_string(parts.size()));
        LinkLine line;
        line.crossing = parse_count(parts[0], where);
        long bx = parse_count(parts[1], where);
        if (bx >= ORBIT_LENGTH)
            throw Error(where + "orbit position " + parts[1] + " out of range");
        line.bx = int(bx);
        for (int link = 0; link < NUM_LINKS; link++) {
            line.training[link] = parts[2 + link] == "T";
            try {
                line.frame[link] = line.training[link] ? Bits(84) : Bits::parse(parts[2 + link], 21, 84);
            } catch (const Error& error) {
                throw Error(where + error.what());
            }
        }
        lines.push_back(line);
    }
    if (lines.empty())
        throw Error(path + ": no crossings");
    return lines;
}

// the same crossings in the same order in every file of a run
template <typename A, typename B>
void check_alignment(const std::vector<A>& first, const std::vector<B>& second, const std::string& name) {
    if (first.size() != second.size())
        throw Error(name + ": " + std::to_string(second.size()) + " crossings against " +
                    std::to_string(first.size()) + " in links.txt");
    for (size_t i = 0; i < first.size(); i++)
        if (first[i].crossing != second[i].crossing)
            throw Error(name + ": crossing " + std::to_string(second[i].crossing) + " where links.txt has " +
                        std::to_string(first[i].crossing));
}

inline int crc8(const Bits& frame, int top) {
    int crc = 0xff;
    for (int position = top; position >= 8; position--) {
        int feedback = ((crc >> 7) & 1) ^ int(frame.get(position, 1));
        crc = (crc << 1) & 0xff;
        if (feedback)
            crc ^= 0x07;
    }
    return crc;
}

// what the receiver hands on for one link, empty when the frame carries no stubs
inline Bits received_slots(const LinkLine& line, int link) {
    Bits slots(3 * STUB_BITS);
    const Bits& frame = line.frame[link];
    if (line.training[link] || line.bx >= GAP_FIRST)
        return slots;
    if (int(frame.get(0, 8)) != crc8(frame, 83) || int(frame.get(8, 4)) != line.bx % 16)
        return slots;
    for (int slot = 0; slot < 3; slot++)
        slots.set(STUB_BITS * slot, STUB_BITS, frame.get(60 - 24 * slot, 24));
    return slots;
}

// one crossing as the unit sees it, and what every instance must return
struct Crossing {
    long index;
    int bx;
    Bits input;
    std::vector<Bits> expected;
};

struct Run {
    std::string name;
    std::string mode;
    std::vector<Crossing> crossings;
};

enum class Mode { steady, gaps, reset };

inline Mode parse_mode(const std::string& text) {
    if (text == "steady")
        return Mode::steady;
    if (text == "gaps")
        return Mode::gaps;
    if (text == "reset")
        return Mode::reset;
    throw Error("unknown mode '" + text + "'");
}

// per cycle: reset, and the crossing strobed in it or -1
struct Cycle {
    bool rst;
    int strobe;
};

inline std::vector<Cycle> make_plan(Mode mode, int crossings, std::mt19937_64& random) {
    std::vector<Cycle> plan;
    for (int i = 0; i < 4; i++)
        plan.push_back({true, -1});
    plan.push_back({false, -1});
    auto below = [&](int n) { return int(random() % uint64_t(n)); };

    int next_reset = 20 + below(150);
    for (int c = 0; c < crossings; c++) {
        if (mode == Mode::reset && c == next_reset) {
            // reset at any phase of a crossing in flight, strobe again in the first cycle after it
            int phase = below(3);
            if (phase > 0) {
                plan.push_back({false, c});
                for (int i = 1; i < phase; i++)
                    plan.push_back({false, -1});
                c++;
                if (c >= crossings)
                    break;
            }
            int length = 1 + below(6);
            for (int i = 0; i < length; i++)
                plan.push_back({true, -1});
            next_reset = c + 10 + below(150);
        } else if (mode == Mode::gaps && c > 0 && below(5) == 0) {
            int skipped = 1 + below(6);
            for (int i = 0; i < 3 * skipped; i++)
                plan.push_back({false, -1});
        }
        plan.push_back({false, c});
        plan.push_back({false, -1});
        plan.push_back({false, -1});
    }
    for (int i = 0; i < 400; i++)
        plan.push_back({false, -1});
    return plan;
}

struct Instance {
    std::string name;
    int lsb;
    int width;
    Bits mask;
    std::function<std::string(const Bits&)> describe;

    long compared = 0;
    long mismatches = 0;
    long protocol_errors = 0;
    int latency = -1;
};

struct Pending {
    int crossing;
    long cycle;
    long since_reset;
};

// drives one DUT wrapper through a run and checks every output strobe
template <typename Top>
class Harness {
public:
    Harness(Top* top, int in_width, std::vector<Instance>& instances, uint64_t seed)
        : top_(top), in_width_(in_width), instances_(instances), random_(seed) {}

    void run(const Run& run) {
        std::vector<Cycle> plan = make_plan(parse_mode(run.mode), int(run.crossings.size()), random_);
        std::vector<std::deque<Pending>> pending(instances_.size());
        std::vector<int> hold(instances_.size(), 0);
        std::vector<Bits> held_data(instances_.size());
        std::vector<uint64_t> held_bx(instances_.size(), 0);
        int hold_in = 0;
        int current = -1;
        bool previous_rst = true;
        long reported = 0;
        long since_reset = 0;

        for (size_t t = 0; t < plan.size(); t++) {
            const Cycle& cycle = plan[t];

            // inputs: data held for two cycles after its strobe, noise otherwise
            top_->rst = cycle.rst;
            top_->in_strobe = cycle.strobe >= 0;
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
                put(top_->in_data, run.crossings[current].input);
                top_->in_bx = run.crossings[current].bx;
            } else {
                put(top_->in_data, noise(in_width_));
                top_->in_bx = random_() & 0xfff;
            }
            top_->clk = 0;
            top_->eval();

            // a reset discards the crossings in flight and ends the hold of the last output
            if (cycle.rst) {
                for (auto& queue : pending)
                    queue.clear();
                std::fill(hold.begin(), hold.end(), 0);
            }

            Bits out_data = take(top_->out_data, out_width());
            Bits out_bx = take(top_->out_bx, 12 * int(instances_.size()));
            for (size_t i = 0; i < instances_.size(); i++) {
                Instance& instance = instances_[i];
                bool strobe = (uint64_t(top_->out_strobe) >> i) & 1;
                Bits data = out_data.slice(instance.lsb, instance.width);
                uint64_t bx = out_bx.get(12 * int(i), 12);
                auto protocol = [&](const std::string& message) {
                    instance.protocol_errors++;
                    if (reported++ < 20)
                        std::printf("%s %s cycle %zu: %s\n", instance.name.c_str(), run.name.c_str(), t,
                                    message.c_str());
                };

                if (hold[i] > 0) {
                    if (strobe)
                        protocol("output strobe " + std::to_string(3 - hold[i]) + " cycles after the previous one");
                    else if (data.masked(instance.mask) != held_data[i] || bx != held_bx[i])
                        protocol("output changed " + std::to_string(3 - hold[i]) + " cycles after its strobe");
                    hold[i]--;
                }
                if (!strobe)
                    continue;
                if (cycle.rst) {
                    protocol("output strobe while rst is high");
                    continue;
                }
                if (previous_rst) {
                    protocol("output strobe in the first cycle after rst falls");
                    continue;
                }
                hold[i] = 2;
                held_data[i] = data.masked(instance.mask);
                held_bx[i] = bx;
                if (pending[i].empty()) {
                    protocol("output strobe with no crossing in flight (bx " + std::to_string(bx) + ")");
                    continue;
                }
                Pending entry = pending[i].front();
                pending[i].pop_front();
                const Crossing& crossing = run.crossings[entry.crossing];
                int latency = int(long(t) - entry.cycle);
                if (instance.latency < 0)
                    instance.latency = latency;
                if (latency != instance.latency)
                    protocol("latency " + std::to_string(latency) + " cycles, earlier " +
                             std::to_string(instance.latency));
                if (bx != uint64_t(crossing.bx))
                    protocol("bx " + std::to_string(bx) + " for input bx " + std::to_string(crossing.bx));
                instance.compared++;
                Bits expected = crossing.expected[i].masked(instance.mask);
                if (data.masked(instance.mask) != expected) {
                    instance.mismatches++;
                    if (reported++ < 20) {
                        std::printf("%s %s crossing %ld bx %d, strobed %ld cycles after rst fell: mismatch\n"
                                    "  got      %s\n  expected %s\n",
                                    instance.name.c_str(), run.name.c_str(), crossing.index, crossing.bx,
                                    entry.since_reset, data.masked(instance.mask).hex().c_str(),
                                    expected.hex().c_str());
                        if (instance.describe)
                            std::printf("  got      %s\n  expected %s\n", instance.describe(data).c_str(),
                                        instance.describe(expected).c_str());
                    }
                }
            }

            since_reset = cycle.rst ? 0 : since_reset + 1;
            if (cycle.strobe >= 0)
                for (auto& queue : pending)
                    queue.push_back({cycle.strobe, long(t), since_reset});

            top_->clk = 1;
            top_->eval();
            previous_rst = cycle.rst;
        }

        for (size_t i = 0; i < instances_.size(); i++)
            if (!pending[i].empty()) {
                instances_[i].protocol_errors += long(pending[i].size());
                std::printf("%s %s: %zu crossings never came out, first crossing %ld\n", instances_[i].name.c_str(),
                            run.name.c_str(), pending[i].size(), run.crossings[pending[i].front().crossing].index);
            }
    }

private:
    int out_width() const {
        int width = 0;
        for (const Instance& instance : instances_)
            width = std::max(width, instance.lsb + instance.width);
        return width;
    }

    Bits noise(int width) {
        Bits value(width);
        for (auto& word : value.words)
            word = uint32_t(random_());
        return value.slice(0, width);
    }

    Top* top_;
    int in_width_;
    std::vector<Instance>& instances_;
    std::mt19937_64 random_;
};

// field dumps for mismatch reports
inline std::string describe_cstub(const Bits& word) {
    char text[96];
    std::snprintf(text, sizeof text, "v%d sid %d phi %d theta %d zones %x q %d", int(word.get(30, 1)),
                  int(word.get(27, 3)), int(word.get(15, 12)), int(word.get(8, 7)), int(word.get(4, 4)),
                  int(word.get(0, 4)));
    return text;
}

inline std::string describe_cand(const Bits& word) {
    char text[256];
    int length = std::snprintf(text, sizeof text, "v%d rank %d zone %d key %d pattern %d |", int(word.get(112, 1)),
                               int(word.get(105, 7)), int(word.get(103, 2)), int(word.get(96, 7)),
                               int(word.get(92, 4)));
    for (int s = 0; s < 4; s++) {
        int base = 23 * s;
        if (word.get(base + 22, 1))
            length += std::snprintf(text + length, sizeof text - length, " s%d sid %d phi %d theta %d", s + 1,
                                    int(word.get(base + 19, 3)), int(word.get(base + 7, 12)),
                                    int(word.get(base, 7)));
        else
            length += std::snprintf(text + length, sizeof text - length, " s%d -", s + 1);
    }
    return text;
}

inline std::string describe_words(const Bits& value, int width, std::string (*one)(const Bits&)) {
    std::string text;
    for (int lsb = 0; lsb < value.width; lsb += width)
        text += (lsb ? "\n           " : "") + one(value.slice(lsb, width));
    return text;
}

inline std::string describe_track(const Bits& word) {
    char text[128];
    std::snprintf(text, sizeof text, "v%d charge %d quality %d pt %d phi %d theta %d", int(word.get(31, 1)),
                  int(word.get(30, 1)), int(word.get(26, 4)), int(word.get(17, 9)), int(word.get(7, 10)),
                  int(word.get(0, 7)));
    return text;
}

inline std::string describe_address(const Bits& word) {
    char text[128];
    std::snprintf(text, sizeof text, "v%d mode %x ca %d cb %d ct %d", int(word.get(22, 1)), int(word.get(18, 4)),
                  int(word.get(11, 7)), int(word.get(5, 6)), int(word.get(0, 5)));
    return text;
}

struct Options {
    uint64_t seed = 1;
    std::vector<std::pair<std::string, std::string>> runs;
    int num_patterns = 10;
};

// arguments: [--seed N] MODE:DIR ...
inline Options parse_options(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; i++) {
        std::string argument = argv[i];
        if (argument == "--seed" && i + 1 < argc) {
            options.seed = std::stoull(argv[++i]);
        } else if (argument.rfind("+", 0) == 0) {
            continue;
        } else {
            size_t colon = argument.find(':');
            if (colon == std::string::npos)
                throw Error("argument '" + argument + "' is not MODE:DIR");
            parse_mode(argument.substr(0, colon));
            options.runs.push_back({argument.substr(0, colon), argument.substr(colon + 1)});
        }
    }
    if (options.runs.empty())
        throw Error("no runs given");
    return options;
}

// one line per instance, exit status 0 only when every instance passed
inline int report(const std::vector<Instance>& instances, int expected_latency) {
    int failed = 0;
    for (const Instance& instance : instances) {
        bool pass = instance.compared > 0 && instance.mismatches == 0 && instance.protocol_errors == 0 &&
                    instance.latency == expected_latency;
        std::printf("%s %s compared %ld mismatches %ld protocol %ld latency %d (LATENCY %d)\n",
                    pass ? "PASS" : "FAIL", instance.name.c_str(), instance.compared, instance.mismatches,
                    instance.protocol_errors, instance.latency, expected_latency);
        failed += !pass;
    }
    return failed ? 1 : 0;
}

inline int report_error(const std::vector<Instance>& instances, const std::string& message) {
    std::printf("error: %s\n", message.c_str());
    for (const Instance& instance : instances)
        std::printf("FAIL %s error\n", instance.name.c_str());
    return 2;
}

}  // namespace bench
