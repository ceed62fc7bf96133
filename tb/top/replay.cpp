// ============================================================================
// replay.cpp : testbench inputs and model replay of a top-level run
// ============================================================================
#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <cstdint>
#include <fstream>
#include <map>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "scenario.h"
#include "gy/model.h"
#include "log_lines.h"

using namespace gy;

namespace {

int g_passed = 0, g_failed = 0;

void check(const std::string& name, bool ok, const std::string& detail) {
    std::printf("%s  %s  %s\n", ok ? "PASS" : "FAIL", name.c_str(), detail.c_str());
    ok ? ++g_passed : ++g_failed;
}

std::string format(const char* fmt, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* fmt, ...) {
    char buf[1024];
    va_list ap;
    va_start(ap, fmt);
    std::vsnprintf(buf, sizeof buf, fmt, ap);
    va_end(ap);
    return buf;
}

int closing() {
    std::printf("%d passed, %d failed\n", g_passed, g_failed);
    return g_failed == 0 && g_passed > 0 ? 0 : 1;
}

bool load_case(const std::string& path, Scenario* sc) {
    CaseFile cf;
    std::string err;
    if (!cf.load(path, &err) || !build_scenario(cf, sc, &err)) {
        std::fprintf(stderr, "replay: %s\n", err.c_str());
        return false;
    }
    return true;
}

// ---- prepare: records, stimulus length and control file ----------------------
// The records come from the channel generators of the case, so that records
// the model never delivered (stalls) still have their contents on the bus.
int prepare(const std::string& case_path, const std::string& vectors, const std::string& out) {
    Scenario sc;
    if (!load_case(case_path, &sc))
        return 1;

    // The echo's transmit position is kept once a symbol, at the start and
    // end of the run and on either side of every delay jump, so that the
    // testbench can interpolate the channel's true position at any line.
    std::vector<std::vector<Record>> records(kCarriers);
    std::vector<std::vector<std::pair<int64_t, double>>> echo(kCarriers);
    for (int c = 0; c < kCarriers; ++c) {
        if (!sc.enabled[size_t(c)])
            continue;
        ChannelGenerator gen(sc.channel[size_t(c)]);
        std::vector<Record> recs;
        size_t jump = 0;
        for (int64_t n = 0; n < sc.samples; ++n) {
            bool jumped = false;
            while (jump < sc.jumps.size() && sc.jumps[jump].first == n) {
                if (n > 0 && !jumped)
                    echo[size_t(c)].push_back({n - 1, gen.echo_position(double(n - 1))});
                gen.jump_delay(sc.jumps[jump].second);
                jumped = true;
                ++jump;
            }
            if (n % kSymbol == 0 || jumped || n == sc.samples - 1)
                echo[size_t(c)].push_back({n, gen.echo_position(double(n))});
            recs.clear();
            gen.step(&recs);
            for (Record& r : recs)
                records[size_t(c)].push_back(r);
        }
    }

    // every record the model delivered must be one of the generated ones
    std::ifstream delivered(vectors + "/records.txt");
    if (!delivered) {
        std::fprintf(stderr, "replay: no %s/records.txt\n", vectors.c_str());
        return 1;
    }
    std::string line;
    int matched = 0, differing = 0;
    while (std::getline(delivered, line)) {
        std::istringstream ls(line);
        int c;
        int64_t symbol, stamp;
        std::string bytes;
        if (!(ls >> c >> symbol >> stamp >> bytes) || c < 0 || c >= kCarriers) {
            std::fprintf(stderr, "replay: bad line in records.txt: %s\n", line.c_str());
            return 1;
        }
        const auto& list = records[size_t(c)];
        if (symbol < 0 || size_t(symbol) >= list.size()) {
            ++differing;
            continue;
        }
        const Record& r = list[size_t(symbol)];
        bool same = r.stamp == stamp && bytes.size() == size_t(2 * kRecordBytes);
        for (int b = 0; same && b < kRecordBytes - 1; ++b)
            same = std::stoul(bytes.substr(size_t(2 * b), 2), nullptr, 16) == r.bytes[size_t(b)];
        same ? ++matched : ++differing;
    }
    if (differing != 0 || matched == 0) {
        std::fprintf(stderr, "replay: %d delivered records differ from the generator, %d match\n", differing,
                     matched);
        return 1;
    }

    // records in bus order, 840 indices each, after the testbench's three
    // periods of records ahead of model symbol 0
    size_t symbols = 0;
    for (const auto& list : records)
        symbols = std::max(symbols, list.size());
    std::ofstream hex(out + "/records.hex");
    for (int k = 0; k < 3 * kCarriers * kActive; ++k)
        hex << "00" << (k % 40 == 39 ? '\n' : ' ');
    for (size_t j = 0; j < symbols; ++j)
        for (int c = 0; c < kCarriers; ++c) {
            const auto& list = records[size_t(c)];
            for (int a = 0; a < kActive; ++a)
                hex << format("%02x", j < list.size() ? list[j].bytes[size_t(1 + a)] : 0) << (a % 40 == 39 ? '\n' : ' ');
        }

    // receive samples as one 96-bit word a line, lane 3 first
    std::ifstream rx(vectors + "/rx.hex");
    std::ofstream stimulus(out + "/stimulus.hex");
    int64_t lines = 0;
    while (std::getline(rx, line)) {
        std::istringstream ls(line);
        std::string field[2 * kCarriers];
        for (std::string& f : field)
            ls >> f;
        std::string word;
        for (int lane = kCarriers - 1; lane >= 0; --lane)
            word += field[2 * lane] + field[2 * lane + 1];
        if (word.size() != 24) {
            std::fprintf(stderr, "replay: bad line %lld in rx.hex\n", (long long)lines);
            return 1;
        }
        stimulus << word << '\n';
        ++lines;
    }
    if (lines != sc.samples) {
        std::fprintf(stderr, "replay: rx.hex has %lld lines, the case %lld samples\n", (long long)lines,
                     (long long)sc.samples);
        return 1;
    }

    std::ofstream control(out + "/control.txt");
    control << "samples " << sc.samples << "\nlines " << sc.samples << '\n';
    for (int c = 0; c < kCarriers; ++c)
        for (const Record& r : records[size_t(c)])
            control << "stamp " << c << ' ' << r.symbol << ' ' << r.stamp << '\n';
    for (int c = 0; c < kCarriers; ++c)
        if (!records[size_t(c)].empty())
            control << "first_record " << c << ' ' << records[size_t(c)][0].stamp - sc.channel[size_t(c)].capture_latency
                    << '\n';
    for (int c = 0; c < kCarriers; ++c)
        for (const auto& e : echo[size_t(c)])
            control << "echo " << c << ' ' << e.first << ' ' << format("%.4f", e.second) << '\n';

    std::ifstream events(vectors + "/events.txt");
    if (!events) {
        std::fprintf(stderr, "replay: no %s/events.txt\n", vectors.c_str());
        return 1;
    }
    while (std::getline(events, line)) {
        std::istringstream ls(line);
        int64_t stamp;
        std::string type, address, value;
        ls >> stamp >> type;
        if (type == "write" && (ls >> address >> value))
            control << "write " << stamp << ' ' << address << ' ' << value << '\n';
    }

    // records due within a stall are never sent, those of the relock are
    for (const auto& s : sc.stalls)
        for (int c = 0; c < kCarriers; ++c) {
            int64_t first = -1, last = -1;
            for (const Record& r : records[size_t(c)])
                if (r.stamp >= s.first && r.stamp < s.second) {
                    if (first < 0) first = r.symbol;
                    last = r.symbol;
                }
            if (first >= 0)
                control << "lost " << c << ' ' << first << ' ' << last + 1 << '\n';
        }
    for (const auto& k : sc.corrupt)
        control << "corrupt " << k.first << ' ' << k.second << '\n';
    for (const auto& o : sc.outages)
        control << "outage " << o.first << ' ' << o.second << '\n';
    for (const auto& h : sc.holds)
        control << "hold " << h.carrier << ' ' << h.start << ' ' << h.end << '\n';

    std::printf("%s: %zu symbols of records, %d delivered records match the generator\n", sc.name.c_str(), symbols,
                matched);
    return hex && control ? 0 : 1;
}

// ---- check: replay the stamped run and compare every output ------------------
struct OutSample {
    int64_t n = 0;
    std::array<C32, kCarriers> value{};
    int64_t time_ps = 0;
};

std::string describe(const TakenResult& r) {
    return format("n_b %lld, n_c %lld, D %lld, O %lld, peak %d, M %d, T %lld, %s", (long long)r.boundary,
                  (long long)r.capture, (long long)r.due, (long long)r.offset, r.peak, r.magnitude,
                  (long long)r.total, r.detected ? "detected" : "no peak");
}

int replay(const std::string& log_path, int64_t settle, const std::string& trace_path, int expect_cancel,
           bool expect_relock, int64_t cancel_from) {
    std::ifstream log(log_path);
    if (!log) {
        std::fprintf(stderr, "replay: cannot open %s\n", log_path.c_str());
        check("run log present", false, log_path);
        return closing();
    }

    Canceller model;
    std::map<int64_t, std::array<C32, kCarriers>> rx, taps;
    std::vector<OutSample> outs;
    int64_t cut_ps = -1;
    int64_t stimulus_from = -1, cancel_from_n = -1;
    int tb_passed = -1, tb_failed = -1;
    int bad_lines = 0, records = 0, unstamped = 0, bundles = 0, events = 0;
    std::vector<Record> logged_records;
    std::vector<std::pair<int64_t, std::string>> fault_events;
    std::array<int, kCarriers> watchdog_restarts{}, heartbeat_held{};
    // A carrier whose boundaries the testbench stopped is compared up to
    // that sample only, because the model cannot follow it from there.
    std::array<int64_t, kCarriers> stuck_at;
    stuck_at.fill(INT64_MAX);
    std::map<uint32_t, uint32_t> registers;
    std::vector<WindowSeen> windows_seen;
    std::vector<std::pair<int, int64_t>> takes, record_stamps;
    // f and nu after each traced boundary, by boundary sample
    std::array<std::map<int64_t, std::pair<int64_t, int32_t>>, kCarriers> nco_seen;
    std::vector<std::pair<int64_t, int64_t>> holdover, forced_resets;
    std::vector<int64_t> realigns;
    std::array<bool, kCarriers> enabled{};
    std::array<std::vector<TakenResult>, kCarriers> taken, delivered;
    // Result words as the register file wrote them and as the host read
    // them at the end, each with its time in ps
    struct ResultWords {
        std::array<uint32_t, 5> word{};
        int64_t time_ps = 0;
    };
    std::array<std::vector<ResultWords>, kCarriers> result_writes, result_reads;
    std::vector<std::pair<int64_t, int64_t>> mem_resets;
    std::array<int64_t, kCarriers> capture_at, due_at;
    capture_at.fill(-1);
    due_at.fill(-1);
    std::set<int64_t> absent;
    int pll_f_loss = 0;
    std::string line;

    // Writes are stamped where each carrier's lead stage took them when the
    // run logs that, and where the host port delivered them otherwise.
    bool has_applied = false;
    while (std::getline(log, line))
        if (line.compare(0, 8, "applied ") == 0) {
            has_applied = true;
            break;
        }
    log.clear();
    log.seekg(0);

    // Same-stamp events go in the order of the specification's event table.
    std::multimap<std::pair<int64_t, int>, std::pair<int, Event>> pending;
    auto add = [&](int carrier, const Event& e) { pending.emplace(std::make_pair(e.stamp, int(e.type)), std::make_pair(carrier, e)); };

    while (std::getline(log, line)) {
        const LogLine entry = parse_log_line(line);
        const int c = entry.carrier;
        switch (entry.key) {
        case LogKey::kUnknown:
        case LogKey::kMalformed:
            ++bad_lines;
            break;

        // samples
        case LogKey::kRx: {
            const int64_t n = entry.sample;
            rx[n] = entry.value;
            if (entry.source >= 0 && stimulus_from < 0)
                stimulus_from = n;
            if (cancel_from > 0 && cancel_from_n < 0 && entry.source >= cancel_from)
                cancel_from_n = n;
            bool zero = entry.source < 0;
            for (const C32& x : entry.value)
                zero = zero && x.re == 0 && x.im == 0;
            if (zero)
                absent.insert(n);
            break;
        }
        case LogKey::kOut:
            if (entry.sample >= 0)
                outs.push_back(OutSample{entry.sample, entry.value, entry.time_ps});
            break;
        case LogKey::kTap:
            taps[entry.sample] = entry.value;
            break;

        // records
        case LogKey::kRecord:
        case LogKey::kRow:
            logged_records.push_back(entry.record);
            if (entry.record.stamped) {
                record_stamps.push_back({c, entry.record.stamp});
                ++records;
            } else {
                ++unstamped;
            }
            break;

        // register writes and restarts
        case LogKey::kConfig:
        case LogKey::kApplied:
            if (entry.key == LogKey::kConfig && has_applied)
                break;
            for (const LogEvent& e : log_events(entry))
                add(e.carrier, e.event);
            if (entry.words[0] & 1)
                enabled[size_t(c)] = true;
            ++bundles;
            break;
        case LogKey::kGlobal:
            for (const LogEvent& e : log_events(entry))
                add(e.carrier, e.event);
            break;
        case LogKey::kEvent:
            for (const LogEvent& e : log_events(entry))
                add(e.carrier, e.event);
            fault_events.push_back({entry.stamp, entry.text});
            ++events;
            break;
        case LogKey::kRestart:
            for (const LogEvent& e : log_events(entry))
                add(e.carrier, e.event);
            ++watchdog_restarts[size_t(c)];
            break;
        case LogKey::kRegister:
            registers[entry.words[0]] = entry.words[1];
            break;

        // testbench actions and clock events
        case LogKey::kHold:
            heartbeat_held[size_t(c)] += entry.level;
            break;
        case LogKey::kStuck:
            stuck_at[size_t(c)] = entry.sample;
            ++heartbeat_held[size_t(c)];
            break;
        case LogKey::kCut:
            cut_ps = entry.time_ps;
            break;
        case LogKey::kHoldover:
            if (entry.level)
                holdover.push_back({entry.time_ps, INT64_MAX});
            else if (!holdover.empty() && holdover.back().second == INT64_MAX)
                holdover.back().second = entry.time_ps;
            break;
        case LogKey::kRealign:
            realigns.push_back(entry.time_ps);
            break;
        case LogKey::kReset:
            if (entry.text == "rx" || entry.text == "tx")
                forced_resets.push_back({entry.from, entry.to});
            if (entry.text == "mem")
                mem_resets.push_back({entry.from, entry.to});
            break;
        case LogKey::kPllFrequencyLoss:
            pll_f_loss = entry.level;
            break;
        case LogKey::kEnd:
            tb_passed = entry.passed;
            tb_failed = entry.failed;
            break;

        // windows, record takes and correlator results
        case LogKey::kWindow:
            windows_seen.push_back(entry.window);
            break;
        case LogKey::kTake:
            takes.push_back({c, entry.sample});
            break;
        case LogKey::kNco:
            nco_seen[size_t(c)][entry.sample] = {entry.freq, entry.rate};
            break;
        case LogKey::kAcqStart:
            capture_at[size_t(c)] = entry.sample;
            break;
        case LogKey::kAcqDue:
            due_at[size_t(c)] = entry.sample;
            break;
        case LogKey::kAcq: {
            TakenResult r = entry.result;
            r.capture = capture_at[size_t(c)];
            r.due = due_at[size_t(c)];
            taken[size_t(c)].push_back(r);
            break;
        }
        case LogKey::kAcqDeliver:
            delivered[size_t(c)].push_back(entry.result);
            break;
        case LogKey::kAcqRegister:
        case LogKey::kAcqRead: {
            ResultWords w;
            std::copy(entry.words.begin(), entry.words.end(), w.word.begin());
            w.time_ps = entry.time_ps;
            (entry.key == LogKey::kAcqRegister ? result_writes : result_reads)[size_t(c)].push_back(w);
            break;
        }

        // logged, not compared here
        case LogKey::kUnstuck:
        case LogKey::kSeed:
        case LogKey::kStimulus:
        case LogKey::kGap:
        case LogKey::kStat:
            break;
        }
    }
    for (const auto& p : pending)
        model.add_event(p.second.first, p.second.second);

    // records of each relock, stored invalid by the design
    std::vector<int64_t> index_returns;
    for (const auto& f : fault_events)
        if (f.second == "index_return")
            index_returns.push_back(f.first);
    const std::vector<RelockRecord> relocked = relock_records(index_returns, logged_records);
    for (const Record& r : logged_records)
        model.add_record(r);
    for (const RelockRecord& r : relocked)
        std::printf("relock: carrier %d symbol %lld stamped %lld, at or after the return of %lld, stored invalid%s\n",
                    r.carrier, (long long)r.symbol, (long long)r.stamp, (long long)r.return_stamp,
                    r.intact ? "" : ", failing another check as well");

    check("run log complete", tb_passed >= 0 && bad_lines == 0 && !rx.empty() && !outs.empty(),
          format("%zu samples, %zu outputs, %d records, %d stored unstamped, %d register bundles, %d events, "
                 "%d unparsed lines", rx.size(), outs.size(), records, unstamped, bundles, events, bad_lines));
    check("stimulus reached the processing domain", stimulus_from >= 0, format("from sample %lld", (long long)stimulus_from));
    if (rx.empty() || outs.empty())
        return closing();

    // ---- model run over the stamped inputs ---------------------------------
    std::array<std::vector<WindowSeen>, kCarriers> model_windows;
    model.set_window_trace([&](const WindowTrace& t) {
        model_windows[size_t(t.carrier)].push_back(WindowSeen{t.carrier, t.symbol, t.valid ? 1 : 0, t.start + kFftSize - 1});
    });
    const int64_t last = rx.rbegin()->first;
    std::vector<SampleOut> expected(size_t(last + 1));
    std::vector<bool> present(size_t(last + 1), false);
    std::array<Mode, kCarriers> mode{};
    std::FILE* trace = trace_path.empty() ? nullptr : std::fopen(trace_path.c_str(), "w");
    std::array<std::vector<TakenResult>, kCarriers> model_taken;
    model.set_correlation_trace([&](const CorrelationTrace& t) {
        TakenResult r;
        r.boundary = t.boundary;
        r.capture = t.capture;
        r.due = t.due;
        r.offset = t.offset;
        r.peak = t.result.peak_index;
        r.magnitude = t.result.magnitude[size_t(t.result.peak_index)];
        r.total = t.result.total;
        r.detected = t.result.detected;
        model_taken[size_t(t.carrier)].push_back(r);
    });
    std::array<int64_t, kCarriers> nco_compared{}, nco_differ{};
    std::array<std::string, kCarriers> nco_first{};
    for (int64_t n = 0; n <= last; ++n) {
        auto it = rx.find(n);
        SampleOut& o = expected[size_t(n)];
        if (it != rx.end()) {
            model.step(it->second, &o);
            present[size_t(n)] = true;
        } else {
            model.skip(1, &o);
        }
        for (int c = 0; c < kCarriers; ++c) {
            const auto seen = nco_seen[size_t(c)].find(n);
            if (seen == nco_seen[size_t(c)].end() || n >= stuck_at[size_t(c)])
                continue;
            const Carrier& m = model.carrier(c);
            ++nco_compared[size_t(c)];
            if (seen->second.first != m.freq_word() || seen->second.second != m.rate())
                if (nco_differ[size_t(c)]++ == 0)
                    nco_first[size_t(c)] = format(", first at sample %lld: f %lld nu %d, model f %lld nu %d", (long long)n,
                                                  (long long)seen->second.first, seen->second.second,
                                                  (long long)m.freq_word(), m.rate());
        }
        for (int c = 0; c < kCarriers; ++c)
            if (o.mode[size_t(c)] != mode[size_t(c)] || n == 0) {
                std::printf("model: sample %lld carrier %d %s\n", (long long)n, c, mode_name(o.mode[size_t(c)]));
                mode[size_t(c)] = o.mode[size_t(c)];
            }
        if (trace)
            for (int c = 0; c < kCarriers; ++c)
                std::fprintf(trace, "%lld %d %d %d %d %d %d\n", (long long)n, c, int(o.mode[size_t(c)]),
                             o.output[size_t(c)].re, o.output[size_t(c)].im, o.replica[size_t(c)].re,
                             o.replica[size_t(c)].im);
    }
    if (trace)
        std::fclose(trace);

    // ---- every output sample, every carrier --------------------------------
    // The comparison starts with the first stimulus sample, because before
    // it the output path is still leaving holdover. Frames that leave while
    // the transmit side runs from the holdover clock carry zero. A reset of
    // the receive or transmit side leaves the frames from one frame before
    // it to the transmit side's next realignment undefined, and a processing
    // reset drops the outputs of the last samples still in the carriers.
    if (settle < 0)
        settle = stimulus_from < 0 ? 0 : stimulus_from;
    std::vector<std::pair<int64_t, int64_t>> quiet;
    int64_t unrealigned = 0;
    for (const auto& r : forced_resets) {
        int64_t end = INT64_MAX;
        for (int64_t t : realigns)
            if (t > r.second) { end = t; break; }
        if (end == INT64_MAX)
            ++unrealigned;
        quiet.push_back({r.first - 100000, end});
    }
    auto inside = [](const std::vector<std::pair<int64_t, int64_t>>& spans, int64_t a, int64_t b) {
        for (const auto& q : spans)
            if (a <= q.second && b >= q.first)
                return true;
        return false;
    };
    // The move into holdover cuts the frame on the wire, or two frames when
    // PLL_F stops, and the frames still in the transmit pipeline leave after
    // the edge clock restarts, with their samples. Every later frame in
    // holdover is zero. The move back cuts a frame as well, and the
    // realignment that follows skips the slots up to the marked sample. The
    // transmit side is not synchronized over that stretch, so only slots
    // without a received sample may be skipped there.
    constexpr int64_t kEntryWindowPs = 16 * 50000;
    const int64_t entry_cut_limit = pll_f_loss != 0 ? 2 : 1;
    std::vector<std::pair<int64_t, int64_t>> held, returns;
    for (const auto& h : holdover) {
        held.push_back({h.first, h.second});
        int64_t end = h.second;
        for (int64_t t : realigns)
            if (h.second != INT64_MAX && t > h.second) { end = t; break; }
        if (h.second != INT64_MAX)
            returns.push_back({h.second, end});
    }
    std::vector<int64_t> proc_resets;
    for (const auto& f : fault_events)
        if (f.second == "proc_reset")
            proc_resets.push_back(f.first);
    constexpr int64_t kResetCut = 3;
    int64_t compared = 0, in_cancel = 0, undefined = 0, held_zero = 0, held_bad = 0, cut = 0;
    std::array<int64_t, kCarriers> mismatches{}, compared_carrier{};
    std::array<std::string, kCarriers> first{};
    std::map<int64_t, int> seen;
    std::map<int64_t, int64_t> time_of;
    // The transmit side puts out zero for the first samples after its
    // realignment, at most kRestartZeros of them.
    constexpr int64_t kRestartZeros = 5;
    int64_t restart_zeros = 0, restart_run = -1;
    int64_t in_flight = 0;
    size_t flight_span = SIZE_MAX;
    bool flight_open = false;
    for (const OutSample& o : outs) {
        if (o.n > last || o.n < settle)
            continue;
        ++seen[o.n];
        time_of[o.n] = o.time_ps;
        if (inside(quiet, o.time_ps, o.time_ps)) {
            ++undefined;
            restart_run = 0;
            continue;
        }
        if (restart_run >= 0) {
            bool zero = true;
            for (const C32& v : o.value)
                zero = zero && v.re == 0 && v.im == 0;
            if (zero && restart_run < kRestartZeros) {
                ++restart_run;
                ++restart_zeros;
                continue;
            }
            restart_run = -1;
        }
        size_t span = SIZE_MAX;
        for (size_t i = 0; i < held.size(); ++i)
            if (o.time_ps >= held[i].first && o.time_ps <= held[i].second)
                span = i;
        if (span != SIZE_MAX) {
            bool zero = true;
            for (const C32& v : o.value)
                zero = zero && v.re == 0 && v.im == 0;
            if (span != flight_span) {
                flight_span = span;
                flight_open = true;
            }
            flight_open = flight_open && !zero && o.time_ps < held[span].first + kEntryWindowPs;
            if (!flight_open) {
                zero ? ++held_zero : ++held_bad;
                continue;
            }
            ++in_flight;
        }
        bool dropped = true;
        for (const C32& v : o.value)
            dropped = dropped && v.re == 0 && v.im == 0;
        bool before_reset = false;
        for (int64_t r : proc_resets)
            before_reset = before_reset || (o.n >= r - kResetCut && o.n < r);
        if (dropped && before_reset) {
            ++cut;
            continue;
        }
        const SampleOut& e = expected[size_t(o.n)];
        ++compared;
        for (int c = 0; c < kCarriers; ++c) {
            if (o.n >= stuck_at[size_t(c)])
                continue;
            ++compared_carrier[size_t(c)];
            const C32 want = e.output[size_t(c)];
            const C32 got = o.value[size_t(c)];
            if (e.mode[size_t(c)] == Mode::kCancel)
                ++in_cancel;
            if (got.re != want.re || got.im != want.im) {
                if (mismatches[size_t(c)]++ == 0)
                    first[size_t(c)] = format("sample %lld carrier %d: RTL (%d, %d), model (%d, %d), model mode %s, "
                                              "replica (%d, %d), input (%d, %d)",
                                              (long long)o.n, c, got.re, got.im, want.re, want.im,
                                              mode_name(e.mode[size_t(c)]), e.replica[size_t(c)].re,
                                              e.replica[size_t(c)].im,
                                              present[size_t(o.n)] ? rx[o.n][size_t(c)].re : 0,
                                              present[size_t(o.n)] ? rx[o.n][size_t(c)].im : 0);
            }
        }
    }
    for (int c = 0; c < kCarriers; ++c)
        check(format("carrier %d output bit-exact with the model", c),
              mismatches[size_t(c)] == 0 && compared_carrier[size_t(c)] > 0,
              (mismatches[size_t(c)] == 0 ? format("%lld samples", (long long)compared_carrier[size_t(c)])
                                          : format("%lld of %lld differ, first at %s", (long long)mismatches[size_t(c)],
                                                   (long long)compared_carrier[size_t(c)], first[size_t(c)].c_str()))
                  + (stuck_at[size_t(c)] < INT64_MAX
                         ? format(", up to its stopped boundaries at %lld", (long long)stuck_at[size_t(c)])
                         : std::string()));

    // ---- replica taps: the first replica sample that differs ---------------
    // The tap leaves the carrier a fixed number of strobes after its sample,
    // found as the offset that matches best over the run.
    if (!taps.empty()) {
        int best = 0;
        int64_t best_match = -1;
        for (int d = 0; d <= 6; ++d) {
            int64_t match = 0;
            for (int64_t n = settle; n + d <= last; ++n) {
                auto t = taps.find(n + d);
                if (t == taps.end()) continue;
                for (int c = 0; c < kCarriers; ++c) {
                    const C32 want = expected[size_t(n)].replica[size_t(c)];
                    if (n >= stuck_at[size_t(c)])
                        continue;
                    if ((want.re || want.im) && t->second[size_t(c)].re == want.re && t->second[size_t(c)].im == want.im)
                        ++match;
                }
            }
            if (match > best_match) { best_match = match; best = d; }
        }
        for (int c = 0; c < kCarriers; ++c) {
            int64_t bad = 0, nonzero = 0;
            std::string at;
            for (int64_t n = settle; n + best <= last && n < stuck_at[size_t(c)]; ++n) {
                auto t = taps.find(n + best);
                if (t == taps.end()) continue;
                const C32 want = expected[size_t(n)].replica[size_t(c)];
                const C32 got = t->second[size_t(c)];
                bool before_reset = false;
                for (int64_t r : proc_resets)
                    before_reset = before_reset || (n >= r - kResetCut && n < r);
                if (before_reset && got.re == 0 && got.im == 0)
                    continue;
                nonzero += (want.re || want.im);
                if (got.re != want.re || got.im != want.im) {
                    if (bad++ == 0)
                        at = format(", first at sample %lld: RTL (%d, %d), model (%d, %d), model mode %s", (long long)n,
                                    got.re, got.im, want.re, want.im, mode_name(expected[size_t(n)].mode[size_t(c)]));
                }
            }
            // A carrier that the run never enables must keep its replica at zero.
            if (!enabled[size_t(c)])
                check(format("carrier %d never enabled, replica zero in the design and the model", c),
                      bad == 0 && nonzero == 0,
                      format("%lld non-zero model samples, %lld differ%s", (long long)nonzero, (long long)bad,
                             at.c_str()));
            else
                check(format("carrier %d replica bit-exact with the model", c), bad == 0 && nonzero > 0,
                      format("%lld non-zero samples, %lld differ, tap %d strobes late%s", (long long)nonzero,
                             (long long)bad, best, at.c_str()));
        }
    }

    // ---- frequency word and Doppler rate after every traced boundary -------
    for (int c = 0; c < kCarriers; ++c)
        if (enabled[size_t(c)])
            check(format("carrier %d f and nu equal the model's after every boundary", c),
                  nco_compared[size_t(c)] > 0 && nco_differ[size_t(c)] == 0,
                  format("%lld boundaries, %lld differ%s", (long long)nco_compared[size_t(c)],
                         (long long)nco_differ[size_t(c)], nco_first[size_t(c)].c_str()));

    // ---- window sequence: symbol, use and last sample of every window ------
    // The descriptor leaves the design a fixed number of strobes after the
    // window's last sample, taken from the first window of the run. Windows
    // that end after the last logged sample are left out of both lists.
    for (int c = 0; c < kCarriers; ++c) {
        std::vector<WindowSeen> design, model_list;
        for (const WindowSeen& w : windows_seen)
            if (w.carrier == c && w.sample >= settle && w.sample < stuck_at[size_t(c)])
                design.push_back(w);
        int64_t end = design.empty() ? last : std::min(last - 8, design.back().sample);
        if (stuck_at[size_t(c)] < INT64_MAX)
            end = std::min(end, stuck_at[size_t(c)] - 1);
        for (const WindowSeen& w : model_windows[size_t(c)])
            if (w.sample >= settle && w.sample <= end)
                model_list.push_back(w);
        while (!design.empty() && design.back().sample > end)
            design.pop_back();
        int64_t offset = 0;
        if (!design.empty() && !model_list.empty())
            offset = design.front().sample - model_list.front().sample;
        size_t differ = 0;
        std::string at;
        const size_t count = std::max(design.size(), model_list.size());
        for (size_t i = 0; i < count; ++i) {
            const bool both = i < design.size() && i < model_list.size();
            const bool same = both && design[i].symbol == model_list[i].symbol && design[i].usable == model_list[i].usable &&
                              design[i].sample - model_list[i].sample == offset;
            if (!same && differ++ == 0)
                at = both ? format(", first window %zu: design symbol %lld use %d ending %lld, model symbol %lld use %d ending %lld",
                                   i, (long long)design[i].symbol, design[i].usable, (long long)design[i].sample,
                                   (long long)model_list[i].symbol, model_list[i].usable, (long long)model_list[i].sample)
                          : format(", design %zu windows, model %zu", design.size(), model_list.size());
        }
        const bool expected = !model_list.empty() || design.empty();
        check(format("carrier %d window sequence equal to the model's", c), differ == 0 && expected,
              format("%zu windows, %zu usable, descriptor %lld samples after the last%s", model_list.size(),
                     size_t(std::count_if(model_list.begin(), model_list.end(), [](const WindowSeen& w) { return w.usable != 0; })),
                     (long long)offset, at.c_str()));
    }

    // ---- records reach the carriers at their stamps --------------------------
    {
        std::array<std::vector<int64_t>, kCarriers> stamped, taken;
        for (const auto& r : record_stamps)
            if (r.first >= 0 && r.first < kCarriers)
                stamped[size_t(r.first)].push_back(r.second);
        for (const auto& t : takes)
            if (t.first >= 0 && t.first < kCarriers)
                taken[size_t(t.first)].push_back(t.second);
        // The last record of a carrier may be stamped too close to the end
        // of the run to be taken.
        int64_t compared_takes = 0, late = 0, untaken = 0;
        std::string at;
        for (int c = 0; c < kCarriers; ++c) {
            const size_t s = stamped[size_t(c)].size(), t = taken[size_t(c)].size();
            if (t > s || t + 1 < s)
                untaken += int64_t(s) - int64_t(t);
            for (size_t i = 0; i < std::min(s, t); ++i) {
                ++compared_takes;
                if (taken[size_t(c)][i] != stamped[size_t(c)][i] && late++ == 0)
                    at = format(", first carrier %d record %zu stamped %lld, taken %lld", c, i,
                                (long long)stamped[size_t(c)][i], (long long)taken[size_t(c)][i]);
            }
        }
        check("every record taken by its carrier at its stamp", late == 0 && untaken == 0 && compared_takes > 0,
              format("%lld records, %lld taken elsewhere, %lld not taken%s", (long long)compared_takes, (long long)late,
                     (long long)untaken, at.c_str()));
    }

    if (!holdover.empty() || !quiet.empty() || !proc_resets.empty())
        check("outputs at the pins through holdover and resets", held_bad == 0 && unrealigned == 0,
              format("%lld frames zero in holdover, %lld not zero, %lld in flight at the entry and compared, %lld "
                     "undefined around %zu receive or transmit resets (%lld without a realignment after) and %lld "
                     "zero after their realignments, %lld zero outputs before %zu processing resets",
                     (long long)held_zero, (long long)held_bad, (long long)in_flight, (long long)undefined,
                     forced_resets.size(), (long long)unrealigned, (long long)restart_zeros, (long long)cut,
                     proc_resets.size()));

    // ---- correlator results, in the order each carrier took them ------------
    // The design logs a result only as its carrier takes it, so both lists end
    // with the last result due inside the run.
    for (int c = 0; c < kCarriers; ++c) {
        const auto& want = model_taken[size_t(c)];
        const auto& got = taken[size_t(c)];
        if (want.empty() && got.empty())
            continue;
        std::string at;
        size_t same = 0;
        for (; same < std::min(want.size(), got.size()); ++same) {
            const TakenResult& w = want[same];
            const TakenResult& g = got[same];
            if (w.boundary != g.boundary || w.capture != g.capture || w.due != g.due || w.offset != g.offset ||
                w.peak != g.peak || w.magnitude != g.magnitude || w.total != g.total || w.detected != g.detected) {
                at = format(", step %zu: RTL %s; model %s", same, describe(g).c_str(), describe(w).c_str());
                break;
            }
        }
        size_t found = 0;
        for (const TakenResult& w : want)
            found += w.detected;
        check(format("carrier %d correlator results equal the model's", c),
              same == want.size() && want.size() == got.size(),
              format("%zu of %zu steps equal, %zu in the design, %zu with a peak%s", same, want.size(), got.size(),
                     found, at.c_str()));
    }

    // ---- correlator results in the host registers ----------------------------
    // Every result that the correlator hands to a carrier must reach the
    // carrier's CAR_ACQ words, in order and with the words of
    // specification 9 as the model produced them for every result the
    // carrier took. A result handed over but never taken (the carrier left
    // acquire mode after it, or the run ended first) is compared with the
    // design's own result only. The host's read at the end must show the
    // last result written before it and the count of results since the
    // last mem reset.
    auto result_words = [](const TakenResult& r) {
        return std::array<uint32_t, 4>{uint32_t(r.detected != 0) << 31 | uint32_t(r.magnitude & 0x1FFF),
                                       uint32_t(r.total & 0x7FFFFF), uint32_t(int32_t(r.peak) - 512),
                                       uint32_t(int32_t(r.offset))};
    };
    auto same_result = [](const TakenResult& a, const TakenResult& b) {
        return a.offset == b.offset && a.peak == b.peak && a.magnitude == b.magnitude && a.total == b.total &&
               a.detected == b.detected;
    };
    auto words_text = [](const std::array<uint32_t, 4>& w) {
        return format("%08x %08x %08x %08x", w[0], w[1], w[2], w[3]);
    };
    int64_t last_mem_reset = -1;
    for (const auto& r : mem_resets)
        last_mem_reset = std::max(last_mem_reset, r.second);
    for (int c = 0; c < kCarriers; ++c) {
        const auto& handed = delivered[size_t(c)];
        const auto& writes = result_writes[size_t(c)];
        const auto& reads = result_reads[size_t(c)];
        if (handed.empty() && writes.empty() && model_taken[size_t(c)].empty() && taken[size_t(c)].empty())
            continue;
        std::string at;
        size_t took = 0, untaken = 0, to_model = 0;
        for (size_t i = 0; i < handed.size(); ++i) {
            std::array<uint32_t, 4> got{};
            if (i < writes.size())
                std::copy(writes[i].word.begin(), writes[i].word.begin() + 4, got.begin());
            if (i >= writes.size() || got != result_words(handed[i])) {
                if (at.empty())
                    at = i >= writes.size() ? format(", result %zu handed over but never written", i)
                                            : format(", result %zu: registers %s, handed over %s", i,
                                                     words_text(got).c_str(), words_text(result_words(handed[i])).c_str());
                continue;
            }
            if (took < taken[size_t(c)].size() && same_result(taken[size_t(c)][took], handed[i])) {
                if (took >= model_taken[size_t(c)].size()) {
                    if (at.empty())
                        at = format(", result %zu taken by the carrier, none in the model", i);
                } else if (got != result_words(model_taken[size_t(c)][took])) {
                    if (at.empty())
                        at = format(", result %zu: registers %s, model %s", i, words_text(got).c_str(),
                                    words_text(result_words(model_taken[size_t(c)][took])).c_str());
                } else {
                    ++to_model;
                }
                ++took;
            } else {
                ++untaken;
            }
        }
        if (at.empty() && writes.size() != handed.size())
            at = format(", %zu written, %zu handed over", writes.size(), handed.size());
        if (at.empty() && took != taken[size_t(c)].size())
            at = format(", %zu results taken by the carrier, %zu of them handed over first", taken[size_t(c)].size(), took);

        // the host's read at the end of the run
        std::string read_text = "no host read";
        if (reads.empty()) {
            if (at.empty())
                at = ", CAR_ACQ words never read";
        } else {
            const ResultWords& r = reads.back();
            uint32_t count = 0;
            std::array<uint32_t, 4> last{};
            for (const ResultWords& w : writes)
                if (w.time_ps < r.time_ps && w.time_ps > last_mem_reset) {
                    ++count;
                    std::copy(w.word.begin(), w.word.begin() + 4, last.begin());
                }
            const std::array<uint32_t, 4> shown{r.word[0], r.word[1], r.word[2], r.word[3]};
            read_text = format("host read %s, CAR_ACQ_STEPS %u", words_text(shown).c_str(), r.word[4]);
            if (at.empty() && (shown != last || r.word[4] != count))
                at = format(", host read %s steps %u, registers written %s steps %u", words_text(shown).c_str(),
                            r.word[4], words_text(last).c_str(), count);
        }
        check(format("carrier %d CAR_ACQ registers equal the model's results", c), at.empty(),
              format("%zu results handed over and written, %zu equal to the model's, %zu never taken by the carrier, "
                     "%s%s",
                     writes.size(), to_model, untaken, read_text.c_str(), at.c_str()));
    }
    {
        auto owner = registers.find(0x000E);
        const uint32_t want = model.correlator_owner();
        check("CORR_OWNER equal to the model's at the end", owner != registers.end() && owner->second == want,
              owner == registers.end() ? "CORR_OWNER not read"
                                       : format("register 0x%x, model 0x%x", owner->second, want));
    }

    // Every sample index from the first compared to the last exactly once,
    // but for the frames cut at a holdover entry, the slots without a sample
    // skipped at the return, and the indices that the transmit side skips
    // when it restarts after a reset of its own side or the receive side.
    int64_t missing = 0, skipped = 0, repeated = 0, entry_cut = 0, return_skipped = 0;
    if (!seen.empty()) {
        int64_t before = seen.begin()->first;
        for (int64_t n = seen.begin()->first; n <= seen.rbegin()->first; ++n) {
            auto it = seen.find(n);
            if (it == seen.end()) {
                auto next = seen.upper_bound(n);
                if (next == seen.end()) {
                    ++missing;
                    continue;
                }
                const int64_t from = time_of[before], to = time_of[next->first];
                int64_t gap_entry = 0;
                for (const auto& h : holdover)
                    gap_entry += from < h.first && to > h.first;
                if (inside(quiet, from, to))
                    ++skipped;
                else if (gap_entry == 1 && next->first - before - 1 <= entry_cut_limit)
                    ++entry_cut;
                else if (inside(returns, from, to) && absent.count(n))
                    ++return_skipped;
                else
                    ++missing;
            } else {
                before = n;
                if (it->second > 1) ++repeated;
            }
        }
    }
    check("every sample index output once", missing == 0 && repeated == 0 && !seen.empty(),
          format("%lld missing, %lld cut at a holdover entry (at most %lld each), %lld slots without a sample "
                 "skipped at a holdover return, %lld skipped by a transmit restart after a reset, %lld repeated",
                 (long long)missing, (long long)entry_cut, (long long)entry_cut_limit, (long long)return_skipped,
                 (long long)skipped, (long long)repeated));

    // A case written for it must have a carrier take the record that
    // completes a relock, whose other checks pass, and ask for its replica.
    // The first symbol built after a start follows two windows of the
    // carrier, so the windows of the two symbols before it show that the
    // build was asked for.
    if (expect_relock) {
        auto window_after = [&](int carrier, int64_t symbol, int64_t after) {
            for (const WindowSeen& w : windows_seen)
                if (w.carrier == carrier && w.symbol == symbol && w.sample > after)
                    return &w;
            return static_cast<const WindowSeen*>(nullptr);
        };
        std::string built;
        for (const RelockRecord& r : relocked) {
            const bool taken =
                std::find(takes.begin(), takes.end(), std::make_pair(r.carrier, r.stamp)) != takes.end();
            const WindowSeen* own = window_after(r.carrier, r.symbol, r.stamp);
            if (r.intact && taken && own && window_after(r.carrier, r.symbol - 1, r.stamp) &&
                window_after(r.carrier, r.symbol - 2, r.stamp))
                built += format(" carrier %d symbol %lld stamped %lld (return %lld), window use %d;", r.carrier,
                                (long long)r.symbol, (long long)r.stamp, (long long)r.return_stamp, own->usable);
        }
        check("record that completes a relock taken and its replica asked for", !built.empty(),
              format("%zu records at or after %zu returns,", relocked.size(), index_returns.size()) +
                  (built.empty() ? std::string(" none built") : built));
    }

    // With a stimulus line given, cancel mode counts only from its sample, so
    // a carrier must be back in cancel mode after a loss or reset before it.
    if (expect_cancel > 0) {
        const int64_t from = cancel_from > 0 ? (cancel_from_n < 0 ? INT64_MAX : cancel_from_n) : 0;
        int cancel_carriers = 0;
        for (int c = 0; c < kCarriers; ++c) {
            bool reached = false;
            for (const OutSample& o : outs)
                if (o.n <= last && o.n >= from && expected[size_t(o.n)].mode[size_t(c)] == Mode::kCancel)
                    reached = true;
            cancel_carriers += reached;
        }
        check(cancel_from > 0 ? format("carriers in cancel mode from stimulus line %lld (sample %lld) and compared there",
                                       (long long)cancel_from, (long long)from)
                              : std::string("carriers reach cancel mode and are compared there"),
              cancel_carriers >= expect_cancel,
              format("%d of %d, %lld carrier-samples in cancel", cancel_carriers, expect_cancel,
                     (long long)in_cancel));
    }

    // ---- index-bus cut: time to pass-through at the pins -------------------
    // A carrier counts as switched at the first output after the cut from
    // which the design's replica tap stays zero for 64 samples. A carrier
    // that is not in converge or cancel mode at the cut is left out, and at
    // least one must be.
    if (cut_ps >= 0) {
        double worst = 0;
        bool all = true;
        int running = 0;
        for (int c = 0; c < kCarriers; ++c) {
            int64_t at = -1;
            bool was_running = false;
            for (size_t i = 0; i < outs.size() && at < 0; ++i) {
                const OutSample& o = outs[i];
                if (o.n > last || o.time_ps < cut_ps)
                    continue;
                const Mode m = expected[size_t(o.n)].mode[size_t(c)];
                if (m == Mode::kConverge || m == Mode::kCancel)
                    was_running = true;
                bool quiet = true;
                for (int64_t k = o.n; k < o.n + 64 && quiet; ++k) {
                    auto t = taps.find(k);
                    quiet = t != taps.end() && t->second[size_t(c)].re == 0 && t->second[size_t(c)].im == 0;
                }
                if (quiet && m == Mode::kPassThrough)
                    at = o.time_ps;
            }
            if (at >= 0 && !was_running) {
                std::printf("index bus cut: carrier %d not running at the cut\n", c);
                continue;
            }
            const double us = at < 0 ? 1e9 : double(at - cut_ps) * 1e-6;
            std::printf("index bus cut: carrier %d in pass-through at the pins %.2f us after the cut\n", c, us);
            worst = std::max(worst, us);
            all = all && at >= 0;
            ++running;
        }
        check("index-bus cut to pass-through within one symbol on every running carrier",
              all && running > 0 && worst < 57.6,
              format("worst %.2f us against 57.6 us, %d carriers running", worst, running));
    }
    // ---- watchdog restarts and the restart counters ------------------------
    // A carrier whose heartbeat was held must have been restarted by the
    // watchdog, and no other carrier. Every CAR_RESTARTS read at the end of
    // the run must equal the model's count of watchdog and fault restarts.
    int held_total = 0;
    for (int c = 0; c < kCarriers; ++c)
        held_total += heartbeat_held[size_t(c)];
    if (held_total > 0) {
        bool right = true;
        std::string counts;
        for (int c = 0; c < kCarriers; ++c) {
            right = right && (heartbeat_held[size_t(c)] > 0) == (watchdog_restarts[size_t(c)] > 0);
            counts += format(" %d", watchdog_restarts[size_t(c)]);
        }
        check("watchdog restarts the held carrier alone", right, "restarts of carriers 0 to 3:" + counts);
        auto fault = registers.find(0x0004);
        check("FAULT watchdog bit set", fault != registers.end() && (fault->second >> 5 & 1),
              fault == registers.end() ? "FAULT not read" : format("FAULT 0x%08x", fault->second));
    }
    if (held_total > 0 || !registers.empty()) {
        bool right = true;
        std::string counts;
        for (int c = 0; c < kCarriers; ++c) {
            auto it = registers.find(0x100u * uint32_t(c + 1) + 0x16);
            const int64_t want = model.carrier(c).restarts();
            right = right && it != registers.end() && int64_t(it->second) == want;
            counts += it == registers.end() ? " -" : format(" %u/%lld", it->second, (long long)want);
        }
        check("CAR_RESTARTS equal the model's restarts", right, "register/model of carriers 0 to 3:" + counts);
    }

    if (tb_failed > 0)
        std::printf("note: the testbench itself reported %d failed checks\n", tb_failed);
    return closing();
}

int usage() {
    std::fprintf(stderr,
                 "usage: replay prepare --case FILE --vectors DIR --out DIR\n"
                 "       replay check --log FILE [--settle N] [--trace FILE] [--expect-cancel N] [--expect-relock 1]\n"
                 "                    [--cancel-from LINE]\n");
    return 2;
}

}  // namespace

int main(int argc, char** argv) {
    if (argc < 2)
        return usage();
    const std::string cmd = argv[1];
    std::map<std::string, std::string> opt;
    for (int i = 2; i + 1 < argc; i += 2)
        opt[argv[i]] = argv[i + 1];
    if (cmd == "prepare") {
        if (!opt.count("--case") || !opt.count("--vectors") || !opt.count("--out"))
            return usage();
        return prepare(opt["--case"], opt["--vectors"], opt["--out"]);
    }
    if (cmd == "check") {
        if (!opt.count("--log"))
            return usage();
        const int64_t settle = opt.count("--settle") ? std::atoll(opt["--settle"].c_str()) : -1;
        const int expect_cancel = opt.count("--expect-cancel") ? std::atoi(opt["--expect-cancel"].c_str()) : 0;
        const int64_t cancel_from = opt.count("--cancel-from") ? std::atoll(opt["--cancel-from"].c_str()) : 0;
        return replay(opt["--log"], settle, opt.count("--trace") ? opt["--trace"] : "", expect_cancel,
                      opt.count("--expect-relock") && opt["--expect-relock"] == "1", cancel_from);
    }
    return usage();
}
