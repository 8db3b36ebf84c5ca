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
                 "usage: mrts_model CASE_DIR [--steps N] [--bar PERCENT] [--csv FILE]\n"
                 "                  [--event STEP:BREAKER:open|close] [--no-case-events] [--log]\n");
}

struct Options {
    std::string directory;
    long steps = -1;
    double bar = -1.0;
    std::string csv;
    bool case_events = true;
    bool log = false;
    std::vector<Event> events;
};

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
        else if (arg == "--no-case-events")
            options.case_events = false;
        else if (arg == "--log")
            options.log = true;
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
                "conduct-on %ld, interruptions %zu\n",
                name, sim.engines.violation_count, sim.accumulator_wraps, sim.breaker.faults,
                sim.breaker.conduct_on, sim.breaker.interruptions.size());
    for (const RuleViolation& v : sim.engines.violations)
        std::printf("%s: step %ld cycle %d engine %d: %s\n", name, v.step, v.cycle, v.engine, v.rule.c_str());
}

}  // namespace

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

    Simulator<FixedArith> fixed(data);
    Simulator<IdealArith> ideal(data);
    if (options.case_events) {
        fixed.schedule_case_events();
        ideal.schedule_case_events();
    }
    for (const Event& e : options.events) {
        fixed.command(e.step, e.breaker, e.close);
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

    // Accuracy against the ideal run
    const double nominal = 16384.0;
    double worst = 0.0;
    long worst_step = -1;
    int worst_node = -1;
    long divergent_steps = 0;
    for (long n = 0; n < steps; ++n) {
        fixed.step();
        ideal.step();
        if (fixed.slot() != ideal.slot() || fixed.arcing_mask() != ideal.arcing_mask())
            ++divergent_steps;
        double step_worst = 0.0;
        int step_node = 0;
        for (int i = 0; i < data.nodes; ++i) {
            const double dr = double(fixed.voltage()[i].re) - ideal.voltage()[i].re;
            const double di = double(fixed.voltage()[i].im) - ideal.voltage()[i].im;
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
        if (csv) {
            csv << n << "," << fixed.slot() << "," << fixed.arcing_mask() << "," << step_node << "," << step_worst;
            for (int i = 0; i < data.nodes; ++i)
                csv << "," << fixed.voltage()[i].re << "," << fixed.voltage()[i].im;
            csv << "\n";
        }
    }

    if (options.log)
        for (const BreakerEvent& e : fixed.breaker.log)
            std::printf("fixed: step %ld: %s\n", e.step, e.what.c_str());
    for (const Interruption& i : fixed.breaker.interruptions)
        std::printf("fixed: pole %d interrupts after step %ld, i %.0f then %.0f\n", i.pole, i.step, i.before, i.at);
    report_rules("fixed", fixed);
    report_rules("double", ideal);
    std::printf("steps %ld, saturations %llu, steps with a different arcing set %ld\n", steps,
                (unsigned long long)FixedArith::saturations, divergent_steps);
    std::printf("max |V_fixed - V_double| %.4f %% of nominal at node %d, step %ld\n", worst, worst_node, worst_step);

    const bool clean = fixed.engines.violation_count == 0 && fixed.accumulator_wraps == 0 &&
                       fixed.breaker.faults == 0 && ideal.breaker.faults == 0;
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
