#include <algorithm>
#include <cmath>
#include <complex>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "check.h"
#include "simulator.h"

using namespace mrts;
using Complex = std::complex<double>;

#ifndef MACHINE_CASE
#error "MACHINE_CASE names the folder that machine_case.py compiles"
#endif

namespace {

// One synchronous machine with a resistive load on bus G, whose three phases
// are card channels 0 to 2. The card current ramps up from kRampStart over
// kRampSteps, in phase with the bus voltage, and the machine's electrical
// power and speed are compared with a real-valued EMT of the same circuit.
constexpr double kOmega = 2.0 * M_PI * 60.0;
constexpr double kStep = 25e-6;
constexpr long kSteps = 1400;
constexpr long kRampStart = 80;
constexpr long kRampSteps = 80;
constexpr long kMeanFirst = 400;   // three periods of 120 Hz up to kSteps
constexpr int kSubsteps = 100;     // EMT steps of 0.25 us a model step
constexpr double kAmplitude = 0.25;

// TOLERANCES
// The model differs from the EMT by its 25 us trapezoidal steps, the card's
// 1 us samples and 16-bit codes and the window's 1 us offset, all well under
// 0.1% of these changes.
constexpr double kChangeTolerance = 0.01;   // of the EMT's change of power or speed
constexpr double kSteadyTolerance = 1e-3;   // pu of power before the injection

struct Figures {
    std::map<std::string, std::pair<int, int>> word;  // var: address, fraction bits
    int engine = 0;
    double base = 100, mva = 100, h = 1, ra = 0, xd1 = 0, rt = 0, xt = 0, e = 1, angle = 0, damping = 0;
    double load = 0;
};

Figures read_figures(const std::string& folder)
{
    Figures f;
    std::ifstream in(folder + "/machines.txt");
    check::expect(bool(in), "machines.txt of the compiled case can be read");
    std::string line;
    int machines = 0;
    while (std::getline(in, line)) {
        std::istringstream fields(line);
        std::string kind, name;
        fields >> kind;
        if (kind == "word") {
            std::string var;
            int address = 0, frac = 0;
            fields >> name >> f.engine >> var >> address >> frac;
            f.word[var] = {address, frac};
        } else if (kind == "machine") {
            std::string bus;
            fields >> name >> bus >> f.mva >> f.h >> f.ra >> f.xd1 >> f.rt >> f.xt >> f.e >> f.angle >> f.damping;
            ++machines;
        } else if (kind == "load") {
            std::string bus;
            fields >> bus >> f.load;
        } else if (kind == "base") {
            fields >> f.base;
        }
    }
    check::expect(machines == 1 && f.word.count("x") && f.word.count("pe"),
                  "the case has one machine with its x and pe words");
    return f;
}

// Card current of phase k in pu at time t
struct Injection {
    double angle = 0;                  // of the bus voltage before the injection
    std::array<double, 3> weight{};    // amplitude of each phase over kAmplitude

    double ramp(double t) const
    {
        const double x = std::clamp((t / kStep - kRampStart) / kRampSteps, 0.0, 1.0);
        return x * x * (3 - 2 * x);
    }
    double current(int k, double t) const
    {
        return kAmplitude * weight[k] * ramp(t) * std::cos(kOmega * t + angle - 2.0 * M_PI * k / 3.0);
    }
};

struct Trace {
    std::vector<double> power;  // Pe at each step
    std::vector<double> speed;  // w at the start of each step
};

// EMT REFERENCE
// Backward Euler at 0.25 us on the three stator currents. Each phase is an
// EMF behind R and L feeding the load conductance and the card current, and
// the rotor follows 2H dw/dt = Pm - Pe - D w with Pe = (2/3) sum e_k i_k.
Trace emt(const Figures& f, const Injection& injection, double& mechanical)
{
    const double scale = f.base / f.mva;
    const double r = (f.ra + f.rt) * scale, x = (f.xd1 + f.xt) * scale;
    const double inductance = x / kOmega;
    const double inertia = f.h / scale, damping = f.damping / scale;
    const Complex z(r, x);
    const Complex emf = std::polar(f.e, f.angle * M_PI / 180.0);
    const Complex volts = (emf / z) / (1.0 / z + f.load);
    const Complex stator = (emf - volts) / z;
    mechanical = (emf * std::conj(stator)).real();

    std::array<double, 3> current{};
    for (int k = 0; k < 3; ++k)
        current[k] = (stator * std::polar(1.0, -2.0 * M_PI * k / 3.0)).real();
    const double h = kStep / kSubsteps;
    double speed = 0, delta = 0, power = mechanical;
    Trace trace;
    for (long n = 0; n < kSteps; ++n) {
        trace.speed.push_back(speed);
        trace.power.push_back(power);
        for (int m = 0; m < kSubsteps; ++m) {
            const double t = n * kStep + (m + 1) * h;
            speed += h / (2 * inertia) * (mechanical - power - damping * speed);
            delta += h * kOmega * speed;
            power = 0;
            for (int k = 0; k < 3; ++k) {
                const double e = std::abs(emf) * std::cos(kOmega * t + std::arg(emf) + delta - 2.0 * M_PI * k / 3.0);
                const double source = injection.current(k, t);
                current[k] = (current[k] + h / inductance * (e - source / f.load)) /
                             (1 + h * r / inductance + h / (inductance * f.load));
                power += 2.0 / 3.0 * e * current[k];
            }
        }
    }
    return trace;
}

// BIT-EXACT MODEL

template <class A>
Trace model(const CaseData& data, const Figures& f, const Injection& injection)
{
    Simulator<A> sim(data);
    const double full_scale = 0.5;
    const auto [x_address, x_frac] = f.word.at("x");
    const auto [pe_address, pe_frac] = f.word.at("pe");
    Trace trace;
    for (long n = 0; n < kSteps; ++n) {
        // One frame a microsecond, channel k read in cycle 75 m + 10 + k
        // with the phase of sample m
        for (int m = 0; m < kSamplesPerStep; ++m)
            for (int k = 0; k < 3; ++k) {
                const double t = n * kStep + m * 1e-6;
                const long code = std::lround(32768.0 * injection.current(k, t) / full_scale);
                sim.input_sample({n, 75 * m + 10 + k, k, int32_t(std::clamp(code, -32768L, 32767L))});
            }
        trace.speed.push_back(A::to_double(sim.engines.data[f.engine][x_address].re) / std::ldexp(1.0, x_frac));
        sim.step();
        trace.power.push_back(A::to_double(sim.engines.data[f.engine][pe_address].re) / std::ldexp(1.0, pe_frac) / 3);
    }
    return trace;
}

double mean(const std::vector<double>& x, long first, long last)
{
    double sum = 0;
    for (long n = first; n < last; ++n)
        sum += x[n];
    return sum / double(last - first);
}

double swing(const std::vector<double>& x, long first, long last)
{
    const auto [low, high] = std::minmax_element(x.begin() + first, x.begin() + last);
    return *high - *low;
}

void compare(const std::string& name, const CaseData& data, const Figures& f, const Injection& injection,
             bool ripple_check)
{
    double mechanical = 0;
    const Trace reference = emt(f, injection, mechanical);
    const Trace fixed = model<FixedArith>(data, f, injection);
    const Trace ideal = model<IdealArith>(data, f, injection);

    const double power_change = mean(reference.power, kMeanFirst, kSteps) - mechanical;
    const double speed_change = reference.speed.back();
    const double ripple = swing(reference.power, kMeanFirst, kSteps);
    std::printf("%s: EMT Pm %.5f pu, Pe change %+.5f pu, ripple %.5f pu, speed %+.6f pu (%.4f Hz) at %.1f ms\n",
                name.c_str(), mechanical, power_change, ripple, speed_change, 60.0 * (1 + speed_change),
                kSteps * kStep * 1e3);
    for (const auto& [label, run] : {std::pair<const char*, const Trace&>{"fixed", fixed}, {"double", ideal}}) {
        const double before = mean(run.power, kRampStart / 2, kRampStart);
        const double change = mean(run.power, kMeanFirst, kSteps) - before;
        const double speed = run.speed.back();
        const double run_ripple = swing(run.power, kMeanFirst, kSteps);
        std::printf("  %-6s Pe before %.5f pu, change %+.5f pu (%.3f of the EMT), ripple %.5f pu, "
                    "speed %+.6f pu (%.4f Hz, %.3f of the EMT)\n",
                    label, before, change, change / power_change, run_ripple, speed, 60.0 * (1 + speed),
                    speed / speed_change);
        const std::string what = name + ", " + label + ": ";
        check::near(before, mechanical, kSteadyTolerance, what + "machine power before the injection equals the EMT's");
        check::near(change, power_change, kChangeTolerance * std::fabs(power_change),
                    what + "machine power change within 1% of the EMT's");
        check::near(speed, speed_change, kChangeTolerance * std::fabs(speed_change),
                    what + "machine speed within 1% of the EMT's change");
        if (ripple_check)
            check::near(run_ripple, ripple, 0.05 * ripple, what + "120 Hz power ripple within 5% of the EMT's");
    }
}

}  // namespace

int main()
{
    const std::string folder = MACHINE_CASE;
    CaseData data;
    try {
        data = load_case(folder);
    } catch (const std::exception& error) {
        std::printf("FAIL compiled machine case can be read: %s\n", error.what());
        return 1;
    }
    const Figures f = read_figures(folder);

    // Bus angle before the injection, as the EMT finds it
    const double scale = f.base / f.mva;
    const Complex z((f.ra + f.rt) * scale, (f.xd1 + f.xt) * scale);
    const Complex emf = std::polar(f.e, f.angle * M_PI / 180.0);
    Injection balanced;
    balanced.angle = std::arg((emf / z) / (1.0 / z + f.load));
    balanced.weight = {1, 1, 1};
    compare("balanced 0.25 pu in phase with the bus", data, f, balanced, false);

    Injection single = balanced;
    single.weight = {1, 0, 0};
    compare("0.25 pu on phase a alone", data, f, single, true);
    return check::summary();
}
