#pragma once

#include <array>
#include <deque>
#include <string>
#include <vector>

#include "arith.h"
#include "case.h"

namespace mrts {

// INSTRUCTION WORD

enum Opcode : unsigned {
    OP_NOP = 0,
    OP_MUL = 1,
    OP_MAC = 2,
    OP_LDA = 3,
    OP_ADD = 4,
    OP_STD = 5,
    OP_INJ = 6,
    OP_PUB = 7,
    OP_STZ = 8,
    OP_END = 15,
};

struct Instruction {
    unsigned op = OP_NOP;
    unsigned asel = 0;
    unsigned a = 0;
    unsigned bsel = 0;
    unsigned b = 0;
    bool conj = false;
    bool neg = false;
    bool real = false;
    unsigned dst = 0;
    unsigned shift = 0;

    static Instruction decode(uint64_t word);
    uint64_t encode() const;
};

constexpr int kDataLatency = 10;     // D write to first read that sees it
constexpr int kInjectSpacing = 10;   // INJ to the same entry
constexpr int kNodeLatency = 10;     // V bus cycle to first read
constexpr int kInjectReadWrite = 4;  // INJ read to write in the engine pipeline
constexpr int kPublishLatency = 15;  // PUB issue to the engine 0 bus word
constexpr int kEndDeadline = 1856;   // END must issue before this cycle

// Program rule broken during a step. The hardware result is then not defined
// by the contract, so the run reports the first one and counts the rest.
struct RuleViolation {
    long step = 0;
    int cycle = 0;
    int engine = 0;
    std::string rule;
};

// ENGINE BANK

template <class A>
class EngineBank {
public:
    using V = typename A::Value;

    void reset(const CaseData& data);

    // Runs the program once on the node voltages of this step. Bit p of
    // pole_zero is the breaker logic's flag of pole p for the whole program.
    void run_step(const CaseData& data, long step, const std::vector<Cx<V>>& voltage, uint32_t pole_zero = 0);

    // Assembler side: reads and clears the partial injections.
    std::array<std::vector<Cx<V>>, kEngines> take_partials();

    const std::array<Cx<V>, kElementCurrents>& published() const { return published_; }
    const std::array<bool, kElementCurrents>& published_valid() const { return published_valid_; }
    int end_cycle() const { return end_cycle_; }
    const std::array<int, kElementCurrents>& published_cycle() const { return published_cycle_; }

    std::array<std::array<Cx<V>, kParamWords>, kEngines> parameter{};
    std::array<std::array<Cx<V>, kDataWords>, kEngines> data{};
    std::array<std::array<Cx<V>, kNodeWords>, kEngines> node{};
    std::array<std::array<Cx<V>, kNodeWords>, kEngines> partial{};
    std::array<Cx<V>, kEngines> accumulator{};

    std::vector<RuleViolation> violations;
    long violation_count = 0;

private:
    struct PendingWrite {
        int visible_cycle;
        unsigned address;
        std::array<Cx<V>, kEngines> value;
        std::array<bool, kEngines> written;  // an STZ clears only in the engines whose pole is flagged
    };

    void violate(long step, int cycle, int engine, const std::string& rule);
    void commit_writes(int cycle);
    Cx<V> narrow(const Cx<V>& word) const;
    Cx<V> set_accumulator(long step, int cycle, int engine, const Cx<V>& value);

    std::deque<PendingWrite> pending_;
    std::array<std::array<int, kNodeWords>, kEngines> last_inject_{};
    std::array<std::array<Cx<V>, kNodeWords>, kEngines> before_inject_{};
    int next_publish_ = 0;
    std::array<Cx<V>, kElementCurrents> published_{};
    std::array<bool, kElementCurrents> published_valid_{};
    std::array<int, kElementCurrents> published_cycle_{};
    int end_cycle_ = -1;
};

extern template class EngineBank<FixedArith>;
extern template class EngineBank<IdealArith>;

}  // namespace mrts
