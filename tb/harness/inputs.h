#pragma once

#include <algorithm>
#include <array>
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

#ifdef WITH_MODEL
#include "simulator.h"
#endif

namespace inputs {

using board::kNever;
using board::kUs;
using board::Time;

constexpr Time kSolverPeriod = 13333333;  // fs, nominal
constexpr int kDecide = 1600;     // step cycle at which the decision for the next step begins
constexpr int kDecideEnd = 1775;  // latest end of that decision
constexpr int kLines = 32;
constexpr uint32_t kDebounceReset = 250;  // DEBOUNCE after a solver-domain reset, microseconds

inline std::string hex(uint32_t value)
{
    char text[16];
    std::snprintf(text, sizeof text, "0x%X", value);
    return text;
}

inline std::string microseconds(Time t)
{
    char text[32];
    std::snprintf(text, sizeof text, "%.3f us", double(t) / double(kUs));
    return text;
}

class Inputs {
public:
    // SCENARIO
    static const std::map<std::string, size_t>& verbs()
    {
        static const std::map<std::string, size_t> table = {
            {"din-map", 3},  {"din-name", 3},    {"din-setup", 1},   {"din-step", 2},
            {"din-wait", 2}, {"din-chatter", 6}, {"din-pulse", 2},   {"dout-status", 0},
            {"dout-source", 3}};
        return table;
    }

    // din-map B trip|close LINE enables the line for breaker B, din-name
    // writes the line into the field with the enable clear, din-setup gives
    // DEBOUNCE in microseconds, din-step CYCLE HEX drives the pins CYCLE
    // solver cycles after the next tick, din-wait does the same from the
    // first tick of the wait for the initial state, din-chatter CYCLE HIGH
    // LOW HIGH_CYCLES LOW_CYCLES COUNT alternates two pin words from there,
    // and din-pulse LINE MICROSECONDS raises one line at once for that long.
    // dout-source LINE B closed|open has the host give output LINE breaker
    // B's contacts in that sense through DOUT_SOURCE and read it back.
    static bool valid(const std::string& verb, const std::vector<std::string>& args)
    {
        try {
            if (verb == "din-map" || verb == "din-name")
                return std::stoi(args.at(0)) >= 0 && std::stoi(args.at(0)) < 16 &&
                       (args.at(1) == "trip" || args.at(1) == "close") && std::stoi(args.at(2)) >= 0 &&
                       std::stoi(args.at(2)) < kLines;
            if (verb == "dout-source")
                return std::stoi(args.at(0)) >= 0 && std::stoi(args.at(0)) < kLines && std::stoi(args.at(1)) >= 0 &&
                       std::stoi(args.at(1)) < 16 && (args.at(2) == "closed" || args.at(2) == "open");
            if (verb == "din-setup")
                return std::stol(args.at(0)) >= 1 && std::stol(args.at(0)) <= 0xFFFF;
            const auto word = [&](size_t i) {
                size_t used = 0;
                std::stoul(args.at(i), &used, 16);
                return used == args.at(i).size();
            };
            if (verb == "din-step" || verb == "din-wait")
                return std::stol(args.at(0)) >= 0 && std::stol(args.at(0)) < 200000 && word(1);
            if (verb == "din-pulse")
                return std::stoi(args.at(0)) >= 0 && std::stoi(args.at(0)) < kLines && std::stod(args.at(1)) > 0 &&
                       std::stod(args.at(1)) < 100000;
            if (verb == "din-chatter")
                return std::stol(args.at(0)) >= 0 && word(1) && word(2) && std::stol(args.at(3)) > 0 &&
                       std::stol(args.at(4)) > 0 && std::stol(args.at(5)) > 0 && std::stol(args.at(5)) <= 10000;
            return args.empty();
        } catch (const std::exception&) {
            return false;
        }
    }

    void request(const std::string& verb, const std::vector<std::string>& args)
    {
        if (!verbs().count(verb))
            return;
        asked = true;
        if (verb == "din-map" || verb == "din-name") {
            Field& field = fields[std::stoi(args.at(0))][args.at(1) == "close" ? 1 : 0];
            field.line = std::stoi(args.at(2));
            field.enabled = verb == "din-map";
        }
        if (verb == "dout-source")
            contact_sources[std::stoi(args.at(0))] = uint8_t(0x20 | (args.at(2) == "open" ? 0x10 : 0) |
                                                             std::stoi(args.at(1)));
        pulses_asked = pulses_asked || verb == "din-pulse";
        wait_asked = wait_asked || verb == "din-wait";
    }

    bool active() const { return asked; }

    // Outputs that the scenario gives a breaker's contacts
    uint32_t contact_lines() const
    {
        uint32_t lines = 0;
        for (const auto& [line, entry] : contact_sources)
            lines |= 1u << line;
        return lines;
    }

    void add_checks(CheckList& list)
    {
        if (!asked)
            return;
        check_debounce = &list.add("digital inputs debounced at the pins");
        check_registers = &list.add("digital I/O registers");
        check_status = &list.add("breaker status against the model, every step");
        check_loads = &list.add("load requests against the model");
        check_outputs = &list.add("digital outputs at the pins");
        if (!contact_sources.empty())
            check_contacts = &list.add("breaker contacts at the digital outputs");
        if (pulses_asked)
            check_reset_value = &list.add("debounce at the reset value of DEBOUNCE");
        if (wait_asked)
            check_wait = &list.add("input edge in the wait for the initial state");
        std::map<int, std::set<int>> users;
        for (const auto& [breaker, pair] : fields)
            for (const Field& field : pair)
                if (field.enabled)
                    users[field.line].insert(breaker);
        for (const auto& [line, breakers] : users)
            if (breakers.size() >= 2)
                shared_lines.insert(line);
        if (!shared_lines.empty())
            check_shared = &list.add("one input line enabled for two breakers");
    }

    // PROBES
    void attach(VerilatedContext* context, host::Host* h, const std::vector<std::pair<uint16_t, uint32_t>>& list)
    {
        host_ = h;
        listed = list;
        const auto first = [&](std::vector<const char*> vars) {
            auto units = find_units(context, vars);
            return units.empty() ? Unit{} : units.front();
        };
        const Unit solver = first({"vbus_valid", "step_tick", "bank_flip", "load_req"});
        outputs_safe = solver.signal("outputs_safe");
        breaker_state = solver.signal("breaker_state");
        load_req = solver.signal("load_req");
        load_slot = solver.signal("load_slot");
        solver_req = solver.signal("reg_req");
        solver_write = solver.signal("reg_write");
        solver_addr = solver.signal("reg_addr");
        solver_wdata = solver.signal("reg_wdata");
        const Unit dio = first({"din_level"});
        din_level = dio.signal("din_level");
        probes_found = outputs_safe.present() && breaker_state.present() && load_req.present() &&
                       din_level.present() && solver_req.present();
    }

    // PINS
    Time next() const { return changes.empty() ? kNever : changes.front().at; }

    void drive(Time now, uint32_t& pins)
    {
        while (!changes.empty() && changes.front().at <= now) {
            pins = (pins & ~changes.front().mask) | (changes.front().value & changes.front().mask);
            changes.pop_front();
        }
    }

    // ACTIONS
    void act(Time now, const std::string& verb, const std::vector<std::string>& args)
    {
        if (verb == "din-step") {
            waiting.push_back({std::stol(args.at(0)), uint32_t(std::stoul(args.at(1), nullptr, 16))});
        } else if (verb == "din-wait") {
            waiting_start.push_back({std::stol(args.at(0)), uint32_t(std::stoul(args.at(1), nullptr, 16))});
        } else if (verb == "din-pulse") {
            const int line = std::stoi(args.at(0));
            const Time length = Time(std::stod(args.at(1)) * double(kUs));
            pulses.push_back({line, now, now + length, 0, false});
            add_change({now, 1u << line, ~0u});
            add_change({now + length, 1u << line, 0});
        } else if (verb == "din-chatter") {
            long at = std::stol(args.at(0));
            const uint32_t high = uint32_t(std::stoul(args.at(1), nullptr, 16));
            const uint32_t low = uint32_t(std::stoul(args.at(2), nullptr, 16));
            for (long k = 0; k < std::stol(args.at(5)); ++k) {
                waiting.push_back({at, high});
                at += std::stol(args.at(3));
                waiting.push_back({at, low});
                at += std::stol(args.at(4));
            }
        } else if (verb == "din-setup") {
            setup(uint32_t(std::stol(args.at(0))));
        } else if (verb == "dout-status") {
            status_outputs();
        } else if (verb == "dout-source") {
            contact_output(std::stoi(args.at(0)));
        }
    }

    // Once per solver cycle, after the harness's own checks of the cycle.
    // The pins are those driven into this cycle and those seen after it.
    void solver_cycle(Time now, long step, int cycle, bool tick, bool aligned, bool compared, bool waiting_case,
                      bool solver_reset, uint32_t din_pins, uint32_t dout_pins)
    {
        if (!asked)
            return;
        if (aligned && solver_reset)
            ended = true;
        compared = compared && !ended;

        // PIN CHANGES, TIMED FROM A TICK
        const auto release = [&](std::vector<std::pair<long, uint32_t>>& queue) {
            for (const auto& [offset, value] : queue)
                add_change({now + Time((double(offset) + 0.5) * double(kSolverPeriod)), ~0u, value});
            queue.clear();
        };
        if (tick)
            release(waiting);
        if (tick && waiting_case)
            release(waiting_start);
        for (int line = 0; line < kLines; ++line) {
            const bool level = (din_pins >> line) & 1;
            if (level != pin_value[size_t(line)]) {
                pin_value[size_t(line)] = level;
                pin_since[size_t(line)] = now;
                auto& history = pin_history[size_t(line)];
                history.push_back({now, level});
                if (history.size() > 64)
                    history.pop_front();
            }
        }

        // DEBOUNCE
        // A new level needs four consecutive samples DEBOUNCE microseconds
        // apart, taken after the two-flop synchronizer. A bounce shorter than
        // a period can fall between two samples, so the check looks for four
        // instants a period apart, a few cycles before the change, with the
        // pin at the new level, rather than for a pin held 3 periods. A pin
        // held for 4 periods must have moved the level.
        const uint32_t level = uint32_t(din_level.get());
        if (solver_reset) {
            debounced = 0;
            debounce_us = kDebounceReset;
            debounce_written = false;
        }
        const Time period = Time(debounce_us) * kUs;
        const Time late = 4 * period + 6 * kSolverPeriod;
        for (int line = 0; line < kLines && period > 0 && !solver_reset; ++line) {
            const bool now_level = (level >> line) & 1;
            const bool last_level = (debounced >> line) & 1;
            const Time held = now - pin_since[size_t(line)];
            if (now_level != last_level) {
                ++level_changes;
                level_moves.push_back({now, line, now_level});
                check_debounce->expect(sampled(line, now, period, now_level) && held <= late, now,
                                       "line " + std::to_string(line) + " took level " + std::to_string(now_level) +
                                           " with the pin at " + std::to_string(pin_value[size_t(line)]) + " for " +
                                           microseconds(held) + ", DEBOUNCE " + std::to_string(debounce_us) + " us");
                if (now_level && !last_level)
                    rising(now, line, step, cycle, aligned, waiting_case);
            } else if (now_level != pin_value[size_t(line)] && held > late && !late_reported[size_t(line)]) {
                late_reported[size_t(line)] = true;
                check_debounce->fail(now, "line " + std::to_string(line) + " held at " +
                                              std::to_string(pin_value[size_t(line)]) + " for " +
                                              microseconds(held) + " and its level did not follow");
            }
            if (now_level == pin_value[size_t(line)])
                late_reported[size_t(line)] = false;
        }
        debounced = level;

        // REGISTER ACCESSES AT THE SOLVER CORE
        const bool request = solver_req.get() != 0;
        const bool write = solver_write.get() != 0;
        const uint32_t address = uint32_t(solver_addr.get());
        if (request && write && address == 0x1002 && !solver_reset) {
            debounce_us = uint32_t(solver_wdata.get()) & 0xFFFF;
            debounce_written = true;
        }
        for (Pulse& pulse : pulses)
            if (!pulse.period && now >= pulse.start) {
                pulse.period = debounce_us;
                pulse.after_write = debounce_written;
            }
        if (request && !write && address == 0x1000)
            din_reads.push_back({step, cycle, level});
        if (request && !write && address == 0x1009)
            contact_reads.push_back({step, cycle, 0});

        // DIGITAL OUTPUTS
        // dout is registered once from DOUT, or for an output whose
        // DOUT_SOURCE asks for it from bit B of breaker_state in its sense,
        // and is 0 in every cycle after one with outputs_safe asserted. A
        // write lands in the cycle after its request.
        if (dout_write_pending)
            dout_register = dout_write_value;
        if (source_write_pending)
            source_register[size_t(source_write_line)] = uint8_t(source_write_value & 0x3F);
        dout_write_pending = request && write && address == 0x1001;
        dout_write_value = uint32_t(solver_wdata.get());
        source_write_pending = request && write && (address & 0xFFE0) == 0x1500;
        source_write_line = int(address & 31);
        source_write_value = uint32_t(solver_wdata.get());
        if (solver_reset) {
            dout_register = 0;
            dout_write_pending = false;
            source_register.fill(0);
            source_write_pending = false;
        }
        ++cycles_seen;
        if (have_last && !solver_reset && !last_reset) {
            const uint32_t expected = last_safe ? 0 : last_register;
            if (dout_pins != expected)
                check_outputs->fail(now, "dout " + hex(dout_pins) + ", expected " + hex(expected) +
                                             (last_safe ? " with outputs_safe" : " from DOUT and DOUT_SOURCE"));
            else
                ++output_cycles;
            pin_words.insert(dout_pins);
            safe_cycles += last_safe;
            contact_cycle(step, cycle, compared, dout_pins);
        }
        if (tick)
            tick_cycle = cycles_seen;
        have_last = true;
        safe_before_last = last_safe || last_reset;
        last_safe = outputs_safe.get() != 0;
        last_register = dout_word(dout_register, uint32_t(breaker_state.get()));
        last_reset = solver_reset;
        last_pins = dout_pins;
        for (int line = 0; line < kLines; ++line) {
            source_before_last[size_t(line)] = source_last[size_t(line)];
            source_last[size_t(line)] = source_register[size_t(line)];
        }

        // STATUS AND LOAD REQUESTS
        // The status of step s is registered at its tick and read in the tick
        // that ends it. A request seen in step n - 1 is made by the decision
        // for step n.
        if (tick && compared && step >= 1)
            rtl_status[step - 1] = uint32_t(breaker_state.get());
        if (load_req.get() && compared)
            rtl_loads.insert({step + 1, int(load_slot.get())});
        if (compared)
            last_compared = std::max(last_compared, step);
    }

    // A register reply seen by the host, in the order of the requests.
    void reply_contacts(const host::Reply& reply)
    {
        if (contact_reads.empty())
            return;
        Read read = contact_reads.front();
        contact_reads.pop_front();
        read.value = reply.words.empty() ? ~0u : reply.words[0];
        contacts.push_back(read);
    }

#ifdef WITH_MODEL
    // Commands for the model, from the rising edges of the debounced levels.
    void give_model(mrts::Simulator<mrts::FixedArith>& model)
    {
        for (const Command& command : commands) {
            try {
                model.input_command(command.step, command.breaker, command.close);
            } catch (const std::exception& e) {
                check_status->fail(command.at, std::string("model refused an input command: ") + e.what());
            }
        }
    }

    // After every step that the model runs.
    void model_step(const mrts::Simulator<mrts::FixedArith>& model, const mrts::CaseData& data)
    {
        if (!asked)
            return;
        const long n = model.step_number();
        uint32_t status = 0;
        for (size_t b = 0; b < data.breakers.size() && b < 16; ++b) {
            bool closed = true, arcing = false;
            for (int pole : data.breakers[b].poles) {
                closed = closed && model.breaker.pole_state(pole) == mrts::PoleState::Closed;
                arcing = arcing || model.breaker.pole_state(pole) == mrts::PoleState::Arcing;
            }
            for (const mrts::Interruption& stop : model.breaker.interruptions)
                arcing = arcing || (stop.step == n && size_t(data.poles[size_t(stop.pole)].breaker) == b);
            status |= (closed ? 1u : 0u) << b | (arcing ? 1u : 0u) << (16 + b);
        }
        model_status[n] = status;
        for (; log_seen < model.breaker.log.size(); ++log_seen) {
            const mrts::BreakerEvent& event = model.breaker.log[log_seen];
            if (event.what.rfind("load slot ", 0) == 0 && event.step >= 1)
                model_loads.insert({event.step, std::stoi(event.what.substr(10))});
            if (event.what.find("input ignored") != std::string::npos)
                ignored.push_back(std::to_string(event.step) + " " + event.what);
            for (size_t b = 0; b < data.breakers.size(); ++b)
                for (const char* kind : {"trip command ", "close command "})
                    if (event.what == kind + data.breakers[b].name)
                        model_taken.insert({event.step, int(b), kind[0] == 'c'});
        }
        model_last = n;
    }
#endif

    void finish(Time now, std::vector<std::string>& lines)
    {
        if (!asked)
            return;

        // Status by step, and the CONTACTS reads against the steps around them
        long compared = 0;
        for (const auto& [step, rtl] : rtl_status) {
            const auto found = model_status.find(step);
            if (found == model_status.end())
                continue;
            ++compared;
            check_status->expect(rtl == found->second, now,
                                 "step " + std::to_string(step) + ": breaker_state " + hex(rtl) + ", model " +
                                     hex(found->second));
        }
        if (compared == 0)
            check_status->missing = "no step compared with the model";
        check_status->note = std::to_string(compared) + " steps, " + std::to_string(commands.size()) +
                             " input commands, " + std::to_string(ignored.size()) + " of them ignored";
        for (const std::string& text : ignored)
            lines.push_back("inputs: model ignored at step " + text);
        for (const Command& command : commands)
            lines.push_back("inputs: line " + std::to_string(command.line) + " rose in step " +
                            std::to_string(command.seen_step) + " cycle " + std::to_string(command.seen_cycle) +
                            ", " + (command.close ? "close" : "trip") + " of breaker " +
                            std::to_string(command.breaker) + " for step " + std::to_string(command.step));
        long reads = 0;
        for (const Read& read : contacts) {
            // Before the decision the contacts are those of step s, after it those of s + 1.
            std::vector<long> candidates;
            if (read.cycle < kDecide)
                candidates = {read.step};
            else if (read.cycle > kDecideEnd)
                candidates = {read.step + 1};
            else
                candidates = {read.step, read.step + 1};
            bool known = false, good = false;
            for (long s : candidates) {
                const auto found = model_status.find(s);
                if (found == model_status.end())
                    continue;
                known = true;
                good = good || (found->second & 0xFFFF) == read.value;
            }
            if (!known)
                continue;
            ++reads;
            check_registers->expect(good, now, "CONTACTS read in step " + std::to_string(read.step) + " cycle " +
                                                   std::to_string(read.cycle) + " gives " + hex(read.value) +
                                                   " against the model's contacts");
        }

        // Load requests over the steps that both sides ran
        long matched = 0;
        for (const auto& [step, slot] : rtl_loads) {
            if (step > model_last)
                continue;
            if (model_loads.count({step, slot}))
                ++matched;
            else
                check_loads->fail(now, "RTL asks for slot " + std::to_string(slot) + " at the decision for step " +
                                           std::to_string(step) + ", the model does not");
        }
        for (const auto& [step, slot] : model_loads)
            if (step <= last_compared + 1 && step <= model_last && !rtl_loads.count({step, slot}))
                check_loads->fail(now, "model asks for slot " + std::to_string(slot) + " at step " +
                                           std::to_string(step) + ", the RTL's decision does not");
        if (model_last < 0)
            check_loads->missing = "the model ran no step";
        else if (!check_loads->failures)
            check_loads->pass();
        check_loads->note = std::to_string(matched) + " requests equal";

        finish_pulses(now);
        finish_moves(now);
        finish_contacts(now, lines);

        check_debounce->note = std::to_string(level_changes) + " level changes";
        if (level_changes == 0 && !check_debounce->failures)
            check_debounce->missing = "no debounced level changed";
        check_registers->note = std::to_string(din_checked) + " DIN reads, " + std::to_string(reads) +
                                " CONTACTS reads compared";
        if (!setup_done)
            check_registers->missing = "din-setup never ran";
        check_outputs->note = std::to_string(output_cycles) + " cycles, " + std::to_string(safe_cycles) +
                              " after one with outputs_safe";
        if (output_cycles == 0 || safe_cycles == 0 || pin_words.size() < 3)
            check_outputs->fail(now, "the run shows no safe digital outputs or fewer than two live words");
        else if (!check_outputs->failures)
            check_outputs->pass();
        std::string words;
        for (uint32_t word : pin_words)
            words += " " + hex(word);
        lines.push_back("inputs: words at the dout pins" + words);
        if (!probes_found)
            for (Check* c : {check_debounce, check_registers, check_status, check_loads, check_outputs,
                             check_reset_value, check_wait, check_shared, check_contacts})
                if (c && !c->ran)
                    c->missing = "a probe of the digital I/O or the breaker logic was not found";
    }

private:
    // Every move of an output with a contact source comes two cycles after a
    // tick, to the model's contacts of that step in its sense, and every move
    // of the model's contacts in a compared step with the outputs live shows
    // at each output that follows the breaker. Each sense must be seen to
    // follow a trip and a close.
    void finish_contacts(Time now, std::vector<std::string>& lines)
    {
        if (!check_contacts)
            return;
        const auto contact = [&](long s, int breaker) { return int(model_status.at(s) >> breaker & 1); };
        std::set<std::tuple<long, int>> seen;  // step, line
        std::map<int, std::set<int>> directions;  // sense: 1 rise, 0 fall, of the output
        long judged = 0;
        for (const ContactMove& move : contact_moves) {
            const int breaker = move.entry & 15, sense = move.entry >> 4 & 1;
            const std::string name = "output " + std::to_string(move.line) + " (breaker " + std::to_string(breaker) +
                                     (sense ? ", open" : ", closed") + ") moved to " + std::to_string(move.level) +
                                     " in step " + std::to_string(move.step) + " cycle " + std::to_string(move.cycle);
            check_contacts->expect(move.after_tick == 2, now,
                                   name + ", " + std::to_string(move.after_tick) + " cycles after the tick");
            lines.push_back("inputs: " + name + ", " + std::to_string(move.after_tick) + " cycles after the tick");
            seen.insert({move.step, move.line});
            if (!move.compared || !model_status.count(move.step) || !model_status.count(move.step - 1))
                continue;
            ++judged;
            const bool follows = (contact(move.step, breaker) ^ sense) == int(move.level) &&
                                 contact(move.step - 1, breaker) != contact(move.step, breaker);
            check_contacts->expect(follows, now, name + ", model contacts " +
                                                     std::to_string(contact(move.step - 1, breaker)) + " then " +
                                                     std::to_string(contact(move.step, breaker)));
            if (follows)
                directions[sense].insert(int(move.level));
        }
        long model_moves = 0;
        for (const auto& [s, status] : model_status) {
            if (s < 1 || s > last_compared || !model_status.count(s - 1) || !live_steps.count(s) || !live_steps.at(s))
                continue;
            for (const auto& [line, entry] : contact_sources) {
                const int breaker = entry & 15;
                if (contact(s, breaker) == contact(s - 1, breaker))
                    continue;
                ++model_moves;
                check_contacts->expect(seen.count({s, line}) != 0, now,
                                       "the model's breaker " + std::to_string(breaker) + " moved in step " +
                                           std::to_string(s) + ", output " + std::to_string(line) + " did not");
            }
        }
        for (int sense = 0; sense < 2; ++sense)
            if (directions[sense].size() < 2)
                check_contacts->fail(now, std::string("no output in ") + (sense ? "open" : "closed") +
                                              " sense followed both a trip and a close");
        if (sources_read < long(contact_sources.size()))
            check_contacts->fail(now, "a DOUT_SOURCE entry was never read back");
        if (contact_checks == 0)
            check_contacts->fail(now, "no live cycle of an output with a contact source");
        check_contacts->note = std::to_string(contact_sources.size()) + " outputs, " +
                               std::to_string(contact_checks) + " live output cycles, " +
                               std::to_string(contact_moves.size()) + " moves, " + std::to_string(judged) +
                               " against the model, " + std::to_string(model_moves) + " contact moves of the model";
    }

    // A pulse on a line held low is ignored when it is shorter than three
    // sample periods, because four samples cannot fit in it, and is taken
    // when it is longer than four, whatever the sampling phase.
    void finish_pulses(Time now)
    {
        if (!check_reset_value)
            return;
        long ignored_pulses = 0, taken_pulses = 0;
        std::string lengths;
        for (const Pulse& pulse : pulses) {
            const Time period = Time(pulse.period) * kUs;
            const Time length = pulse.end - pulse.start;
            const std::string name = "line " + std::to_string(pulse.line) + " pulse of " + microseconds(length) +
                                     " from " + microseconds(pulse.start);
            if (!pulse.period) {
                check_reset_value->fail(now, name + " was never driven");
                continue;
            }
            if (pulse.after_write || pulse.period != kDebounceReset) {
                check_reset_value->fail(pulse.start, name + " came with DEBOUNCE at " + std::to_string(pulse.period) +
                                                         " us after a write, not at its reset value");
                continue;
            }
            const Time window = pulse.end + 4 * period + 6 * kSolverPeriod;
            if (window > now) {
                check_reset_value->fail(now, name + " ends too close to the end of the run to be judged");
                continue;
            }
            bool rose = false, before = false;
            Time rise = 0;
            for (const Move& move : level_moves) {
                if (move.line != pulse.line)
                    continue;
                before = move.at < pulse.start ? move.level : before;
                if (!rose && move.level && move.at >= pulse.start && move.at <= window) {
                    rose = true;
                    rise = move.at - pulse.start;
                }
            }
            if (before) {
                check_reset_value->fail(pulse.start, name + " began with the level already high");
                continue;
            }
            lengths += (lengths.empty() ? "" : ", ") + microseconds(length) +
                       (rose ? " taken after " + microseconds(rise) : std::string(" ignored"));
            if (length < 3 * period) {
                ++ignored_pulses;
                check_reset_value->expect(!rose, pulse.start, name + " moved the level, shorter than three periods");
            } else if (length > 4 * period) {
                ++taken_pulses;
                check_reset_value->expect(rose, pulse.start, name + " left the level low, longer than four periods");
                if (rose)
                    check_reset_value->expect(rise >= 3 * period && rise <= 4 * period + 6 * kSolverPeriod, pulse.start,
                                              name + " raised the level after " + microseconds(rise) +
                                                  ", not 3 to 4 periods");
            }
        }
        if (!ignored_pulses || !taken_pulses)
            check_reset_value->fail(now, "the scenario drives no pulse at the reset value shorter than three "
                                         "periods, or none longer than four");
        check_reset_value->note = "DEBOUNCE " + std::to_string(kDebounceReset) + " us, " + lengths;
    }

    // The step in which the RTL's contacts of a breaker move, from the status
    // taken at each tick, and the steps that a breaker's command takes.
    long rtl_move(int breaker, long from, bool close) const
    {
        for (auto it = rtl_status.lower_bound(from); it != rtl_status.end(); ++it)
            if (((it->second >> breaker) & 1) == uint32_t(close))
                return it->first;
        return -1;
    }

    long operating_steps(int breaker, bool close) const
    {
        for (const auto& [address, value] : listed)
            if (address == 0x1301 + 2 * breaker)
                return close ? long(value >> 16) : long(value & 0xFFFF);
        return -1;
    }

    // An edge in the wait is a command for step 1, and an edge on a line that
    // two breakers enable is a command of both in the same decision. Each
    // command that the model takes must move the RTL's contacts exactly its
    // operating time after its step.
    void finish_moves(Time now)
    {
        const auto judge = [&](Check* check, const Command& command) {
            const long delay = operating_steps(command.breaker, command.close);
            const std::string name = std::string(command.close ? "close" : "trip") + " of breaker " +
                                     std::to_string(command.breaker) + " from line " + std::to_string(command.line) +
                                     " for step " + std::to_string(command.step);
            if (delay < 1) {
                check->fail(now, name + ": the register list gives no operating time");
                return false;
            }
            const long due = command.step + delay;
            if (due >= last_compared) {
                check->fail(now, name + ": its contacts move at step " + std::to_string(due) +
                                     ", past the last step compared, " + std::to_string(last_compared));
                return false;
            }
            const long moved = rtl_move(command.breaker, command.step, command.close);
            check->expect(moved == due, command.at,
                          name + ": RTL contacts " + (command.close ? "made" : "parted") + " at step " +
                              (moved < 0 ? std::string("none") : std::to_string(moved)) + ", due at " +
                              std::to_string(due));
            return moved == due;
        };
        const auto taken = [&](const Command& command) {
            return model_taken.count({command.step, command.breaker, command.close}) != 0;
        };

        if (check_wait) {
            long edges = 0;
            for (const Command& command : commands) {
                if (!command.in_wait)
                    continue;
                ++edges;
                if (!taken(command))
                    check_wait->fail(command.at, "the model refused the command of an edge in the wait, so the "
                                                 "scenario shows nothing");
                else
                    judge(check_wait, command);
            }
            if (!edges)
                check_wait->fail(now, "no enabled line rose in the wait");
            check_wait->note = std::to_string(edges) + " commands from edges in the wait";
        }

        if (check_shared) {
            long together = 0;
            for (size_t i = 0; i < commands.size();) {
                size_t j = i;
                while (j < commands.size() && commands[j].at == commands[i].at && commands[j].line == commands[i].line)
                    ++j;
                if (shared_lines.count(commands[i].line)) {
                    long moved = 0;
                    for (size_t k = i; k < j; ++k)
                        if (taken(commands[k]))
                            moved += judge(check_shared, commands[k]);
                    together += moved >= 2;
                }
                i = j;
            }
            if (!together)
                check_shared->fail(now, "no rise of a shared line moved two breakers");
            check_shared->note = std::to_string(together) + " rises that moved two breakers";
        }
    }

    struct Field {
        int line = 0;
        bool enabled = false;
    };
    struct Command {
        Time at;
        int line, breaker;
        bool close;
        long step, seen_step;
        int seen_cycle;
        bool in_wait;
    };
    struct Pulse {
        int line;
        Time start, end;
        uint32_t period;  // DEBOUNCE in microseconds as the pulse began
        bool after_write;
    };
    struct Change {
        Time at;
        uint32_t mask, value;
    };

    void add_change(const Change& change)
    {
        changes.push_back(change);
        std::stable_sort(changes.begin(), changes.end(), [](const Change& x, const Change& y) { return x.at < y.at; });
    }
    struct Read {
        long step;
        int cycle;
        uint32_t value;
    };

    // The decision for step s + 1 begins at cycle 1,600 of step s, so a
    // level that rises before it is taken for s + 1 and one that rises after
    // its end for s + 2. An edge in the wait is taken by the decision in case
    // step 0, for step 1.
    void rising(Time now, int line, long step, int cycle, bool aligned, bool waiting_case)
    {
        if (!aligned && !waiting_case)
            return;
        long command_step = 0;
        if (!aligned)
            command_step = 1;
        else if (cycle < kDecide)
            command_step = step + 1;
        else if (cycle > kDecideEnd)
            command_step = step + 2;
        else {
            check_debounce->fail(now, "line " + std::to_string(line) + " rose at step cycle " +
                                          std::to_string(cycle) + ", inside the decision, which the scenario must avoid");
            return;
        }
        for (const auto& [breaker, pair] : fields)
            for (int kind = 0; kind < 2; ++kind)
                if (pair[size_t(kind)].enabled && pair[size_t(kind)].line == line)
                    commands.push_back({now, line, breaker, kind == 1, command_step, step, cycle, !aligned});
    }

    // DEBOUNCE and the breakers' input fields, each BREAKER word 0 from the
    // list's own value, before the case starts.
    void setup(uint32_t debounce)
    {
        host::Host& h = *host_;
        host::Request before = h.read(0x1002, 1, "DEBOUNCE before its write");
        before.on_reply = [this](const host::Reply& reply) {
            const uint32_t expected = debounce_written ? debounce_us : kDebounceReset;
            check_registers->expect(reply.status == host::kOk && reply.words.size() == 1 && reply.words[0] == expected,
                                    reply.at, "DEBOUNCE reads " +
                                                  (reply.words.empty() ? std::string("nothing") : hex(reply.words[0])) +
                                                  " before the write, expected " + std::to_string(expected));
        };
        h.send(before);
        host::Request write = h.write(0x1002, {debounce}, "DEBOUNCE");
        write.on_reply = [this](const host::Reply& reply) {
            check_registers->expect(reply.status == host::kOk, reply.at, "DEBOUNCE write answered " +
                                                                              std::string(host::status_name(reply.status)));
        };
        h.send(write);
        host::Request back = h.read(0x1002, 1, "DEBOUNCE read back");
        back.on_reply = [this, debounce](const host::Reply& reply) {
            check_registers->expect(reply.status == host::kOk && reply.words.size() == 1 && reply.words[0] == debounce,
                                    reply.at, "DEBOUNCE reads back " +
                                                  (reply.words.empty() ? std::string("nothing") : hex(reply.words[0])));
        };
        h.send(back);
        for (const auto& [breaker, pair] : fields) {
            const uint16_t address = uint16_t(0x1300 + 2 * breaker);
            uint32_t word = 0;
            bool found = false;
            for (const auto& [at, value] : listed)
                if (at == address) {
                    word = value;
                    found = true;
                }
            if (!found) {
                h.run([this, breaker = breaker](Time t) {
                    check_registers->fail(t, "the register list has no BREAKER word 0 for breaker " +
                                                 std::to_string(breaker));
                });
                continue;
            }
            word &= 0xC0000000u;
            word |= uint32_t(pair[1].enabled) << 29 | uint32_t(pair[0].enabled) << 28 | uint32_t(pair[1].line) << 8 |
                    uint32_t(pair[0].line);
            host::Request map = h.write(address, {word}, "BREAKER word 0 with input lines");
            map.on_reply = [this, address](const host::Reply& reply) {
                check_registers->expect(reply.status == host::kOk, reply.at,
                                        "write at " + hex(address) + " answered " + host::status_name(reply.status));
            };
            h.send(map);
        }
        h.run([this](Time) { setup_done = true; });
    }

    // The host reads DIN and CONTACTS and drives the outputs from them:
    // bit B while breaker B's contacts are closed and bit 16 + B while they
    // are not (its trip contact).
    void status_outputs()
    {
        host::Host& h = *host_;
        host::Request din = h.read(0x1000, 1, "DIN");
        din.on_reply = [this](const host::Reply& reply) {
            if (din_reads.empty())
                return;
            const Read read = din_reads.front();
            din_reads.pop_front();
            ++din_checked;
            check_registers->expect(reply.status == host::kOk && reply.words.size() == 1 && reply.words[0] == read.value,
                                    reply.at, "DIN reads " +
                                                  (reply.words.empty() ? std::string("nothing") : hex(reply.words[0])) +
                                                  ", debounced levels " + hex(read.value) + " when the read was taken");
        };
        h.send(din);
        host::Request state = h.read(0x1009, 1, "CONTACTS");
        state.on_reply = [this](const host::Reply& reply) {
            reply_contacts(reply);
            uint32_t present = 0;
            for (const auto& entry : listed)
                if (entry.first >= 0x1300 && entry.first < 0x1320 && !(entry.first & 1) && (entry.second >> 30 & 1))
                    present |= 1u << ((entry.first - 0x1300) / 2);
            const uint32_t closed = reply.words.empty() ? 0 : reply.words[0] & 0xFFFF;
            // The write is already queued behind this read, so its data is set here.
            for (host::Host::Step& step : host_->steps)
                if (step.kind == host::Host::Step::kSend && step.label == "DOUT from CONTACTS") {
                    step.request.data = {closed | (present & ~closed) << 16};
                    break;
                }
        };
        h.send(state);
        h.send(h.write(0x1001, {0}, "DOUT from CONTACTS"));
    }

    // The host gives an output its breaker's contacts and reads the entry back.
    void contact_output(int line)
    {
        host::Host& h = *host_;
        const uint16_t address = uint16_t(0x1500 + line);
        const uint32_t entry = contact_sources.at(line);
        host::Request write = h.write(address, {entry}, "DOUT_SOURCE");
        write.on_reply = [this, address](const host::Reply& reply) {
            check_contacts->expect(reply.status == host::kOk, reply.at,
                                   "DOUT_SOURCE write at " + hex(address) + " answered " +
                                       host::status_name(reply.status));
        };
        h.send(write);
        host::Request back = h.read(address, 1, "DOUT_SOURCE read back");
        back.on_reply = [this, address, entry](const host::Reply& reply) {
            ++sources_read;
            check_contacts->expect(reply.status == host::kOk && reply.words.size() == 1 && reply.words[0] == entry,
                                   reply.at, "DOUT_SOURCE at " + hex(address) + " reads back " +
                                                 (reply.words.empty() ? std::string("nothing") : hex(reply.words[0])) +
                                                 ", written " + hex(entry));
        };
        h.send(back);
    }

    // The word that dout takes in the next cycle, outputs_safe aside
    uint32_t dout_word(uint32_t host_word, uint32_t state) const
    {
        uint32_t word = 0;
        for (int line = 0; line < kLines; ++line) {
            const uint8_t entry = source_register[size_t(line)];
            const uint32_t bit = (entry & 0x20) ? ((state >> (entry & 15)) ^ (entry >> 4)) & 1
                                                : (host_word >> line) & 1;
            word |= bit << line;
        }
        return word;
    }

    // An output with a contact source moves only two cycles after a tick,
    // when breaker_state has taken the step's contacts, and the move is
    // judged against the model's contacts of that step at the end.
    void contact_cycle(long step, int cycle, bool compared, uint32_t dout_pins)
    {
        const bool live = !last_safe && !safe_before_last;
        if (cycles_seen - tick_cycle == 2 && compared)
            live_steps[step] = live;
        for (int line = 0; line < kLines && live; ++line) {
            const uint8_t entry = source_last[size_t(line)];
            if (!(entry & 0x20) || entry != source_before_last[size_t(line)])
                continue;
            ++contact_checks;
            if (((dout_pins ^ last_pins) >> line & 1) == 0)
                continue;
            contact_moves.push_back({step, cycle, line, entry, bool(dout_pins >> line & 1),
                                     cycles_seen - tick_cycle, compared});
        }
    }

    bool asked = false, probes_found = false, setup_done = false, ended = false;
    host::Host* host_ = nullptr;
    std::vector<std::pair<uint16_t, uint32_t>> listed;
    std::map<int, std::array<Field, 2>> fields;  // by breaker: trip, close
    Check *check_debounce = nullptr, *check_registers = nullptr, *check_status = nullptr, *check_loads = nullptr,
          *check_outputs = nullptr, *check_reset_value = nullptr, *check_wait = nullptr, *check_shared = nullptr;
    bool pulses_asked = false, wait_asked = false;
    std::set<int> shared_lines;
    Signal outputs_safe, breaker_state, load_req, load_slot, solver_req, solver_write, solver_addr, solver_wdata,
        din_level;

    std::vector<std::pair<long, uint32_t>> waiting, waiting_start;  // cycles after the next tick, pins
    std::deque<Change> changes;
    std::vector<Pulse> pulses;
    struct Move {
        Time at;
        int line;
        bool level;
    };
    std::vector<Move> level_moves;
    bool debounce_written = false;
    std::set<std::tuple<long, int, bool>> model_taken;  // step, breaker, close
    std::array<bool, kLines> pin_value{}, late_reported{};
    std::array<Time, kLines> pin_since{};
    std::array<std::deque<std::pair<Time, bool>>, kLines> pin_history{};  // changes, newest last

    bool pin_at(int line, Time at) const
    {
        const auto& history = pin_history[size_t(line)];
        for (auto change = history.rbegin(); change != history.rend(); ++change)
            if (change->first <= at)
                return change->second;
        return history.empty() ? pin_value[size_t(line)] : !history.front().second;
    }

    // Four samples a period apart, the last 2 to 6 cycles before the level
    // moved, all at the new level.
    bool sampled(int line, Time moved, Time period, bool level) const
    {
        for (int latency = 2; latency <= 6; ++latency) {
            bool all = true;
            for (int sample = 0; sample < 4 && all; ++sample)
                all = pin_at(line, moved - Time(sample) * period - Time(latency) * kSolverPeriod) == level;
            if (all)
                return true;
        }
        return false;
    }

    uint32_t debounced = 0, debounce_us = kDebounceReset;
    long level_changes = 0;
    std::vector<Command> commands;

    std::deque<Read> din_reads, contact_reads;
    std::vector<Read> contacts;
    long din_checked = 0;

    bool dout_write_pending = false, have_last = false, last_safe = false, last_reset = false;
    uint32_t dout_write_value = 0, dout_register = 0, last_register = 0;

    struct ContactMove {
        long step;
        int cycle, line;
        uint8_t entry;
        bool level;
        long after_tick;
        bool compared;
    };
    std::map<int, uint8_t> contact_sources;  // by output, from the scenario
    Check* check_contacts = nullptr;
    std::array<uint8_t, kLines> source_register{}, source_last{}, source_before_last{};
    bool source_write_pending = false, safe_before_last = true;
    int source_write_line = 0;
    uint32_t source_write_value = 0, last_pins = 0;
    long cycles_seen = 0, tick_cycle = -100, contact_checks = 0, sources_read = 0;
    std::map<long, bool> live_steps;
    std::vector<ContactMove> contact_moves;
    long output_cycles = 0, safe_cycles = 0;
    std::set<uint32_t> pin_words;

    std::map<long, uint32_t> rtl_status, model_status;
    std::set<std::pair<long, int>> rtl_loads, model_loads;
    long last_compared = -1, model_last = -1;
    size_t log_seen = 0;
    std::vector<std::string> ignored;
};

}  // namespace inputs
