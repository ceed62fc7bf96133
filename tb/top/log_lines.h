// ============================================================================
// log_lines.h : parser of the top testbench's log lines
// ============================================================================
#pragma once
#include <array>
#include <cstdint>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "gy/model.h"

namespace gy {

// The parser, replay.cpp and full_check.cpp switch over LogKey without a
// default, so a key added here fails their lint (-Wswitch) until each
// handles it.
enum class LogKey {
    kUnknown,
    kMalformed,
    kSeed,
    kStimulus,
    kGap,
    kPllFrequencyLoss,
    kEnd,
    kRx,
    kOut,
    kTap,
    kRecord,
    kRow,
    kConfig,
    kApplied,
    kGlobal,
    kEvent,
    kRestart,
    kHold,
    kStuck,
    kUnstuck,
    kCut,
    kReset,
    kHoldover,
    kRealign,
    kRegister,
    kWindow,
    kTake,
    kAcqStart,
    kAcqDue,
    kAcq,
    kAcqDeliver,
    kAcqRegister,
    kAcqRead,
    kStat,
    kNco,
};

struct WindowSeen {
    int carrier = 0;
    int64_t symbol = 0;
    int usable = 0;
    int64_t sample = 0;
};

// A correlator result as the design's carrier took it
struct TakenResult {
    int64_t boundary = 0, capture = -1, due = -1, offset = 0;
    int peak = 0, magnitude = 0, detected = 0;
    int64_t total = 0;
};

// Fields of one line, filled as its key uses them
struct LogLine {
    LogKey key = LogKey::kUnknown;
    std::string name;
    int carrier = 0;
    int level = 0;
    int64_t sample = 0, stamp = 0, time_ps = 0, source = 0, from = 0, to = 0;
    int passed = 0, failed = 0;
    std::string text;
    EventType event{};
    std::array<C32, kCarriers> value{};
    std::vector<uint32_t> words;
    Record record;
    WindowSeen window;
    TakenResult result;
    std::map<std::string, double> stat;
    int64_t freq = 0;  // f, 48 bits, 2^-48 turn per sample
    int32_t rate = 0;  // nu, 24 bits
};

// Word order of a carrier's configuration set: the nine control words, the
// age of CAR_DELAY, then CAR_RATE
constexpr uint32_t kSetOffsets[] = {kCarControl, kCarDelay,    kCarDelayFrac, kCarRhoInit,
                                    kCarFreqInit, kCarGainInit, kCarLoop,      kCarSequence,
                                    kCarThresh,  kCarDelayAge, kCarRate};
constexpr size_t kSetWords = sizeof kSetOffsets / sizeof kSetOffsets[0];

inline int32_t sign_extend(uint32_t v, int bits) {
    const uint32_t m = 1u << (bits - 1);
    v &= (1u << bits) - 1;
    return int32_t(v ^ m) - int32_t(m);
}

inline bool is_hex(const std::string& text) {
    return !text.empty() && text.find_first_not_of("0123456789abcdefABCDEF") == std::string::npos;
}

// 96-bit word as 24 hex digits, lane 3 first, each lane I[11:0] then Q[11:0]
inline bool parse_word(const std::string& hex, std::array<C32, kCarriers>* out) {
    if (hex.size() != 24 || !is_hex(hex))
        return false;
    for (int lane = 0; lane < kCarriers; ++lane) {
        const uint32_t v = uint32_t(std::stoul(hex.substr(size_t(18 - 6 * lane), 6), nullptr, 16));
        (*out)[size_t(lane)] = C32{sign_extend(v >> 12, 12), sign_extend(v, 12)};
    }
    return true;
}

namespace log_detail {

inline bool hex_words(std::istringstream& in, size_t count, std::vector<uint32_t>* words) {
    for (size_t i = 0; i < count; ++i) {
        std::string w;
        if (!(in >> w) || !is_hex(w) || w.size() > 8)
            return false;
        words->push_back(uint32_t(std::stoul(w, nullptr, 16)));
    }
    return true;
}

inline bool carrier_ok(int c) { return c >= 0 && c < kCarriers; }

inline bool fields(std::istringstream& in, LogKey key, LogLine* l) {
    switch (key) {
    case LogKey::kUnknown:
    case LogKey::kMalformed:
        return false;

    // run header and end
    case LogKey::kSeed: {
        int seed;
        double ppm[3];
        return bool(in >> seed >> ppm[0] >> ppm[1] >> ppm[2]);
    }
    case LogKey::kStimulus:
        return bool(in >> l->sample);
    case LogKey::kGap:
        return bool(in >> l->from >> l->to);
    case LogKey::kPllFrequencyLoss:
        return bool(in >> l->level);
    case LogKey::kEnd:
        return bool(in >> l->passed >> l->failed);

    // samples
    case LogKey::kRx:
    case LogKey::kOut: {
        std::string word;
        int64_t& third = key == LogKey::kRx ? l->source : l->time_ps;
        return (in >> l->sample >> word >> third) && parse_word(word, &l->value);
    }
    case LogKey::kTap: {
        bool ok = bool(in >> l->sample);
        for (C32& x : l->value)
            ok = ok && (in >> x.re >> x.im);
        return ok;
    }

    // records
    case LogKey::kRecord:
    case LogKey::kRow: {
        Record& r = l->record;
        int schedule_ok, length;
        std::string bytes;
        r.stamped = key == LogKey::kRecord;
        if (!(in >> r.carrier >> r.symbol >> r.stamp >> schedule_ok >> length >> bytes) || !carrier_ok(r.carrier) ||
            length < 0 || bytes.size() != size_t(2 * length) || !is_hex(bytes))
            return false;
        r.schedule_ok = schedule_ok != 0;
        for (int b = 0; b < length; ++b)
            r.bytes.push_back(uint8_t(std::stoul(bytes.substr(size_t(2 * b), 2), nullptr, 16)));
        l->carrier = r.carrier;
        return true;
    }

    // register writes and restarts
    case LogKey::kConfig:
    case LogKey::kApplied:
        return (in >> l->carrier >> l->stamp) && carrier_ok(l->carrier) &&
               hex_words(in, kSetWords, &l->words);
    case LogKey::kGlobal:
        return (in >> l->stamp) && hex_words(in, 1, &l->words);
    case LogKey::kEvent:
        return (in >> l->text >> l->stamp >> l->time_ps) && parse_event_name(l->text, &l->event);
    case LogKey::kRestart:
        return (in >> l->carrier >> l->stamp) && carrier_ok(l->carrier);
    case LogKey::kRegister:
        return hex_words(in, 2, &l->words);

    // testbench actions and clock events
    case LogKey::kHold:
        return (in >> l->carrier >> l->level >> l->sample) && carrier_ok(l->carrier);
    case LogKey::kStuck:
        return (in >> l->carrier >> l->sample) && carrier_ok(l->carrier);
    case LogKey::kUnstuck:
        return (in >> l->carrier >> l->from >> l->to) && carrier_ok(l->carrier);
    case LogKey::kCut:
    case LogKey::kRealign:
        return bool(in >> l->time_ps);
    case LogKey::kReset:
        return bool(in >> l->text >> l->from >> l->to);
    case LogKey::kHoldover:
        return bool(in >> l->level >> l->time_ps);

    // windows, record takes and correlator results
    case LogKey::kWindow: {
        WindowSeen& w = l->window;
        if (!(in >> w.carrier >> w.symbol >> w.usable >> w.sample))
            return false;
        l->carrier = w.carrier;
        return carrier_ok(w.carrier);
    }
    case LogKey::kTake:
    case LogKey::kAcqStart:
    case LogKey::kAcqDue:
        return (in >> l->carrier >> l->sample) && carrier_ok(l->carrier);
    case LogKey::kNco: {
        std::string f, nu;
        if (!(in >> l->carrier >> l->sample >> f >> nu) || !carrier_ok(l->carrier) || f.size() != 12 ||
            nu.size() != 6 || !is_hex(f) || !is_hex(nu))
            return false;
        const uint64_t word = std::stoull(f, nullptr, 16);
        l->freq = int64_t(word << 16) >> 16;
        l->rate = sign_extend(uint32_t(std::stoul(nu, nullptr, 16)), 24);
        return true;
    }
    case LogKey::kAcq:
    case LogKey::kAcqDeliver: {
        TakenResult& r = l->result;
        return (in >> l->carrier >> r.boundary >> r.offset >> r.peak >> r.magnitude >> r.total >> r.detected) &&
               carrier_ok(l->carrier);
    }
    case LogKey::kAcqRegister:
    case LogKey::kAcqRead:
        return (in >> l->carrier) && carrier_ok(l->carrier) &&
               hex_words(in, key == LogKey::kAcqRegister ? 4 : 5, &l->words) && (in >> l->time_ps);

    // figures of a full-length run, name and value pairs
    case LogKey::kStat: {
        std::string name;
        double value;
        while (in >> name >> value)
            l->stat[name] = value;
        return in.eof() && !l->stat.empty();
    }
    }
    return false;
}

}  // namespace log_detail

// ---- model events of one line ---------------------------------------------
// The stamped register bundles, REACQ_RATE writes, fault events and watchdog
// restarts of the design, as the model takes them: carrier -1 is global.
struct LogEvent {
    int carrier;
    Event event;
};

inline std::vector<LogEvent> log_events(const LogLine& l) {
    std::vector<LogEvent> out;
    Event e;
    e.stamp = l.stamp;
    switch (l.key) {
    case LogKey::kConfig:
    case LogKey::kApplied:
        e.type = EventType::kRegWrite;
        for (size_t o = 0; o < kSetWords; ++o) {
            e.address = 0x100u * uint32_t(l.carrier + 1) + kSetOffsets[o];
            e.value = l.words[o];
            out.push_back({l.carrier, e});
        }
        break;
    case LogKey::kGlobal:
        e.type = EventType::kRegWrite;
        e.address = kRegReacqRate;
        e.value = l.words[0];
        out.push_back({-1, e});
        break;
    case LogKey::kEvent:
        e.type = l.event;
        out.push_back({-1, e});
        break;
    case LogKey::kRestart:
        e.type = EventType::kRestart;
        out.push_back({l.carrier, e});
        break;
    default:
        break;
    }
    return out;
}

// ---- records of a relock ----------------------------------------------------
// Every record that opens before the capture locks again is stored invalid,
// the record that completes the lock among them. Its stamp and the return
// cross into the processing domain through separate synchronizers, so it can
// be stamped at the return or just after it. The testbench logs the
// capture's own carrier check with each record, so the model takes such a
// record invalid. The next record opens 1,152 idx cycles (288 samples) later.
constexpr int64_t kRelockSkew = 64;

struct RelockRecord {
    int carrier;
    int64_t symbol, stamp, return_stamp;
    bool intact;  // every check but the schedule passes
};

// Length, checksum and pilot corners of a record, the checks that the lock
// leaves alone
inline bool record_intact(const Record& rec) {
    const RecordCheck c = check_record_bytes(rec.bytes);
    return c.length && c.checksum && c.pilots;
}

// Lists every stamped record from a return to kRelockSkew samples after it
// that the capture's check failed.
inline std::vector<RelockRecord> relock_records(const std::vector<int64_t>& returns,
                                                const std::vector<Record>& records) {
    std::vector<RelockRecord> found;
    for (int64_t r : returns)
        for (const Record& rec : records)
            if (rec.stamped && !rec.schedule_ok && rec.stamp >= r && rec.stamp <= r + kRelockSkew)
                found.push_back({rec.carrier, rec.symbol, rec.stamp, r, record_intact(rec)});
    return found;
}

// ---- one log line ------------------------------------------------------------
// An unknown key gives kUnknown and a known key with missing or bad fields
// kMalformed, and both tools count either as a line not understood.
inline LogLine parse_log_line(const std::string& text) {
    static const std::map<std::string, LogKey> keys = {
        {"seed", LogKey::kSeed},         {"stimulus", LogKey::kStimulus},
        {"gap", LogKey::kGap},           {"pll_f_loss", LogKey::kPllFrequencyLoss},
        {"end", LogKey::kEnd},           {"rx", LogKey::kRx},
        {"out", LogKey::kOut},           {"tap", LogKey::kTap},
        {"rec", LogKey::kRecord},        {"row", LogKey::kRow},
        {"cfg", LogKey::kConfig},        {"applied", LogKey::kApplied},
        {"global", LogKey::kGlobal},     {"event", LogKey::kEvent},
        {"restart", LogKey::kRestart},   {"hold", LogKey::kHold},
        {"stuck", LogKey::kStuck},       {"unstuck", LogKey::kUnstuck},
        {"cut", LogKey::kCut},           {"reset", LogKey::kReset},
        {"holdover", LogKey::kHoldover}, {"realign", LogKey::kRealign},
        {"reg", LogKey::kRegister},      {"win", LogKey::kWindow},
        {"take", LogKey::kTake},         {"acqstart", LogKey::kAcqStart},
        {"acqdue", LogKey::kAcqDue},     {"acq", LogKey::kAcq},
        {"acqdeliver", LogKey::kAcqDeliver}, {"acqreg", LogKey::kAcqRegister},
        {"acqread", LogKey::kAcqRead},   {"stat", LogKey::kStat},
        {"nco", LogKey::kNco},
    };

    LogLine l;
    std::istringstream in(text);
    in >> l.name;
    auto it = keys.find(l.name);
    if (it == keys.end())
        return l;
    l.key = log_detail::fields(in, it->second, &l) ? it->second : LogKey::kMalformed;
    return l;
}

}  // namespace gy
