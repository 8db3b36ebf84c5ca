#include "cases.h"
#include "check.h"
#include "network.h"

using namespace mrts;
using cases::Complex;
using cases::Matrix;
using F = FixedArith;

namespace {

constexpr int64_t kPu = int64_t(1) << 24;  // C32 LSB 2^-24 pu

// Three nodes: shunts of 1 S at nodes 0 and 2, branches of 1 S from node 1 to
// nodes 0 and 2. Z = Y^-1 = [[3, 2, 1], [2, 4, 2], [1, 2, 3]] / 4.
Matrix three_node_impedance(Complex scale)
{
    Matrix z = {{3, 2, 1}, {2, 4, 2}, {1, 2, 3}};
    for (auto& row : z)
        for (auto& x : row)
            x *= scale / 4.0;
    return z;
}

CaseData three_node_case(Complex scale, int node_shift, int solve_shift)
{
    CaseData data = cases::empty_case(3, solve_shift, node_shift);
    data.port_shift = 4;
    data.breakers.push_back({"short", {0, 1}, 4, 4, false});
    data.poles.push_back({0, 0, 2});
    data.poles.push_back({0, 1, kNoNode});
    const Matrix z = three_node_impedance(scale);
    cases::set_matrix(data, 0, z);
    cases::add_pole_set(data, 0, {0, 1, -1, -1, -1, -1}, z);
    return data;
}

template <class A>
std::vector<Cx<typename A::Value>> inject(const CaseData& data, std::vector<Cx<typename A::Value>> current)
{
    std::array<std::vector<Cx<typename A::Value>>, kEngines> partials;
    for (auto& p : partials)
        p.assign(data.nodes, {});
    partials[1] = current;
    return assemble_injections<A>(data, partials, std::vector<Cx<typename A::Value>>(data.nodes));
}

}  // namespace

int main()
{
    // HAND SOLUTION, REAL IMPEDANCE
    // One pu into node 0 gives V = (0.75, 0.5, 0.25). The pole 0-2 held closed
    // gives 0.5 at every node, the pole 1-ground gives (0.5, 0, 0), and both
    // together give (0.25, 0, 0.25) with 0.5 pu through each pole.
    const CaseData real = three_node_case(1.0, 0, 27);
    check::equal(real.fixed.slots[0].matrix[0].re, 98304, "C00 is Z00 2^(r - 10 + S)");
    check::equal(real.fixed.slots[0].pole_sets[0].columns[0].re, -65536, "D00 of pole 0-2, as a column with r = 0");
    check::equal(real.fixed.slots[0].pole_sets[0].ports[0].re, 16384, "W of pole 0-2 is Y 2^(10 + Sp)");
    const auto x = inject<F>(real, {{kPu, 0}, {0, 0}, {0, 0}});
    check::equal(x[0].re, kPu, "X0 = rshr(I0, r0)");

    struct Expect {
        unsigned mask;
        std::array<int64_t, 3> v;
        std::array<int64_t, 2> a;
    };
    for (const Expect& e : {Expect{0, {12288, 8192, 4096}, {0, 0}}, Expect{1, {8192, 8192, 8192}, {kPu / 2, 0}},
                            Expect{2, {8192, 0, 0}, {0, kPu / 2}}, Expect{3, {4096, 0, 4096}, {kPu / 2, kPu / 2}}}) {
        const auto r = solve_network<F>(real, 0, 0, e.mask, x);
        const std::string tag = " mask " + std::to_string(e.mask);
        for (int i = 0; i < 3; ++i) {
            check::equal(r.voltage[i].re, e.v[i], "V" + std::to_string(i) + tag);
            check::equal(r.voltage[i].im, 0, "V" + std::to_string(i) + " im" + tag);
        }
        check::equal(r.arcing_current[0].re, e.a[0], "A0 in C32 units" + tag);
        check::equal(r.arcing_current[1].re, e.a[1], "A1 in C32 units" + tag);
        check::equal(r.open_circuit[0].re, 12288, "Voc0 before compensation" + tag);

        const auto ideal_x = inject<IdealArith>(real, {{double(kPu), 0}, {0, 0}, {0, 0}});
        const auto d = solve_network<IdealArith>(real, 0, 0, e.mask, ideal_x);
        for (int i = 0; i < 3; ++i)
            check::near(d.voltage[i].re, double(e.v[i]), 1e-9, "ideal V" + std::to_string(i) + tag);
    }

    // DEVICE-UNDER-TEST CURRENT ENTERS THE INJECTION SUM
    {
        std::array<std::vector<Cx<int64_t>>, kEngines> partials;
        for (auto& p : partials)
            p.assign(real.nodes, {});
        partials[1][0] = {kPu, 0};
        std::vector<Cx<int64_t>> dut(real.nodes);
        dut[0] = {-kPu / 4, kPu / 8};
        dut[2] = {kPu / 4, 0};
        const auto xt = assemble_injections<F>(real, partials, dut);
        check::equal(xt[0].re, 3 * kPu / 4, "U adds into X0 re");
        check::equal(xt[0].im, kPu / 8, "U adds into X0 im");
        check::equal(xt[2].re, kPu / 4, "U adds into X2");
    }

    // COMPLEX IMPEDANCE, WITHIN TWO LSB OF THE HAND VALUE
    // C, D and W are rounded here, and each rounding moves V by a fraction of an LSB.
    const Complex rotation(0.6, 0.8);
    const CaseData cplx = three_node_case(rotation, 0, 27);
    const auto xc = inject<F>(cplx, {{0, kPu}, {0, 0}, {0, 0}});
    const auto rc = solve_network<F>(cplx, 0, 0, 3, xc);
    const Complex v0 = 0.25 * 16384.0 * rotation * Complex(0, 1);
    check::near(double(rc.voltage[0].re), v0.real(), 2.0, "complex V0 re, both poles");
    check::near(double(rc.voltage[0].im), v0.imag(), 2.0, "complex V0 im, both poles");
    check::near(double(rc.voltage[1].re), 0.0, 2.0, "complex V1 grounded");
    check::near(double(rc.arcing_current[0].im), double(kPu / 2), double(kPu) / 16384.0,
                "complex A0 is j 0.5 pu within 2^-14 of it");

    // ROUNDING AND SATURATION ON THE SOLVE PATH
    // With r = 3 and S = 24, V2 = X0 / 512, so X0 = 1280 lands on a half LSB.
    const CaseData half = three_node_case(1.0, 3, 24);
    const auto odd = inject<F>(half, {{8 * 1280, -8 * 1280}, {0, 0}, {0, 0}});
    const auto ro = solve_network<F>(half, 0, 0, 0, odd);
    check::equal(ro.voltage[2].re, 3, "V 2.5 LSB rounds up");
    check::equal(ro.voltage[2].im, -2, "V -2.5 LSB rounds up");
    const auto injections = inject<F>(half, {{12, -12}, {(int64_t(1) << 31) - 1, -(int64_t(1) << 31)}, {0, 0}});
    check::equal(injections[0].re, 2, "X 1.5 rounds up");
    check::equal(injections[0].im, -1, "X -1.5 rounds up");
    check::equal(injections[1].re, int64_t(1) << 28, "largest C32 partial is kept in X35");
    const auto big = inject<F>(real, {{12 * kPu, 0}, {0, 0}, {0, 0}});
    const auto rb = solve_network<F>(real, 0, 0, 0, big);
    check::equal(rb.voltage[0].re, 131071, "V of 9 pu saturates");
    check::equal(rb.voltage[1].re, 98304, "V of 6 pu is kept");
    const auto rn = solve_network<F>(real, 0, 0, 0, inject<F>(real, {{-12 * kPu, 0}, {0, 0}, {0, 0}}));
    check::equal(rn.voltage[0].re, -131072, "V of -9 pu saturates");

    // PORT VOLTAGE AND ARCING CURRENT SATURATION
    // With Z scaled by 16, +-100 pu into nodes 0 and 2 give a port voltage of
    // 1,600 pu, beyond the 1,024 pu of 25 bits. Voc itself is clamped to V18.
    CaseData wide = three_node_case(16.0, 0, 23);
    const auto xw = inject<F>(wide, {{100 * kPu, 0}, {0, 0}, {-100 * kPu, 0}});
    const auto rw = solve_network<F>(wide, 0, 0, 1, xw);
    check::equal(rw.port_voltage[0].re, (int64_t(1) << 24) - 1, "U saturates at 25 bits");
    check::equal(rw.open_circuit[0].re, 131071, "Voc0 clamps to V18, U does not");
    const auto rwn = solve_network<F>(wide, 0, 0, 1, inject<F>(wide, {{-100 * kPu, 0}, {0, 0}, {100 * kPu, 0}}));
    check::equal(rwn.port_voltage[0].re, -(int64_t(1) << 24), "U saturates low at 25 bits");
    const auto rm = solve_network<F>(wide, 0, 0, 1, inject<F>(wide, {{10 * kPu, 0}, {0, 0}, {-10 * kPu, 0}}));
    check::equal(rm.port_voltage[0].re, 160 * 16384, "U of 160 pu is kept beyond V18");

    CaseData strong = wide;
    strong.port_shift = 0;
    strong.fixed.slots[0].pole_sets[0].ports[0] = {131071, 0};
    const auto rs = solve_network<F>(strong, 0, 0, 1, xw);
    check::equal(rs.arcing_current[0].re, (int64_t(1) << 34) - 1, "A saturates at 35 bits");
    const auto rsn = solve_network<F>(strong, 0, 0, 1, inject<F>(wide, {{-100 * kPu, 0}, {0, 0}, {100 * kPu, 0}}));
    check::equal(rsn.arcing_current[0].re, -(int64_t(1) << 34), "A saturates low at 35 bits");

    // 35-BIT PORT-MATRIX ENTRIES
    // Both poles arcing with every W at the edge of 35 bits and both U clamped
    // at 25 bits: the sum of two full products is about 2^59, formed exactly.
    CaseData full = wide;
    full.port_shift = 30;
    const int64_t top = (int64_t(1) << 34) - 1;
    for (int e = 0; e < 4; ++e)
        full.fixed.slots[0].pole_sets[0].ports[port_table_offset(3) + e] = {top, -top};
    const auto rf = solve_network<F>(full, 0, 0, 3, inject<F>(wide, {{100 * kPu, 0}, {100 * kPu, 0}, {-100 * kPu, 0}}));
    check::equal(rf.port_voltage[0].re, (int64_t(1) << 24) - 1, "U0 at the top of 25 bits");
    check::equal(rf.port_voltage[1].re, (int64_t(1) << 24) - 1, "U1 at the top of 25 bits");
    __int128 sum_re = 0, sum_im = 0;
    for (int m = 0; m < 2; ++m) {
        const Cx<int64_t> u = rf.port_voltage[m];
        sum_re += __int128(top) * u.re + __int128(top) * u.im;
        sum_im += __int128(top) * u.im - __int128(top) * u.re;
    }
    const __int128 round_half = __int128(1) << 29;
    check::equal(rf.arcing_current[0].re, F::sat(int64_t((sum_re + round_half) >> 30), 35),
                 "A of full-width W and U is rshr of the exact sum");
    check::equal(rf.arcing_current[1].im, F::sat(int64_t((sum_im + round_half) >> 30), 35),
                 "A im of full-width W and U is rshr of the exact sum");

    // A W below 2^17 and one above it give A to the last LSB at Sp = 20.
    CaseData fine = real;
    fine.port_shift = 20;
    fine.fixed.slots[0].pole_sets[0].ports[0] = {(int64_t(5) << 17) + 12345, -77};
    const auto rp = solve_network<F>(fine, 0, 0, 1, x);
    const int64_t u = rp.port_voltage[0].re;
    check::equal(u, 8192, "U of pole 0-2 is 0.5 pu");
    check::equal(rp.arcing_current[0].re, F::rshr(((int64_t(5) << 17) + 12345) * u, 20), "A re from a W of 21 bits");
    check::equal(rp.arcing_current[0].im, F::rshr(-77 * u, 20), "A im from a W of 7 bits");

    // Library pairs Wh Wl join to W = Wh 2^17 + Wl, Wl unsigned
    check::equal(join_port_entry({-1, 0}, {131071, 0}).re, -1, "W = -1 from Wh -1, Wl 131071");
    check::equal(join_port_entry({-131072, 131071}, {0, 131071}).re, -(int64_t(1) << 34), "W = -2^34");
    check::equal(join_port_entry({-131072, 131071}, {0, 131071}).im, (int64_t(1) << 34) - 1, "W = 2^34 - 1");
    check::equal(join_port_entry({2, -3}, {5, 7}).im, -3 * 131072 + 7, "W im joins its own parts");

    return check::summary();
}
