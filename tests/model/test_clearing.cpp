#include <cmath>
#include <cstdio>
#include <map>

#include "check.h"
#include "circuit.h"
#include "simulator.h"

using namespace mrts;
using circuit::Complex;

namespace {

// Three phases, each: source S1 - reactance - bus A - breaker 0 - fault point
// F - breaker 1 - bus B - reactance - source S2. Breaker 2 is the fault
// switch from F to ground. Loads of 1 pu at A, F and B keep every node tied.
constexpr int kS1 = 0, kA = 3, kF = 6, kB = 9, kS2 = 12;
constexpr uint64_t kPreFault = 4, kFault = 0, kOpen0 = 1, kOpen1 = 2, kBothOpen = 3;
constexpr int kClosing = 42;
constexpr int kOpening = 60;

circuit::Circuit make_circuit()
{
    circuit::Circuit c;
    c.nodes = 15;
    for (int phase = 0; phase < 3; ++phase) {
        const double shift = -2.0 * M_PI * phase / 3.0;
        c.sources.push_back({kS1 + phase, std::polar(1.0, shift), 0.05});
        c.sources.push_back({kS2 + phase, std::polar(0.95, shift - 0.3), 0.05});
        c.inductors.push_back({kS1 + phase, kA + phase, 0.15});
        c.inductors.push_back({kS2 + phase, kB + phase, 0.2});
        for (int node : {kA, kF, kB})
            c.shunts.push_back({node + phase, 1.0});
    }
    for (int phase = 0; phase < 3; ++phase)
        c.switches.push_back({kA + phase, kF + phase, 1000.0, 0});
    for (int phase = 0; phase < 3; ++phase)
        c.switches.push_back({kB + phase, kF + phase, 1000.0, 1});
    for (int phase = 0; phase < 3; ++phase)
        c.switches.push_back({kF + phase, kNoNode, 1000.0, 2});
    return c;
}

struct Outcome {
    std::vector<Interruption> interruptions;
    long conduct_on = 0;
    long faults = 0;
    long violations = 0;
    bool all_open = false;
    double worst_ratio = 0;  // |i| at removal over |A| of that step, both x 131071
    bool signs = true;
};

template <class A>
Outcome clear(const CaseData& data, const circuit::Circuit& c, long fault_step, long second_delay)
{
    Simulator<A> sim(data);
    circuit::prime(sim, c, data);
    const long trip = fault_step + kClosing + 40;
    sim.command(fault_step, 2, true);
    sim.command(trip, 0, false);
    sim.command(trip + second_delay, 1, false);
    std::map<std::pair<long, int>, double> magnitude;
    const long steps = trip + kOpening + second_delay + 500;
    for (long n = 0; n < steps; ++n) {
        sim.step();
        for (int k = 0; k < kPolesPerSet; ++k)
            if (sim.arcing_pole(k) >= 0) {
                const auto& a = sim.arcing_current()[k];
                magnitude[{n, sim.arcing_pole(k)}] = 131071.0 * std::hypot(double(a.re), double(a.im));
            }
    }
    Outcome out;
    out.interruptions = sim.breaker.interruptions;
    out.conduct_on = sim.breaker.conduct_on;
    out.faults = sim.breaker.faults;
    out.violations = sim.engines.violation_count;
    out.all_open = true;
    for (int pole = 0; pole < 6; ++pole)
        out.all_open = out.all_open && sim.breaker.pole_state(pole) == PoleState::Open;
    for (const Interruption& i : out.interruptions) {
        out.signs = out.signs && (i.at < 0) != (i.before < 0);
        out.worst_ratio = std::max(out.worst_ratio, std::fabs(i.at) / std::max(magnitude[{i.step, i.pole}], 1.0));
    }
    return out;
}

int run(int load_steps, long second_delay, long expected_conduct_on)
{
    const circuit::Circuit c = make_circuit();
    CaseData data = circuit::build(c, {kPreFault, kFault, kOpen0, kOpen1, kBothOpen}, 3);
    data.breakers[0].opening_steps = kOpening;
    data.breakers[1].opening_steps = kOpening;
    data.breakers[2].closing_steps = kClosing;
    data.load_steps = load_steps;

    int bad = 0;
    for (int angle = 0; angle < 8; ++angle) {
        const long fault_step = 100 + 42 * angle;  // 22.7 degrees apart
        const Outcome fixed = clear<FixedArith>(data, c, fault_step, second_delay);
        const Outcome ideal = clear<IdealArith>(data, c, fault_step, second_delay);
        long moved = 0;
        for (const Interruption& f : fixed.interruptions)
            for (const Interruption& d : ideal.interruptions)
                if (f.pole == d.pole)
                    moved = std::max(moved, std::labs(f.step - d.step));
        const bool good = fixed.interruptions.size() == 6 && fixed.signs && fixed.worst_ratio < 0.02 &&
                          fixed.all_open && fixed.faults == 0 && fixed.violations == 0 &&
                          fixed.conduct_on == expected_conduct_on && ideal.interruptions.size() == 6 && ideal.signs &&
                          ideal.worst_ratio < 0.02 && moved <= 1;
        std::printf("load %d steps, second trip +%ld, fault at step %ld: %zu interruptions, "
                    "worst |i|/peak %.4f, conduct-on %ld, fixed vs double %ld steps%s\n",
                    load_steps, second_delay, fault_step, fixed.interruptions.size(), fixed.worst_ratio,
                    fixed.conduct_on, moved, good ? "" : "  <-- not clean");
        check::expect(good, "clean three-pole clearing, fault at step " + std::to_string(fault_step));
        bad += !good;
    }
    return bad;
}

}  // namespace

// Sign rule on a hand sequence: a current of 0 counts as positive, and the
// first arcing step only records its sign.
void sign_rule()
{
    const circuit::Circuit c = make_circuit();
    CaseData data = circuit::build(c, {kFault, kOpen0}, 3);
    data.breakers[0].opening_steps = kOpening;
    data.load_steps = 21;
    BreakerLogic logic;
    logic.reset(data);
    logic.command(0, 0, false);
    const std::map<long, double> sequence = {{kOpening, -5.0}, {kOpening + 1, 0.0}, {kOpening + 2, 3.0},
                                             {kOpening + 3, -2.0}};
    for (long n = 0; n <= kOpening + 3; ++n) {
        logic.begin_step(n);
        std::array<double, kPolesPerSet> current{};
        const auto found = sequence.find(n);
        current.fill(found == sequence.end() ? 1.0 : found->second);
        logic.end_step(n, current);
    }
    check::equal(logic.interruptions.size(), 3, "three poles interrupt once each");
    for (const Interruption& i : logic.interruptions)
        check::equal(i.step, kOpening + 1, "zero at the step of the 0 after a negative value");
}

int main()
{
    sign_rule();

    // Both breakers part within one load time and are served by one state.
    run(21, 8, 0);

    // The second trip comes too late to restart the load, so its state loads
    // after the first flip and is resident when its contacts part.
    run(21, 45, 0);

    // A slow load leaves the second state loading when its contacts part.
    run(50, 15, 1);
    return check::summary();
}
