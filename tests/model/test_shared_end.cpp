#include <cmath>
#include <cstdio>
#include <string>

#include "check.h"
#include "circuit.h"
#include "simulator.h"

using namespace mrts;
using circuit::Complex;

namespace {

// Two or three sources behind reactances meet at bus X (node 0). Breaker 0
// runs from X to node 1, which reaches ground through the fault reactance.
// X meets only the pole and the inductors, so its histories take the
// interrupted current at the zero.
constexpr int kX = 0, kY = 1;
constexpr double kFaultReactance = 0.05;
constexpr double kSourceResistance = 0.05;
constexpr long kTrip = 100;
constexpr int kOpening = 60;
constexpr long kSteps = 1400;
constexpr double kVoltageTolerance = 0.01;  // pu of the real waveform against the EMT
constexpr double kCurrentTolerance = 0.01;  // pu of each inductor current against the EMT

struct Branch {
    double reactance;
    Complex voltage;
};

circuit::Circuit make_circuit(const std::vector<Branch>& branches, bool share)
{
    circuit::Circuit c;
    c.nodes = 2 + int(branches.size());
    c.share_interrupted = share;
    c.inductors.push_back({kY, kNoNode, kFaultReactance});
    for (size_t b = 0; b < branches.size(); ++b) {
        const int source = 2 + int(b);
        c.sources.push_back({source, branches[b].voltage, kSourceResistance});
        // Alternate the orientation so that both signs of the share are used.
        if (b % 2)
            c.inductors.push_back({kX, source, branches[b].reactance});
        else
            c.inductors.push_back({source, kX, branches[b].reactance});
    }
    c.switches.push_back({kX, kY, 1000.0, 0});
    return c;
}

double angle_of(long step)
{
    return 2.0 * M_PI * double(uint32_t(uint64_t(step) * 6442451u)) / 4294967296.0;
}

double real_part(Complex x, long step)
{
    return (x * std::polar(1.0, angle_of(step))).real();
}

// Real-valued nodal EMT of the same circuit, backward Euler at 0.25 us. The
// trapezoidal rule would answer the recovery voltage step at the opening with
// its own undamped alternation, because the shared end meets only inductors.
// The pole opens at the first sign change of its current after parting.
struct Emt {
    std::vector<std::vector<double>> v;   // node voltages per model step
    std::vector<std::vector<double>> i;   // inductor currents per model step
    double zero_time = -1;

    void run(const circuit::Circuit& c, double part_time)
    {
        constexpr int kPerStep = 100;
        const double h = circuit::kStep / kPerStep;
        const int n = c.nodes;
        const cases::Matrix phasor_z = cases::invert(c.admittance(0, true));
        std::vector<Complex> phasor_v(n);
        for (int a = 0; a < n; ++a)
            for (const circuit::Source& s : c.sources)
                phasor_v[a] += phasor_z[a][s.node] * s.voltage / s.resistance;
        auto across = [&](const circuit::Inductor& l, const auto& volts) {
            return volts[l.p] - (l.q == kNoNode ? decltype(volts[0])(0) : volts[l.q]);
        };
        std::vector<double> current(c.inductors.size()), volts(n);
        for (size_t k = 0; k < c.inductors.size(); ++k)
            current[k] = (across(c.inductors[k], phasor_v) / Complex(0.0, c.inductors[k].reactance)).real();
        for (int a = 0; a < n; ++a)
            volts[a] = phasor_v[a].real();
        bool open = false;
        for (long step = 0; step < kSteps; ++step) {
            v.push_back(volts);
            i.push_back(current);
            for (int m = 0; m < kPerStep; ++m) {
                const double t = step * circuit::kStep + (m + 1) * h;
                std::vector<std::vector<double>> y(n, std::vector<double>(n + 1, 0.0));
                auto stamp = [&](int p, int q, double g) {
                    y[p][p] += g;
                    if (q != kNoNode) {
                        y[q][q] += g;
                        y[p][q] -= g;
                        y[q][p] -= g;
                    }
                };
                std::vector<double> history(c.inductors.size());
                for (size_t k = 0; k < c.inductors.size(); ++k) {
                    const auto& l = c.inductors[k];
                    const double g = h / (l.reactance / circuit::kOmega);
                    history[k] = current[k];
                    stamp(l.p, l.q, g);
                    y[l.p][n] -= history[k];
                    if (l.q != kNoNode)
                        y[l.q][n] += history[k];
                }
                for (const circuit::Source& s : c.sources) {
                    stamp(s.node, kNoNode, 1.0 / s.resistance);
                    y[s.node][n] += std::abs(s.voltage) * std::cos(circuit::kOmega * t + std::arg(s.voltage)) /
                                    s.resistance;
                }
                for (const auto& shunt : c.shunts)
                    stamp(shunt.first, kNoNode, shunt.second);
                const circuit::Switch& pole = c.switches[0];
                if (!open)
                    stamp(pole.p, pole.q, pole.conductance);
                const std::vector<double> next = solve(y);
                const double before = pole.conductance * (volts[pole.p] - volts[pole.q]);
                const double after = pole.conductance * (next[pole.p] - next[pole.q]);
                volts = next;
                for (size_t k = 0; k < c.inductors.size(); ++k) {
                    const auto& l = c.inductors[k];
                    const double g = h / (l.reactance / circuit::kOmega);
                    current[k] = g * across(l, volts) + history[k];
                }
                if (!open && t > part_time && (after == 0 || (after < 0) != (before < 0))) {
                    zero_time = t - h * after / (after - before);
                    open = true;
                }
            }
        }
    }

    static std::vector<double> solve(std::vector<std::vector<double>> y)
    {
        const int n = int(y.size());
        for (int col = 0; col < n; ++col) {
            int pivot = col;
            for (int r = col + 1; r < n; ++r)
                if (std::fabs(y[r][col]) > std::fabs(y[pivot][col]))
                    pivot = r;
            std::swap(y[col], y[pivot]);
            for (int r = 0; r < n; ++r)
                if (r != col) {
                    const double f = y[r][col] / y[col][col];
                    for (int k = col; k <= n; ++k)
                        y[r][k] -= f * y[col][k];
                }
        }
        std::vector<double> x(n);
        for (int r = 0; r < n; ++r)
            x[r] = y[r][n] / y[r][r];
        return x;
    }
};

struct Trace {
    std::vector<double> vx;
    std::vector<std::vector<double>> current;  // real inductor currents, pu
    long cut = -1;
    long violations = 0;
};

// Inductor current i(n) = G u(n) + J(n), J(n) being the word stored in step n - 1.
template <class A>
Trace run_model(const CaseData& data, const circuit::Circuit& c)
{
    Simulator<A> sim(data);
    circuit::prime(sim, c, data);
    sim.command(kTrip, 0, false);
    const int engines = circuit::engines_for(c);
    Trace trace;
    auto history = [&](size_t k) {
        const auto& word = sim.engines.data[k % engines][k / engines];
        return Complex(A::to_double(word.re), A::to_double(word.im)) / std::ldexp(1.0, circuit::kHistoryShift);
    };
    std::vector<Complex> stored(c.inductors.size());
    for (size_t k = 0; k < c.inductors.size(); ++k)
        stored[k] = history(k);
    for (long n = 0; n < kSteps; ++n) {
        sim.step();
        auto volts = [&](int node) {
            if (node == kNoNode)
                return Complex(0);
            const auto& v = sim.voltage()[node];
            return Complex(A::to_double(v.re), A::to_double(v.im)) / 16384.0;
        };
        trace.vx.push_back(real_part(volts(kX), n));
        std::vector<double> currents;
        for (size_t k = 0; k < c.inductors.size(); ++k) {
            const auto& l = c.inductors[k];
            const Complex i = circuit::Circuit::conductance(l.reactance) * (volts(l.p) - volts(l.q)) + stored[k];
            currents.push_back(real_part(i, n));
            stored[k] = history(k);
        }
        trace.current.push_back(currents);
    }
    if (sim.breaker.interruptions.size() == 1)
        trace.cut = sim.breaker.interruptions[0].step;
    trace.violations = sim.engines.violation_count;
    return trace;
}

struct Figures {
    double before = 0;          // v_X up to the zero, fixed
    double voltage = 0;         // v_X after the zero, worst of fixed and double
    double current = 0;         // inductor currents after the zero, worst of fixed and double
    long worst_step = -1;
    bool interrupted = false;
    long violations = 0;
};

Figures measure(const std::vector<Branch>& branches, bool share)
{
    const circuit::Circuit c = make_circuit(branches, share);
    CaseData data = circuit::build(c, {0, 1}, 1);
    data.breakers[0].opening_steps = kOpening;
    data.load_steps = 21;
    const Trace fixed = run_model<FixedArith>(data, c);
    const Trace ideal = run_model<IdealArith>(data, c);
    Emt emt;
    emt.run(c, (kTrip + kOpening) * circuit::kStep);

    Figures f;
    f.interrupted = fixed.cut >= 0 && ideal.cut >= 0 && emt.zero_time > 0;
    f.violations = fixed.violations + ideal.violations;
    if (!f.interrupted)
        return f;
    const long emt_step = long(std::floor(emt.zero_time / circuit::kStep));
    for (long n = 0; n <= emt_step; ++n)
        f.before = std::max(f.before, std::fabs(fixed.vx[n] - emt.v[n][kX]));
    for (long n = std::max(fixed.cut, ideal.cut) + 1; n < kSteps; ++n)
        for (const Trace* run : {&fixed, &ideal}) {
            const double dv = std::fabs(run->vx[n] - emt.v[n][kX]);
            if (dv > f.voltage) {
                f.voltage = dv;
                f.worst_step = n;
            }
            for (size_t k = 0; k < c.inductors.size(); ++k)
                f.current = std::max(f.current, std::fabs(run->current[n][k] - emt.i[n][k]));
        }
    std::printf("%zu branches, %s: EMT zero at step %.2f, fixed after step %ld, double after step %ld\n",
                branches.size(), share ? "shared" : "not shared", emt.zero_time / circuit::kStep, fixed.cut,
                ideal.cut);
    std::printf("  max |v_X - EMT| %.4f pu before the zero, %.4f pu after (step %ld), "
                "max |i - EMT| %.4f pu after\n", f.before, f.voltage, f.worst_step, f.current);
    return f;
}

void check_case(const std::vector<Branch>& branches)
{
    const std::string name = std::to_string(branches.size()) + " branches";
    const Figures f = measure(branches, true);
    check::expect(f.interrupted, name + ": the pole interrupts in all three runs");
    check::equal(f.violations, 0, name + ": engine program keeps the rules");
    check::expect(f.before < 0.01, name + ": model follows the EMT reference up to the zero");
    check::expect(f.voltage < kVoltageTolerance, name + ": bus voltage follows the EMT reference after the zero");
    check::expect(f.current < kCurrentTolerance, name + ": inductor currents follow the EMT reference after the zero");

    // Without the share the shared end rings, which this check must see.
    const Figures plain = measure(branches, false);
    check::expect(plain.interrupted, name + ": the pole interrupts without the share");
    check::expect(plain.voltage > 10 * kVoltageTolerance, name + ": the ringing is seen without the share");
}

}  // namespace

int main()
{
    check_case({{0.15, Complex(1.0, 0.0)}, {0.25, std::polar(0.98, -0.2)}});
    check_case({{0.15, Complex(1.0, 0.0)}, {0.25, std::polar(0.98, -0.2)}, {0.35, std::polar(1.02, 0.15)}});
    return check::summary();
}
