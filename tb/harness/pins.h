#pragma once

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <set>
#include <stdexcept>
#include <string>
#include <tuple>
#include <vector>

#include "board.h"
#include "check.h"
#include "host.h"
#include "probe.h"

namespace pins {

using board::kNever;
using board::kNs;
using board::kUs;
using board::Time;

constexpr Time kSolverPeriod = 13333333;   // fs, nominal
constexpr int kWindowClose = 1013;         // E_0
constexpr int kReadLag = 2;                // a word read in cycle c is the sample of cycle c - 2
constexpr int kLongestStep = 1877;
constexpr int kSetSpacing = 75;            // one output set a microsecond
constexpr Time kInputCard = 6 * kUs;       // sampling to the end of its CRC word
constexpr Time kOutputCard = 8 * kUs;      // end of the CRC word to the analog output
constexpr Time kLatencyBar = 50 * kUs;
constexpr Time kOneStep = 25 * kUs;
constexpr uint32_t kRestoredTimeout = 100000;

// The harness cuts the PHY poll to 6,250 clk_eth_tx cycles of idle, and a
// status read is 65 MDC periods of 64 cycles.
constexpr Time kPollCut = Time(6250 + 65 * 64) * 8 * kNs;
constexpr Time kPoll = Time(125000 + 65 * 64) * 8 * kNs;

inline double us(Time t) { return double(t) / double(kUs); }
inline double us(int64_t t) { return double(t) / double(kUs); }

inline std::string fixed(double value, int digits = 2)
{
    char text[32];
    std::snprintf(text, sizeof text, "%.*f", digits, value);
    return text;
}

inline std::string hex(uint32_t value)
{
    char text[16];
    std::snprintf(text, sizeof text, "0x%X", value);
    return text;
}

// rshr of the formats chapter
inline int64_t rshr(int64_t x, int s) { return (x + (int64_t(1) << (s - 1))) >> s; }

class Pins {
public:
    struct Board {
        board::InputCard* input;
        board::OutputCard* card;  // two
        board::Phy* phy;
        board::PpsSource* pps;
        host::Host* host;
    };

    // SCENARIO
    // The verbs of this file, with their argument counts.
    static const std::map<std::string, size_t>& verbs()
    {
        static const std::map<std::string, size_t> table = {
            {"loss", 2}, {"latency", 1}, {"pps-edge", 1}, {"host-keepalive", 1}, {"heartbeat-delay", 2}};
        return table;
    }

    void request(const std::string& verb, const std::vector<std::string>& args)
    {
        if (verb == "latency")
            latency_asked = true;
        else if (verb == "pps-edge")
            pps_asked = true;
        else if (verb == "host-keepalive")
            keepalive_asked = true;
        else if (verb == "loss")
            causes_asked.insert(args.at(0));
    }

    static bool known_cause(const std::string& cause)
    {
        static const std::set<std::string> causes = {"input-data",  "input-clock", "input-clock-write",
                                                     "heartbeat-0", "heartbeat-1", "host", "phy"};
        return causes.count(cause) != 0;
    }

    // Arguments of the verbs must parse as numbers, and a loss names a
    // cause of the list above.
    static bool valid(const std::string& verb, const std::vector<std::string>& args)
    {
        try {
            if (verb == "loss")
                return known_cause(args.at(0)) && std::stol(args.at(1)) > 0;
            if (verb == "heartbeat-delay")
                return (args.at(0) == "0" || args.at(0) == "1") && std::stod(args.at(1)) >= 0.0 &&
                       std::stod(args.at(1)) < 1000.0;
            if (verb == "pps-edge")
                return std::stoi(args.at(0)) >= 2 && std::stoi(args.at(0)) < 1873;
            return std::stod(args.at(0)) >= 1.0;
        } catch (const std::exception&) {
            return false;
        }
    }

    void add_checks(CheckList& list)
    {
        if (latency_asked) {
            latency_node = &list.add("current to output latency, node voltage");
            latency_element = &list.add("current to output latency, element current");
        }
        for (const char* cause :
             {"input-data", "input-clock", "input-clock-write", "heartbeat-0", "heartbeat-1", "host", "phy"})
            if (causes_asked.count(cause))
                loss_checks[cause] = &list.add(std::string("loss and recovery, ") + cause_name(cause));
        if (causes_asked.count("host"))
            host_declared = &list.add("host session time-out declared on time");
        if (causes_asked.count("phy"))
            phy_declared = &list.add("PHY link loss declared on time");
        if (keepalive_asked)
            keepalive = &list.add("host kept alive by requests of either session");
        if (pps_asked)
            pps_check = &list.add("PPS edge at the pin and the tick");
    }

    // PROBES
    void attach(VerilatedContext* context, const Board& b, uint32_t dout_pattern, uint32_t dout_lines)
    {
        board_ = b;
        pattern = dout_pattern;
        pattern_lines = dout_lines;
        const auto first = [&](std::vector<const char*> vars) {
            auto units = find_units(context, vars);
            return units.empty() ? Unit{} : units.front();
        };
        const Unit supervisor = first({"fault_now", "fault_latch", "host_idle", "host_timeout"});
        fault_now = supervisor.signal("fault_now");
        const Unit solver = first({"vbus_valid", "step_tick", "bank_flip", "load_req"});
        fault_latched = solver.signal("fault_latched");
        core_dout = solver.signal("dout");
        solver_req = solver.signal("reg_req");
        solver_write = solver.signal("reg_write");
        solver_addr = solver.signal("reg_addr");
        vbus_valid = solver.signal("vbus_valid");
        const Unit engines = first({"ibus_valid", "ibus_index", "ibus_data", "overrun"});
        ibus_valid = engines.signal("ibus_valid");
        const Unit demod = first({"sample_read", "sample_data", "step_cycle"});
        demod_read = demod.signal("sample_read");
        demod_data = demod.signal("sample_data");
        demod_step = demod.signal("step_number_in");
        demod_cycle = demod.signal("step_cycle_in");
        const Unit top = first({"rst_solver", "rst_sdram", "clk_solver", "reset_request"});
        host_activity = top.signal("host_activity");
        for (const char* name : {"rst_solver", "rst_sdram", "rst_sclk_tx", "rst_eth_tx", "rst_eth_rx", "rst_rx"})
            resets.push_back(top.signal(name));
        locks = {top.signal("pll_sys_lock"), top.signal("pll_eth_lock")};
        sclk_tx = top.signal("sclk_tx");
        const Unit rx = first({"sclk_rx", "rx_link_up", "sample_empty"});
        sclk_rx = rx.signal("sclk_rx");
        const Unit rx_core = first({"fifo_write", "fifo_data", "link_up", "since_good"});
        rx_write = rx_core.signal("fifo_write");
        rx_data = rx_core.signal("fifo_data");
        for (const Unit& core : find_units(context, {"beat", "lane0", "lane1"}))
            tx_beat.push_back(core.signal("beat"));
        probes_found = supervisor.present() && solver.present() && demod.present() && demod_step.present() &&
                       demod_cycle.present() && rx_core.present() && tx_beat.size() == 2 &&
                       host_activity.present() && sclk_rx.present();
    }

    // Earliest time at which this file must act.
    Time next() const
    {
        Time t = kNever;
        for (const Loss& loss : losses)
            if (!loss.restored_done && loss.started)
                t = std::min(t, loss.at + loss.length);
        if (pps_pin_pending)
            t = std::min(t, pps_pin);
        return t;
    }

    // ACTIONS
    void act(Time now, const std::string& verb, const std::vector<std::string>& args)
    {
        if (verb == "latency") {
            latency_from = now;
            latency_to = now + Time(std::stod(args.at(0)) * double(kUs));
        } else if (verb == "pps-edge") {
            pps_wanted_cycle = std::stoi(args.at(0));
            pps_wait_tick = true;
        } else if (verb == "heartbeat-delay") {
            board_.card[args.at(0) == "1" ? 1 : 0].heartbeat_delay = Time(std::stod(args.at(1)) * double(kNs));
        } else if (verb == "host-keepalive") {
            start_keepalive(std::stol(args.at(0)));
        } else if (verb == "loss") {
            Loss loss;
            loss.cause = args.at(0);
            loss.at = now;
            loss.argument = std::stol(args.at(1));
            loss.length = loss.cause == "host" ? Time(loss.argument + 100) * kUs : Time(loss.argument) * kUs;
            losses.push_back(loss);
            start_loss(losses.size() - 1);
        }
    }

    // Every pass of the main loop, after the design is evaluated.
    void observe(Time now)
    {
        // Restores and the PPS pin edge
        for (size_t i = 0; i < losses.size(); ++i)
            if (losses[i].started && !losses[i].restored_done && now >= losses[i].at + losses[i].length)
                restore(now, i);
        if (pps_pin_pending && now >= pps_pin) {
            board_.pps->level = 0;
            board_.pps->next_edge = now;
            pps_pin_pending = false;
            pps_pin_at = now;
        }

        // Resets and PLL lock
        bool disturbed = false;
        for (const Signal& r : resets)
            disturbed = disturbed || r.get();
        for (const Signal& l : locks)
            disturbed = disturbed || !l.get();
        if (disturbed)
            for (Loss& loss : losses)
                if (loss.started && !loss.finished)
                    loss.disturbed = true;

        // Input FIFO writes of channel 0 and the output links' beats 3 and 50
        const uint8_t rx_clock = uint8_t(sclk_rx.get());
        if (rx_clock && !last_rx_clock && rx_write.get() && ((rx_data.get() >> 16) & 15) == 0)
            rx_writes.push_back(now);
        last_rx_clock = rx_clock;
        while (rx_writes.size() > 64)
            rx_writes.pop_front();
        const uint8_t tx_clock = uint8_t(sclk_tx.get());
        if (tx_clock && !last_tx_clock)
            for (size_t c = 0; c < tx_beat.size() && c < 2; ++c) {
                const uint64_t beat = tx_beat[c].get();
                if (beat == 3)
                    tx_loads[c].push_back(now);
                if (beat == 50)
                    tx_requests[c].push_back(now);
                while (tx_loads[c].size() > 64)
                    tx_loads[c].pop_front();
                while (tx_requests[c].size() > 64)
                    tx_requests[c].pop_front();
            }
        last_tx_clock = tx_clock;

        // New frames at the cards
        for (int c = 0; c < 2; ++c)
            while (card_seen[c] < board_.card[c].frames.size())
                card_frame(c, board_.card[c].frames[card_seen[c]++]);
    }

    // Once per solver cycle, after the harness's own checks of the cycle.
    void solver_cycle(Time now, long index, long step, int cycle, bool tick, bool aligned)
    {
        cycle_time[size_t(index) & kRingMask] = now;
        const uint32_t conditions = uint32_t(fault_now.get());
        const bool latched = fault_latched.get() != 0;
        const uint32_t dout = uint32_t(core_dout.get());

        // STEP CLOSE AND BUSES
        // The close is the cycle that reads the sample of cycle E_0.
        if (aligned && cycle == kWindowClose + kReadLag) {
            close_time[step] = now;
            close_index[step] = index;
        }
        if (tick && last_tick >= 0)
            step_length[step - 1] = index - last_tick;
        if (tick)
            last_tick = index;
        if (aligned && in_latency(now)) {
            if (vbus_valid.get())
                latest_vbus = std::max(latest_vbus, cycle);
            if (ibus_valid.get())
                latest_ibus = std::max(latest_ibus, cycle);
        }

        // DEMODULATOR READS
        if (demod_read.get() && ((demod_data.get() >> 16) & 15) == 0) {
            read0 = {now, index, sample_step, sample_cycle, aligned};
            read0_write = rx_writes.empty() ? 0 : rx_writes.back();
        }
        sample_step = long(demod_step.get());
        sample_cycle = int(demod_cycle.get());

        // REGISTER BUS AT THE SOLVER CORE AND HOST ACTIVITY
        const bool request = solver_req.get() != 0;
        if (request)
            last_request = now;
        if (host_activity.get())
            last_activity = now;
        if (request && solver_write.get() && solver_addr.get() == 0x0012)
            for (Loss& loss : losses)
                if (loss.restored_done && !loss.rearm && now > loss.restored)
                    loss.rearm = now;

        // LOSS CASES
        for (Loss& loss : losses)
            loss_cycle(now, loss, conditions, latched, dout);
        if (keepalive_active) {
            if ((conditions & 8) && !keepalive_failed) {
                keepalive_failed = true;
                keepalive_declared = now;
            }
            if (now > keepalive_end)
                keepalive_active = false;
        }
        last_conditions = conditions;

        // PPS EDGE
        if (pps_wait_tick && tick) {
            pps_wait_tick = false;
            pps_pin_pending = true;
            pps_pin = now + Time((double(pps_wanted_cycle) - 1.5) * double(kSolverPeriod));
        }
        if (pps_pin_at && pps_taken_index < 0 && now > pps_pin_at) {
            if (++pps_edges_after == 2) {
                pps_taken_index = index;
                pps_taken_cycle = cycle;
                pps_taken_time = now;
                pps_taken_step = step;
            }
        }
        if (pps_taken_index >= 0 && tick)
            pps_ticks.push_back({index, now});
    }

    // The demodulator has read a whole frame that the card sent.
    void frame_read(const board::InputCard::SentFrame& sent)
    {
        if (!read0.aligned || !in_latency(read0.time))
            return;
        const long window = read0.cycle < kWindowClose ? read0.step : read0.step + 1;
        window_frames[window].push_back({sent.crc_end, read0.time, read0.index, read0.step, read0.cycle,
                                         read0_write});
    }

    // A stage has written its 16 codes, begun at solver cycle start.
    template <class Update>
    void set_written(int stage, const std::array<int16_t, 16>& codes, const std::array<Update, 16>& used,
                     long start, const std::array<int, 16>& select)
    {
        if (stage < 0 || stage > 1)
            return;
        Pending set;
        set.codes = codes;
        set.start = start;
        for (int k = 0; k < 16; ++k) {
            set.update_index[k] = used[k].cycle;
            set.update_step[k] = used[k].step;
            set.update_cycle[k] = used[k].step_cycle;
            set.select[k] = select[k];
        }
        pending[stage].push_back(set);
        while (pending[stage].size() > 64)
            pending[stage].pop_front();
    }

    // Results, with detail lines for the report.
    // A window counts only if the design's injections of its step equal the
    // model's, which takes its samples by the window rule, so a sample held
    // for a later window than the rule's fails the latency checks too.
    void finish(Time now, std::vector<std::string>& lines, const std::set<long>& injections_equal)
    {
        if (latency_asked)
            finish_latency(lines, injections_equal);
        for (Loss& loss : losses)
            finish_loss(now, loss, lines);
        for (auto& entry : loss_checks)
            if (!entry.second->ran)
                entry.second->missing = "no case of this cause completed";
        if (host_declared && !host_declared->ran)
            host_declared->missing = "no host time-out declared";
        if (phy_declared && !phy_declared->ran)
            phy_declared->missing = "no PHY link loss declared";
        if (keepalive) {
            if (!keepalive_started)
                keepalive->missing = "the keep-alive never ran";
            else if (keepalive_failed)
                keepalive->fail(keepalive_declared,
                                "host time-out declared " + fixed(us(keepalive_declared - keepalive_timeout_write), 1) +
                                    " us after the HOST_TIMEOUT write, with SDRAM-session requests every " +
                                    std::to_string(keepalive_timeout / 4) + " us");
            else
                keepalive->pass();
        }
        if (pps_check)
            finish_pps(lines);
        if (!probes_found)
            for (Check* c : all_checks())
                if (!c->ran)
                    c->missing = "a probe of the supervisor, links or host activity was not found";
    }

private:
    // LATENCY STATE
    static constexpr size_t kRingMask = 16383;
    std::vector<Time> cycle_time = std::vector<Time>(kRingMask + 1, 0);
    struct Read0 {
        Time time = 0;
        long index = 0, step = 0;
        int cycle = 0;
        bool aligned = false;
    } read0;
    Time read0_write = 0;
    struct InFrame {
        Time pin, read;
        long read_index, read_step;
        int read_cycle;
        Time fifo_write;
    };
    std::map<long, std::vector<InFrame>> window_frames;
    std::map<long, Time> close_time;
    std::map<long, long> close_index;
    std::map<long, long> step_length;
    long last_tick = -1;
    int latest_vbus = -1, latest_ibus = -1;
    struct Pending {
        std::array<int16_t, 16> codes{};
        long start = 0;
        std::array<long, 16> update_index{}, update_step{};
        std::array<int, 16> update_cycle{}, select{};
    };
    std::array<std::deque<Pending>, 2> pending;
    struct Out {
        Time pin, read, bus, request, load, start_time;
        long read_index, bus_index;
        int bus_cycle;
        long start;
        int select;
    };
    std::map<std::tuple<int, int, long>, Out> first_out;  // stage, channel, step
    Time latency_from = 0, latency_to = 0;

    bool in_latency(Time t) const { return latency_asked && t >= latency_from && t < latency_to; }

    Time time_of(long index) const { return cycle_time[size_t(index) & kRingMask]; }

    // An output frame that carries a set the stage wrote.
    void card_frame(int c, const board::OutputCard::Frame& frame)
    {
        card_frames[c].push_back(frame);
        auto& queue = pending[c];
        auto found = std::find_if(queue.begin(), queue.end(),
                                  [&](const Pending& p) { return p.codes == frame.samples; });
        if (found == queue.end())
            return;
        // A running ramp finishes after a re-arm, so the outputs are live
        // again with the first frame after it that carries a set.
        for (Loss& loss : losses)
            if (loss.rearm && !loss.live[c] && frame.crc_end > loss.rearm && !all_zero(frame))
                loss.live[c] = frame.crc_end;
        const Pending set = *found;
        queue.erase(queue.begin(), found + 1);
        if (!in_latency(time_of(set.start)))
            return;
        Time load = 0, request = 0;
        for (Time t : tx_loads[c])
            if (t < frame.crc_end)
                load = t;
        for (Time t : tx_requests[c])
            if (t < time_of(set.start))
                request = t;
        for (int k = 0; k < 16; ++k) {
            if (set.update_step[k] < 0 || set.update_index[k] < 0)
                continue;
            const auto key = std::make_tuple(c, k, set.update_step[k]);
            if (first_out.count(key))
                continue;
            const long read_index = set.start + 2 + k;
            first_out[key] = {frame.crc_end, time_of(read_index), time_of(set.update_index[k]), request, load,
                              time_of(set.start), read_index, set.update_index[k], set.update_cycle[k], set.start,
                              set.select[k]};
        }
    }

    struct Span {
        Time worst = 0;
        Time least = kNever;
        void add(Time t)
        {
            worst = std::max(worst, t);
            least = std::min(least, t);
        }
    };

    void finish_latency(std::vector<std::string>& lines, const std::set<long>& injections_equal)
    {
        for (int kind = 0; kind < 2; ++kind) {
            Check& check = kind ? *latency_element : *latency_node;
            const char* what = kind ? "element current" : "node voltage";
            Span in, wait_window, compute, wait_set, out, total, fifo, crossing, request_to_start, load_to_pin;
            long wait_window_cycles = 0, wait_set_cycles = 0, least_offset = 1 << 30;
            long events = 0, frames = 0, windows_unequal = 0, first_unequal = -1;
            int worst_bus_cycle = -1;
            std::string worst_text;
            for (const auto& window : window_frames) {
                const long n = window.first;
                const auto close = close_time.find(n);
                const auto close_at = close_index.find(n);
                if (close == close_time.end() || close_at == close_index.end())
                    continue;
                if (!injections_equal.count(n)) {
                    if (windows_unequal++ == 0)
                        first_unequal = n;
                    continue;
                }
                for (const InFrame& f : window.second) {
                    ++frames;
                    // Offset of the read after the close of the window before.
                    if (f.read_step == n - 1 && f.read_cycle >= kWindowClose)
                        least_offset = std::min(least_offset, long(f.read_cycle - kWindowClose));
                    for (int c = 0; c < 2; ++c)
                        for (int k = 0; k < 16; ++k) {
                            const auto found = first_out.find(std::make_tuple(c, k, n));
                            if (found == first_out.end())
                                continue;
                            const Out& o = found->second;
                            const int select = o.select;
                            if ((select >= 256) != (kind == 1))
                                continue;
                            ++events;
                            const Time t = o.pin - f.pin;
                            in.add(f.read - f.pin);
                            if (f.fifo_write && f.fifo_write <= f.read) {
                                fifo.add(f.fifo_write - f.pin);
                                crossing.add(f.read - f.fifo_write);
                            }
                            wait_window.add(close->second - f.read);
                            wait_window_cycles = std::max(wait_window_cycles, close_at->second - f.read_index);
                            compute.add(o.bus - close->second);
                            worst_bus_cycle = std::max(worst_bus_cycle, o.bus_cycle);
                            wait_set.add(o.read - o.bus);
                            wait_set_cycles = std::max(wait_set_cycles, o.read_index - o.bus_index);
                            out.add(o.pin - o.read);
                            if (o.request && o.request < o.start_time)
                                request_to_start.add(o.start_time - o.request);
                            if (o.load && o.load < o.pin)
                                load_to_pin.add(o.pin - o.load);
                            if (t > total.worst)
                                worst_text = "stage " + std::to_string(c) + " channel " + std::to_string(k) +
                                             " (select " + hex(uint32_t(select)) + ") from the frame taken at step " +
                                             std::to_string(f.read_step) + " cycle " + std::to_string(f.read_cycle) +
                                             ", bus cycle " + std::to_string(o.bus_cycle);
                            total.add(t);
                        }
                }
            }
            if (windows_unequal && injections_equal.empty())
                check.fail(latency_to, "no step's injections were found equal to the model's");
            else if (windows_unequal)
                check.fail(latency_to, std::to_string(windows_unequal) +
                                           " windows of the measurement in steps whose injections differ from the "
                                           "model's, first step " + std::to_string(first_unequal));
            if (events == 0) {
                check.missing = std::string("no ") + what + " output carried a window's step inside the measurement";
                continue;
            }

            // Worst case: every part at its own worst, a step of 1,877
            // cycles before the window, the latest bus cycle of the kind and
            // a full set spacing.
            const int latest = kind ? latest_ibus : latest_vbus;
            const Time fixed_parts = in.worst + out.worst;
            const Time worst_case = fixed_parts + Time(kLongestStep) * kSolverPeriod +
                                    Time(latest - kWindowClose - kReadLag) * kSolverPeriod +
                                    Time(kSetSpacing) * kSolverPeriod;
            const Time with_cards = worst_case + kInputCard + kOutputCard;
            check.note = std::to_string(events) + " outputs from " + std::to_string(frames) + " frames, measured " +
                         fixed(us(total.worst)) + " us pin to pin, worst case " + fixed(us(worst_case)) +
                         " us, with the cards " + fixed(us(with_cards)) + " us against 50 us";
            const std::string head = std::string("latency ") + what + ": ";
            lines.push_back(head + "worst measured " + fixed(us(total.worst), 3) + " us at " + worst_text);
            lines.push_back(head + "input CRC end at the pins to channel 0 read " + fixed(us(in.least), 3) + " to " +
                            fixed(us(in.worst), 3) + " us (to the FIFO write " + fixed(us(fifo.least), 3) + " to " +
                            fixed(us(fifo.worst), 3) + " us, " + fixed(double(fifo.worst) / 1e7, 1) +
                            " sclk_rx cycles, crossing and read " + fixed(double(crossing.worst) / double(kSolverPeriod), 1) +
                            " clk_solver cycles)");
            lines.push_back(head + "read to the window close " + fixed(us(wait_window.least), 3) + " to " +
                            fixed(us(wait_window.worst), 3) + " us (" + std::to_string(wait_window_cycles) +
                            " cycles), nearest read after a close " + std::to_string(least_offset) + " cycles");
            lines.push_back(head + "window close to the bus " + fixed(us(compute.least), 3) + " to " +
                            fixed(us(compute.worst), 3) + " us (bus cycle up to " + std::to_string(worst_bus_cycle) +
                            ", latest bus cycle of the kind " + std::to_string(latest) + ")");
            lines.push_back(head + "bus to the channel read " + fixed(us(wait_set.least), 3) + " to " +
                            fixed(us(wait_set.worst), 3) + " us (up to " + std::to_string(wait_set_cycles) + " cycles)");
            lines.push_back(head + "channel read to the output CRC end at the pins " + fixed(us(out.least), 3) +
                            " to " + fixed(us(out.worst), 3) + " us (frame request to set start " +
                            fixed(double(request_to_start.worst) / double(kSolverPeriod), 1) +
                            " clk_solver cycles, beat 3 to the CRC end " + fixed(double(load_to_pin.least) / 1e7, 1) +
                            " to " + fixed(double(load_to_pin.worst) / 1e7, 1) + " sclk_tx cycles)");
            lines.push_back(head + "worst case " + fixed(us(worst_case), 3) + " us at the FPGA pins, " +
                            fixed(us(with_cards), 3) + " us with the cards' 6 and 8 us");

            bool reached = true;
            if (least_offset != 0) {
                check.fail(latency_to, std::string(what) + ": no frame was taken in the close cycle, nearest " +
                                           std::to_string(least_offset) + " cycles after it");
                reached = false;
            }
            if (wait_set_cycles < kSetSpacing) {
                check.fail(latency_to, std::string(what) + ": the longest wait for a channel read was " +
                                           std::to_string(wait_set_cycles) + " cycles, not a whole set spacing");
                reached = false;
            }
            check.expect(total.worst + kInputCard + kOutputCard <= kLatencyBar, latency_to,
                         std::string(what) + ": measured " + fixed(us(total.worst + kInputCard + kOutputCard)) +
                             " us with the cards at " + worst_text);
            check.expect(with_cards <= kLatencyBar, latency_to,
                         std::string(what) + ": worst case " + fixed(us(with_cards)) + " us with the cards");
            if (reached)
                check.pass();
        }
    }

    // LOSS STATE
    struct Loss {
        std::string cause;
        Time at = 0, length = 0;
        long argument = 0;
        bool started = false, restored_done = false, finished = false;
        Time reference = 0, declared = 0, dout_safe = 0, restored = 0, cleared = 0, rearm = 0, dout_live = 0;
        std::array<Time, 2> live{};
        bool live_before = false, disturbed = false, latched_seen = false;
        uint32_t latch_read = 0xFFFFFFFF, latch_after = 0xFFFFFFFF;
        bool latch_read_done = false, latch_after_done = false;
        Time heartbeat_delay = 0;
        Time last_activity = 0, last_request = 0;
    };
    std::vector<Loss> losses;
    std::map<std::string, Check*> loss_checks;
    struct Summary {
        long cases = 0;
        Time analog = 0, dout = 0, cleared = 0, live = 0;
    };
    std::map<std::string, Summary> summary;
    std::array<std::vector<board::OutputCard::Frame>, 2> card_frames;
    std::array<size_t, 2> card_seen{};

    static const char* cause_name(const std::string& cause)
    {
        if (cause == "input-data")
            return "input link drop-out";
        if (cause == "input-clock")
            return "input clock stop";
        if (cause == "input-clock-write")
            return "input clock stop in the FIFO writes";
        if (cause == "heartbeat-0")
            return "output card 0 heartbeat";
        if (cause == "heartbeat-1")
            return "output card 1 heartbeat";
        if (cause == "host")
            return "host session time-out";
        return "PHY link down";
    }

    static uint32_t cause_bit(const std::string& cause)
    {
        if (cause.rfind("input-", 0) == 0)
            return 1;
        if (cause == "heartbeat-0")
            return 2;
        if (cause == "heartbeat-1")
            return 4;
        if (cause == "host")
            return 8;
        return 16;
    }

    void start_loss(size_t which)
    {
        Loss& loss = losses[which];
        loss.started = true;
        loss.live_before = !fault_latched.get();
        if (loss.cause == "input-data") {
            board_.input->data_loss_until = loss.at + loss.length;
            loss.reference = board_.input->last_good_crc;
        } else if (loss.cause == "input-clock") {
            board_.input->clock_stop_from = loss.at;
            board_.input->clock_stop_until = loss.at + loss.length;
            loss.reference = loss.at;
        } else if (loss.cause == "input-clock-write") {
            // The receiver writes channels 0 to 15 into its FIFO from 41 to
            // 191 ns after the end of a CRC word at the pins, so a stop 80 ns
            // after the next one falls among the writes.
            const board::InputCard& card = *board_.input;
            Time crc = card.good.empty() ? loss.at : card.good.back().crc_end;
            while (crc < loss.at + 20 * kNs)
                crc += Time(std::llround(400.0 * card.bit_period()));
            loss.at = crc + 80 * kNs;
            board_.input->clock_stop_from = loss.at;
            board_.input->clock_stop_until = loss.at + loss.length;
            loss.reference = loss.at;
        } else if (loss.cause == "heartbeat-0" || loss.cause == "heartbeat-1") {
            const int c = loss.cause == "heartbeat-0" ? 0 : 1;
            board_.card[c].heartbeat_enable = false;
            loss.reference = board_.card[c].last_toggle;
            loss.heartbeat_delay = board_.card[c].heartbeat_delay;
        } else if (loss.cause == "phy") {
            board_.phy->link_up = false;
        } else if (loss.cause == "host") {
            host::Host& h = *board_.host;
            h.send(h.write(0x0013, {uint32_t(loss.argument)}, "HOST_TIMEOUT for the loss case"));
            h.send(h.read(0x0000, 1, "last request before the host loss"));
            const Time until = loss.at + loss.length;
            h.wait("the host silence", [until](Time t) { return t >= until; }, kNever / 2);
            queue_rearm(which, true);
        }
    }

    void restore(Time now, size_t which)
    {
        Loss& loss = losses[which];
        loss.restored_done = true;
        loss.restored = now;
        if (loss.cause == "heartbeat-0" || loss.cause == "heartbeat-1")
            board_.card[loss.cause == "heartbeat-0" ? 0 : 1].heartbeat_enable = true;
        else if (loss.cause == "phy")
            board_.phy->link_up = true;
        if (loss.cause != "host")
            queue_rearm(which, false);
    }

    // The host waits until no condition is present, reads the latch, puts
    // the host time-out back where the case changed it, re-arms and reads
    // the latch again. The host condition itself clears only with the next
    // request, so the host case does not wait for it.
    void queue_rearm(size_t which, bool host_case)
    {
        host::Host& h = *board_.host;
        const uint32_t mask = host_case ? ~8u : ~0u;
        // A PHY loss shorter than the poll is declared after the restore.
        h.wait("the loss declared", [this, which](Time) { return losses[which].declared != 0; },
               2 * kPollCut + 10 * kUs);
        h.wait("every condition clear after the loss",
               [this, mask](Time) { return (fault_now.get() & mask) == 0; }, 2000 * kUs);
        host::Request before = h.read(0x0011, 1, "FAULT_LATCH after the loss");
        before.on_reply = [this, which](const host::Reply& reply) {
            if (which < losses.size()) {
                losses[which].latch_read = reply.words.size() == 1 && reply.status == host::kOk ? reply.words[0]
                                                                                               : 0xFFFFFFFF;
                losses[which].latch_read_done = true;
            }
        };
        h.send(before);
        if (host_case)
            h.send(h.write(0x0013, {kRestoredTimeout}, "HOST_TIMEOUT back to its reset value"));
        h.send(h.write(0x0012, {1}, "REARM after the loss"));
        host::Request after = h.read(0x0011, 1, "FAULT_LATCH after REARM");
        after.on_reply = [this, which](const host::Reply& reply) {
            if (which < losses.size()) {
                losses[which].latch_after = reply.words.size() == 1 && reply.status == host::kOk ? reply.words[0]
                                                                                                : 0xFFFFFFFF;
                losses[which].latch_after_done = true;
            }
        };
        h.send(after);
    }

    void loss_cycle(Time now, Loss& loss, uint32_t conditions, bool latched, uint32_t dout)
    {
        if (!loss.started || loss.finished)
            return;
        const uint32_t bit = cause_bit(loss.cause);
        if (!loss.declared && now > loss.at && (conditions & bit) && !(last_conditions & bit)) {
            loss.declared = now;
            loss.last_activity = last_activity;
            loss.last_request = last_request;
            if (loss.cause == "host" || loss.cause == "phy")
                loss.reference = now;
        }
        if (loss.declared && latched)
            loss.latched_seen = true;
        if (loss.declared && !loss.dout_safe && dout == 0)
            loss.dout_safe = now;
        if (loss.restored_done && loss.declared && !loss.cleared && !(conditions & bit))
            loss.cleared = now;
        if (loss.rearm && !loss.dout_live && (dout & pattern_lines) == (pattern & pattern_lines) && now > loss.rearm)
            loss.dout_live = now;
        if (loss.rearm && loss.live[0] && loss.live[1] && loss.dout_live)
            loss.finished = true;
    }

    static bool all_zero(const board::OutputCard::Frame& f)
    {
        for (int16_t v : f.samples)
            if (v)
                return false;
        return true;
    }

    void finish_loss(Time now, Loss& loss, std::vector<std::string>& lines)
    {
        auto found = loss_checks.find(loss.cause);
        if (found == loss_checks.end())
            return;
        Check& check = *found->second;
        const std::string head = std::string(cause_name(loss.cause)) + " at " + fixed(us(loss.at), 3) + " us: ";
        if (!loss.declared) {
            check.fail(loss.at, head + "no loss declared");
            return;
        }
        if (!loss.live_before) {
            check.fail(loss.at, head + "the outputs were not live before the loss");
            return;
        }
        const Time reference = loss.reference;
        std::string figures = head + "declared " + fixed(us(loss.declared - reference), 3) + " us after the loss";
        if (loss.cause == "host" || loss.cause == "phy")
            figures = head + "declared " + fixed(us(loss.declared - loss.at), 3) + " us after the pin event";

        // ZERO AND RAMP AT BOTH CARDS
        std::array<Time, 2> zero_end{};
        for (int c = 0; c < 2; ++c) {
            const auto& frames = card_frames[c];
            size_t zero = frames.size();
            for (size_t i = 0; i < frames.size(); ++i)
                if (frames[i].crc_end > reference && all_zero(frames[i])) {
                    zero = i;
                    break;
                }
            if (zero == frames.size()) {
                check.fail(reference, head + "card " + std::to_string(c) + " never decoded a zero frame");
                continue;
            }
            zero_end[c] = frames[zero].crc_end;
            const Time analog = frames[zero].crc_end + kOutputCard - reference;
            summary[loss.cause].analog = std::max(summary[loss.cause].analog, analog);
            figures += ", card " + std::to_string(c) + " zero at the pins " +
                       fixed(us(frames[zero].crc_end - reference), 3) + " us, analog " + fixed(us(analog), 3) + " us";
            check.expect(analog <= kOneStep, frames[zero].crc_end,
                         head + "card " + std::to_string(c) + " analog zero " + fixed(us(analog), 3) +
                             " us after the loss");
            if (zero < 10) {
                check.fail(reference, head + "card " + std::to_string(c) + " has no live frame before the ramp");
                continue;
            }
            const auto& last = frames[zero - 10].samples;
            bool live = !all_zero(frames[zero - 10]);
            bool ramp = true;
            std::string bad;
            for (int j = 1; j <= 10 && ramp; ++j)
                for (int k = 0; k < 16; ++k) {
                    const int64_t want = rshr(int64_t(last[k]) * 3277 * (10 - j), 15);
                    if (frames[zero - 10 + j].samples[k] != want) {
                        ramp = false;
                        bad = "frame " + std::to_string(j) + " channel " + std::to_string(k) + " carries " +
                              std::to_string(frames[zero - 10 + j].samples[k]) + ", ramp " + std::to_string(want);
                        break;
                    }
                }
            check.expect(live && ramp, frames[zero].crc_end,
                         head + "card " + std::to_string(c) +
                             (live ? " ramp differs from the link rule: " + bad : " last frame before the ramp is zero"));
            for (size_t i = zero; i < frames.size(); ++i) {
                if (loss.live[c] && frames[i].crc_end >= loss.live[c])
                    break;
                if (!all_zero(frames[i])) {
                    check.fail(frames[i].crc_end, head + "card " + std::to_string(c) +
                                                      " left zero before the re-arm");
                    break;
                }
            }
        }

        // DIGITAL OUTPUTS, LATCH, RECOVERY
        check.expect(loss.dout_safe && loss.dout_safe - reference <= kOneStep, loss.declared,
                     head + "dout not 0 within one step");
        if (loss.dout_safe) {
            figures += ", dout 0 after " + fixed(us(loss.dout_safe - reference), 3) + " us";
            summary[loss.cause].dout = std::max(summary[loss.cause].dout, loss.dout_safe - reference);
        }
        check.expect(loss.latched_seen, loss.declared, head + "fault_latched not asserted");
        const uint32_t bit = cause_bit(loss.cause);
        check.expect(loss.latch_read_done && loss.latch_read == (0x80000000u | bit), now,
                     head + "FAULT_LATCH read " + hex(loss.latch_read) + ", expected " + hex(0x80000000u | bit));
        check.expect(loss.latch_after_done && loss.latch_after == 0, now,
                     head + "FAULT_LATCH after REARM read " + hex(loss.latch_after));
        check.expect(!loss.disturbed, loss.at, head + "a domain reset or a PLL lock loss during the case");
        Time realign_bound = 2500 * kNs;
        if (loss.cause == "heartbeat-0" || loss.cause == "heartbeat-1")
            realign_bound = 1100 * kNs + loss.heartbeat_delay;
        if (loss.cause == "host")
            realign_bound = 30 * kUs;
        // The status read during the loss re-arms the PHY's latch, so the
        // link can read low once more after it returns.
        if (loss.cause == "phy")
            realign_bound = 2 * kPollCut + 4 * 512 * kNs;
        check.expect(loss.cleared && loss.cleared - loss.restored <= realign_bound, loss.restored,
                     head + "condition " + (loss.cleared ? "cleared " + fixed(us(loss.cleared - loss.restored), 3) +
                                                                " us after the restore"
                                                          : std::string("never cleared")));
        if (loss.cleared) {
            figures += ", cleared " + fixed(us(loss.cleared - loss.restored), 3) + " us after the restore";
            summary[loss.cause].cleared = std::max(summary[loss.cause].cleared, loss.cleared - loss.restored);
        }
        check.expect(loss.rearm != 0, now, head + "REARM never reached the solver core");
        // Live again at the first load after both the re-arm and the end of
        // the ramp.
        for (int c = 0; c < 2; ++c) {
            const Time ready = std::max(loss.rearm + 1500 * kNs, zero_end[c] + 1050 * kNs);
            check.expect(loss.live[c] && loss.live[c] <= ready && loss.live[c] > zero_end[c], loss.rearm,
                         head + "card " + std::to_string(c) + " live " +
                             (loss.live[c] ? fixed(us(loss.live[c] - loss.rearm), 3) + " us after REARM"
                                           : std::string("never")) +
                             ", ramp ended " + fixed(us(int64_t(zero_end[c]) - int64_t(loss.rearm)), 3) +
                             " us after REARM");
        }
        check.expect(loss.dout_live && loss.dout_live - loss.rearm <= 100 * kNs, loss.rearm,
                     head + "dout not back to DOUT after REARM");
        if (loss.rearm && loss.live[0] && loss.live[1]) {
            const Time from0 = std::max(loss.rearm, zero_end[0]), from1 = std::max(loss.rearm, zero_end[1]);
            figures += ", live " + fixed(us(loss.live[0] - from0), 3) + " and " + fixed(us(loss.live[1] - from1), 3) +
                       " us after REARM or the ramp's end";
            summary[loss.cause].live = std::max({summary[loss.cause].live, loss.live[0] - from0, loss.live[1] - from1});
        }
        lines.push_back("loss " + figures);
        Summary& sum = summary[loss.cause];
        ++sum.cases;
        check.note = std::to_string(sum.cases) + (sum.cases == 1 ? " case" : " cases") + ", analog zero by " +
                     fixed(us(sum.analog)) + " us, dout 0 by " + fixed(us(sum.dout)) + " us, cleared " +
                     fixed(us(sum.cleared)) + " us after the restore, live " + fixed(us(sum.live)) +
                     " us after REARM or the ramp's end";

        // DECLARATION TIMES
        if (loss.cause == "host" && host_declared) {
            const Time timeout = Time(loss.argument) * kUs;
            const Time low = std::min(loss.last_activity, loss.last_request) + timeout - kUs;
            const Time high = std::max(loss.last_activity, loss.last_request) + timeout + 4 * kSolverPeriod;
            host_declared->expect(loss.last_activity && loss.last_request && loss.declared >= low &&
                                      loss.declared <= high,
                                  loss.declared,
                                  "declared " + fixed(us(loss.declared - loss.last_request), 3) +
                                      " us after the last request at the solver core and " +
                                      fixed(us(loss.declared - loss.last_activity), 3) +
                                      " us after the last host activity, HOST_TIMEOUT " +
                                      std::to_string(loss.argument) + " us");
            host_declared->note = "HOST_TIMEOUT " + std::to_string(loss.argument) + " us, declared " +
                                  fixed(us(loss.declared - loss.last_request), 3) + " us after the last request";
        }
        if (loss.cause == "phy" && phy_declared) {
            const Time bound = kPollCut + 4 * 512 * kNs + 6 * kSolverPeriod;
            phy_declared->expect(loss.declared - loss.at <= bound, loss.declared,
                                 "declared " + fixed(us(loss.declared - loss.at), 3) + " us after the link fell, bound " +
                                     fixed(us(bound), 3) + " us");
            phy_declared->note = "declared " + fixed(us(loss.declared - loss.at), 3) + " us after the link fell, poll " +
                                 fixed(us(kPollCut), 2) + " us as cut (" + fixed(us(kPoll), 1) + " us in the design)";
        }
    }

    // KEEP-ALIVE
    // HOST_TIMEOUT is written once on the solver session, then only
    // SDRAM-session requests follow for three time-outs.
    bool keepalive_started = false, keepalive_active = false, keepalive_written = false, keepalive_failed = false;
    Time keepalive_end = 0, keepalive_declared = 0, keepalive_timeout_write = 0;
    long keepalive_timeout = 0;

    void start_keepalive(long timeout)
    {
        keepalive_started = true;
        keepalive_timeout = timeout;
        host::Host& h = *board_.host;
        host::Request write = h.write(0x0013, {uint32_t(timeout)}, "HOST_TIMEOUT for the keep-alive");
        write.on_reply = [this](const host::Reply&) {
            keepalive_active = true;
            keepalive_written = true;
            keepalive_timeout_write = last_request;
            keepalive_end = last_request + Time(3 * keepalive_timeout) * kUs;
        };
        h.send(write);
        for (int i = 0; i < 12; ++i) {
            h.send(h.read(0xC000, 1, "SDRAM-session request of the keep-alive"));
            h.wait("a quarter of the time-out", [this, i](Time t) {
                return keepalive_written && t >= keepalive_timeout_write + Time((i + 1) * keepalive_timeout / 4) * kUs;
            }, kNever / 2);
        }
        h.send(h.write(0x0013, {kRestoredTimeout}, "HOST_TIMEOUT back to its reset value"));
        h.wait("every condition clear after the keep-alive", [this](Time) { return fault_now.get() == 0; },
               2000 * kUs);
        h.send(h.write(0x0012, {1}, "REARM after the keep-alive"));
    }

    // PPS
    bool pps_wait_tick = false, pps_pin_pending = false;
    int pps_wanted_cycle = 0;
    Time pps_pin = 0, pps_pin_at = 0, pps_taken_time = 0;
    int pps_edges_after = 0, pps_taken_cycle = -1;
    long pps_taken_index = -1, pps_taken_step = -1;
    std::vector<std::pair<long, Time>> pps_ticks;

    void finish_pps(std::vector<std::string>& lines)
    {
        Check& check = *pps_check;
        if (pps_taken_index < 0 || pps_ticks.size() < 3) {
            check.missing = "no PPS edge taken with ticks after it";
            return;
        }
        const int c = pps_taken_cycle;
        const long length = step_length.count(pps_taken_step) ? step_length[pps_taken_step] : 1875;
        const long error = c <= 937 ? c : c - length;
        const long pull = std::labs(error);
        const long sign = error > 0 ? 1 : error < 0 ? -1 : 0;
        long pulled = 0, aligned_ticks = 0;
        std::string bad;
        for (size_t i = 1; i < pps_ticks.size(); ++i) {
            const long step = pps_ticks[i].first - pps_ticks[i - 1].first;
            const long want = long(i) <= pull ? 1875 + sign : 1875;
            if (long(i) <= pull && step == want)
                ++pulled;
            if (step != want && bad.empty())
                bad = "step " + std::to_string(i) + " after the edge has " + std::to_string(step) + " cycles, expected " +
                      std::to_string(want);
            if (long(i) > pull) {
                const long offset = (pps_ticks[i].first - pps_taken_index) % 1875;
                if (offset != 0 && bad.empty())
                    bad = "tick " + std::to_string(i) + " after the pull is " + std::to_string(offset) +
                          " cycles off the edge";
                else
                    ++aligned_ticks;
            }
        }
        const double pin_to_tick = double(pps_taken_time - pps_pin_at) / double(kSolverPeriod);
        check.note = "edge taken at step cycle " + std::to_string(c) + ", pulled in " + std::to_string(pulled) +
                     " steps, " + std::to_string(aligned_ticks) + " ticks then aligned, tick cycle begins " +
                     fixed(pin_to_tick, 2) + " cycles after the pin edge";
        lines.push_back("pps: " + check.note);
        if (aligned_ticks == 0)
            check.fail(pps_taken_time, "the run ended before the pull of " + std::to_string(pull) + " steps");
        check.expect(bad.empty(), pps_taken_time, bad);
        check.expect(c == pps_wanted_cycle, pps_taken_time,
                     "edge taken at step cycle " + std::to_string(c) + ", scheduled for " +
                         std::to_string(pps_wanted_cycle));
    }

    std::vector<Check*> all_checks()
    {
        std::vector<Check*> list;
        for (Check* c : {latency_node, latency_element, host_declared, phy_declared, keepalive, pps_check})
            if (c)
                list.push_back(c);
        for (auto& entry : loss_checks)
            list.push_back(entry.second);
        return list;
    }

    // PROBES AND STATE
    Board board_{};
    uint32_t pattern = 0;
    uint32_t pattern_lines = ~0u;  // outputs that carry DOUT
    bool probes_found = false;
    bool latency_asked = false, pps_asked = false, keepalive_asked = false;
    std::set<std::string> causes_asked;
    Check *latency_node = nullptr, *latency_element = nullptr, *host_declared = nullptr, *phy_declared = nullptr,
          *keepalive = nullptr, *pps_check = nullptr;
    Signal fault_now, fault_latched, core_dout, solver_req, solver_write, solver_addr, vbus_valid, ibus_valid;
    Signal demod_read, demod_data, demod_step, demod_cycle, host_activity, sclk_tx, sclk_rx, rx_write, rx_data;
    long sample_step = -1;  // the demodulator's registered step and cycle one cycle back
    int sample_cycle = -1;
    std::vector<Signal> resets, locks, tx_beat;
    uint8_t last_rx_clock = 0, last_tx_clock = 0;
    std::deque<Time> rx_writes;
    std::array<std::deque<Time>, 2> tx_loads, tx_requests;
    uint32_t last_conditions = 0;
    Time last_request = 0, last_activity = 0;
};

}  // namespace pins
