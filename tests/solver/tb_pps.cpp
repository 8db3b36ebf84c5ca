#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "Vpps_bench.h"
#include "verilated.h"

// Full-length PPS discipline bench. One solver cycle is one unit of time,
// and the PPS edges fall at fractional cycles, so every edge is asynchronous
// to the clock. The edge seen at the pin before rising edge i is taken by the
// scheduler after edge i + 1.

namespace {

constexpr double kNominal = 75000000.0;  // P0, cycles
constexpr long kWindow = 7500;
constexpr long kStep = 1875;
constexpr long kHalfStep = 937;
constexpr long kWidth = 750;  // 10 us pulses

struct Options {
    double ppm = 0.0;
    double first = 0.3;    // seconds to the first edge
    int edges = 6;         // edges before the PPS stops
    int holdover = 3;      // seconds without edges
    double shift = 0.0;    // cycles added to the returning edges
    int relock = 4;        // edges after the PPS returns
    std::string name = "pps";
};

struct Check {
    std::string name;
    long failures = 0, passes = 0;
    std::string first, note;
    void expect(bool good, const std::string& what)
    {
        if (good)
            ++passes;
        else if (failures++ == 0)
            first = what;
    }
};

struct Bench {
    std::unique_ptr<VerilatedContext> context = std::make_unique<VerilatedContext>();
    std::unique_ptr<Vpps_bench> top = std::make_unique<Vpps_bench>(context.get());
    long cycle = 0;
    std::vector<double> edges;  // pin rise times, cycles
    size_t next_edge = 0;

    std::function<void()> observe;

    // Level at the pin as rising edge cycle + 1 samples it.
    bool pin() const
    {
        return next_edge > 0 && double(cycle + 1) <= edges[next_edge - 1] + kWidth;
    }

    void clock()
    {
        while (next_edge < edges.size() && edges[next_edge] < double(cycle + 1))
            ++next_edge;
        top->pps = pin();
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
        ++cycle;
        top->reg_req = 0;
        if (observe)
            observe();
    }
};

}  // namespace

int main(int argc, char** argv)
{
    Options options;
    for (int i = 1; i + 1 < argc; i += 2) {
        const std::string key = argv[i];
        const double value = std::atof(argv[i + 1]);
        if (key == "--ppm")
            options.ppm = value;
        else if (key == "--first")
            options.first = value;
        else if (key == "--edges")
            options.edges = int(value);
        else if (key == "--holdover")
            options.holdover = int(value);
        else if (key == "--shift")
            options.shift = value;
        else if (key == "--relock")
            options.relock = int(value);
        else if (key == "--name")
            options.name = argv[i + 1];
        else {
            std::fprintf(stderr, "tb_pps: unknown option %s\n", key.c_str());
            return 2;
        }
    }

    Bench bench;
    Vpps_bench& top = *bench.top;

    // PPS EDGES
    // The source keeps its own time through the stop, so the edges that
    // would have come in the holdover are known (virtual edges).
    const double period = kNominal * (1.0 + options.ppm * 1e-6);
    const double start = options.first * kNominal + 0.37;
    std::vector<double> real_edges, virtual_edges, return_edges;
    for (int k = 0; k < options.edges; ++k)
        real_edges.push_back(start + k * period);
    for (int k = 0; k < options.holdover; ++k)
        virtual_edges.push_back(start + (options.edges + k) * period);
    for (int k = 0; k < options.relock; ++k)
        return_edges.push_back(start + (options.edges + options.holdover + k) * period + options.shift);
    bench.edges = real_edges;
    bench.edges.insert(bench.edges.end(), return_edges.begin(), return_edges.end());
    const long end = long(bench.edges.back() + 0.5 * kNominal);

    // REGISTER BUS
    const auto access = [&](bool write, uint16_t address, uint32_t data) {
        top.reg_req = 1;
        top.reg_write = write;
        top.reg_addr = address;
        top.reg_wdata = data;
        bench.clock();
        return uint32_t(top.reg_rdata);
    };

    // RESET AND ENABLE
    top.rst = 1;
    for (int i = 0; i < 8; ++i)
        bench.clock();
    top.rst = 0;
    for (int i = 0; i < 8; ++i)
        bench.clock();
    access(true, 0x0002, 3);

    // Register reads after each edge: 100 cycles after it, and just before
    // and after the holdover limit of the last real edge.
    struct Read {
        long at;
        uint16_t address;
        int edge;  // index into all_edges
        uint32_t value = 0;
        long done_at = -1;
    };
    std::vector<double> all_edges = real_edges;
    all_edges.insert(all_edges.end(), virtual_edges.begin(), virtual_edges.end());
    all_edges.insert(all_edges.end(), return_edges.begin(), return_edges.end());
    const auto taken = [](double edge) { return long(std::floor(edge)) + 2; };
    std::vector<Read> reads;
    for (size_t k = 0; k < all_edges.size(); ++k) {
        const long at = taken(all_edges[k]) + 100;
        reads.push_back({at, 0x0003, int(k)});
        reads.push_back({at + 4, 0x0006, int(k)});
        reads.push_back({at + 8, 0x0007, int(k)});
    }
    const long holdover_limit = taken(real_edges.back()) + long(kNominal) + kWindow;
    reads.push_back({holdover_limit - 20, 0x0003, -1});
    reads.push_back({holdover_limit + 20, 0x0003, -2});
    std::sort(reads.begin(), reads.end(), [](const Read& a, const Read& b) { return a.at < b.at; });

    // RUN
    std::vector<long> ticks;
    std::vector<int> cycle_at_taken(all_edges.size(), -1);
    long bad_lengths = 0, shortest = 1 << 30, longest = 0;
    size_t next_taken = 0;
    bench.observe = [&]() {
        if (top.step_tick) {
            if (!ticks.empty()) {
                const long length = bench.cycle - ticks.back();
                shortest = std::min(shortest, length);
                longest = std::max(longest, length);
                if (length < 1873 || length > 1877)
                    ++bad_lengths;
            }
            ticks.push_back(bench.cycle);
        }
        while (next_taken < all_edges.size() && taken(all_edges[next_taken]) <= bench.cycle) {
            if (taken(all_edges[next_taken]) == bench.cycle)
                cycle_at_taken[next_taken] = int(top.step_cycle);
            ++next_taken;
        }
    };
    size_t next_read = 0;
    while (bench.cycle < end) {
        if (next_read < reads.size() && bench.cycle >= reads[next_read].at) {
            Read& r = reads[next_read++];
            r.value = access(false, r.address, 0);
            r.done_at = bench.cycle;
            continue;
        }
        bench.clock();
    }

    // EDGE PHASES
    // d is the offset of the nearest tick from the cycle in which the edge
    // is taken, and a PPS second holds the ticks from half a step before one
    // edge to half a step before the next.
    const auto phase = [&](double edge) {
        const long at = taken(edge);
        long best = 1 << 30;
        for (long t : ticks)
            if (std::labs(t - at) < std::labs(best))
                best = t - at;
        return best;
    };
    const auto ticks_between = [&](double a, double b) {
        long count = 0;
        for (long t : ticks)
            if (t >= taken(a) - kHalfStep && t < taken(b) - kHalfStep)
                ++count;
        return count;
    };

    Check lengths{"steps of 1,873 to 1,877 cycles"};
    Check lock{"lock within the oscillator tolerance"};
    Check hold{"holdover when the PPS stops"};
    Check relock{"re-lock when the PPS returns"};
    Check measured{"phase error by the specification's rule"};

    lengths.expect(bad_lengths == 0 && ticks.size() > 1000,
                   std::to_string(bad_lengths) + " steps outside the bound, shortest " + std::to_string(shortest) +
                       ", longest " + std::to_string(longest));

    const auto read_for = [&](int edge, uint16_t address) -> const Read* {
        for (const Read& r : reads)
            if (r.edge == edge && r.address == address && r.done_at >= 0)
                return &r;
        return nullptr;
    };
    const long expected_trim = std::lround(period - kNominal);
    std::string phases;
    for (size_t k = 0; k < all_edges.size(); ++k)
        phases += (k ? " " : "") + std::to_string(phase(all_edges[k]));

    // The first real edge and the first returning edge are searches, and
    // their measured phase error follows the rule of the PPS section.
    for (size_t k : {size_t(0), real_edges.size() + virtual_edges.size()}) {
        if (k >= all_edges.size())
            continue;
        // len is the length of the step in which the edge is taken.
        const int c = cycle_at_taken[k];
        const long at = taken(all_edges[k]);
        long before = -1, after = -1;
        for (long t : ticks) {
            if (t <= at)
                before = t;
            if (t > at && after < 0)
                after = t;
        }
        const long length = before >= 0 && after >= 0 ? after - before : kStep;
        const long rule = c <= 937 ? c : c - length;
        const Read* r = read_for(int(k), 0x0007);
        measured.expect(r && int32_t(r->value) == rule,
                        "edge " + std::to_string(k + 1) + " taken at step cycle " + std::to_string(c) +
                            ": PHASE_ERROR " + (r ? std::to_string(int32_t(r->value)) : std::string("not read")) +
                            ", rule " + std::to_string(rule));
    }

    // LOCK
    for (size_t k = 0; k < real_edges.size(); ++k) {
        const Read* status = read_for(int(k), 0x0003);
        const Read* trim = read_for(int(k), 0x0006);
        lock.expect(status && (status->value & 6) == 2, "STATUS after edge " + std::to_string(k + 1) + " reads " +
                                                            (status ? std::to_string(status->value) : "nothing"));
        if (k >= 1)
            lock.expect(trim && std::labs(long(int32_t(trim->value)) - expected_trim) <= 1,
                        "FREQ_TRIM after edge " + std::to_string(k + 1) + " reads " +
                            (trim ? std::to_string(int32_t(trim->value)) : "nothing") + ", period error " +
                            std::to_string(period - kNominal));
        if (k >= 2)
            lock.expect(std::labs(phase(real_edges[k])) <= 1, "tick " + std::to_string(phase(real_edges[k])) +
                                                                  " cycles from edge " + std::to_string(k + 1));
        if (k >= 1 && k + 1 < real_edges.size())
            lock.expect(ticks_between(real_edges[k], real_edges[k + 1]) == 40000,
                        std::to_string(ticks_between(real_edges[k], real_edges[k + 1])) + " ticks between edges " +
                            std::to_string(k + 1) + " and " + std::to_string(k + 2));
    }
    if (real_edges.size() < 4)
        lock.expect(false, "fewer than four edges, no locked second");

    // HOLDOVER
    uint32_t trim_locked = 0;
    if (const Read* r = read_for(int(real_edges.size()) - 1, 0x0006))
        trim_locked = r->value;
    for (const Read& r : reads) {
        if (r.edge == -1)
            hold.expect(r.done_at >= 0 && (r.value & 6) == 2, "STATUS " + std::to_string(r.value) +
                                                                  " 20 cycles before the holdover limit");
        if (r.edge == -2)
            hold.expect(r.done_at >= 0 && (r.value & 6) == 4, "STATUS " + std::to_string(r.value) +
                                                                  " 20 cycles after the holdover limit");
    }
    std::string drift;
    for (size_t v = 0; v < virtual_edges.size(); ++v) {
        const int k = int(real_edges.size() + v);
        const Read* trim = read_for(k, 0x0006);
        hold.expect(trim && trim->value == trim_locked, "FREQ_TRIM changed in the holdover");
        const long d = phase(virtual_edges[v]);
        drift += (v ? " " : "") + std::to_string(d);
        hold.expect(std::labs(d) <= long(v) + 3, "tick " + std::to_string(d) + " cycles from virtual edge " +
                                                      std::to_string(v + 1) + " of the holdover");
        const double from = v == 0 ? real_edges.back() : virtual_edges[v - 1];
        hold.expect(ticks_between(from, virtual_edges[v]) == 40000,
                    std::to_string(ticks_between(from, virtual_edges[v])) + " ticks in second " +
                        std::to_string(v + 1) + " of the holdover");
    }
    if (virtual_edges.empty())
        hold.expect(false, "no holdover in the run");

    // RE-LOCK
    for (size_t j = 0; j < return_edges.size(); ++j) {
        const int k = int(real_edges.size() + virtual_edges.size() + j);
        const Read* status = read_for(k, 0x0003);
        relock.expect(status && (status->value & 6) == 2, "STATUS after returning edge " + std::to_string(j + 1) +
                                                              " reads " +
                                                              (status ? std::to_string(status->value) : "nothing"));
        if (j >= 1)
            relock.expect(std::labs(phase(return_edges[j])) <= 1,
                          "tick " + std::to_string(phase(return_edges[j])) + " cycles from returning edge " +
                              std::to_string(j + 1));
        if (j + 1 < return_edges.size())
            relock.expect(ticks_between(return_edges[j], return_edges[j + 1]) == 40000,
                          std::to_string(ticks_between(return_edges[j], return_edges[j + 1])) +
                              " ticks between returning edges " + std::to_string(j + 1) + " and " +
                              std::to_string(j + 2));
    }
    if (return_edges.size() < 3)
        relock.expect(false, "fewer than three returning edges");

    char text[256];
    std::snprintf(text, sizeof text, "%s: PPS period error %+.3f ppm (%+.2f cycles), steps %ld to %ld",
                  options.name.c_str(), options.ppm, period - kNominal, shortest, longest);
    std::printf("tb_pps: %s\n", text);
    std::printf("tb_pps: %s: tick offset from each edge, real, holdover and returning: %s\n", options.name.c_str(),
                phases.c_str());
    std::printf("tb_pps: %s: FREQ_TRIM %d when locked, holdover offsets %s\n", options.name.c_str(),
                int32_t(trim_locked), drift.c_str());

    long passed = 0, failed = 0;
    for (Check* c : {&lengths, &measured, &lock, &hold, &relock}) {
        if (c->failures || c->passes == 0) {
            std::printf("FAIL    %s %s: %ld failures, first %s\n", options.name.c_str(), c->name.c_str(),
                        c->failures, c->failures ? c->first.c_str() : "nothing checked");
            ++failed;
        } else {
            std::printf("PASS    %s %s (%ld checks)\n", options.name.c_str(), c->name.c_str(), c->passes);
            ++passed;
        }
    }
    std::printf("%ld passed, %ld failed\n", passed, failed);
    top.final();
    return failed ? 1 : 0;
}
