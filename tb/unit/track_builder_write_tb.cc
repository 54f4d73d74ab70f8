#include "Vtrack_builder_write_tb.h"
#include "algorithm.h"
#include "table_writes.h"

using bench::Bits;
using writes::Crossing;
using writes::Entry;

using Top = Vtrack_builder_write_tb;

constexpr int BUILDERS = 3;
constexpr int OUT_BITS = bench::TRACK_BITS + bench::ADDRESS_BITS;

// cand_t as the packed structure of tf_pkg lays it out
tf::Candidate unpack_candidate(const Bits& word) {
    tf::Candidate candidate;
    candidate.valid = word.get(112, 1);
    candidate.rank = int(word.get(105, 7));
    candidate.zone = int(word.get(103, 2));
    candidate.key = int(word.get(96, 7));
    candidate.pattern = int(word.get(92, 4));
    for (int s = 0; s < tf::NUM_STATIONS; s++) {
        int base = 23 * s;
        candidate.stations[s].present = word.get(base + 22, 1);
        candidate.stations[s].sid = int(word.get(base + 19, 3));
        candidate.stations[s].phi = int(word.get(base + 7, 12));
        candidate.stations[s].theta = int(word.get(base, 7));
    }
    return candidate;
}

Bits candidate_bits(const tf::Candidate& candidate) {
    tf::Wide wide = tf::pack_candidate(candidate);
    Bits word(bench::CAND_BITS);
    word.set(0, 64, wide.lo);
    word.set(64, bench::CAND_BITS - 64, wide.hi);
    return word;
}

class Builder : public writes::Unit<Top> {
public:
    explicit Builder(const std::string& directory) {
        initial_.comp_a = writes::read_hex(directory + "/comp_a.hex", tf::COMP_WORDS);
        initial_.comp_b = writes::read_hex(directory + "/comp_b.hex", tf::COMP_WORDS);
        initial_.comp_t = writes::read_hex(directory + "/comp_t.hex", tf::COMP_T_WORDS);
        restart();
    }

    void restart() override {
        for (tf::Tables& tables : state_)
            tables = initial_;
    }

    int ports() const override { return BUILDERS; }
    int out_width() const override { return OUT_BITS; }
    int in_width() const override { return BUILDERS * bench::CAND_BITS; }
    int tables() const override { return 3; }
    int table_size(int table) const override { return table == 2 ? tf::COMP_T_WORDS : tf::COMP_WORDS; }
    int data_mask(int table) const override { return table == 0 ? 0x7f : table == 1 ? 0x3f : 0x1f; }
    int data_width() const override { return 7; }
    uint32_t encode(int table, int index) const override { return uint32_t(table) << 10 | uint32_t(index); }

    int& entry(int port, int table, int index) override {
        tf::Tables& tables = state_[port];
        return table == 0 ? tables.comp_a[index] : table == 1 ? tables.comp_b[index] : tables.comp_t[index];
    }

    static tf::Candidate candidate(const Crossing& crossing, int port) {
        return unpack_candidate(crossing.input.slice(bench::CAND_BITS * port, bench::CAND_BITS));
    }

    // entries of the Track builder section of the algorithm, read in the cycle after the strobe
    std::vector<std::pair<Entry, int>> reads(int port, const Crossing& crossing) const override {
        tf::Candidate cand = candidate(crossing, port);
        if (!cand.valid)
            return {};
        int present[tf::NUM_STATIONS];
        int count = 0;
        for (int s = 0; s < tf::NUM_STATIONS; s++)
            if (cand.stations[s].present)
                present[count++] = s;
        auto clamp = [](int value) { return std::min(std::max(value, -512), 511); };
        int dphi_a = count >= 2 ? clamp(cand.stations[present[1]].phi - cand.stations[present[0]].phi) : 0;
        int dphi_b = count >= 3 ? clamp(cand.stations[present[2]].phi - cand.stations[present[1]].phi) : 0;
        int reference = 3;
        for (int s : {1, 2, 0})
            if (cand.stations[s].present) {
                reference = s;
                break;
            }
        return {{{0, dphi_a + 512}, 1}, {{1, dphi_b + 512}, 1}, {{2, cand.stations[reference].theta}, 1}};
    }

    void lookup(int port, Crossing& crossing, int offset) override {
        if (offset != 1)
            return;
        tf::use_tables(&state_[port]);
        tf::PtAddress address;
        tf::Track track;
        tf::build_track(candidate(crossing, port), address, track);
        crossing.expected[port].set(0, bench::TRACK_BITS, tf::pack_track(track));
        crossing.expected[port].set(bench::TRACK_BITS, bench::ADDRESS_BITS, tf::pack_address(address));
    }

    // the cycle after a strobe is the lookup cycle
    int commit_delay(bool strobe_now, bool) const override { return strobe_now ? 2 : 1; }

    void drive_writes(Top& top, const std::vector<writes::Write>& writes) override {
        uint64_t address = 0;
        uint32_t data = 0;
        uint32_t enable = 0;
        for (int port = 0; port < BUILDERS; port++)
            if (writes[port].valid) {
                address |= uint64_t(encode(writes[port].table, writes[port].index)) << (12 * port);
                data |= uint32_t(writes[port].data & 0x7f) << (7 * port);
                enable |= 1u << port;
            }
        top.table_addr = address;
        top.table_wdata = data;
        top.table_we = enable;
    }

    // sweep of every CA, CB and CT entry
    std::vector<Crossing> sweep(std::mt19937_64& random) override {
        std::vector<Crossing> crossings;
        for (int i = 0; i < tf::COMP_WORDS; i++) {
            Crossing crossing;
            crossing.index = i;
            crossing.bx = i % bench::GAP_FIRST;
            crossing.input = Bits(in_width());
            for (int port = 0; port < BUILDERS; port++) {
                int entry = (i + 341 * port) % tf::COMP_WORDS;
                int step = entry - 512;
                tf::Candidate cand;
                cand.valid = true;
                cand.rank = int(random() % 128);
                cand.zone = int(random() % 4);
                cand.key = int(random() % 128);
                cand.pattern = int(random() % 10);
                for (int s = 0; s < 3; s++) {
                    cand.stations[s].present = true;
                    cand.stations[s].sid = int(random() % 8);
                    cand.stations[s].phi = 2048 + s * step;
                    cand.stations[s].theta = s == 1 ? entry & 127 : int(random() % 128);
                }
                crossing.input.insert(bench::CAND_BITS * port, candidate_bits(cand));
            }
            crossing.initial.assign(BUILDERS, Bits(OUT_BITS));
            crossing.expected.assign(BUILDERS, Bits(OUT_BITS));
            for (int port = 0; port < BUILDERS; port++) {
                lookup(port, crossing, 1);
                crossing.initial[port] = crossing.expected[port];
            }
            crossings.push_back(crossing);
        }
        return crossings;
    }

    std::string describe(const Bits& value) const override {
        return bench::describe_address(value.slice(bench::TRACK_BITS, bench::ADDRESS_BITS)) + "\n           " +
               bench::describe_track(value.slice(0, bench::TRACK_BITS));
    }

private:
    tf::Tables initial_;
    tf::Tables state_[BUILDERS];
};

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    writes::Results results;
    const std::vector<std::string> groups = {"model", "traffic", "written", "reset", "unwritten", "powerup"};
    try {
        writes::Options options = writes::parse_options(argc, argv);
        Builder unit(options.tables);

        // traffic from the model
        std::vector<bench::LinkLine> links = bench::read_links(options.data + "/links.txt");
        std::vector<bench::StageLine> ghost = bench::read_stage(options.data + "/ghost.txt", 3, 29, bench::CAND_BITS);
        std::vector<bench::StageLine> address =
            bench::read_stage(options.data + "/address.txt", 3, 6, bench::ADDRESS_BITS);
        std::vector<bench::StageLine> tracks = bench::read_stage(options.data + "/tracks.txt", 3, 8, bench::TRACK_BITS);
        bench::check_alignment(links, ghost, options.data + "/ghost.txt");
        bench::check_alignment(links, address, options.data + "/address.txt");
        bench::check_alignment(links, tracks, options.data + "/tracks.txt");
        Bits partial(bench::TRACK_BITS);
        partial.set(31, 1, 1);
        partial.set(0, 17, (1 << 17) - 1);

        std::vector<Crossing> traffic;
        for (size_t c = 0; c < links.size(); c++) {
            Crossing crossing;
            crossing.index = links[c].crossing;
            crossing.bx = links[c].bx;
            crossing.input = Bits(unit.in_width());
            for (int t = 0; t < BUILDERS; t++) {
                crossing.input.insert(bench::CAND_BITS * t, ghost[c].words[t]);
                Bits expected(OUT_BITS);
                expected.insert(0, tracks[c].words[t].masked(partial));
                expected.insert(bench::TRACK_BITS, address[c].words[t]);
                crossing.initial.push_back(expected);
            }
            traffic.push_back(crossing);
        }

        // model check
        for (Crossing crossing : traffic) {
            crossing.expected.assign(BUILDERS, Bits(OUT_BITS));
            for (int t = 0; t < BUILDERS; t++) {
                unit.lookup(t, crossing, 1);
                results.judge("model", crossing.expected[t] == crossing.initial[t],
                              "crossing " + std::to_string(crossing.index) + " track " + std::to_string(t) +
                                  ": model with the tables of " + options.tables + "\n  " +
                                  unit.describe(crossing.expected[t]) + "\n  address.txt and tracks.txt\n  " +
                                  unit.describe(crossing.initial[t]));
            }
        }

        writes::Bench<Top> bench(unit, results, options);
        bench.session("traffic", options.seed, traffic, true, "unwritten");
        std::printf("track_builder: %zu crossings and a sweep of %d, %ld writes taken, %ld dropped by %ld resets, "
                    "%ld outputs changed by a write\n",
                    traffic.size(), tf::COMP_WORDS, bench.writes_taken(), bench.writes_dropped(), bench.resets(),
                    bench.hits());
        for (int n = 0; n < options.powerups; n++)
            bench.session("powerup" + std::to_string(n), options.seed + 100 + uint64_t(n), {}, false, "powerup");
        return results.report("track_builder", groups);
    } catch (const std::exception& error) {
        std::printf("error: %s\n", error.what());
        for (const std::string& group : groups)
            std::printf("RESULT track_builder.%s FAIL error\n", group.c_str());
        return 2;
    }
}
