#include <algorithm>
#include <cmath>
#include <cstdio>
#include <string>
#include <vector>

#include "check.h"
#include "circuit.h"
#include "emt.h"
#include "simulator.h"

using namespace mrts;
using circuit::Complex;

namespace {

// Sources behind reactances meet at bus X. Breaker 0 is the pole from X to Y,
// and Y reaches the fault point F through the fault reactance, so Y is a
// series end and X keeps the tail. Breaker 1 makes the fault from F to ground.
// Breaker 2 never opens and carries the damping conductances.
constexpr int kX = 0, kY = 1, kF = 2, kFirstSource = 3;
constexpr double kFaultReactance = 0.05;
constexpr double kSourceResistance = 0.05;
constexpr double kClosed = 1e6;    // compensation holds a conducting pole as an ideal tie
constexpr double kLeakage = 0.1;   // keeps F tied to ground before the fault
constexpr double kShunt = 1.0;     // resistive load at X, 1 pu
constexpr double kDamping = 7.0;   // damping resistance over 2L/h, as the case compiler stamps it
constexpr uint64_t kPreFault = 2, kFault = 0, kCleared = 1;
constexpr int kClosing = 42;
constexpr int kOpening = 60;
constexpr long kRelay = 40;        // fault made to trip command
constexpr long kSteps = 1400;
constexpr int kSubsteps = 100;     // EMT steps of 0.25 us a model step
constexpr double kBoundaryOffset = 0.02;  // EMT zero past a tick, so the model arcs on for most of a step
constexpr double kOutputScale = 2.0;      // full scale of the output channel on X, pu

// TOLERANCES
constexpr double kArcingTolerance = 0.01;   // trapezoidal at 25 us against the EMT while the pole arcs
constexpr double kEarlyTolerance = 0.5;     // +2 to +20 steps, recovery step ringing down at 0.75 a step
constexpr double kMiddleTolerance = 0.03;   // +20 to +60 steps, 0.75^20 leaves 0.3% of that ringing
constexpr double kLateTolerance = 0.005;    // after +60 steps, the 0.5% accuracy bar
constexpr double kEnvelopeLimit = 8.0;      // V18 range of a node voltage
constexpr double kWidthTolerance = 0.005;   // fixed against double, the 0.5% of nominal bar
constexpr long kZeroLag = 1;                // a current near 0 at a tick may take one more step
constexpr double kRingingFactor = 10.0;     // error over kMiddleTolerance that counts as ringing

struct Feed {
    double reactance;
    Complex voltage;
};

struct Scenario {
    std::string name;
    std::vector<Feed> feeds;
    bool shunt = false;
    long fault_step = 100;
    bool near_boundary = false;
};

circuit::Circuit make_circuit(const Scenario& s, double rotation)
{
    circuit::Circuit c;
    c.nodes = kFirstSource + int(s.feeds.size());
    c.inductors.push_back({kY, kF, kFaultReactance});
    for (size_t b = 0; b < s.feeds.size(); ++b) {
        const int source = kFirstSource + int(b);
        c.sources.push_back({source, s.feeds[b].voltage * std::polar(1.0, rotation), kSourceResistance});
        if (b % 2)
            c.inductors.push_back({kX, source, s.feeds[b].reactance});
        else
            c.inductors.push_back({source, kX, s.feeds[b].reactance});
    }
    c.shunts.push_back({kF, kLeakage});
    if (s.shunt)
        c.shunts.push_back({kX, kShunt});
    c.switches.push_back({kX, kY, kClosed, 0});
    c.switches.push_back({kF, kNoNode, kClosed, 1});
    c.outputs.push_back({false, kX, kOutputScale});

    // The builder has no damping conductance, so each source reactance gets
    // one as a tie. The fault reactance gets none, because a tie at Y would
    // end its series connection with the pole.
    for (size_t b = 0; b < s.feeds.size(); ++b) {
        const double inductance = s.feeds[b].reactance / circuit::kOmega;
        c.switches.push_back({kX, kFirstSource + int(b), circuit::kStep / (2 * kDamping * inductance), 2});
    }
    return c;
}

long make_step(const Scenario& s) { return s.fault_step + kClosing; }
long part_step(const Scenario& s) { return s.fault_step + kClosing + kRelay + kOpening; }

// EMT REFERENCE

// Gaussian elimination with partial pivoting on [Y | b]
template <class T>
std::vector<T> solve(std::vector<std::vector<T>> y)
{
    const int n = int(y.size());
    for (int col = 0; col < n; ++col) {
        int pivot = col;
        for (int r = col + 1; r < n; ++r)
            if (std::abs(y[r][col]) > std::abs(y[pivot][col]))
                pivot = r;
        std::swap(y[col], y[pivot]);
        for (int r = 0; r < n; ++r)
            if (r != col && y[r][col] != T(0)) {
                const T f = y[r][col] / y[col][col];
                for (int k = col; k <= n; ++k)
                    y[r][k] -= f * y[col][k];
            }
    }
    std::vector<T> x(n);
    for (int r = 0; r < n; ++r)
        x[r] = y[r][n] / y[r][r];
    return x;
}

template <class T>
void stamp(std::vector<std::vector<T>>& y, int p, int q, T g)
{
    y[p][p] += g;
    if (q != kNoNode) {
        y[q][q] += g;
        y[p][q] -= g;
        y[q][p] -= g;
    }
}

// Real-valued nodal solution with backward Euler at 0.25 us, which has no
// alternating mode of its own. The pole opens at the first sign change of its
// own current after parting.
struct Emt {
    std::vector<std::vector<double>> v;  // node voltages at every model step
    double zero = -1;                    // in model steps

    Emt(const circuit::Circuit& c, long make, long part)
    {
        const int n = c.nodes;
        const double h = circuit::kStep / kSubsteps;
        const circuit::Switch& pole = c.switches[0];
        std::vector<bool> closed(c.switches.size(), true);
        closed[1] = false;

        // Pre-fault phasors
        std::vector<std::vector<Complex>> y(n, std::vector<Complex>(n + 1));
        for (const circuit::Inductor& l : c.inductors)
            stamp(y, l.p, l.q, 1.0 / Complex(0.0, l.reactance));
        for (const circuit::Source& s : c.sources) {
            stamp(y, s.node, kNoNode, Complex(1.0 / s.resistance));
            y[s.node][n] += s.voltage / s.resistance;
        }
        for (const auto& shunt : c.shunts)
            stamp(y, shunt.first, kNoNode, Complex(shunt.second));
        for (size_t k = 0; k < c.switches.size(); ++k)
            if (closed[k])
                stamp(y, c.switches[k].p, c.switches[k].q, Complex(c.switches[k].conductance));
        const std::vector<Complex> phasor = solve(y);
        auto node = [](const auto& volts, int k) { return k == kNoNode ? 0.0 * volts[0] : volts[k]; };

        std::vector<double> current, volts(n);
        for (const circuit::Inductor& l : c.inductors)
            current.push_back(((node(phasor, l.p) - node(phasor, l.q)) / Complex(0.0, l.reactance)).real());
        for (int k = 0; k < n; ++k)
            volts[k] = phasor[k].real();

        double last = pole.conductance * (volts[pole.p] - volts[pole.q]);
        for (long step = 0; step < kSteps; ++step) {
            v.push_back(volts);
            for (int m = 0; m < kSubsteps; ++m) {
                const double t = step * circuit::kStep + (m + 1) * h;
                // The fault makes half a step ahead of the model's tick, because
                // the trapezoidal rule applies the mean of the voltages before
                // and after a make at a tick over the whole step.
                closed[1] = t > (make - 0.5) * circuit::kStep;
                std::vector<std::vector<double>> g(n, std::vector<double>(n + 1, 0.0));
                for (size_t k = 0; k < c.inductors.size(); ++k) {
                    const circuit::Inductor& l = c.inductors[k];
                    stamp(g, l.p, l.q, h * circuit::kOmega / l.reactance);
                    g[l.p][n] -= current[k];
                    if (l.q != kNoNode)
                        g[l.q][n] += current[k];
                }
                for (const circuit::Source& s : c.sources) {
                    stamp(g, s.node, kNoNode, 1.0 / s.resistance);
                    g[s.node][n] += std::abs(s.voltage) * std::cos(circuit::kOmega * t + std::arg(s.voltage)) /
                                    s.resistance;
                }
                for (const auto& shunt : c.shunts)
                    stamp(g, shunt.first, kNoNode, shunt.second);
                for (size_t k = 0; k < c.switches.size(); ++k)
                    if (closed[k])
                        stamp(g, c.switches[k].p, c.switches[k].q, c.switches[k].conductance);
                volts = solve(g);

                for (size_t k = 0; k < c.inductors.size(); ++k) {
                    const circuit::Inductor& l = c.inductors[k];
                    current[k] += h * circuit::kOmega / l.reactance * (node(volts, l.p) - node(volts, l.q));
                }
                if (!closed[0])
                    continue;
                const double now = pole.conductance * (volts[pole.p] - volts[pole.q]);
                if (t > part * circuit::kStep && (now < 0) != (last < 0)) {
                    zero = (t - h * now / (now - last)) / circuit::kStep;
                    closed[0] = false;
                }
                last = now;
            }
        }
    }
};

// Source rotation that puts the EMT zero kBoundaryOffset past a step
// boundary. A rotation of d moves the zero by about -d / (w0 h) steps.
double boundary_rotation(const Scenario& s)
{
    double rotation = 0;
    double target = -1;
    for (int iteration = 0; iteration < 10; ++iteration) {
        const Emt emt(make_circuit(s, rotation), make_step(s), part_step(s));
        if (emt.zero < 0)
            return NAN;
        if (target < 0)
            target = std::floor(emt.zero) + 1 + kBoundaryOffset;
        if (std::fabs(emt.zero - target) < 1e-4)
            return rotation;
        rotation += (emt.zero - target) * circuit::kOmega * circuit::kStep;
    }
    return NAN;
}

// MODEL RUNS

double phase_of(long step)
{
    return 2.0 * M_PI * double(uint32_t(uint64_t(step) * 6442451u)) / 4294967296.0;
}

struct Trace {
    std::vector<std::vector<Complex>> envelope;  // pu, every node and step
    std::vector<double> output;                  // pu, the channel on X at every microsecond
    long cut = -1;                               // last conducting step
    long saturations = 0;
};

template <class A>
Trace run_model(const CaseData& data, const circuit::Circuit& c, const Scenario& s)
{
    FixedArith::saturations = 0;
    Simulator<A> sim(data);
    circuit::prime(sim, c, data);
    sim.command(s.fault_step, 1, true);
    sim.command(s.fault_step + kClosing + kRelay, 0, false);
    Trace trace;
    trace.output.assign(kSteps * kSamplesPerStep, 0.0);
    for (long n = 0; n < kSteps; ++n) {
        sim.step();
        std::vector<Complex> volts;
        for (const auto& v : sim.voltage())
            volts.emplace_back(A::to_double(v.re) / 16384.0, A::to_double(v.im) / 16384.0);
        trace.envelope.push_back(volts);
        for (const auto& set : sim.samples(0))
            trace.output[n * kSamplesPerStep + set.cycle / 75] = A::to_double(set.code[0]) * kOutputScale / 32767.0;
    }
    if (sim.breaker.interruptions.size() == 1 && sim.breaker.interruptions[0].pole == 0)
        trace.cut = sim.breaker.interruptions[0].step;
    trace.saturations = long(FixedArith::saturations);
    return trace;
}

// MEASUREMENT

struct Errors {
    double before = 0;   // up to the earlier zero
    double arcing = 0;   // from parting to the earlier zero
    double early = 0;    // +2 to +20 after the later zero
    double middle = 0;   // +20 to +60
    double late = 0;     // after +60
    double peak = 0;     // |V| after the model zero
    long late_step = -1;
};

Errors compare(const Trace& run, const Emt& emt, long part)
{
    Errors e;
    const long emt_step = long(std::ceil(emt.zero));
    const long first = std::min(run.cut, emt_step);
    const long last = std::max(run.cut, emt_step);
    for (long n = 0; n < kSteps; ++n)
        for (size_t k = 0; k < run.envelope[n].size(); ++k) {
            const double error = std::fabs((run.envelope[n][k] * std::polar(1.0, phase_of(n))).real() - emt.v[n][k]);
            if (n < first)
                e.before = std::max(e.before, error);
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
            if (n > run.cut)
                e.peak = std::max(e.peak, std::abs(run.envelope[n][k]));
        }
    return e;
}

void print_errors(const char* label, const Errors& e)
{
    std::printf("  %-8s |v - EMT| %.4f before (%.4f arcing), %.4f at +2..20, %.4f at +20..60, %.5f after +60 "
                "(step %ld); peak |V| %.3f pu\n", label, e.before, e.arcing, e.early, e.middle, e.late, e.late_step,
                e.peak);
}

bool ringing(const Errors& e)
{
    return e.peak > kEnvelopeLimit || e.middle > kRingingFactor * kMiddleTolerance;
}

void check_run(const std::string& name, const Trace& run, const Errors& e, const Emt& emt)
{
    check::expect(run.cut >= 0 && run.cut <= long(std::ceil(emt.zero)) + kZeroLag,
                  name + ": model zero at most one step after the EMT zero");
    check::expect(e.arcing < kArcingTolerance, name + ": follows the EMT while the pole arcs");
    check::expect(e.early < kEarlyTolerance, name + ": within 0.5 pu of the EMT at +2 to +20 steps");
    check::expect(e.middle < kMiddleTolerance, name + ": within 0.03 pu of the EMT at +20 to +60 steps");
    check::expect(e.late < kLateTolerance, name + ": within 0.005 pu of the EMT after +60 steps");
    check::expect(e.peak < kEnvelopeLimit, name + ": envelope inside the V18 range after the zero");
}

void check_scenario(Scenario s, bool negative)
{
    double rotation = 0;
    if (s.near_boundary) {
        rotation = boundary_rotation(s);
        check::expect(std::isfinite(rotation), s.name + ": source rotation found for the boundary zero");
        if (!std::isfinite(rotation))
            return;
    }
    const circuit::Circuit c = make_circuit(s, rotation);
    CaseData data = circuit::build(c, {kPreFault, kFault, kCleared}, 3);
    data.breakers[0].opening_steps = kOpening;
    data.breakers[1].closing_steps = kClosing;
    data.load_steps = 21;
    check::expect(data.poles[0].tail_p && !data.poles[0].tail_q, s.name + ": tail at X and none at the series end");

    const Trace fixed = run_model<FixedArith>(data, c, s);
    const Trace ideal = run_model<IdealArith>(data, c, s);
    const Emt emt(c, make_step(s), part_step(s));
    const bool interrupted = fixed.cut >= 0 && ideal.cut >= 0 && emt.zero > 0;
    check::expect(interrupted, s.name + ": the pole interrupts in the fixed, double and EMT runs");
    if (!interrupted) {
        std::printf("%s: no interruption (fixed %ld, double %ld, EMT %.2f)\n", s.name.c_str(), fixed.cut, ideal.cut,
                    emt.zero);
        return;
    }

    const Errors fixed_errors = compare(fixed, emt, part_step(s));
    const Errors ideal_errors = compare(ideal, emt, part_step(s));
    double width = 0;
    long width_step = -1;
    int width_node = -1;
    for (long n = 0; n < kSteps; ++n)
        for (int k = 0; k < c.nodes; ++k) {
            const double d = std::abs(fixed.envelope[n][k] - ideal.envelope[n][k]);
            if (d > width) {
                width = d;
                width_step = n;
                width_node = k;
            }
        }

    // Output samples on X against a second EMT run recorded at every microsecond
    emt::Simulation simulation(c, kPreFault);
    const emt::Result fine = simulation.run({{(make_step(s) - 0.5) * circuit::kStep, 1, true},
                                             {part_step(s) * circuit::kStep, 0, false}},
                                            kSteps * circuit::kStep, circuit::kStep / kSubsteps, kSubsteps / 25);
    std::vector<double> expected;
    for (const auto& volts : fine.volts)
        expected.push_back(volts[kX]);
    const std::vector<double> switching = {make_step(s) - 0.5, emt.zero};
    const emt::Departure fixed_view = emt::relay_departure(fixed.output, expected, kOutputScale, switching);
    const emt::Departure ideal_view = emt::relay_departure(ideal.output, expected, kOutputScale, switching);

    std::printf("%s: fault made at step %ld, parting at %ld, rotation %+.5f rad; EMT zero at step %.3f, "
                "fixed cut after %ld, double after %ld\n", s.name.c_str(), make_step(s), part_step(s), rotation,
                emt.zero, fixed.cut, ideal.cut);
    for (const auto& [label, view] : {std::pair{"fixed:", fixed_view}, {"double:", ideal_view}})
        std::printf("  %-8s output on X, two-step average %.4f pu against %.4f pu (%.2f of the limit) at %.2f "
                    "steps\n", label, view.departure, view.limit, view.worst, view.sample / 25.0);
    print_errors("fixed:", fixed_errors);
    print_errors("double:", ideal_errors);
    std::printf("  fixed vs double: max |dV| %.5f pu (node %d, step %ld), %ld V18 saturations\n", width, width_node,
                width_step, fixed.saturations);

    check_run(s.name + ", fixed", fixed, fixed_errors, emt);
    check_run(s.name + ", double", ideal, ideal_errors, emt);
    check::expect(fixed_view.worst <= 1.0, s.name + ", fixed: output on X within the EMT limit");
    check::expect(ideal_view.worst <= 1.0, s.name + ", double: output on X within the EMT limit");
    check::equal(fixed.cut, ideal.cut, s.name + ": fixed and double interrupt in the same step");
    check::expect(width < kWidthTolerance, s.name + ": fixed within 0.5% of nominal of double at every node and step");

    if (!negative)
        return;

    // Without the tail flags X keeps the whole interrupted current, which
    // must ring.
    CaseData bare = data;
    bare.poles[0].tail_p = false;
    bare.poles[0].tail_q = false;
    const Trace bare_fixed = run_model<FixedArith>(bare, c, s);
    const Trace bare_ideal = run_model<IdealArith>(bare, c, s);
    const bool bare_cut = bare_fixed.cut >= 0 && bare_ideal.cut >= 0;
    check::expect(bare_cut, s.name + ": the pole interrupts without tails");
    if (!bare_cut)
        return;
    const Errors bare_fixed_errors = compare(bare_fixed, emt, part_step(s));
    const Errors bare_ideal_errors = compare(bare_ideal, emt, part_step(s));
    std::printf("  without tails:\n");
    print_errors("fixed:", bare_fixed_errors);
    print_errors("double:", bare_ideal_errors);
    check::expect(ringing(bare_fixed_errors), s.name + ": ringing seen without tails, fixed");
    check::expect(ringing(bare_ideal_errors), s.name + ": ringing seen without tails, double");
}

}  // namespace

int main()
{
    const std::vector<Feed> two = {{0.15, Complex(1.0, 0.0)}, {0.25, std::polar(0.98, -0.2)}};
    std::vector<Feed> three = two;
    three.push_back({0.35, std::polar(1.02, 0.15)});

    check_scenario({"two sources, fault at step 100", two, false, 100, false}, true);
    check_scenario({"two sources, fault at step 350", two, false, 350, false}, false);
    check_scenario({"three sources, fault at step 100", three, false, 100, false}, true);
    check_scenario({"three sources, fault at step 350", three, false, 350, false}, false);
    check_scenario({"two sources and a shunt at X", two, true, 100, false}, false);
    check_scenario({"two sources, zero near a step boundary", two, false, 100, true}, false);
    return check::summary();
}
