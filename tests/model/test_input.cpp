#include <array>
#include <string>

#include "breaker.h"
#include "check.h"

using namespace mrts;

namespace {

// One three-pole breaker, slot 0 closed and slot 1 open, both with the
// breaker's poles in their pole set.
CaseData one_breaker()
{
    CaseData data;
    data.nodes = 4;
    data.load_steps = 3;
    Breaker b;
    b.name = "BK1";
    b.poles = {0, 1, 2};
    b.opening_steps = 5;
    b.closing_steps = 6;
    data.breakers.push_back(b);
    for (int p = 0; p < 3; ++p) {
        Pole pole;
        pole.node_p = p;
        data.poles.push_back(pole);
    }
    PoleSet set;
    set.poles = {0, 1, 2, -1, -1, -1};
    data.slots.push_back({0, {set}});
    data.slots.push_back({1, {set}});
    return data;
}

bool closed(const BreakerLogic& logic)
{
    return logic.pole_state(0) == PoleState::Closed && logic.pole_state(1) == PoleState::Closed &&
           logic.pole_state(2) == PoleState::Closed;
}

bool open(const BreakerLogic& logic)
{
    return logic.pole_state(0) == PoleState::Open && logic.pole_state(1) == PoleState::Open &&
           logic.pole_state(2) == PoleState::Open;
}

// Steps from..to with every held pole's current of the given sign.
void run(BreakerLogic& logic, long from, long to, double sign)
{
    for (long n = from; n <= to; ++n) {
        logic.begin_step(n);
        std::array<double, kPolesPerSet> current{};
        current.fill(sign);
        logic.end_step(n, current);
    }
}

}  // namespace

int main()
{
    const CaseData data = one_breaker();
    BreakerLogic logic;
    logic.reset(data);

    // A trip input is taken on closed contacts and parts them OPEN_STEPS later.
    run(logic, 1, 9, 1.0);
    logic.input(0, false);
    run(logic, 10, 10, 1.0);
    check::equal(logic.inputs_ignored, 0, "trip input on closed contacts ignored");

    // A second trip and a close while the trip is pending are ignored.
    logic.input(0, false);
    run(logic, 11, 11, 1.0);
    logic.input(0, true);
    run(logic, 12, 12, 1.0);
    check::equal(logic.inputs_ignored, 2, "inputs ignored while a trip is pending");
    run(logic, 13, 14, 1.0);
    check::expect(closed(logic), "contacts closed before the trip's operating step");
    run(logic, 15, 15, 1.0);
    check::expect(logic.pole_state(0) == PoleState::Arcing, "pole 0 arcing from step 15, trip at 10 and 5 steps");

    // A close on parted contacts that still conduct is ignored.
    run(logic, 16, 17, 1.0);
    logic.input(0, true);
    run(logic, 18, 18, 1.0);
    check::equal(logic.inputs_ignored, 3, "close input while the poles arc ignored");
    check::expect(!open(logic), "poles still arcing before their zero");

    // Every pole interrupts at its sign change, and a close is then taken.
    run(logic, 19, 19, -1.0);
    check::expect(open(logic), "every pole open after the sign change");
    logic.input(0, true);
    run(logic, 20, 20, 1.0);
    check::equal(logic.inputs_ignored, 3, "close input on open contacts taken");
    run(logic, 21, 25, 1.0);
    check::expect(open(logic), "contacts still open before the close's operating step");
    run(logic, 26, 26, 1.0);
    check::expect(closed(logic), "contacts closed at step 26, close at 20 and 6 steps");

    // An input and a host command for the same breaker in one step give one command.
    logic.command(30, 0, false);
    logic.input(0, false);
    run(logic, 30, 30, 1.0);
    check::equal(logic.inputs_ignored, 4, "trip input beside a host trip of the same step");
    long commands = 0;
    for (const BreakerEvent& event : logic.log)
        commands += event.what.rfind("trip command", 0) == 0;
    check::equal(commands, 2, "trip commands in the log");

    return check::summary();
}
