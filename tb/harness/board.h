#pragma once

#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <string>
#include <vector>

namespace board {

using Time = uint64_t;  // femtoseconds

constexpr Time kNs = 1000000;
constexpr Time kUs = 1000 * kNs;
constexpr Time kNever = ~Time(0);

inline double to_us(Time t) { return double(t) / double(kUs); }

// Errors found by a model, with the time of the first one.
struct Findings {
    long count = 0;
    std::string first;
    void add(Time t, const std::string& what)
    {
        if (count++ == 0) {
            char text[64];
            std::snprintf(text, sizeof text, "at %.3f us: ", to_us(t));
            first = text + what;
        }
    }
};

// LINK FRAME

constexpr uint16_t kSync = 0xF628;
constexpr uint16_t kIdle = 0xAAAA;
constexpr int kFrameWords = 50;
constexpr int kSamples = 16;

inline uint16_t crc16_ccitt_false(const uint16_t* words, int count)
{
    uint16_t crc = 0xFFFF;
    for (int w = 0; w < count; ++w)
        for (int bit = 15; bit >= 0; --bit) {
            const bool in = (words[w] >> bit) & 1;
            const bool top = crc >> 15;
            crc = uint16_t(crc << 1);
            if (in != top)
                crc ^= 0x1021;
        }
    return crc;
}

inline std::array<uint16_t, kFrameWords> build_frame(uint16_t sequence, const std::array<int16_t, kSamples>& samples)
{
    std::array<uint16_t, kFrameWords> words{};
    words[0] = kSync;
    words[1] = sequence;
    for (int k = 0; k < kSamples; ++k)
        words[2 + k] = uint16_t(samples[k]);
    words[18] = crc16_ccitt_false(words.data(), 18);
    for (int w = 19; w < kFrameWords; ++w)
        words[w] = kIdle;
    return words;
}

// INPUT CARD
// Sends one frame a microsecond of its own clock, the clock centred in the
// data eye. Pair 0 carries the upper byte of each word and pair 1 the lower
// byte, most significant bit first.
struct InputCard {
    double drift_ppm = 0.0;
    int corrupt_frames = 0;   // frames still to send with a bad CRC
    Time dropout_until = 0;   // clock and data held low until then
    Time data_loss_until = 0; // data held low, clock running
    Time clock_stop_from = 0;  // clock held from then, data running
    Time clock_stop_until = 0;

    struct SentFrame {
        uint16_t sequence;
        std::array<int16_t, kSamples> samples;
        Time start;
        Time crc_end;  // last bit of the CRC word leaves the card
    };
    bool frame_lost = false;   // the data loss cut the present frame before its CRC
    Time last_good_crc = 0;    // end of the CRC word of the last frame sent whole
    std::deque<SentFrame> good;  // good frames not yet matched at the demodulator
    long frames_sent = 0;
    long frames_corrupted = 0;

    uint8_t clock = 0;
    uint8_t data = 0;  // bit 0 pair 0, bit 1 pair 1

    Time next_bit = 100 * kNs;
    Time next_edge = kNever;
    int bit = 0;  // bit slot in the frame, 0 to 399
    uint16_t sequence = 0;
    std::array<uint16_t, kFrameWords> words{};
    double card_time_us = 0.0;

    double bit_period() const { return 2.5e6 * (1.0 + drift_ppm * 1e-6); }  // fs

    Time next() const { return next_bit < next_edge ? next_bit : next_edge; }

    double frequency_hz = 60.0;

    int16_t sample_value(int channel, double t_us) const
    {
        const double amplitude = 6000.0 + 900.0 * channel;
        const double phase = 0.37 * channel;
        return int16_t(std::lround(amplitude * std::cos(2.0 * M_PI * (frequency_hz / 1e6) * t_us + phase)));
    }

    void start_frame(Time now)
    {
        std::array<int16_t, kSamples> samples{};
        for (int k = 0; k < kSamples; ++k)
            samples[k] = sample_value(k, card_time_us);
        words = build_frame(sequence, samples);
        if (corrupt_frames > 0) {
            --corrupt_frames;
            ++frames_corrupted;
            words[7] ^= 0x0100;
        } else {
            good.push_back({sequence, samples, now, now + Time(std::llround(152.0 * bit_period()))});
            if (good.size() > 4096)
                good.pop_front();
        }
        frame_lost = false;
        ++frames_sent;
        ++sequence;
        card_time_us += 400.0 * bit_period() / double(kUs);
    }

    void drive(Time now)
    {
        if (now == next_edge) {
            if (now < clock_stop_from || clock_stop_until <= now)
                clock = dropout_until > now ? 0 : clock ^ 1;
            next_edge = kNever;
        }
        if (now == next_bit) {
            if (dropout_until > now) {
                clock = 0;
                data = 0;
                bit = 0;
                next_bit = dropout_until;
                return;
            }
            if (bit == 0)
                start_frame(now);
            if (bit == 152 && !frame_lost && words[18] == crc16_ccitt_false(words.data(), 18))
                last_good_crc = now;
            const int word = bit / 8;
            const int offset = 7 - bit % 8;
            data = uint8_t(((words[word] >> (8 + offset)) & 1) | (((words[word] >> offset) & 1) << 1));
            // A frame cut by the data loss before the end of its CRC word
            // never reaches the demodulator.
            if (data_loss_until > now) {
                data = 0;
                if (bit < 152 && !frame_lost && !good.empty() && good.back().sequence == uint16_t(sequence - 1)) {
                    good.pop_back();
                    ++frames_corrupted;
                }
                frame_lost = frame_lost || bit < 152;
            }
            bit = (bit + 1) % 400;
            const Time period = Time(std::llround(bit_period()));
            next_edge = now + period / 2;
            next_bit = now + period;
        }
    }
};

// OUTPUT CARD
// Takes one bit of each pair at every edge of the forwarded clock, after the
// data have changed, which stands for the card's quarter-period capture delay.
struct OutputCard {
    int index = 0;
    bool heartbeat_enable = true;
    uint8_t heartbeat = 0;

    struct Frame {
        uint16_t sequence;
        std::array<int16_t, kSamples> samples;
        Time end;
        Time crc_end;  // end of the last bit of the CRC word at the pins
    };
    Time crc_seen = 0;
    Time last_toggle = 0;
    Time heartbeat_delay = 0;  // after the end of each good frame
    Time toggle_at = kNever;
    std::vector<Frame> frames;
    long crc_errors = 0;
    long idle_errors = 0;
    long sequence_errors = 0;
    long sync_losses = 0;
    long cut_frames = 0;
    Time excused_until = 0;  // a link-domain reset cuts frames until then
    Findings findings;

    uint8_t last_clock = 0;
    uint16_t shift0 = 0;
    uint16_t shift1 = 0;
    bool locked = false;
    int bits = 0;
    int word = 0;
    std::array<uint16_t, kFrameWords> words{};
    bool have_sequence = false;
    uint16_t last_sequence = 0;
    Time last_good = 0;

    void observe(Time now, uint8_t clock, uint8_t d0, uint8_t d1)
    {
        // A stop also drops a toggle still waiting for its delay.
        if (now >= toggle_at) {
            if (heartbeat_enable) {
                heartbeat ^= 1;
                last_toggle = now;
            }
            toggle_at = kNever;
        }
        if (clock == last_clock)
            return;
        last_clock = clock;
        shift0 = uint16_t((shift0 << 1) | d0);
        shift1 = uint16_t((shift1 << 1) | d1);
        const uint16_t candidate = uint16_t(((shift0 & 0xFF) << 8) | (shift1 & 0xFF));
        if (!locked) {
            if (candidate == kSync) {
                locked = true;
                words[0] = kSync;
                word = 1;
                bits = 0;
            }
            return;
        }
        if (++bits < 8)
            return;
        bits = 0;
        words[word++] = candidate;
        // The last bit is taken at its first edge, and it ends one bit
        // period (2.5 ns) later.
        if (word == 19)
            crc_seen = now + 2500000;
        if (word < kFrameWords) {
            if (word == 1 && candidate != kSync) {
                locked = false;
                ++sync_losses;
            }
            return;
        }
        word = 0;
        finish(now);
    }

    void finish(Time now)
    {
        // A link-domain reset may cut a frame anywhere, so nothing is
        // checked until the link has sent whole frames again.
        if (now < excused_until) {
            have_sequence = false;
            ++cut_frames;
            return;
        }
        if (crc16_ccitt_false(words.data(), 18) != words[18]) {
            ++crc_errors;
            findings.add(now, "output card " + std::to_string(index) + ": CRC error");
            return;
        }
        for (int w = 19; w < kFrameWords; ++w)
            if (words[w] != kIdle) {
                ++idle_errors;
                findings.add(now, "output card " + std::to_string(index) + ": idle word not 0xAAAA");
                break;
            }
        if (have_sequence && words[1] != uint16_t(last_sequence + 1)) {
            ++sequence_errors;
            findings.add(now, "output card " + std::to_string(index) + ": sequence " + std::to_string(words[1]) +
                                  " after " + std::to_string(last_sequence));
        }
        have_sequence = true;
        last_sequence = words[1];
        Frame frame{words[1], {}, now, crc_seen};
        for (int k = 0; k < kSamples; ++k)
            frame.samples[k] = int16_t(words[2 + k]);
        frames.push_back(frame);
        last_good = now;
        if (heartbeat_enable && heartbeat_delay == 0) {
            heartbeat ^= 1;
            last_toggle = now;
        } else if (heartbeat_enable)
            toggle_at = now + heartbeat_delay;
        // Words after the CRC never hold the sync word, so the next frame is
        // expected right after word 49.
        words[0] = 0;
    }
};

// SDRAM
// 256 Mbit x16, four banks of 8,192 rows of 512 columns. The timing figures
// are the -75 grade at CAS latency 2 and are checked at every command.
struct Sdram {
    double t_init = 100000.0;  // ns
    double t_rcd = 20.0, t_rp = 20.0, t_ras = 44.0, t_ras_max = 100000.0, t_rc = 66.0, t_rfc = 66.0;
    double t_wr = 15.0, t_rrd = 15.0, t_mrd_cycles = 2, t_refi = 7812.5, t_ac = 6.0, t_oh = 3.0;
    double t_co = 4.0;  // FPGA pad clock to pin, clock and commands alike

    std::vector<uint16_t> memory = std::vector<uint16_t>(size_t(1) << 24, 0);
    Findings findings;

    // PINS
    uint16_t dq_drive = 0;
    uint8_t dq_enable = 0;

    // STATE
    uint8_t last_clock = 0;
    bool mode_set = false;
    int cas_latency = 0;
    int burst_length = 1;
    int init_precharges = 0, init_refreshes = 0;
    std::array<bool, 4> open{};
    std::array<bool, 4> overdue{};
    std::array<int, 4> row{};
    std::array<double, 4> t_act{}, t_pre{}, t_write{};
    double t_last_act = -1e9, t_last_ref = -1e9, t_mode = -1e9;
    long refreshes = 0, reads = 0, writes = 0, commands = 0;
    double t_mode_time = 0.0;
    bool library_lost = false;
    uint8_t last_cke = 0;

    // Rows open when the controller's domain reset rises, and how long
    // after it the last of them is closed.
    long resets = 0, resets_with_open_row = 0;
    std::array<bool, 4> open_at_reset{};
    double t_reset = 0.0, worst_close = -1.0;

    struct Burst {
        bool write;
        int bank, column, left;
    };
    Burst burst{false, 0, 0, 0};
    long cycle = 0;

    struct Drive {
        Time on, off;
        uint16_t value;
    };
    std::deque<Drive> drives;
    Time next_event = kNever;

    static size_t address(int bank, int row, int column)
    {
        return (size_t(row) << 11) | (size_t(bank) << 9) | size_t(column);
    }

    void preload(const std::vector<uint8_t>& bytes)
    {
        for (size_t i = 0; i + 1 < bytes.size() && i / 2 < memory.size(); i += 2)
            memory[i / 2] = uint16_t(bytes[i] | (bytes[i + 1] << 8));
    }

    Time next() const { return next_event; }

    // Edges already passed are left out, or the next event would lie in
    // the past and time would stop.
    void schedule(Time now)
    {
        next_event = kNever;
        for (const Drive& d : drives) {
            if (d.on > now && d.on < next_event)
                next_event = d.on;
            if (d.off > now && d.off < next_event)
                next_event = d.off;
        }
    }

    void drive(Time now)
    {
        dq_enable = 0;
        while (!drives.empty() && drives.front().off <= now)
            drives.pop_front();
        for (const Drive& d : drives)
            if (d.on <= now && now < d.off) {
                dq_enable = 1;
                dq_drive = d.value;
            }
        // Past edges no longer matter for the next event.
        next_event = kNever;
        for (const Drive& d : drives) {
            if (d.on > now && d.on < next_event)
                next_event = d.on;
            if (d.off > now && d.off < next_event)
                next_event = d.off;
        }
    }

    void violation(Time now, const std::string& what) { findings.add(now, "SDRAM: " + what); }

    bool any_open() const { return open[0] || open[1] || open[2] || open[3]; }

    void domain_reset(Time now)
    {
        ++resets;
        open_at_reset = open;
        t_reset = double(now) / double(kNs);
        if (any_open())
            ++resets_with_open_row;
    }

    void observe(Time now, uint8_t clock, uint8_t cke, uint8_t cs_n, uint8_t ras_n, uint8_t cas_n, uint8_t we_n,
                 int ba, int a, int dqm, uint16_t dq, double period_ns)
    {
        if (clock == last_clock)
            return;
        last_clock = clock;
        if (!clock)
            return;
        ++cycle;
        const double t = double(now) / double(kNs);

        // CKE low after set-up is a controller restart, which must run the
        // whole initialization again. Refresh stops, so the contents are lost.
        if (!cke && mode_set) {
            mode_set = false;
            init_precharges = 0;
            init_refreshes = 0;
            library_lost = true;
        }

        // A row must be closed within tRAS max whatever CKE does, and
        // power-down is entered only once a precharge or refresh has ended.
        for (int b = 0; b < 4; ++b)
            if (open[b] && !overdue[b] && t - t_act[b] > t_ras_max) {
                violation(now, "row open past tRAS max");
                overdue[b] = true;
            }
        if (last_cke && !cke) {
            for (int b = 0; b < 4; ++b)
                if (t - t_pre[b] < t_rp - 0.01)
                    violation(now, "power-down entry inside tRP");
            if (t - t_last_ref < t_rfc - 0.01)
                violation(now, "power-down entry inside tRFC");
        }
        last_cke = cke;

        // BURST DATA
        if (burst.left > 0) {
            if (burst.write) {
                const size_t at = address(burst.bank, row[burst.bank], burst.column);
                if (!(dqm & 1))
                    memory[at] = uint16_t((memory[at] & 0xFF00) | (dq & 0x00FF));
                if (!(dqm & 2))
                    memory[at] = uint16_t((memory[at] & 0x00FF) | (dq & 0xFF00));
                t_write[burst.bank] = t;
            } else {
                queue_read(now, burst.bank, burst.column, period_ns);
            }
            burst.column = (burst.column + 1) & 511;
            --burst.left;
        }

        if (!cke || cs_n)
            return;
        const int command = (ras_n << 2) | (cas_n << 1) | we_n;
        if (command == 7)
            return;
        ++commands;
        if (t < t_init)
            violation(now, "command before the power-up wait");
        if (t - t_last_ref < t_rfc - 0.01)
            violation(now, "command inside tRFC");
        if (cycle - t_mode < t_mrd_cycles && command != 7)
            violation(now, "command inside tMRD");
        switch (command) {
        case 3: {  // ACTIVE
            if (open[ba])
                violation(now, "ACTIVE to an open bank");
            if (t - t_pre[ba] < t_rp - 0.01)
                violation(now, "tRP");
            if (t - t_act[ba] < t_rc - 0.01)
                violation(now, "tRC");
            if (t - t_last_act < t_rrd - 0.01)
                violation(now, "tRRD");
            if (!mode_set)
                violation(now, "ACTIVE before the mode register is set");
            open[ba] = true;
            overdue[ba] = false;
            row[ba] = a;
            t_act[ba] = t_last_act = t;
            break;
        }
        case 5:    // READ
        case 4: {  // WRITE
            const bool write = command == 4;
            if (!open[ba])
                violation(now, write ? "WRITE to a closed bank" : "READ from a closed bank");
            if (t - t_act[ba] < t_rcd - 0.01)
                violation(now, "tRCD");
            burst = {write, ba, a & 511, burst_length};
            if (write) {
                ++writes;
                const size_t at = address(ba, row[ba], a & 511);
                if (!(dqm & 1))
                    memory[at] = uint16_t((memory[at] & 0xFF00) | (dq & 0x00FF));
                if (!(dqm & 2))
                    memory[at] = uint16_t((memory[at] & 0x00FF) | (dq & 0xFF00));
                t_write[ba] = t;
            } else {
                ++reads;
                queue_read(now, ba, a & 511, period_ns);
            }
            burst.column = (burst.column + 1) & 511;
            --burst.left;
            if (a & 0x400)
                violation(now, "auto precharge is not expected");
            break;
        }
        case 2: {  // PRECHARGE
            for (int b = 0; b < 4; ++b) {
                if (!((a & 0x400) || b == ba) || !open[b])
                    continue;
                if (t - t_act[b] < t_ras - 0.01)
                    violation(now, "tRAS");
                if (t - t_act[b] > t_ras_max && !overdue[b])
                    violation(now, "row open past tRAS max");
                if (t - t_write[b] < t_wr - 0.01)
                    violation(now, "tWR");
                if (open_at_reset[b] && t - t_reset > worst_close)
                    worst_close = t - t_reset;
                open_at_reset[b] = false;
                open[b] = false;
                t_pre[b] = t;
            }
            if (!mode_set)
                ++init_precharges;
            break;
        }
        case 1: {  // AUTO REFRESH
            for (int b = 0; b < 4; ++b) {
                if (open[b])
                    violation(now, "REFRESH with a bank open");
                if (t - t_pre[b] < t_rp - 0.01)
                    violation(now, "tRP before REFRESH");
            }
            // Eight refreshes may be postponed, so no gap may exceed nine
            // average intervals once the device is set up.
            if (!mode_set)
                ++init_refreshes;
            else if (++refreshes > 1 && t_last_ref > t_mode_time && t - t_last_ref > 9 * t_refi)
                violation(now, "refresh interval over nine times the average");
            t_last_ref = t;
            break;
        }
        case 0: {  // LOAD MODE REGISTER
            if (init_precharges < 1 || init_refreshes < 2)
                violation(now, "mode register set before a precharge and two refreshes");
            const int cl = (a >> 4) & 7;
            const int bl = a & 7;
            if (cl != 2 && cl != 3)
                violation(now, "unsupported CAS latency");
            if (cl == 2 && period_ns < 9.99)
                violation(now, "clock too fast for CAS latency 2");
            cas_latency = cl;
            burst_length = bl == 0 ? 1 : bl == 1 ? 2 : bl == 2 ? 4 : bl == 3 ? 8 : 512;
            if (a & 0x200)
                burst_length = 1;
            mode_set = true;
            t_mode = double(cycle);
            t_mode_time = t;
            break;
        }
        case 6:  // BURST TERMINATE
            burst.left = 0;
            break;
        default:
            break;
        }
    }

    // The pins are seen without pad delay, but the interface budget has the
    // clock and commands leave the FPGA t_co after their edges. The device
    // therefore clocks t_co later than observe() sees it, and so does its
    // read data. Without this delay the CL2 data window falls between two
    // capture edges of the FPGA.
    void queue_read(Time now, int bank, int column, double period_ns)
    {
        const Time period = Time(period_ns * double(kNs));
        const Time clock = now + Time(t_co * double(kNs));
        const Time on = clock + period * Time(cas_latency - 1) + Time(t_ac * double(kNs));
        const Time off = clock + period * Time(cas_latency) + Time(t_oh * double(kNs));
        drives.push_back({on, off, memory[address(bank, row[bank], column)]});
        schedule(now);
    }
};

// PHY
// RGMII at 1 Gb/s with the receive clock centred in the data, and an MDIO
// slave whose status register reports the link.
struct Phy {
    bool link_up = true;
    bool link_lost = false;  // basic status bit 2 latched low until read
    bool in_reset = true;  // eth_rst_n low, no traffic
    uint8_t rxc = 0, rx_ctl = 0, rxd = 0;
    Time next_edge = 200 * kNs;
    std::deque<std::vector<uint8_t>> to_board;
    std::vector<uint8_t> sending;
    size_t send_at = 0;
    int gap = 0;
    bool upper = false;

    // transmit side
    uint8_t last_txc = 0;
    std::vector<uint8_t> receiving;
    bool in_frame = false;
    uint8_t low_nibble = 0;
    std::vector<std::vector<uint8_t>> from_board;
    long fcs_errors = 0;
    Findings findings;

    // MDIO
    uint8_t last_mdc = 0;
    uint64_t mdio_shift = 0;
    int mdio_bits = 0;
    int mdio_out_bits = 0;
    uint16_t mdio_out = 0;
    uint8_t mdio_drive = 1, mdio_enable = 0;
    long mdio_reads = 0;

    Time next() const { return next_data < next_edge ? next_data : next_edge; }

    static uint32_t crc32(const uint8_t* data, size_t length)
    {
        uint32_t crc = 0xFFFFFFFF;
        for (size_t i = 0; i < length; ++i) {
            crc ^= data[i];
            for (int b = 0; b < 8; ++b)
                crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1)));
        }
        return ~crc;
    }

    void send(const std::vector<uint8_t>& frame)
    {
        std::vector<uint8_t> wire(7, 0x55);
        wire.push_back(0xD5);
        wire.insert(wire.end(), frame.begin(), frame.end());
        while (wire.size() < 8 + 60)
            wire.push_back(0);
        const uint32_t fcs = crc32(wire.data() + 8, wire.size() - 8);
        for (int i = 0; i < 4; ++i)
            wire.push_back(uint8_t(fcs >> (8 * i)));
        to_board.push_back(wire);
    }

    // Data change 2 ns after each clock edge, so every edge is mid-eye.
    Time next_data = kNever;

    void drive(Time now)
    {
        if (now == next_data) {
            next_data = kNever;
            const bool rising_next = !rxc;
            if (rising_next && sending.empty()) {
                if (gap > 0)
                    --gap;
                else if (!to_board.empty() && !in_reset) {
                    sending = to_board.front();
                    to_board.pop_front();
                    send_at = 0;
                }
            }
            if (!sending.empty()) {
                const uint8_t byte = sending[send_at];
                rxd = rising_next ? (byte & 0xF) : (byte >> 4);
                rx_ctl = 1;
                if (!rising_next && ++send_at == sending.size()) {
                    sending.clear();
                    gap = 12;
                }
            } else {
                rx_ctl = 0;
                rxd = 0;
            }
        }
        if (now == next_edge) {
            next_edge = now + 4 * kNs;
            if (!link_up)
                link_lost = true;
            if (!link_up) {
                rxc = 0;
                rx_ctl = 0;
                rxd = 0;
                return;
            }
            rxc ^= 1;
            next_data = now + 2 * kNs;
        }
    }

    void observe(Time now, uint8_t txc, uint8_t tx_ctl, uint8_t txd)
    {
        if (txc == last_txc)
            return;
        last_txc = txc;
        if (txc) {
            if (tx_ctl) {
                in_frame = true;
                low_nibble = txd & 0xF;
            } else if (in_frame) {
                in_frame = false;
                finish(now);
            }
        } else if (in_frame) {
            receiving.push_back(uint8_t(low_nibble | ((txd & 0xF) << 4)));
        }
    }

    void finish(Time now)
    {
        size_t start = 0;
        while (start < receiving.size() && receiving[start] == 0x55)
            ++start;
        if (start >= receiving.size() || receiving[start] != 0xD5 || receiving.size() - start < 1 + 64) {
            findings.add(now, "PHY: transmit frame without preamble and SFD or too short");
            receiving.clear();
            return;
        }
        const uint8_t* body = receiving.data() + start + 1;
        const size_t length = receiving.size() - start - 1;
        if (crc32(body, length - 4) != uint32_t(body[length - 4] | (body[length - 3] << 8) |
                                                (body[length - 2] << 16) | (uint32_t(body[length - 1]) << 24))) {
            ++fcs_errors;
            findings.add(now, "PHY: transmit frame with a bad FCS");
        } else {
            from_board.emplace_back(body, body + length - 4);
        }
        receiving.clear();
    }

    // Clause 22 frames: 32 ones, 01, op, PHY address, register, turnaround, data.
    void observe_mdio(uint8_t mdc, uint8_t mdio)
    {
        if (mdc == last_mdc)
            return;
        last_mdc = mdc;
        if (mdc) {
            if (mdio_out_bits > 0)
                return;
            mdio_shift = (mdio_shift << 1) | (mdio & 1);
            ++mdio_bits;
            if (mdio_bits >= 14 && ((mdio_shift >> 12) & 3) == 1 && ((mdio_shift >> 10) & 3) == 2 &&
                (((mdio_shift >> 14) & 0xFFFFFFFFull) == 0xFFFFFFFFull)) {
                const int reg = int(mdio_shift & 31);
                mdio_out = reg == 1 ? uint16_t(0x7949 | (link_up && !link_lost ? 4 : 0))
                         : reg == 2 ? 0x0022 : reg == 3 ? 0x1622 : 0;
                if (reg == 1)
                    link_lost = false;
                mdio_out_bits = 18;
                mdio_bits = 0;
                mdio_shift = 0;
                ++mdio_reads;
            }
        } else if (mdio_out_bits > 0) {
            // The PHY drives on the falling edge, the host samples on the rising one.
            --mdio_out_bits;
            if (mdio_out_bits == 17) {
                mdio_enable = 0;
            } else if (mdio_out_bits == 16) {
                mdio_enable = 1;
                mdio_drive = 0;
            } else {
                mdio_drive = (mdio_out >> mdio_out_bits) & 1;
                if (mdio_out_bits == 0) {
                    mdio_enable = 0;
                }
            }
        }
    }
};

// PPS SOURCE
struct PpsSource {
    bool enabled = true;
    double period_error_ppm = 0.0;
    Time first = 40 * kUs;
    Time width = 10 * kUs;
    uint8_t level = 0;
    Time next_edge = 40 * kUs;
    long pulses = 0;
    std::vector<Time> rises;

    Time next() const { return enabled ? next_edge : kNever; }

    void drive(Time now)
    {
        if (!level) {
            level = 1;
            ++pulses;
            rises.push_back(now);
            next_edge = now + width;
        } else {
            level = 0;
            const double period = 1e15 * (1.0 + period_error_ppm * 1e-6);
            next_edge = rises.back() + Time(period);
        }
    }
};

}  // namespace board
