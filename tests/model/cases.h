#pragma once

#include <cmath>
#include <complex>
#include <vector>

#include "case.h"
#include "engine.h"

namespace cases {

using mrts::CaseData;
using mrts::Cx;
using Complex = std::complex<double>;
using Matrix = std::vector<std::vector<Complex>>;

// Case with no breakers, identity port maps and an empty engine program.
inline CaseData empty_case(int nodes, int solve_shift, int node_shift)
{
    CaseData data;
    data.name = "test";
    data.nodes = nodes;
    data.lanes = (nodes + 9) / 10;
    data.solve_shift = solve_shift;
    data.node_shift.assign(nodes, node_shift);
    data.dut_base = nodes;
    data.vbus_start = 10 * nodes + 134;
    data.engine_start = data.vbus_start;
    data.program.assign(mrts::kProgramWords, 0);
    data.program[0] = uint64_t(mrts::OP_END) << 60;
    for (auto& map : data.portmap)
        for (int k = 0; k < mrts::kNodeWords; ++k)
            map[k] = k < nodes ? k : mrts::kNoPort;
    for (auto* numbers : {&data.fixed.static_source})
        numbers->assign(nodes, {});
    data.ideal.static_source.assign(nodes, {});
    for (int e = 0; e < mrts::kEngines; ++e) {
        data.fixed.parameters[e].assign(mrts::kParamWords, {});
        data.ideal.parameters[e].assign(mrts::kParamWords, {});
        data.fixed.data[e].assign(mrts::kDataWords, {});
        data.ideal.data[e].assign(mrts::kDataWords, {});
    }
    data.slots.push_back({});
    data.fixed.slots.push_back({});
    data.ideal.slots.push_back({});
    return data;
}

// Round to nearest, ties away from zero, as the case compiler does.
inline Cx<int64_t> quantize(Complex x)
{
    return {int64_t(std::llround(x.real())), int64_t(std::llround(x.imag()))};
}

inline void set_both(std::vector<Cx<int64_t>>& fixed, std::vector<Cx<double>>& ideal, size_t index, Complex x)
{
    if (fixed.size() <= index) {
        fixed.resize(index + 1);
        ideal.resize(index + 1);
    }
    fixed[index] = quantize(x);
    ideal[index] = {x.real(), x.imag()};
}

inline Matrix invert(Matrix a)
{
    const size_t n = a.size();
    Matrix inverse(n, std::vector<Complex>(n));
    for (size_t i = 0; i < n; ++i)
        inverse[i][i] = 1.0;
    for (size_t c = 0; c < n; ++c) {
        size_t pivot = c;
        for (size_t r = c + 1; r < n; ++r)
            if (std::abs(a[r][c]) > std::abs(a[pivot][c]))
                pivot = r;
        std::swap(a[c], a[pivot]);
        std::swap(inverse[c], inverse[pivot]);
        const Complex scale = 1.0 / a[c][c];
        for (size_t k = 0; k < n; ++k) {
            a[c][k] *= scale;
            inverse[c][k] *= scale;
        }
        for (size_t r = 0; r < n; ++r) {
            if (r == c)
                continue;
            const Complex factor = a[r][c];
            for (size_t k = 0; k < n; ++k) {
                a[r][k] -= factor * a[c][k];
                inverse[r][k] -= factor * inverse[c][k];
            }
        }
    }
    return inverse;
}

// Slot matrix from the nodal impedance, C_ij = Z_ij 2^(r_j - 10 + S).
inline void set_matrix(CaseData& data, int slot, const Matrix& z)
{
    const int n = data.nodes;
    auto& fixed = data.fixed.slots.at(slot).matrix;
    auto& ideal = data.ideal.slots.at(slot).matrix;
    fixed.assign(size_t(n) * n, {});
    ideal.assign(size_t(n) * n, {});
    for (int j = 0; j < n; ++j)
        for (int i = 0; i < n; ++i)
            set_both(fixed, ideal, size_t(j) * n + i, z[i][j] * std::ldexp(1.0, data.node_shift[j] - 10 + data.solve_shift));
}

// Compensation columns and port matrices of a pole set, on the open-state
// impedance z. Arcing currents are C32, so a column is scaled as a node
// column with r = 0 and W = Y 2^(10 + Sp), 35 bits a part.
inline void add_pole_set(CaseData& data, int slot, const std::array<int, mrts::kPolesPerSet>& poles, const Matrix& z)
{
    const int n = data.nodes;
    data.slots.at(slot).pole_sets.push_back({poles});
    mrts::PoleSetNumbers<int64_t> fixed;
    mrts::PoleSetNumbers<double> ideal;
    fixed.columns.assign(size_t(6) * n, {});
    ideal.columns.assign(size_t(6) * n, {});
    fixed.ports.assign(mrts::kPortEntries, {});
    ideal.ports.assign(mrts::kPortEntries, {});

    auto incidence = [&](int k) {
        std::vector<Complex> c(n);
        const auto& pole = data.poles.at(poles[k]);
        c[pole.node_p] = 1.0;
        if (pole.node_q != mrts::kNoNode)
            c[pole.node_q] = -1.0;
        return c;
    };
    for (int k = 0; k < 6; ++k) {
        if (poles[k] < 0)
            continue;
        const auto c = incidence(k);
        for (int i = 0; i < n; ++i) {
            Complex zc = 0;
            for (int m = 0; m < n; ++m)
                zc += z[i][m] * c[m];
            set_both(fixed.columns, ideal.columns, size_t(k) * n + i,
                     -zc * std::ldexp(1.0, data.solve_shift - 10));
        }
    }
    for (unsigned mask = 1; mask < 64; ++mask) {
        std::vector<int> members;
        bool usable = true;
        for (int k = 0; k < 6; ++k)
            if (mask >> k & 1) {
                members.push_back(k);
                usable = usable && poles[k] >= 0;
            }
        if (!usable)
            continue;
        const size_t count = members.size();
        Matrix port(count, std::vector<Complex>(count));
        for (size_t a = 0; a < count; ++a)
            for (size_t b = 0; b < count; ++b) {
                const auto ca = incidence(members[a]);
                const auto cb = incidence(members[b]);
                for (int i = 0; i < n; ++i)
                    for (int j = 0; j < n; ++j)
                        port[a][b] += ca[i] * z[i][j] * cb[j];
            }
        const Matrix w = invert(port);
        const int offset = mrts::port_table_offset(mask);
        for (size_t a = 0; a < count; ++a)
            for (size_t b = 0; b < count; ++b)
                set_both(fixed.ports, ideal.ports, offset + a * count + b,
                         w[a][b] * std::ldexp(1.0, 10 + data.port_shift));
    }
    data.fixed.slots.at(slot).pole_sets.push_back(fixed);
    data.ideal.slots.at(slot).pole_sets.push_back(ideal);
}

// Nodal admittance to impedance with a shunt added on every node.
inline Matrix impedance(Matrix y) { return invert(std::move(y)); }

}  // namespace cases
