#include <algorithm>
#include <cmath>
#include <cstdio>
#include <string>
#include <tuple>
#include <vector>

#include "check.h"
#include "circuit.h"
#include "emt.h"
#include "simulator.h"

using namespace mrts;
using circuit::Complex;

namespace {

// A line from Y to the live bus Z carries the power flow between the sources
// behind X and Z, and breaker 0 is its pole at the X end. Opened under load,
// the pole's line side Y meets the line alone, and the line's far end is
// live. Breaker 1 never opens and carries the damping conductances.
constexpr int kX = 0, kY = 1, kZ = 2, kSourceX = 3, kSourceZ = 4;
constexpr double kSourceReactanceX = 0.02;
constexpr double kSourceReactanceZ = 0.015;
constexpr double kLineReactance = 0.015;
constexpr double kSourceResistance = 0.005;
constexpr double kLoad = 1.0;             // resistive load at X, pu
constexpr double kClosed = 1e6;
constexpr double kDamping = 7.0;          // damping resistance over 2L/h, as the case compiler stamps it
constexpr uint64_t kClosedPattern = 0, kOpenPattern = 1;
constexpr long kTrip = 40;
constexpr int kOpening = 60;
constexpr long kSteps = 1400;
constexpr int kSubsteps = 100;            // EMT steps of 0.25 us a model step
constexpr double kVoltageScale = 2.0;     // output full scale, pu
constexpr double kCurrentScale = 20.0;

// TOLERANCES
// At the ticks, as for the tails against the fault (test_tail)
constexpr double kArcingTolerance = 0.01;
constexpr double kEarlyTolerance = 0.5;   // +2 to +20 steps
constexpr double kMiddleTolerance = 0.03; // +20 to +60 steps
constexpr double kLateTolerance = 0.005;  // after +60 steps
constexpr double kEnvelopeLimit = 8.0;    // V18 range of a node voltage
constexpr double kWidthTolerance = 0.005; // fixed against double, the 0.5% of nominal bar
constexpr long kZeroLag = 1;

circuit::Circuit make_circuit()
{
    circuit::Circuit c;
    c.nodes = 5;
    c.sources.push_back({kSourceX, std::polar(1.0, -0.45), kSourceResistance});
    c.sources.push_back({kSourceZ, Complex(1.02, 0.0), kSourceResistance});
    c.inductors.push_back({kY, kZ, kLineReactance});
    c.inductors.push_back({kSourceX, kX, kSourceReactanceX});
    c.inductors.push_back({kZ, kSourceZ, kSourceReactanceZ});
    c.shunts.push_back({kX, kLoad});
    c.switches.push_back({kX, kY, kClosed, 0});
    for (const auto& [p, q, x] : {std::tuple{kSourceX, kX, kSourceReactanceX}, {kZ, kSourceZ, kSourceReactanceZ}}) {
        const double inductance = x / circuit::kOmega;
        c.switches.push_back({p, q, circuit::kStep / (2 * kDamping * inductance), 1});
    }
    c.outputs.push_back({false, kX, kVoltageScale});
    c.outputs.push_back({false, kY, kVoltageScale});
    c.outputs.push_back({false, kZ, kVoltageScale});
    c.outputs.push_back({true, 0, kCurrentScale});
    return c;
}

// MODEL RUN

struct Trace {
    std::vector<std::vector<Complex>> envelope;  // pu, every node and step
    std::vector<std::vector<double>> samples;    // pu, every output channel at every microsecond
    long cut = -1;                               // last conducting step
    Complex arcing;                              // pole envelope current at the cut
};

template <class A>
Trace run_model(const CaseData& data, const circuit::Circuit& c)
{
    Simulator<A> sim(data);
    circuit::prime(sim, c, data);
    sim.command(kTrip, 0, false);
    Trace trace;
    trace.samples.assign(c.outputs.size(), std::vector<double>(kSteps * kSamplesPerStep, 0.0));
    for (long n = 0; n < kSteps; ++n) {
        sim.step();
        std::vector<Complex> volts;
        for (const auto& v : sim.voltage())
            volts.emplace_back(A::to_double(v.re) / 16384.0, A::to_double(v.im) / 16384.0);
        trace.envelope.push_back(volts);
        if (sim.arcing_mask() & 1)
            trace.arcing = Complex(A::to_double(sim.arcing_current()[0].re), A::to_double(sim.arcing_current()[0].im)) /
                           16777216.0;
        for (const auto& set : sim.samples(0)) {
            const long m = set.cycle / 75;
            for (size_t k = 0; k < c.outputs.size(); ++k)
                trace.samples[k][n * kSamplesPerStep + m] =
                    A::to_double(set.code[k]) * c.outputs[k].full_scale / 32767.0;
        }
    }
    if (sim.breaker.interruptions.size() == 1 && sim.breaker.interruptions[0].pole == 0)
        trace.cut = sim.breaker.interruptions[0].step;
    return trace;
}

// MEASUREMENT

double phase_of(long step)
{
    return 2.0 * M_PI * double(uint32_t(uint64_t(step) * 6442451u)) / 4294967296.0;
}

struct Errors {
    double arcing = 0, early = 0, middle = 0, late = 0, peak = 0;
    int peak_node = -1;
    long late_step = -1;
};

Errors at_ticks(const Trace& run, const emt::Result& reference, long part, double zero)
{
    Errors e;
    const long last = std::max(run.cut, long(std::ceil(zero)));
    const long first = std::min(run.cut, long(std::ceil(zero)));
    for (long n = 0; n < kSteps; ++n)
        for (size_t k = 0; k < run.envelope[n].size(); ++k) {
            const double model = (run.envelope[n][k] * std::polar(1.0, phase_of(n))).real();
            const double error = std::fabs(model - reference.volts[n * kSamplesPerStep][k]);
            if (n >= part && n < first)
                e.arcing = std::max(e.arcing, error);
            else if (n >= last + 2 && n < last + 20)
                e.early = std::max(e.early, error);
            else if (n >= last + 20 && n < last + 60)
                e.middle = std::max(e.middle, error);
            else if (n >= last + 60 && error > e.late) {
                e.late = error;
                e.late_step = n;
            }
            if (n > run.cut && std::abs(run.envelope[n][k]) > e.peak) {
                e.peak = std::abs(run.envelope[n][k]);
                e.peak_node = int(k);
            }
        }
    return e;
}

std::vector<emt::Departure> relay_view(const Trace& run, const circuit::Circuit& c, const emt::Result& reference,
                                       const std::vector<double>& switching)
{
    std::vector<emt::Departure> out;
    for (size_t k = 0; k < c.outputs.size(); ++k) {
        const circuit::Output& o = c.outputs[k];
        std::vector<double> expected;
        for (size_t s = 0; s < run.samples[k].size(); ++s)
            expected.push_back(o.current ? reference.currents[s][o.index] : reference.volts[s][o.index]);
        out.push_back(emt::relay_departure(run.samples[k], expected, o.full_scale, switching));
    }
    return out;
}

const char* const kChannelNames[] = {"v(X)", "v(Y)", "v(Z)", "i(line)"};

void report(const char* label, const Errors& e, const std::vector<emt::Departure>& view)
{
    std::printf("  %-8s at ticks |v - EMT| %.4f arcing, %.4f at +2..20, %.4f at +20..60, %.5f after +60 (step %ld); "
                "peak |V| %.3f pu at node %d\n", label, e.arcing, e.early, e.middle, e.late, e.late_step, e.peak,
                e.peak_node);
    for (size_t k = 0; k < view.size(); ++k)
        std::printf("  %-8s %-8s two-step average %.4f pu against %.4f pu (%.2f of the limit) at %.2f steps\n", "",
                    kChannelNames[k], view[k].departure, view[k].limit, view[k].worst, view[k].sample / 25.0);
}

void check_run(const std::string& name, const Trace& run, const Errors& e, const std::vector<emt::Departure>& view,
               double zero)
{
    check::expect(run.cut >= 0 && run.cut <= long(std::ceil(zero)) + kZeroLag,
                  name + ": model zero at most one step after the EMT zero");
    check::expect(e.arcing < kArcingTolerance, name + ": follows the EMT while the pole arcs");
    check::expect(e.early < kEarlyTolerance, name + ": within 0.5 pu of the EMT at +2 to +20 steps");
    check::expect(e.middle < kMiddleTolerance, name + ": within 0.03 pu of the EMT at +20 to +60 steps");
    check::expect(e.late < kLateTolerance, name + ": within 0.005 pu of the EMT after +60 steps");
    check::expect(e.peak < kEnvelopeLimit, name + ": envelope inside the V18 range after the zero");
    for (size_t k = 0; k < view.size(); ++k)
        check::expect(view[k].worst <= 1.0, name + ": " + kChannelNames[k] + " output within the EMT limit");
}

}  // namespace

int main()
{
    const circuit::Circuit c = make_circuit();
    const std::vector<uint64_t> patterns = {kClosedPattern, kOpenPattern};
    CaseData data = circuit::build(c, patterns, 2);
    data.breakers[0].opening_steps = kOpening;
    data.load_steps = 21;
    const long part = kTrip + kOpening;

    // The far end Z is live, so the line side keeps a tail and its history is
    // not cleared.
    check::expect(data.poles[0].tail_p && data.poles[0].tail_q, "tails at both ends of the pole");
    check::expect(c.series_switch(0, patterns) < 0, "no history clear for the line with a live far end");

    emt::Simulation simulation(c, kClosedPattern);
    const emt::Result reference =
        simulation.run({{part * circuit::kStep, 0, false}}, kSteps * circuit::kStep, circuit::kStep / kSubsteps, 4);
    check::expect(reference.zeros.size() == 1, "the EMT pole interrupts once");
    if (reference.zeros.size() != 1)
        return check::summary();
    const double zero = reference.zeros[0].first / circuit::kStep;

    const Trace fixed = run_model<FixedArith>(data, c);
    const Trace ideal = run_model<IdealArith>(data, c);
    check::expect(fixed.cut >= 0 && ideal.cut >= 0, "the pole interrupts in the fixed and double runs");
    if (fixed.cut < 0 || ideal.cut < 0)
        return check::summary();

    const Errors fixed_errors = at_ticks(fixed, reference, part, zero);
    const Errors ideal_errors = at_ticks(ideal, reference, part, zero);
    const auto fixed_view = relay_view(fixed, c, reference, {zero});
    const auto ideal_view = relay_view(ideal, c, reference, {zero});
    double width = 0;
    for (long n = 0; n < kSteps; ++n)
        for (int k = 0; k < c.nodes; ++k)
            width = std::max(width, std::abs(fixed.envelope[n][k] - ideal.envelope[n][k]));

    std::printf("line opened under load: parting at step %ld, EMT zero at step %.3f, fixed cut after %ld, double "
                "after %ld; pole envelope current %.3f%+.3fj pu at the cut\n", part, zero, fixed.cut, ideal.cut,
                ideal.arcing.real(), ideal.arcing.imag());
    report("fixed:", fixed_errors, fixed_view);
    report("double:", ideal_errors, ideal_view);
    std::printf("  fixed vs double: max |dV| %.5f pu\n", width);

    check_run("fixed", fixed, fixed_errors, fixed_view, zero);
    check_run("double", ideal, ideal_errors, ideal_view, zero);
    check::equal(fixed.cut, ideal.cut, "fixed and double interrupt in the same step");
    check::expect(width < kWidthTolerance, "fixed within 0.5% of nominal of double at every node and step");

    // The history clear at the live end, the rule before, steps the line's
    // envelope current at Z and must ring.
    circuit::Circuit before = c;
    before.clear_live_ends = true;
    CaseData cleared = circuit::build(before, patterns, 2);
    cleared.breakers[0].opening_steps = kOpening;
    cleared.load_steps = 21;
    check::expect(!cleared.poles[0].tail_q && before.series_switch(0, patterns) == 0, "the rule before clears Y");
    const Trace bad_fixed = run_model<FixedArith>(cleared, c);
    const Trace bad_ideal = run_model<IdealArith>(cleared, c);
    const Errors bad_fixed_errors = at_ticks(bad_fixed, reference, part, zero);
    const Errors bad_ideal_errors = at_ticks(bad_ideal, reference, part, zero);
    double far_peak = 0;
    for (long n = bad_ideal.cut + 1; n < kSteps; ++n)
        far_peak = std::max(far_peak, std::abs(bad_ideal.envelope[n][kZ]));
    std::printf("  with the line's history cleared at the zero: peak |V| at Z %.3f pu in the double run\n", far_peak);
    report("fixed:", bad_fixed_errors, relay_view(bad_fixed, c, reference, {zero}));
    report("double:", bad_ideal_errors, relay_view(bad_ideal, c, reference, {zero}));
    check::expect(far_peak > kEnvelopeLimit, "a history clear at the live end rings at Z beyond the V18 range");
    return check::summary();
}
