#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vbpp.h"
#include "verilated.h"

namespace {

constexpr int chains = 8;

struct Bench {
    Vbpp& top;
    long clocks = 0;
    long mismatches = 0;
    std::vector<int> length = std::vector<int>(chains, 0);
    std::vector<int> inverted = std::vector<int>(chains, 0);
    std::vector<long> chain_mismatches = std::vector<long>(chains, 0);
    std::vector<long> checked = std::vector<long>(chains, 0);

    void pulse() {
        top.clk = 1;
        top.hclk = 1;
        top.eval();
        top.clk = 0;
        top.hclk = 0;
        top.eval();
        ++clocks;
    }

    // shift a random stream for the given clocks and compare each chain's output with its input
    // delayed by the chain length, once the chain holds only bits of this stream
    void shift(std::mt19937& random, int count, const char* phase) {
        std::vector<std::vector<int>> sent(chains);
        for (int step = 0; step < count; ++step) {
            uint8_t in = 0;
            for (int chain = 0; chain < chains; ++chain) {
                int bit = random() & 1;
                sent[chain].push_back(bit);
                in |= bit << chain;
            }
            top.scan_in = in;
            top.eval();
            top.clk = 1;
            top.hclk = 1;
            top.eval();
            for (int chain = 0; chain < chains; ++chain) {
                int from = step - length[chain] + 1;
                if (from < 0) continue;
                int expected = sent[chain][from] ^ inverted[chain];
                int seen = (top.scan_out >> chain) & 1;
                ++checked[chain];
                if (seen != expected) {
                    if (chain_mismatches[chain] < 3)
                        std::printf("mismatch: %s chain %d clock %d: scan_out %d, expected %d\n", phase, chain,
                                    step + 1, seen, expected);
                    ++chain_mismatches[chain];
                    ++mismatches;
                }
            }
            top.clk = 0;
            top.hclk = 0;
            top.eval();
            ++clocks;
        }
    }
};

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vbpp>(context.get());
    Bench bench{*top};

    int seed = 1;
    const char* value = context->commandArgsPlusMatch("seed=");
    if (*value) seed = std::atoi(value + 6);
    value = context->commandArgsPlusMatch("inverted=");
    for (int chain = 0; *value && chain < chains && value[10 + chain]; ++chain)
        bench.inverted[chain] = value[10 + chain] == '1';
    int longest = 0;
    for (int chain = 0; chain < chains; ++chain) {
        std::string key = "length" + std::to_string(chain) + "=";
        value = context->commandArgsPlusMatch(key.c_str());
        if (!*value) {
            std::printf("shift: no +%s\n", key.c_str());
            return 2;
        }
        bench.length[chain] = std::atoi(value + key.size() + 1);
        if (bench.length[chain] < 1) return 2;
        if (bench.length[chain] > longest) longest = bench.length[chain];
    }
    std::mt19937 random(seed);

    // shift mode, resets inactive, idle interfaces
    top->rst_n = 1;
    top->hresetn = 1;
    top->test_mode = 1;
    top->scan_en = 1;
    top->clk = 0;
    top->hclk = 0;
    top->eval();

    // load and unload through every chain
    bench.shift(random, 2 * longest, "shift");

    // one capture pulse on both clocks, then a second load must unload intact
    top->scan_en = 0;
    top->eval();
    bench.pulse();
    top->scan_en = 1;
    top->eval();
    bench.shift(random, 2 * longest, "after capture");

    // outputs held low outside test mode
    top->test_mode = 0;
    top->eval();
    if (top->scan_out != 0) {
        std::printf("mismatch: scan_out 0x%02x with test_mode 0\n", top->scan_out);
        ++bench.mismatches;
    }

    for (int chain = 0; chain < chains; ++chain)
        std::printf("chain %d: length %d, %ld bits checked, %ld mismatches\n", chain, bench.length[chain],
                    bench.checked[chain], bench.chain_mismatches[chain]);
    std::printf("shift: %ld clocks, %ld mismatches\n", bench.clocks, bench.mismatches);
    top->final();
    return 0;
}
