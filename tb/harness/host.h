#pragma once

#include <cstdint>
#include <cstdio>
#include <cstring>
#include <array>
#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "board.h"

namespace host {

using board::kNever;
using board::kNs;
using board::kUs;
using board::Time;

// ADDRESSES
constexpr uint8_t kBoardMac[6] = {0x02, 0x4D, 0x52, 0x54, 0x00, 0x01};
constexpr uint8_t kHostMac[6] = {0x02, 0x00, 0x00, 0x00, 0x00, 0x10};
constexpr uint32_t kBoardIp = 0xC0A80A02;
constexpr uint32_t kHostIp = 0xC0A80A01;
constexpr uint16_t kRegPort = 50000;
constexpr uint16_t kBulkPort = 50001;
constexpr uint16_t kHostPort = 40000;

// OPERATIONS AND STATUS
enum : uint8_t { kOpen = 1, kRead = 2, kWrite = 3, kBulkOpen = 4 };
enum : uint8_t { kBulkRead = 1, kBulkWrite = 2 };
enum : uint8_t {
    kOk = 0,
    kRestarted = 1,
    kNoSession = 2,
    kWrongNumber = 3,
    kPortReset = 4,
    kNoAck = 5,
    kBadRequest = 6,
    kRefused = 7,
    kOverrun = 8
};

inline const char* status_name(int status)
{
    static const char* const names[] = {"ok",         "restarted", "no session", "wrong number", "port reset",
                                        "no ack",     "bad request", "refused",  "overrun"};
    return status >= 0 && status <= 8 ? names[status] : "unknown";
}

inline int session_of(uint16_t address) { return (address >> 12) == 0xC ? 1 : 0; }

// FRAMES
inline void put16(std::vector<uint8_t>& bytes, uint32_t value)
{
    bytes.push_back(uint8_t(value >> 8));
    bytes.push_back(uint8_t(value));
}

inline void put32(std::vector<uint8_t>& bytes, uint32_t value)
{
    put16(bytes, value >> 16);
    put16(bytes, value);
}

inline uint32_t get32(const std::vector<uint8_t>& bytes, size_t at)
{
    return uint32_t(bytes[at]) << 24 | uint32_t(bytes[at + 1]) << 16 | uint32_t(bytes[at + 2]) << 8 | bytes[at + 3];
}

// Ethernet, IPv4 and UDP around a payload. The UDP checksum is sent as 0,
// which the parser accepts.
inline std::vector<uint8_t> udp_frame(uint16_t port, const std::vector<uint8_t>& payload)
{
    std::vector<uint8_t> frame(kBoardMac, kBoardMac + 6);
    frame.insert(frame.end(), kHostMac, kHostMac + 6);
    put16(frame, 0x0800);
    const size_t ip = frame.size();
    put16(frame, 0x4500);
    put16(frame, uint32_t(28 + payload.size()));
    put16(frame, 0);
    put16(frame, 0x4000);
    put16(frame, 0x4011);
    put16(frame, 0);
    put32(frame, kHostIp);
    put32(frame, kBoardIp);
    uint32_t sum = 0;
    for (size_t i = 0; i < 20; i += 2)
        sum += uint32_t(frame[ip + i]) << 8 | frame[ip + i + 1];
    while (sum >> 16)
        sum = (sum & 0xFFFF) + (sum >> 16);
    frame[ip + 10] = uint8_t(~sum >> 8);
    frame[ip + 11] = uint8_t(~sum);
    put16(frame, kHostPort);
    put16(frame, port);
    put16(frame, uint32_t(8 + payload.size()));
    put16(frame, 0);
    frame.insert(frame.end(), payload.begin(), payload.end());
    return frame;
}

// UDP payload of a frame from the board to the host, empty if it is none.
inline std::vector<uint8_t> udp_payload(const std::vector<uint8_t>& frame, uint16_t& source_port)
{
    if (frame.size() < 42 || std::memcmp(frame.data(), kHostMac, 6) != 0 || frame[12] != 0x08 || frame[13] != 0x00 ||
        frame[23] != 17)
        return {};
    const size_t length = size_t(frame[38]) << 8 | frame[39];
    if (length < 8 || 34 + length > frame.size())
        return {};
    source_port = uint16_t(frame[34] << 8 | frame[35]);
    return std::vector<uint8_t>(frame.begin() + 42, frame.begin() + 34 + long(length));
}

// HOST
// One request in flight, repeated after a silence, as the host-link chapter
// expects of its host.
struct Reply {
    Time at = 0;
    uint32_t number = 0;
    uint8_t op = 0;
    uint8_t status = 0;
    uint32_t done = 0;  // words done, or bulk length
    uint32_t last = 0;  // register reply word 2, bulk address
    uint32_t echo = 0;
    std::vector<uint32_t> words;  // register read data
    std::vector<uint8_t> bytes;   // bulk read data
};

struct Request {
    std::string label;
    bool bulk = false;
    uint8_t op = 0;
    uint16_t address = 0;      // word address, register port
    uint32_t byte_address = 0;  // bulk port
    uint32_t count = 0;         // read count, opening number or transfer number
    std::vector<uint32_t> data;
    std::vector<uint8_t> bytes;
    bool explicit_number = false;
    uint32_t number = 0;
    bool expect_reply = true;
    Time silence = 60 * kUs;  // wait for a reply before a repeat, or for none
    int repeats = 3;
    bool hold_copy = false;    // keep the frame for a late delivery
    bool lost = false;         // held in the network, not sent now
    bool lose_reply = false;   // the reply is lost on its way back
    bool keep_reply = false;   // a copy of the reply is held back
    int use_held = -1;         // send a held frame instead of a new one
    std::vector<uint8_t> inject;  // a held reply delivered ahead of the real one
    std::function<void(const Reply&)> on_reply;
    std::function<void()> on_silence;
    // A poll: while an ok reply satisfies again, the read is sent once more
    // after interval, up to polls times, and only the last reply is handed on.
    std::function<bool(const Reply&)> again;
    Time interval = 2 * kUs;
    int polls = 200;
    Time not_before = 0;
};

struct Host {
    struct Step {
        enum Kind { kSend, kWait, kRun } kind;
        Request request;
        std::function<bool(Time)> until;
        std::function<void(Time)> run;
        Time timeout = kNever;
        std::string label;
        Time started = kNever;
    };

    std::deque<Step> steps;
    std::array<uint32_t, 2> last{};
    std::array<bool, 2> open{};
    uint32_t opening = 0x0F000000;
    uint32_t transfer = 0;
    struct Held {
        std::vector<uint8_t> frame;
        uint32_t number;
        uint16_t port;
    };
    std::vector<Held> held;
    std::vector<std::vector<uint8_t>> held_replies;
    long stale_ignored = 0;
    std::vector<std::string> problems;  // every unexpected reply or silence
    std::function<void(Time, const std::string&)> report;
    long requests = 0, replies = 0, repeats = 0, words_written = 0;

    // in flight
    bool busy = false;
    Time sent_at = 0;
    int tries = 0;
    std::vector<uint8_t> frame;
    uint16_t port = 0;
    uint32_t number = 0;

    bool idle() const { return steps.empty(); }

    void send(const Request& request) { steps.push_back({Step::kSend, request, {}, {}, kNever, request.label}); }
    void wait(const std::string& label, std::function<bool(Time)> until, Time timeout)
    {
        steps.push_back({Step::kWait, {}, std::move(until), {}, timeout, label});
    }
    void run(std::function<void(Time)> action) { steps.push_back({Step::kRun, {}, {}, std::move(action), kNever, ""}); }

    // REQUEST BUILDERS
    Request open_session(int session, const std::string& label)
    {
        Request r;
        r.label = label;
        r.op = kOpen;
        r.address = session ? 0xC000 : 0x0000;
        return r;
    }
    Request write(uint16_t address, std::vector<uint32_t> data, const std::string& label)
    {
        Request r;
        r.label = label;
        r.op = kWrite;
        r.address = address;
        r.count = uint32_t(data.size());
        r.data = std::move(data);
        return r;
    }
    Request read(uint16_t address, uint32_t count, const std::string& label)
    {
        Request r;
        r.label = label;
        r.op = kRead;
        r.address = address;
        r.count = count;
        return r;
    }
    Request bulk_open(uint32_t number, const std::string& label)
    {
        Request r;
        r.label = label;
        r.op = kBulkOpen;
        r.address = 0xC000;
        r.count = number;
        return r;
    }
    Request bulk(uint8_t op, uint32_t byte_address, std::vector<uint8_t> bytes, uint32_t length,
                 const std::string& label)
    {
        Request r;
        r.label = label;
        r.bulk = true;
        r.op = op;
        r.byte_address = byte_address;
        r.count = length;
        r.bytes = std::move(bytes);
        return r;
    }

    void problem(Time now, const std::string& what)
    {
        problems.push_back(what);
        if (report)
            report(now, what);
    }

    std::vector<uint8_t> build(const Request& r)
    {
        if (r.use_held >= 0 && size_t(r.use_held) < held.size()) {
            number = held[size_t(r.use_held)].number;
            port = held[size_t(r.use_held)].port;
            return held[size_t(r.use_held)].frame;
        }
        std::vector<uint8_t> payload;
        if (r.bulk) {
            put32(payload, transfer);
            put32(payload, uint32_t(r.op) << 24 | (r.count & 0xFFFF));
            put32(payload, r.byte_address);
            payload.insert(payload.end(), r.bytes.begin(), r.bytes.end());
            port = kBulkPort;
            number = transfer;
        } else {
            const int session = session_of(r.address);
            if (r.op == kOpen)
                number = r.explicit_number ? r.number : last[session];
            else
                number = r.explicit_number ? r.number : last[session] + 1;
            put32(payload, number);
            put32(payload, uint32_t(r.op) << 24 | r.address);
            put32(payload, r.count);
            for (uint32_t word : r.data)
                put32(payload, word);
            port = kRegPort;
        }
        return udp_frame(port, payload);
    }

    // Called from the main loop whenever the PHY has a frame or time has passed.
    void poll(Time now, board::Phy& phy, std::function<bool(Time)> ready)
    {
        // REPLIES
        while (!phy.from_board.empty()) {
            std::vector<uint8_t> frame_in = phy.from_board.front();
            phy.from_board.erase(phy.from_board.begin());
            uint16_t source = 0;
            const std::vector<uint8_t> payload = udp_payload(frame_in, source);
            if (payload.size() < 12) {
                if (frame_in.size() >= 14 && frame_in[12] == 0x08 && frame_in[13] == 0x06)
                    continue;
                problem(now, "frame from the board that is no UDP reply");
                continue;
            }
            Reply reply;
            reply.at = now;
            reply.number = get32(payload, 0);
            const uint32_t header = get32(payload, 4);
            reply.op = uint8_t(header >> 24);
            reply.status = uint8_t(header >> 16);
            reply.done = header & 0xFFFF;
            reply.last = get32(payload, 8);
            if (busy && steps.front().request.keep_reply)
                held_replies.push_back(frame_in);
            if (source == kRegPort) {
                if (payload.size() < 16) {
                    problem(now, "register reply shorter than four words");
                    continue;
                }
                reply.echo = get32(payload, 12);
                for (size_t at = 16; at + 3 < payload.size(); at += 4)
                    reply.words.push_back(get32(payload, at));
            } else {
                reply.bytes.assign(payload.begin() + 12, payload.end());
            }
            ++replies;
            take(now, reply, source);
        }

        // NEXT STEP
        while (!steps.empty() && !busy) {
            Step& step = steps.front();
            if (step.kind == Step::kRun) {
                step.run(now);
                steps.pop_front();
                continue;
            }
            if (step.kind == Step::kWait) {
                if (step.started == kNever)
                    step.started = now;
                if (step.until(now)) {
                    steps.pop_front();
                    continue;
                }
                if (now > step.started + step.timeout) {
                    problem(now, "host: timed out waiting for " + step.label);
                    steps.pop_front();
                    continue;
                }
                break;
            }
            if (ready && !ready(now))
                break;
            Request& r = step.request;
            if (now < r.not_before)
                break;
            if (r.op == kOpen && !r.bulk)
                r.count = ++opening;
            frame = build(r);
            tries = 0;
            sent_at = now;
            if (r.hold_copy)
                held.push_back({frame, number, port});
            if (r.lost) {
                steps.pop_front();
                continue;
            }
            busy = true;
            phy.send(frame);
            ++requests;
            if (!r.inject.empty())
                phy.from_board.push_back(r.inject);
        }

        // SILENCE
        if (busy && now > sent_at + steps.front().request.silence) {
            Request& r = steps.front().request;
            if (!r.expect_reply) {
                if (r.on_silence)
                    r.on_silence();
                finish();
            } else if (tries < r.repeats) {
                ++tries;
                ++repeats;
                sent_at = now;
                phy.send(frame);
            } else {
                problem(now, "host: no reply to " + r.label);
                if (r.on_silence)
                    r.on_silence();
                finish();
            }
        }
    }

    void finish()
    {
        busy = false;
        steps.pop_front();
    }

    void take(Time now, const Reply& reply, uint16_t source)
    {
        if (!busy) {
            problem(now, "host: reply " + std::to_string(reply.number) + " with no request in flight");
            return;
        }
        Request& r = steps.front().request;
        if (r.bulk != (source == kBulkPort) || reply.number != number ||
            (r.op == kOpen && !r.bulk && r.use_held < 0 && reply.echo != r.count)) {
            // A stale reply (an earlier opening number, or a request that
            // was repeated) is ignored, as the host-link chapter requires.
            ++stale_ignored;
            return;
        }
        if (reply.op != r.op) {
            problem(now, "host: reply op " + std::to_string(reply.op) + " to " + r.label);
            finish();
            return;
        }
        if (!r.expect_reply) {
            if (r.on_reply)
                r.on_reply(reply);
            else
                problem(now, "host: reply to " + r.label + ", which must get none");
            finish();
            return;
        }
        if (r.lose_reply) {
            finish();
            return;
        }
        if (!r.bulk) {
            const int session = session_of(r.address);
            if (r.op == kOpen && (reply.status == kOk || reply.status == kRestarted)) {
                last[session] = reply.last;
                open[session] = true;
            } else if (reply.status == kOk) {
                last[session] = number;
                if (r.op == kWrite)
                    words_written += reply.done;
            }
        }
        if (r.again && reply.status == kOk && r.polls > 0 && r.again(reply)) {
            --r.polls;
            r.not_before = now + r.interval;
            busy = false;
            return;
        }
        if (r.on_reply)
            r.on_reply(reply);
        else if (reply.status != kOk && !(r.op == kOpen && reply.status == kRestarted))
            problem(now, "host: " + r.label + " answered " + status_name(reply.status));
        else if (!r.bulk && r.op != kOpen && r.op != kBulkOpen && reply.done != r.count)
            problem(now, "host: " + r.label + " did " + std::to_string(reply.done) + " of " +
                             std::to_string(r.count) + " words");
        else if (!r.bulk && r.op != kOpen && reply.last != number)
            problem(now, "host: " + r.label + " reply gives last " + std::to_string(reply.last));
        finish();
    }
};

}  // namespace host
