#include "Vstub_converter_write_tb.h"
#include "algorithm.h"
#include "table_writes.h"

using bench::Bits;
using writes::Crossing;
using writes::Entry;

using Top = Vstub_converter_write_tb;

constexpr int LINKS = bench::NUM_LINKS;
constexpr int SLOT_BITS = bench::STUB_BITS;
constexpr int OUT_BITS = 3 * bench::CSTUB_BITS;

class Converter : public writes::Unit<Top> {
public:
    explicit Converter(const std::string& directory) {
        for (int link = 0; link < LINKS; link++) {
            std::string suffix = "_l" + std::to_string(link) + ".hex";
            initial_.phi[link] = writes::read_hex(directory + "/phi" + suffix, tf::PHI_WORDS);
            initial_.theta[link] = writes::read_hex(directory + "/theta" + suffix, tf::THETA_WORDS);
        }
        restart();
    }

    void restart() override { state_ = initial_; }
    int ports() const override { return LINKS; }
    int out_width() const override { return OUT_BITS; }
    int in_width() const override { return LINKS * 3 * SLOT_BITS; }
    int tables() const override { return 2; }
    int table_size(int table) const override { return table == 0 ? tf::PHI_WORDS : tf::THETA_WORDS; }
    int data_mask(int table) const override { return table == 0 ? 0xfff : 0x7ff; }
    int data_width() const override { return 12; }
    uint32_t encode(int table, int index) const override { return uint32_t(table) << 12 | uint32_t(index); }

    int& entry(int port, int table, int index) override {
        return table == 0 ? state_.phi[port][index] : state_.theta[port][index];
    }

    static tf::StubWord slot(const Crossing& crossing, int port, int n) {
        return tf::unpack_stub(uint32_t(crossing.input.get(3 * SLOT_BITS * port + SLOT_BITS * n, SLOT_BITS)));
    }

    // stubs 0 and 2 are read in the strobe cycle, stub 1 in the cycle after it
    std::vector<std::pair<Entry, int>> reads(int port, const Crossing& crossing) const override {
        std::vector<std::pair<Entry, int>> found;
        for (int n = 0; n < 3; n++) {
            tf::StubWord stub = slot(crossing, port, n);
            if (!stub.valid)
                continue;
            found.push_back({{0, stub.chamber << 9 | stub.strip}, n == 1});
            found.push_back({{1, stub.chamber << 7 | stub.wire}, n == 1});
        }
        return found;
    }

    void lookup(int port, Crossing& crossing, int offset) override {
        tf::use_tables(&state_);
        tf::LinkStubs slots;
        for (int n = 0; n < 3; n++)
            slots[n] = slot(crossing, port, n);
        tf::ConvertedStub converted[3];
        tf::convert_link(port, slots, converted);
        for (int n = 0; n < 3; n++)
            if ((n == 1) == (offset == 1))
                crossing.expected[port].set(bench::CSTUB_BITS * n, bench::CSTUB_BITS, tf::pack_cstub(converted[n]));
    }

    // port B is taken by stub 2 in a strobe cycle
    int commit_delay(bool, bool strobe_next) const override { return strobe_next ? 2 : 1; }

    void drive_writes(Top& top, const std::vector<writes::Write>& writes) override {
        Bits address(LINKS * 13);
        uint64_t data = 0;
        uint32_t enable = 0;
        for (int port = 0; port < LINKS; port++)
            if (writes[port].valid) {
                address.set(13 * port, 13, encode(writes[port].table, writes[port].index));
                data |= uint64_t(writes[port].data & 0xfff) << (12 * port);
                enable |= 1u << port;
            }
        bench::put(top.table_addr, address);
        top.table_wdata = data;
        top.table_we = enable;
    }

    // sweep of every phi and theta entry
    std::vector<Crossing> sweep(std::mt19937_64& random) override {
        std::vector<Crossing> crossings;
        for (int j = 0; 3 * j < tf::PHI_WORDS; j++) {
            Crossing crossing;
            crossing.index = j;
            crossing.bx = j % bench::GAP_FIRST;
            crossing.input = Bits(in_width());
            for (int link = 0; link < LINKS; link++)
                for (int n = 0; n < 3; n++) {
                    int address = (3 * j + n + 1365 * link) % tf::PHI_WORDS;
                    tf::StubWord stub;
                    stub.valid = true;
                    stub.chamber = address >> 9;
                    stub.strip = address & 511;
                    stub.wire = stub.strip & 127;
                    stub.quality = int(random() % 16);
                    crossing.input.set(3 * SLOT_BITS * link + SLOT_BITS * n, SLOT_BITS, tf::pack_stub(stub));
                }
            crossing.initial.assign(LINKS, Bits(OUT_BITS));
            crossing.expected.assign(LINKS, Bits(OUT_BITS));
            for (int link = 0; link < LINKS; link++) {
                lookup(link, crossing, 0);
                lookup(link, crossing, 1);
                crossing.initial[link] = crossing.expected[link];
            }
            crossings.push_back(crossing);
        }
        return crossings;
    }

    std::string describe(const Bits& value) const override {
        return bench::describe_words(value, bench::CSTUB_BITS, bench::describe_cstub);
    }

private:
    tf::Tables initial_;
    tf::Tables state_;
};

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    writes::Results results;
    const std::vector<std::string> groups = {"model", "traffic", "written", "reset", "unwritten", "powerup"};
    try {
        writes::Options options = writes::parse_options(argc, argv);
        Converter unit(options.tables);

        // traffic from the model
        std::vector<bench::LinkLine> links = bench::read_links(options.data + "/links.txt");
        std::vector<bench::StageLine> stubs = bench::read_stage(options.data + "/stubs.txt", 15, 8, bench::CSTUB_BITS);
        bench::check_alignment(links, stubs, options.data + "/stubs.txt");
        std::vector<Crossing> traffic;
        for (size_t c = 0; c < links.size(); c++) {
            Crossing crossing;
            crossing.index = links[c].crossing;
            crossing.bx = links[c].bx;
            crossing.input = Bits(unit.in_width());
            for (int link = 0; link < LINKS; link++) {
                crossing.input.insert(3 * SLOT_BITS * link, bench::received_slots(links[c], link));
                Bits expected(OUT_BITS);
                for (int n = 0; n < 3; n++)
                    expected.insert(bench::CSTUB_BITS * n, stubs[c].words[3 * link + n]);
                crossing.initial.push_back(expected);
            }
            traffic.push_back(crossing);
        }

        // model check
        for (Crossing crossing : traffic) {
            crossing.expected.assign(LINKS, Bits(OUT_BITS));
            for (int link = 0; link < LINKS; link++) {
                unit.lookup(link, crossing, 0);
                unit.lookup(link, crossing, 1);
                results.judge("model", crossing.expected[link] == crossing.initial[link],
                              "crossing " + std::to_string(crossing.index) + " link " + std::to_string(link) +
                                  ": model with the tables of " + options.tables + "\n  " +
                                  unit.describe(crossing.expected[link]) + "\n  stubs.txt\n  " +
                                  unit.describe(crossing.initial[link]));
            }
        }

        writes::Bench<Top> bench(unit, results, options);
        bench.session("traffic", options.seed, traffic, true, "unwritten");
        std::printf("stub_converter: %zu crossings and a sweep of %d, %ld writes taken, %ld dropped by %ld resets, "
                    "%ld outputs changed by a write\n",
                    traffic.size(), (tf::PHI_WORDS + 2) / 3, bench.writes_taken(), bench.writes_dropped(),
                    bench.resets(), bench.hits());
        for (int n = 0; n < options.powerups; n++)
            bench.session("powerup" + std::to_string(n), options.seed + 100 + uint64_t(n), {}, false, "powerup");
        return results.report("stub_converter", groups);
    } catch (const std::exception& error) {
        std::printf("error: %s\n", error.what());
        for (const std::string& group : groups)
            std::printf("RESULT stub_converter.%s FAIL error\n", group.c_str());
        return 2;
    }
}
