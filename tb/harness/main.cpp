#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "board.h"
#include "probe.h"
#include "verilated.h"

#ifdef WITH_MODEL
#include "simulator.h"
#endif

using board::kNever;
using board::kNs;
using board::kUs;
using board::Time;

namespace {

// CHECKS
// A check that never saw what it needs is reported as not run, which counts
// as a failure.
struct Check {
    std::string name;
    bool ran = false;
    long failures = 0;
    std::string first;
    std::string note;
    std::string missing = "never reached";

    void pass() { ran = true; }
    void fail(Time t, const std::string& what)
    {
        ran = true;
        if (failures++ == 0) {
            char at[48];
            std::snprintf(at, sizeof at, "at %.3f us: ", board::to_us(t));
            first = at + what;
        }
    }
    void absorb(const board::Findings& findings)
    {
        ran = true;
        if (findings.count && !failures)
            first = findings.first;
        failures += findings.count;
    }
};

struct CheckList {
    std::vector<std::unique_ptr<Check>> checks;
    Check& add(const std::string& name)
    {
        checks.push_back(std::make_unique<Check>());
        checks.back()->name = name;
        return *checks.back();
    }
};

// SCENARIO

struct Action {
    Time at = 0;
    std::string verb;
    std::vector<std::string> args;
    bool done = false;
};

struct Scenario {
    Time length = 0;
    Time wall_limit = 0;  // seconds, 0 for none
    std::vector<Action> actions;
};

Scenario read_scenario(const std::string& path)
{
    std::ifstream in(path);
    if (!in)
        throw std::runtime_error("cannot open scenario " + path);
    Scenario scenario;
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        std::istringstream words(line);
        std::string key;
        if (!(words >> key))
            continue;
        const auto bad = [&]() { return std::runtime_error(path + ":" + std::to_string(number) + ": cannot parse '" + line + "'"); };
        if (key == "length") {
            double us;
            if (!(words >> us))
                throw bad();
            scenario.length = Time(us * double(kUs));
        } else if (key == "wall") {
            if (!(words >> scenario.wall_limit))
                throw bad();
        } else if (key == "at") {
            double us;
            Action action;
            if (!(words >> us >> action.verb))
                throw bad();
            action.at = Time(us * double(kUs));
            std::string arg;
            while (words >> arg)
                action.args.push_back(arg);
            static const std::map<std::string, size_t> arity = {
                {"input-drift", 1}, {"input-error", 1}, {"input-dropout", 1}, {"heartbeat", 2},
                {"pps-error", 1}, {"reset", 2}, {"din", 1}, {"host", 1}, {"host-stall", 1}, {"phy-link", 1}};
            auto it = arity.find(action.verb);
            if (it == arity.end() || it->second != action.args.size())
                throw bad();
            scenario.actions.push_back(action);
        } else {
            throw bad();
        }
    }
    if (scenario.length == 0)
        throw std::runtime_error(path + ": no length line");
    return scenario;
}

std::vector<uint8_t> read_bytes(const std::string& path)
{
    std::ifstream in(path, std::ios::binary);
    return std::vector<uint8_t>((std::istreambuf_iterator<char>(in)), std::istreambuf_iterator<char>());
}

// CLOCK METER
struct Meter {
    const char* name;
    double expected_mhz;
    Signal signal;
    const uint8_t* pin = nullptr;
    uint8_t last = 0;
    long rises = 0;
    Time first = 0, last_rise = 0;

    void observe(Time now, Time from, Time to)
    {
        const uint8_t value = pin ? *pin : uint8_t(signal.get());
        if (value && !last && now >= from && now < to) {
            if (rises++ == 0)
                first = now;
            last_rise = now;
        }
        last = value;
    }
    double mhz() const
    {
        return rises < 2 ? 0.0 : double(rises - 1) * 1e9 / (double(last_rise - first) / double(kNs)) / 1e6;
    }
};

const char* const kDomains[5] = {"solver", "sdram", "sclk_tx", "eth_tx", "eth_rx"};

}  // namespace

int main(int argc, char** argv)
{
    std::string scenario_path, case_dir, report_path;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        if (arg == "--scenario" && i + 1 < argc)
            scenario_path = argv[++i];
        else if (arg == "--case" && i + 1 < argc)
            case_dir = argv[++i];
        else if (arg == "--report" && i + 1 < argc)
            report_path = argv[++i];
        else if (arg.rfind("+", 0) == 0)
            continue;
        else {
            std::fprintf(stderr, "usage: tb_sim --scenario FILE [--case DIR] [--report FILE]\n");
            return 2;
        }
    }

    Scenario scenario;
    try {
        scenario = read_scenario(scenario_path);
    } catch (const std::exception& e) {
        std::printf("tb: error: %s\n0 passed, 1 failed\n", e.what());
        return 1;
    }

    const auto wall_start = std::chrono::steady_clock::now();
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vtb_top>(context.get());

    CheckList list;
    Check& check_clocks = list.add("clock frequencies");
    Check& check_lock = list.add("PLL lock");
    Check& check_resets = list.add("domain resets alone");
    Check& check_card0 = list.add("output card 0 frames");
    Check& check_card1 = list.add("output card 1 frames");
    Check& check_input = list.add("input link samples");
    Check& check_sdram = list.add("SDRAM protocol and timing");
    Check& check_phy = list.add("RGMII frames and MDIO");
    Check& check_host = list.add("host session and case registers");
    Check& check_load = list.add("matrix load and flip");
    Check& check_banks = list.add("bank ownership rules");
    Check& check_vbus = list.add("node voltages against the model");
    Check& check_samples = list.add("output samples against the model");
    Check& check_frames_model = list.add("output frames carry the samples");
    Check& check_cycles = list.add("cycles per step");
    Check& check_safe = list.add("safe state and ramp");
    Check& check_after_reset = list.add("access after each reset");

    // BOARD
    board::InputCard input;
    board::OutputCard card[2];
    card[0].index = 0;
    card[1].index = 1;
    board::Sdram sdram;
    board::Phy phy;
    board::PpsSource pps;
    uint8_t clk25 = 0;
    Time next_clk25 = 20 * kNs;

    std::string case_problem;
    if (case_dir.empty())
        case_problem = "no compiled case given";
    else {
        const std::vector<uint8_t> library = read_bytes(case_dir + "/library.bin");
        if (library.size() != 64u * 131072u)
            case_problem = "library.bin missing or not 64 x 128 KiB in " + case_dir;
        else
            sdram.preload(library);
    }

#ifdef WITH_MODEL
    std::unique_ptr<mrts::CaseData> case_data;
    std::unique_ptr<mrts::Simulator<mrts::FixedArith>> model;
    if (case_problem.empty()) {
        try {
            case_data = std::make_unique<mrts::CaseData>(mrts::load_case(case_dir));
            model = std::make_unique<mrts::Simulator<mrts::FixedArith>>(*case_data);
            model->schedule_case_events();
        } catch (const std::exception& e) {
            case_problem = std::string("model cannot read the case: ") + e.what();
        }
    }
#else
    if (case_problem.empty())
        case_problem = "harness built without the bit-exact model";
#endif

    // DESIGN PROBES
    const auto first_unit = [&](std::vector<const char*> vars) {
        auto units = find_units(context.get(), vars);
        return units.empty() ? Unit{} : units.front();
    };
    top->clk25 = 0;
    top->eval();
    const Unit top_unit = first_unit({"rst_solver", "rst_sdram", "clk_solver"});
    const Unit solver = first_unit({"vbus_valid", "step_tick", "bank_flip", "load_req"});
    const Unit engines = first_unit({"ibus_valid", "overrun"});
    const Unit demod = first_unit({"sample_read", "sample_data", "step_cycle"});
    const std::vector<Unit> stages = find_units(context.get(), {"frame_request", "sample_we", "step_cycle"});
    const Unit sdram_unit = first_unit({"library_valid"});

    std::printf("tb: units found: top %s, solver %s, engines %s, demodulator %s, output stages %zu, sdram %s\n",
                top_unit.present() ? "yes" : "no", solver.present() ? "yes" : "no",
                engines.present() ? "yes" : "no", demod.present() ? "yes" : "no", stages.size(),
                sdram_unit.present() ? "yes" : "no");

    const Signal clk_solver = top_unit.signal("clk_solver");
    Signal domain_reset[5] = {top_unit.signal("rst_solver"), top_unit.signal("rst_sdram"),
                              top_unit.signal("rst_sclk_tx"), top_unit.signal("rst_eth_tx"),
                              top_unit.signal("rst_eth_rx")};
    const Signal sys_lock = top_unit.signal("pll_sys_lock");
    const Signal eth_lock = top_unit.signal("pll_eth_lock");

    const Signal step_tick = solver.signal("step_tick");
    const Signal step_cycle = solver.signal("step_cycle");
    const Signal step_number = solver.signal("step_number");
    const Signal vbus_valid = solver.signal("vbus_valid");
    const Signal vbus_node = solver.signal("vbus_node");
    const Signal vbus_v0 = solver.signal("vbus_v0");
    const Signal vbus_v1 = solver.signal("vbus_v1");
    const Signal load_req = solver.signal("load_req");
    const Signal load_abort = solver.signal("load_abort");
    const Signal load_busy = solver.signal("load_busy");
    const Signal load_done = solver.signal("load_done");
    const Signal standby_valid = solver.signal("standby_valid");
    const Signal bank_flip = solver.signal("bank_flip");
    const Signal coef_we = solver.signal("coef_we");
    const Signal engine_done = solver.signal("engine_done");
    const Signal fault_latched = solver.signal("fault_latched");
    const Signal hb_ok = solver.signal("hb_ok");
    const Signal rx_link_up = solver.signal("rx_link_up");
    const Signal demod_read = demod.signal("sample_read");
    const Signal demod_data = demod.signal("sample_data");
    const Signal demod_cycle = demod.signal("step_cycle");
    const Signal demod_step = demod.signal("step_number");

    Meter meters[] = {
        {"aout0_clk", 200.0, {}, &top->aout0_clk},
        {"aout1_clk", 200.0, {}, &top->aout1_clk},
        {"sdram_clk", 100.0, {}, &top->sdram_clk},
        {"eth_txc", 125.0, {}, &top->eth_txc},
        {"clk_solver", 75.0, top_unit.signal("clk_solver")},
        {"clk_sdram", 100.0, top_unit.signal("clk_sdram")},
        {"sclk_tx", 100.0, top_unit.signal("sclk_tx")},
        {"clk_eth_tx", 125.0, top_unit.signal("clk_eth_tx")},
    };
    const Time meter_from = 5 * kUs, meter_to = 7 * kUs;

    // SOLVER-DOMAIN STATE
    uint8_t last_clk_solver = 0;
    long solver_cycles = 0;
    long ticks = 0;
    long last_tick_cycle = -1;
    long step_length_min = 1 << 30, step_length_max = 0;
    int worst_engine_cycle = -1;
    bool engines_done_seen = false;
    long loads_started = 0, loads_done = 0, flips = 0, coef_writes = 0, coef_in_load = 0;
    Time load_start_time = 0, worst_load = 0;
    bool load_cut = false;
    std::map<long, std::vector<std::array<int64_t, 2>>> vbus_steps;
    std::vector<std::array<int64_t, 2>> vbus_now;
    long vbus_step = -1;
    long model_steps = 0;
    uint64_t last_resets = 0;
    std::array<bool, 5> reset_seen{};
    int frame_reads = 0;
    std::array<int16_t, board::kSamples> read_frame{};

#ifdef WITH_MODEL
    std::vector<mrts::InputSample> pending_input;
#endif

    // SCENARIO STATE
    std::array<Time, 5> reset_end{};
    std::array<bool, 5> reset_asked{};
    std::array<Time, 2> heartbeat_stop{};
    uint32_t din = 0;
    std::string host_missing =
        "the register-bus packet format of the host-link chapter is not in the specification yet";

    const auto apply = [&](Time now, Action& action) {
        action.done = true;
        const std::string& verb = action.verb;
        const auto number = [&](size_t i) { return std::stod(action.args.at(i)); };
        if (verb == "input-drift")
            input.drift_ppm = number(0);
        else if (verb == "input-error")
            input.corrupt_frames += int(number(0));
        else if (verb == "input-dropout")
            input.dropout_until = now + Time(number(0) * double(kUs));
        else if (verb == "heartbeat") {
            const int which = int(number(0)) & 1;
            card[which].heartbeat_enable = action.args[1] != "stop";
            if (!card[which].heartbeat_enable)
                heartbeat_stop[which] = now;
        } else if (verb == "pps-error")
            pps.period_error_ppm = number(0);
        else if (verb == "reset") {
            for (int d = 0; d < 5; ++d)
                if (action.args[0] == kDomains[d]) {
                    top->reset_request |= uint8_t(1u << d);
                    reset_end[d] = now + Time(number(1) * double(kNs));
                    if (d == 2)
                        for (board::OutputCard& c : card)
                            c.excused_until = reset_end[d] + 2 * kUs;
                    reset_asked[d] = true;
                    return;
                }
            check_resets.fail(now, "unknown domain " + action.args[0]);
        } else if (verb == "din")
            din = uint32_t(std::stoul(action.args[0], nullptr, 16));
        else if (verb == "phy-link")
            phy.link_up = action.args[0] == "up";
        // Host steps wait for the register-bus packet format.
    };

    // MAIN LOOP
    Time now = 0;
    bool timed_out = false;
    while (now < scenario.length) {
        Time next = next_clk25;
        next = std::min({next, input.next(), phy.next(), pps.next(), sdram.next()});
        for (Action& action : scenario.actions)
            if (!action.done)
                next = std::min(next, action.at);
        for (int d = 0; d < 5; ++d)
            if (reset_end[d])
                next = std::min(next, reset_end[d]);
        if (top->eventsPending())
            next = std::min(next, Time(top->nextTimeSlot()));
        if (next < now)
            next = now;
        now = next;
        context->time(now);

        // DRIVE
        if (now == next_clk25) {
            clk25 ^= 1;
            next_clk25 = now + 20 * kNs;
        }
        if (now == input.next())
            input.drive(now);
        if (now == phy.next())
            phy.drive(now);
        if (now == pps.next())
            pps.drive(now);
        if (now == sdram.next())
            sdram.drive(now);
        for (Action& action : scenario.actions)
            if (!action.done && action.at <= now)
                apply(now, action);
        for (int d = 0; d < 5; ++d)
            if (reset_end[d] && reset_end[d] <= now) {
                top->reset_request &= uint8_t(~(1u << d));
                reset_end[d] = 0;
            }

        top->clk25 = clk25;
        top->pps = pps.level;
        top->ain_clk = input.clock;
        top->ain_d = input.data;
        top->eth_rxc = phy.rxc;
        top->eth_rx_ctl = phy.rx_ctl;
        top->eth_rxd = phy.rxd;
        top->eth_mdio_drive = phy.mdio_drive;
        top->eth_mdio_drive_enable = phy.mdio_enable;
        top->sdram_dq_drive = sdram.dq_drive;
        top->sdram_dq_drive_enable = sdram.dq_enable;
        top->aout0_hb = card[0].heartbeat;
        top->aout1_hb = card[1].heartbeat;
        top->din = din;
        top->eval();

        // OBSERVE
        for (Meter& meter : meters)
            meter.observe(now, meter_from, meter_to);
        card[0].observe(now, top->aout0_clk, top->aout0_d & 1, (top->aout0_d >> 1) & 1);
        card[1].observe(now, top->aout1_clk, top->aout1_d & 1, (top->aout1_d >> 1) & 1);
        sdram.observe(now, top->sdram_clk, top->sdram_cke, top->sdram_cs_n, top->sdram_ras_n, top->sdram_cas_n,
                      top->sdram_we_n, top->sdram_ba, top->sdram_a, top->sdram_dqm, top->sdram_dq_seen, 10.0);
        phy.observe(now, top->eth_txc, top->eth_tx_ctl, top->eth_txd);
        phy.observe_mdio(top->eth_mdc, top->eth_mdio_seen);

        // Domain resets: a request must assert its own domain and no other.
        if (top_unit.present()) {
            uint64_t resets = 0;
            for (int d = 0; d < 5; ++d)
                resets |= domain_reset[d].get() << d;
            if (resets != last_resets && now > 10 * kUs) {
                for (int d = 0; d < 5; ++d) {
                    const bool rose = ((resets >> d) & 1) && !((last_resets >> d) & 1);
                    if (rose && !((top->reset_request >> d) & 1) && !reset_end[d])
                        check_resets.fail(now, std::string("rst_") + kDomains[d] + " asserted without its request");
                    if (rose)
                        reset_seen[d] = true;
                }
            }
            last_resets = resets;
        }

        // Solver domain, once per cycle after the rising edge.
        const uint8_t solver_clock = uint8_t(clk_solver.get());
        if (solver_clock && !last_clk_solver && solver.present()) {
            ++solver_cycles;
            const int cycle = int(step_cycle.get());
            if (step_tick.get()) {
                if (last_tick_cycle >= 0) {
                    const long length = solver_cycles - last_tick_cycle;
                    step_length_min = std::min(step_length_min, length);
                    step_length_max = std::max(step_length_max, length);
                }
                last_tick_cycle = solver_cycles;
                ++ticks;
                if (!engines_done_seen && ticks > 2)
                    check_cycles.fail(now, "step ended without engine_done");
                engines_done_seen = false;
                if (vbus_step >= 0) {
                    vbus_steps[vbus_step] = vbus_now;
                    vbus_now.clear();
                    vbus_step = -1;
                }
            }
            const uint64_t done_mask = engine_done.get();
            if (!engines_done_seen && done_mask == 0xF && ticks > 0) {
                engines_done_seen = true;
                worst_engine_cycle = std::max(worst_engine_cycle, cycle);
            }

            // BANK RULES
            if (bank_flip.get()) {
                ++flips;
                check_banks.pass();
                if (!step_tick.get())
                    check_banks.fail(now, "bank_flip without step_tick");
                if (!standby_valid.get())
                    check_banks.fail(now, "bank_flip while standby_valid is low");
            }
            if (coef_we.get()) {
                ++coef_writes;
                ++coef_in_load;
                if (!load_busy.get())
                    check_banks.fail(now, "coef_we while the loader is not busy");
            }
            if (load_req.get()) {
                ++loads_started;
                load_start_time = now;
                coef_in_load = 0;
                load_cut = false;
            }
            if (load_abort.get() || domain_reset[0].get() || domain_reset[1].get())
                load_cut = true;
            if (load_done.get()) {
                ++loads_done;
                check_load.pass();
                if (load_cut)
                    check_banks.fail(now, "load_done for a load cut by a reset or abort");
                worst_load = std::max(worst_load, now - load_start_time);
            }

            // SAFE STATE
            if (fault_latched.get() && top->dout != 0)
                check_safe.fail(now, "dout not 0 while fault_latched");
            for (int c = 0; c < 2; ++c)
                if (heartbeat_stop[c] && now > heartbeat_stop[c] + 3 * kUs + 500 * kNs &&
                    ((hb_ok.get() >> c) & 1) && !card[c].heartbeat_enable)
                    check_safe.fail(now, "hb_ok still high 3 us after heartbeat " + std::to_string(c) + " stopped");

            // V BUS
            if (vbus_valid.get()) {
                vbus_step = long(step_number.get());
                const size_t node = size_t(vbus_node.get());
                if (vbus_now.size() < node + 2)
                    vbus_now.resize(node + 2);
                vbus_now[node] = {int64_t(vbus_v0.get()), 0};
                vbus_now[node + 1] = {int64_t(vbus_v1.get()), 0};
            }

            // INPUT SAMPLES
            if (demod.present() && demod_read.get()) {
                const uint32_t word = uint32_t(demod_data.get());
                const int channel = int(word >> 16) & 15;
                if (channel != frame_reads)
                    check_input.fail(now, "demodulator read channel " + std::to_string(channel) + " out of order");
                read_frame[size_t(frame_reads)] = int16_t(word & 0xFFFF);
                frame_reads = (channel + 1) & 15;
#ifdef WITH_MODEL
                pending_input.push_back({long(demod_step.get()), int(demod_cycle.get()), channel,
                                         int32_t(int16_t(word & 0xFFFF))});
#endif
                if (frame_reads == 0) {
                    bool found = false;
                    while (!input.good.empty()) {
                        const auto sent = input.good.front();
                        input.good.pop_front();
                        if (sent.samples == read_frame) {
                            found = true;
                            break;
                        }
                    }
                    if (found)
                        check_input.pass();
                    else
                        check_input.fail(now, "demodulator read a frame the input card never sent");
                }
            }
            (void)demod_cycle;
            (void)demod_step;
        }
        last_clk_solver = solver_clock;

        if (scenario.wall_limit) {
            const double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
            if (wall > double(scenario.wall_limit)) {
                timed_out = true;
                break;
            }
        }
    }

    // RESULTS
    const bool have_solver = solver.present();
    const std::string no_solver = "solver core not instantiated in the top level";

    // Clocks
    for (const Meter& meter : meters) {
        if (!meter.pin && !meter.signal.present()) {
            check_clocks.fail(meter_to, std::string(meter.name) + " not found");
            continue;
        }
        const double mhz = meter.mhz();
        char text[128];
        std::snprintf(text, sizeof text, "%s %.3f MHz", meter.name, mhz);
        check_clocks.note += std::string(check_clocks.note.empty() ? "" : ", ") + text;
        if (std::abs(mhz - meter.expected_mhz) > meter.expected_mhz * 1e-3)
            check_clocks.fail(meter_to, std::string(text) + ", expected " + std::to_string(int(meter.expected_mhz)));
        else
            check_clocks.pass();
    }

    if (sys_lock.present() && eth_lock.present()) {
        if (sys_lock.get() && eth_lock.get())
            check_lock.pass();
        else
            check_lock.fail(now, "a PLL is not locked at the end of the run");
    } else
        check_lock.missing = "PLL lock wires not found";

    for (int d = 0; d < 5; ++d)
        if (reset_asked[d]) {
            if (!reset_seen[d])
                check_resets.fail(now, std::string("rst_") + kDomains[d] + " never asserted by its request");
            else
                check_resets.pass();
        }
    if (!top_unit.present())
        check_resets.missing = "top-level reset wires not found";

    Check* cards[2] = {&check_card0, &check_card1};
    for (int c = 0; c < 2; ++c) {
        cards[c]->note = std::to_string(card[c].frames.size()) + " good frames, " +
                         std::to_string(card[c].crc_errors) + " CRC errors, " +
                         std::to_string(card[c].cut_frames) + " cut by a reset";
        cards[c]->absorb(card[c].findings);
        if (card[c].frames.size() < 10)
            cards[c]->fail(now, "fewer than 10 good frames at output card " + std::to_string(c));
    }

    check_input.note = std::to_string(input.frames_sent) + " frames sent, " + std::to_string(input.frames_corrupted) +
                       " corrupted";
    if (!demod.present())
        check_input.missing = "input demodulator not instantiated";
    else if (!check_input.ran)
        check_input.missing = "no sample read by the demodulator";

    check_sdram.note = std::to_string(sdram.commands) + " commands, " + std::to_string(sdram.refreshes) +
                       " refreshes, " + std::to_string(sdram.reads) + " reads, " + std::to_string(sdram.writes) +
                       " writes";
    if (sdram.findings.count)
        check_sdram.absorb(sdram.findings);
    else if (sdram.mode_set && sdram.refreshes > 0)
        check_sdram.pass();
    else
        check_sdram.missing = "the SDRAM was never initialized and refreshed";

    check_phy.note = std::to_string(phy.from_board.size()) + " frames from the board, " +
                     std::to_string(phy.mdio_reads) + " MDIO reads";
    if (phy.findings.count)
        check_phy.absorb(phy.findings);
    else if (!phy.from_board.empty())
        check_phy.pass();
    else
        check_phy.missing = top->eth_rst_n ? "no frame sent by the board" : "the PHY is held in reset";

    check_host.missing = host_missing;

    if (!have_solver) {
        for (Check* c : {&check_load, &check_banks, &check_vbus, &check_samples, &check_cycles, &check_safe})
            if (!c->ran)
                c->missing = no_solver;
    } else {
        check_load.note = std::to_string(loads_started) + " loads, " + std::to_string(loads_done) + " done, " +
                          std::to_string(flips) + " flips, worst load " + std::to_string(board::to_us(worst_load)) +
                          " us";
        if (loads_done && worst_load > 556 * kUs)
            check_load.fail(now, "a load took longer than 556 us");
        if (ticks > 2) {
            check_cycles.note = "step length " + std::to_string(step_length_min) + " to " +
                                std::to_string(step_length_max) + ", latest engine_done at cycle " +
                                std::to_string(worst_engine_cycle);
            if (step_length_min < 1873 || step_length_max > 1877)
                check_cycles.fail(now, "step length outside 1,873 to 1,877");
            if (worst_engine_cycle < 0 || worst_engine_cycle >= 1873)
                check_cycles.fail(now, "engines not done before cycle 1,873");
            else
                check_cycles.pass();
        } else
            check_cycles.missing = "fewer than three step ticks";
    }

#ifdef WITH_MODEL
    // Node voltages, step by step against the model.
    if (model && have_solver) {
        for (const auto& entry : vbus_steps) {
            for (const auto& sample : pending_input)
                model->input_sample(sample);
            pending_input.clear();
            model->step();
            ++model_steps;
            if (model->step_number() != entry.first) {
                check_vbus.fail(now, "V bus step " + std::to_string(entry.first) + " against model step " +
                                         std::to_string(model->step_number()));
                break;
            }
            const auto& voltage = model->voltage();
            for (size_t node = 0; node < voltage.size(); ++node) {
                const uint64_t word = node < entry.second.size() ? uint64_t(entry.second[node][0]) : ~0ull;
                const int64_t re = int64_t(word << 28) >> 46;
                const int64_t im = int64_t(word << 46) >> 46;
                if (re != int64_t(voltage[node].re) || im != int64_t(voltage[node].im)) {
                    check_vbus.fail(now, "step " + std::to_string(entry.first) + " node " + std::to_string(node) +
                                             ": RTL (" + std::to_string(re) + ", " + std::to_string(im) +
                                             ") model (" + std::to_string(int64_t(voltage[node].re)) + ", " +
                                             std::to_string(int64_t(voltage[node].im)) + ")");
                    break;
                }
            }
            if (check_vbus.failures)
                break;
            check_vbus.pass();
        }
        check_vbus.note = std::to_string(model_steps) + " steps compared";
        if (!check_vbus.ran)
            check_vbus.missing = "no V bus traffic";
    }
#endif
    if (!case_problem.empty())
        for (Check* c : {&check_vbus, &check_samples, &check_frames_model})
            if (!c->ran)
                c->missing = case_problem;
    if (stages.empty())
        for (Check* c : {&check_samples, &check_frames_model})
            if (!c->ran)
                c->missing = "output stages not instantiated";
    if (!check_samples.ran && check_samples.missing == "never reached")
        check_samples.missing = "output-sample comparison waits for the output stages and the host case load";
    if (!check_frames_model.ran && check_frames_model.missing == "never reached")
        check_frames_model.missing = "no live frame with samples from the output stages";

    if (!check_after_reset.ran)
        check_after_reset.missing = host_missing;
    if (!check_safe.ran && have_solver)
        check_safe.missing = "no loss cause in the scenario reached the supervisor";

    // SUMMARY
    long passed = 0, failed = 0;
    std::FILE* report = report_path.empty() ? nullptr : std::fopen(report_path.c_str(), "w");
    for (const auto& c : list.checks) {
        std::string line;
        if (!c->ran) {
            line = "NOT RUN " + c->name + ": " + c->missing;
            ++failed;
        } else if (c->failures) {
            line = "FAIL    " + c->name + ": " + std::to_string(c->failures) + " failures, first " + c->first;
            ++failed;
        } else {
            line = "PASS    " + c->name;
            ++passed;
        }
        if (!c->note.empty())
            line += " (" + c->note + ")";
        std::printf("%s\n", line.c_str());
        if (report)
            std::fprintf(report, "%s\n", line.c_str());
    }
    if (timed_out) {
        std::printf("FAIL    wall-time limit of %llu s reached at %.3f us\n", (unsigned long long)scenario.wall_limit,
                    board::to_us(now));
        ++failed;
    }
    const double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    std::printf("tb: simulated %.1f us in %.1f s, %ld solver cycles, %ld ticks\n", board::to_us(now), wall,
                solver_cycles, ticks);
    std::printf("%ld passed, %ld failed\n", passed, failed);
    if (report)
        std::fclose(report);
    top->final();
    return failed ? 1 : 0;
}
