#include <complex>
#include <cstdio>
#include <stdexcept>

#include "check.h"
#include "simulator.h"

using namespace mrts;

// Single-line-to-ground fault at the open end of a transposed line, compiled
// from tests/cases/compiler/slg_line.yaml. With no load current the sequence
// networks are in series and I_f = 3E / (Z1 + Z2 + Z0), every impedance taken
// to the fault. The figures below are that case's source and line data.
int main(int argc, char** argv)
{
    if (argc != 2) {
        std::fprintf(stderr, "usage: check_slg CASE_DIR\n");
        return 2;
    }
    CaseData data;
    try {
        data = load_case(argv[1]);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "check_slg: error: %s\n", error.what());
        return 2;
    }
    const std::complex<double> source(0.02, 0.2), z1(0.01, 0.1), z0(0.03, 0.3);
    const double expected = std::abs(3.0 / (2.0 * (source + z1) + (source + z0)));
    const int index = 0;  // LINE.a, first PUB of engine 0
    const long cycle = 667;

    Simulator<FixedArith> fixed(data);
    Simulator<IdealArith> ideal(data);
    fixed.schedule_case_events();
    ideal.schedule_case_events();
    std::complex<double> sum_fixed = 0, sum_ideal = 0;
    for (long n = 0; n < data.run_steps; ++n) {
        fixed.step();
        ideal.step();
        if (n >= data.run_steps - cycle) {
            sum_fixed += std::complex<double>(double(fixed.published()[index].re), double(fixed.published()[index].im));
            sum_ideal += std::complex<double>(ideal.published()[index].re, ideal.published()[index].im);
        }
    }
    const double current_fixed = std::abs(sum_fixed) / double(cycle) / 2048.0;
    const double current_ideal = std::abs(sum_ideal) / double(cycle) / 2048.0;
    std::printf("sequence network %.5f pu, fixed %.5f pu, double %.5f pu\n", expected, current_fixed, current_ideal);
    check::expect(data.run_steps > cycle, "run covers a cycle after the fault");
    check::near(current_fixed / expected, 1.0, 0.002, "fixed fault current within 0.2%");
    check::near(current_ideal / expected, 1.0, 0.002, "double fault current within 0.2%");
    check::equal(fixed.engines.violation_count, 0, "no engine rule broken");
    return check::summary();
}
