#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "verilated.h"

#include "board.h"
#include "host.h"
#include "probe.h"

using board::kNs;
using board::kUs;
using board::Time;

namespace {

struct Check {
    std::string name;
    bool ok = true;
    std::string detail;

    void fail(const std::string& why)
    {
        if (ok)
            detail = why;
        ok = false;
    }
};

struct Edges {
    uint8_t last = 0;
    long rises = 0;
    Time first = 0, last_rise = 0;

    void observe(Time now, uint8_t value, Time from, Time to)
    {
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

template <typename... Args>
std::string format(const char* pattern, Args... args)
{
    char text[256];
    std::snprintf(text, sizeof text, pattern, args...);
    return text;
}

}  // namespace

int main(int argc, char** argv)
{
    double length_us = 300.0;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        if (arg == "--length-us" && i + 1 < argc)
            length_us = std::atof(argv[++i]);
        else if (arg.rfind("+", 0) != 0) {
            std::fprintf(stderr, "usage: gate_smoke [--length-us N]\n");
            return 2;
        }
    }
    const Time length = Time(length_us * double(kUs));

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vtb_top>(context.get());

    // PROBES
    // The netlist keeps the top level's own net names, so the PLL locks and
    // the domain resets are read from the flattened top.
    static const char* const kResets[] = {"rst_solver", "rst_sdram", "rst_sclk_tx", "rst_eth_tx", "rst_eth_rx", "rst_phy"};
    top->clk25 = 0;
    top->eval();
    const auto units = find_units(context.get(), {"pll_sys_lock", "pll_eth_lock", "rst_solver", "rst_phy"});
    const Unit netlist = units.empty() ? Unit{} : units.front();
    const Signal sys_lock = netlist.signal("pll_sys_lock");
    const Signal eth_lock = netlist.signal("pll_eth_lock");
    std::vector<Signal> resets;
    for (const char* name : kResets)
        resets.push_back(netlist.signal(name));

    std::vector<Check> checks(7);
    Check& check_lock = checks[0];
    Check& check_resets = checks[1];
    Check& check_clocks = checks[2];
    Check& check_frames = checks[3];
    Check& check_safe = checks[4];
    Check& check_host = checks[5];
    Check& check_sdram = checks[6];
    check_lock.name = "PLL lock";
    check_resets.name = "domain reset release";
    check_clocks.name = "output link clocks at 200 MHz";
    check_frames.name = "output link frames with sync word and CRC";
    check_safe.name = "digital outputs de-energized";
    check_host.name = "register reads over RGMII";
    check_sdram.name = "SDRAM initialization";

    // BOARD
    board::InputCard input;
    board::OutputCard card[2];
    card[0].index = 0;
    card[1].index = 1;
    board::Sdram sdram;
    board::Phy phy;
    board::PpsSource pps;
    host::Host host;
    uint8_t clk25 = 0;
    Time next_clk25 = 20 * kNs;

    // The design holds the PHY in reset for 10 ms, which a netlist run cannot
    // reach, so the PHY model sends while eth_rst_n is still low.
    phy.in_reset = false;

    // HOST
    // Requests start once both Ethernet domains and the solver domain are
    // out of reset, and the SDRAM status is read after its 100 us power-up.
    uint32_t id_word = 0, size_word = 0, sdram_status = 0;
    Time id_at = 0;
    bool id_seen = false, status_seen = false;
    host.wait("the Ethernet and solver domains out of reset", [&](Time t) {
        return t > 2 * kUs && !resets[0].get() && !resets[3].get() && !resets[4].get();
    }, 20 * kUs);
    host.send(host.open_session(0, "solver session open"));
    host.send(host.open_session(1, "SDRAM session open"));
    host::Request id = host.read(0x0000, 2, "ID and SIZE read");
    id.on_reply = [&](const host::Reply& reply) {
        id_seen = true;
        id_at = reply.at;
        if (reply.status != host::kOk || reply.words.size() != 2)
            check_host.fail(std::string("ID read answered ") + host::status_name(reply.status));
        else {
            id_word = reply.words[0];
            size_word = reply.words[1];
        }
    };
    host.send(id);
    host.wait("the SDRAM power-up time", [](Time t) { return t > 260 * kUs; }, 400 * kUs);
    host::Request status = host.read(0xC000, 1, "SDRAM status read");
    status.on_reply = [&](const host::Reply& reply) {
        status_seen = reply.status == host::kOk && reply.words.size() == 1;
        if (status_seen)
            sdram_status = reply.words[0];
    };
    host.send(status);

    // MAIN LOOP
    Time now = 0;
    Time lock_at[2] = {0, 0};
    std::vector<uint8_t> reset_level(resets.size(), 1);
    std::vector<Time> released_at(resets.size(), 0);
    std::vector<long> reasserted(resets.size(), 0);
    Edges link_clock[2];
    const Time meter_from = 5 * kUs, meter_to = 7 * kUs;
    long dout_samples = 0, dout_energized = 0;
    uint32_t dout_seen = 0;
    bool eth_rst_released = false;
    Time next_host_poll = 0;
    std::vector<std::vector<uint8_t>> board_frames;  // kept for the report

    while (now < length) {
        Time next = std::min({next_clk25, input.next(), phy.next(), pps.next(), sdram.next()});
        if (top->eventsPending())
            next = std::min(next, Time(top->nextTimeSlot()));
        now = std::max(next, now);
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
        top->eval();

        // OBSERVE
        card[0].observe(now, top->aout0_clk, top->aout0_d & 1, (top->aout0_d >> 1) & 1);
        card[1].observe(now, top->aout1_clk, top->aout1_d & 1, (top->aout1_d >> 1) & 1);
        link_clock[0].observe(now, top->aout0_clk, meter_from, meter_to);
        link_clock[1].observe(now, top->aout1_clk, meter_from, meter_to);
        sdram.observe(now, top->sdram_clk, top->sdram_cke, top->sdram_cs_n, top->sdram_ras_n, top->sdram_cas_n,
                      top->sdram_we_n, top->sdram_ba, top->sdram_a, top->sdram_dqm, top->sdram_dq_seen, 10.0);
        phy.observe(now, top->eth_txc, top->eth_tx_ctl, top->eth_txd);
        phy.observe_mdio(top->eth_mdc, top->eth_mdio_seen);
        eth_rst_released |= top->eth_rst_n != 0;

        if (!lock_at[0] && sys_lock.get())
            lock_at[0] = now;
        if (!lock_at[1] && eth_lock.get())
            lock_at[1] = now;
        if ((lock_at[0] && !sys_lock.get()) || (lock_at[1] && !eth_lock.get()))
            check_lock.fail(format("a PLL lost lock at %.3f us", board::to_us(now)));
        for (size_t d = 0; d < resets.size(); ++d) {
            const uint8_t level = uint8_t(resets[d].get());
            if (!level && reset_level[d])
                released_at[d] = now;
            if (level && !reset_level[d])
                ++reasserted[d];
            reset_level[d] = level;
        }
        if (released_at[0] && !reset_level[0]) {
            ++dout_samples;
            if (top->dout) {
                ++dout_energized;
                dout_seen |= top->dout;
            }
        }

        if (now >= next_host_poll || !phy.from_board.empty()) {
            for (const auto& frame : phy.from_board)
                if (board_frames.size() < 4)
                    board_frames.push_back(frame);
            host.poll(now, phy, {});
            next_host_poll = now + 100 * kNs;
        }
    }
    top->final();

    // VERDICT
    if (!netlist.present() || !sys_lock.present() || !eth_lock.present())
        check_lock.fail("pll_sys_lock and pll_eth_lock not found in the netlist");
    else if (!lock_at[0] || !lock_at[1])
        check_lock.fail("a PLL never locked");
    else if (check_lock.ok)
        check_lock.detail = format("PLL_SYS at %.3f us, PLL_ETH at %.3f us", board::to_us(lock_at[0]),
                                   board::to_us(lock_at[1]));

    std::string released;
    for (size_t d = 0; d < resets.size(); ++d) {
        if (!resets[d].present())
            check_resets.fail(std::string(kResets[d]) + " not found in the netlist");
        else if (!released_at[d] || reset_level[d])
            check_resets.fail(std::string(kResets[d]) + " never released");
        else if (reasserted[d])
            check_resets.fail(std::string(kResets[d]) + " asserted again after its release");
        else if (released_at[d] < lock_at[d == 3 || d == 4 || d == 5 ? 1 : 0])
            check_resets.fail(std::string(kResets[d]) + " released before its PLL locked");
        released += format(" %.3f", board::to_us(released_at[d]));
    }
    if (check_resets.ok)
        check_resets.detail = "released at" + released + " us (solver, sdram, sclk_tx, eth_tx, eth_rx, phy)";

    for (int c = 0; c < 2; ++c) {
        const double mhz = link_clock[c].mhz();
        if (mhz < 199.8 || mhz > 200.2)
            check_clocks.fail(format("aout%d_clk at %.3f MHz from 5 to 7 us", c, mhz));
    }
    if (check_clocks.ok)
        check_clocks.detail = format("%.3f and %.3f MHz from 5 to 7 us", link_clock[0].mhz(), link_clock[1].mhz());

    for (int c = 0; c < 2; ++c) {
        const board::OutputCard& k = card[c];
        if (k.frames.size() < 10)
            check_frames.fail(format("card %d decoded %zu good frames, fewer than 10", c, k.frames.size()));
        if (k.findings.count)
            check_frames.fail(k.findings.first);
        if (k.sync_losses)
            check_frames.fail(format("card %d lost the sync word %ld times", c, k.sync_losses));
    }
    if (check_frames.ok)
        check_frames.detail = format("cards decoded %zu and %zu good frames in sequence", card[0].frames.size(),
                                     card[1].frames.size());

    if (!dout_samples)
        check_safe.fail("the solver domain never left reset");
    else if (dout_energized)
        check_safe.fail(format("dout was 0x%08X in %ld of %ld samples after reset", dout_seen, dout_energized,
                               dout_samples));
    else
        check_safe.detail = format("dout 0 in all %ld samples after the solver reset", dout_samples);

    if (!id_seen)
        check_host.fail(host.problems.empty() ? "no reply to the ID read" : host.problems.front());
    else if (check_host.ok && id_word != 0x4D525453)
        check_host.fail(format("ID reads 0x%08X", id_word));
    else if (check_host.ok)
        check_host.detail = format("ID 0x%08X, SIZE 0x%08X, reply at %.3f us", id_word, size_word,
                                   board::to_us(id_at));
    if (phy.findings.count)
        check_host.fail(phy.findings.first);
    if (!host.problems.empty()) {
        check_host.fail(host.problems.front());
        for (const auto& frame : board_frames) {
            std::printf("gate-smoke: frame from the board:");
            for (size_t i = 0; i < frame.size() && i < 64; ++i)
                std::printf(" %02x", frame[i]);
            std::printf("%s\n", frame.size() > 64 ? " ..." : "");
        }
    }

    if (length < 260 * kUs)
        check_sdram.fail("the run ends before the SDRAM power-up time");
    else if (!status_seen)
        check_sdram.fail("no SDRAM status read");
    else if (!(sdram_status & 1))
        check_sdram.fail(format("SDRAM status 0x%08X does not show init_done", sdram_status));
    else if (!sdram.mode_set || sdram.findings.count)
        check_sdram.fail(sdram.findings.count ? sdram.findings.first : "mode register never set");
    else
        check_sdram.detail = format("init_done read back, %ld commands, %ld refreshes, no timing violation",
                                    sdram.commands, sdram.refreshes);

    long passed = 0, failed = 0;
    for (const Check& c : checks) {
        std::printf("%s %s%s%s\n", c.ok ? "PASS" : "FAIL", c.name.c_str(), c.detail.empty() ? "" : ": ",
                    c.detail.c_str());
        ++(c.ok ? passed : failed);
    }
    std::printf("gate-smoke: note: eth_rst_n %s, %ld requests, %ld replies, %ld repeats\n",
                eth_rst_released ? "released" : "held low throughout", host.requests, host.replies, host.repeats);
    std::printf("%ld passed, %ld failed\n", passed, failed);
    return failed ? 1 : 0;
}
