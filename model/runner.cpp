#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <stdexcept>
#include <string>

#include "simulator.h"

using namespace mrts;

namespace {

void usage()
{
    std::fprintf(stderr,
                 "usage: mrts_model CASE_DIR [--steps N] [--bar PERCENT] [--csv FILE] [--samples FILE]\n"
                 "                  [--event STEP:BREAKER:open|close] [--no-case-events] [--log]\n"
                 "                  [--round POINT,...] [--shared-zeros] [--against-double]\n"
                 "POINT is x, v, u, a, narrow, store, inject, publish, phase, coefficient,\n"
                 "parameter, data, tail or all; each rounds the double run at that point as the\n"
                 "fixed run does. --against-double replaces the fixed run by a double run\n"
                 "rounded at those points and compares it with the plain double run.\n");
}

struct Options {
    std::string directory;
    long steps = -1;
    double bar = -1.0;
    std::string csv;
    std::string samples;
    bool case_events = true;
    bool log = false;
    unsigned rounding = 0;
    bool shared_zeros = false;
    bool against_double = false;
    std::vector<Event> events;
};

unsigned rounding_points(const std::string& list)
{
    static const std::pair<const char*, unsigned> names[] = {
        {"x", kRoundX}, {"v", kRoundV}, {"u", kRoundU}, {"a", kRoundA}, {"narrow", kRoundNarrow},
        {"store", kRoundStore}, {"inject", kRoundInject}, {"publish", kRoundPublish}, {"phase", kRoundPhase},
        {"coefficient", kRoundCoefficient}, {"parameter", kRoundParameter}, {"data", kRoundData}, {"tail", kRoundTail},
        {"all", ~0u}};
    unsigned mask = 0;
    size_t start = 0;
    while (start <= list.size()) {
        const size_t end = std::min(list.find(',', start), list.size());
        const std::string name = list.substr(start, end - start);
        bool known = false;
        for (const auto& entry : names)
            if (name == entry.first) {
                mask |= entry.second;
                known = true;
            }
        if (!known)
            throw std::runtime_error("unknown rounding point " + name);
        start = end + 1;
    }
    return mask;
}

// Replaces a double number by the fixed run's integer, where the point is rounded.
void round_numbers(CaseData& data, unsigned mask)
{
    auto copy = [](const std::vector<Cx<int64_t>>& from, std::vector<Cx<double>>& to) {
        for (size_t i = 0; i < from.size() && i < to.size(); ++i)
            to[i] = {double(from[i].re), double(from[i].im)};
    };
    if (mask & kRoundCoefficient)
        for (size_t s = 0; s < data.fixed.slots.size(); ++s) {
            copy(data.fixed.slots[s].matrix, data.ideal.slots[s].matrix);
            for (size_t m = 0; m < data.fixed.slots[s].pole_sets.size(); ++m) {
                copy(data.fixed.slots[s].pole_sets[m].columns, data.ideal.slots[s].pole_sets[m].columns);
                copy(data.fixed.slots[s].pole_sets[m].ports, data.ideal.slots[s].pole_sets[m].ports);
            }
        }
    for (int e = 0; e < kEngines; ++e) {
        if (mask & kRoundParameter)
            copy(data.fixed.parameters[e], data.ideal.parameters[e]);
        if (mask & kRoundData) {
            copy(data.fixed.data[e], data.ideal.data[e]);
            copy(data.fixed.partials[e], data.ideal.partials[e]);
        }
    }
    if (mask & kRoundData)
        copy(data.fixed.static_source, data.ideal.static_source);
}

Options parse(int argc, char** argv)
{
    Options options;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc)
                throw std::runtime_error("missing value after " + arg);
            return argv[++i];
        };
        if (arg == "--steps")
            options.steps = std::stol(value());
        else if (arg == "--bar")
            options.bar = std::stod(value());
        else if (arg == "--csv")
            options.csv = value();
        else if (arg == "--samples")
            options.samples = value();
        else if (arg == "--no-case-events")
            options.case_events = false;
        else if (arg == "--log")
            options.log = true;
        else if (arg == "--round")
            options.rounding |= rounding_points(value());
        else if (arg == "--shared-zeros")
            options.shared_zeros = true;
        else if (arg == "--against-double")
            options.against_double = true;
        else if (arg == "--event") {
            const std::string text = value();
            Event e;
            char action[8] = {};
            if (std::sscanf(text.c_str(), "%ld:%d:%7s", &e.step, &e.breaker, action) != 3 ||
                (std::strcmp(action, "open") != 0 && std::strcmp(action, "close") != 0))
                throw std::runtime_error("bad event " + text);
            e.close = std::strcmp(action, "close") == 0;
            e.id = -1;
            options.events.push_back(e);
        } else if (!arg.empty() && arg[0] != '-' && options.directory.empty())
            options.directory = arg;
        else
            throw std::runtime_error("unknown argument " + arg);
    }
    if (options.directory.empty())
        throw std::runtime_error("no case directory");
    return options;
}

template <class A>
void report_rules(const char* name, const Simulator<A>& sim)
{
    std::printf("%s: engine rule violations %ld, lane accumulator wraps %ld, breaker faults %ld, "
                "conduct-on %ld, interruptions %zu, tails cut %d\n",
                name, sim.engines.violation_count, sim.accumulator_wraps, sim.breaker.faults,
                sim.breaker.conduct_on, sim.breaker.interruptions.size(), sim.tails_cut());
    for (const RuleViolation& v : sim.engines.violations)
        std::printf("%s: step %ld cycle %d engine %d: %s\n", name, v.step, v.cycle, v.engine, v.rule.c_str());
}

}  // namespace

template <class First>
int compare(const Options& options, const CaseData& data, long steps)
{
    // The rounded side is the double run, or with against_double the first run.
    CaseData rounded = data;
    round_numbers(rounded, options.rounding);
    const unsigned first_rounding = options.against_double ? options.rounding : 0;
    const unsigned second_rounding = options.against_double ? 0 : options.rounding;
    if (options.rounding)
        std::printf("%s run rounded at mask 0x%x\n", options.against_double ? "first double" : "double",
                    options.rounding);
    const char* name = options.against_double ? "first" : "fixed";

    Simulator<First> first(options.against_double ? rounded : data);
    Simulator<IdealArith> ideal(options.against_double ? data : rounded);
    std::array<double, kPolesPerSet> first_decision{};
    if (options.shared_zeros) {
        ideal.zero_source = &first_decision;
        std::printf("double run takes its pole zeros from the fixed run\n");
    }
    if (options.case_events) {
        first.schedule_case_events();
        ideal.schedule_case_events();
    }
    for (const Event& e : options.events) {
        first.command(e.step, e.breaker, e.close);
        ideal.command(e.step, e.breaker, e.close);
    }

    std::ofstream csv;
    if (!options.csv.empty()) {
        csv.open(options.csv);
        if (!csv) {
            std::fprintf(stderr, "mrts_model: error: cannot write %s\n", options.csv.c_str());
            return 2;
        }
        csv << "step,slot,mask,worst_node,worst_percent";
        for (int i = 0; i < data.nodes; ++i)
            csv << ",re" << i << ",im" << i;
        csv << "\n";
    }

    // Output codes of both runs, one line a sample set
    std::ofstream samples;
    if (!options.samples.empty()) {
        samples.open(options.samples);
        if (!samples) {
            std::fprintf(stderr, "mrts_model: error: cannot write %s\n", options.samples.c_str());
            return 2;
        }
        samples.precision(10);
        samples << "step,cycle";
        for (const char* run : {"f", "d"})
            for (int c = 0; c < kOutputChannels; ++c)
                samples << "," << run << c;
        samples << "\n";
    }

    // Accuracy against the ideal run
    const double nominal = 16384.0;
    double worst = 0.0;
    long worst_step = -1;
    int worst_node = -1;
    long divergent_steps = 0;
    for (long n = 0; n < steps; ++n) {
        IdealArith::rounding = first_rounding;
        first.step();
        first_decision = first.decided_current();
        IdealArith::rounding = second_rounding;
        ideal.step();
        if (first.slot() != ideal.slot() || first.arcing_mask() != ideal.arcing_mask())
            ++divergent_steps;
        double step_worst = 0.0;
        int step_node = 0;
        for (int i = 0; i < data.nodes; ++i) {
            const double dr = double(first.voltage()[i].re) - double(ideal.voltage()[i].re);
            const double di = double(first.voltage()[i].im) - double(ideal.voltage()[i].im);
            const double percent = 100.0 * std::hypot(dr, di) / nominal;
            if (percent > step_worst) {
                step_worst = percent;
                step_node = i;
            }
        }
        if (step_worst > worst) {
            worst = step_worst;
            worst_step = n;
            worst_node = step_node;
        }
        if (samples) {
            const auto& first_sets = first.samples(0);
            for (size_t set = 0; set < first_sets.size(); ++set) {
                samples << n << "," << first_sets[set].cycle;
                for (int stage = 0; stage < 2; ++stage)
                    for (int k = 0; k < kChannelsPerStage; ++k)
                        samples << "," << double(first.samples(stage).at(set).code[k]);
                for (int stage = 0; stage < 2; ++stage)
                    for (int k = 0; k < kChannelsPerStage; ++k)
                        samples << "," << ideal.samples(stage).at(set).code[k];
                samples << "\n";
            }
        }
        if (csv) {
            csv << n << "," << first.slot() << "," << first.arcing_mask() << "," << step_node << "," << step_worst;
            for (int i = 0; i < data.nodes; ++i)
                csv << "," << first.voltage()[i].re << "," << first.voltage()[i].im;
            csv << "\n";
        }
    }

    if (options.log)
        for (const BreakerEvent& e : first.breaker.log)
            std::printf("%s: step %ld: %s\n", name, e.step, e.what.c_str());
    for (const Interruption& i : first.breaker.interruptions)
        std::printf("%s: pole %d interrupts after step %ld, i %.0f then %.0f\n", name, i.pole, i.step, i.before, i.at);
    for (const Interruption& i : ideal.breaker.interruptions)
        std::printf("double: pole %d interrupts after step %ld, i %.0f then %.0f\n", i.pole, i.step, i.before, i.at);
    report_rules(name, first);
    report_rules("double", ideal);
    std::printf("steps %ld, saturations %llu, steps with a different arcing set %ld\n", steps,
                (unsigned long long)FixedArith::saturations, divergent_steps);
    std::printf("max |V_%s - V_double| %.4f %% of nominal at node %d, step %ld\n", name, worst, worst_node, worst_step);

    const bool clean = first.engines.violation_count == 0 && first.accumulator_wraps == 0 &&
                       first.breaker.faults == 0 && ideal.breaker.faults == 0;
    if (!clean) {
        std::printf("FAIL: rule violations, wraps or breaker faults\n");
        return 1;
    }
    if (options.bar >= 0.0) {
        std::printf("%s: bar %.3f %%\n", worst <= options.bar ? "PASS" : "FAIL", options.bar);
        return worst <= options.bar ? 0 : 1;
    }
    return 0;
}

int main(int argc, char** argv)
{
    Options options;
    CaseData data;
    try {
        options = parse(argc, argv);
        data = load_case(options.directory);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "mrts_model: error: %s\n", error.what());
        usage();
        return 2;
    }
    const long steps = options.steps >= 0 ? options.steps : data.run_steps;
    if (steps <= 0) {
        std::fprintf(stderr, "mrts_model: error: no steps to run\n");
        return 2;
    }
    if (options.against_double)
        return compare<IdealArith>(options, data, steps);
    return compare<FixedArith>(options, data, steps);
}
