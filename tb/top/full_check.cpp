// ============================================================================
// full_check.cpp : streamed model replay and figures of a long run
// ============================================================================
#include <algorithm>
#include <cmath>
#include <complex>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <map>
#include <memory>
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
    std::fflush(stdout);
    ok ? ++g_passed : ++g_failed;
}

std::string format(const char* fmt, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* fmt, ...) {
    char buf[2048];
    va_list ap;
    va_start(ap, fmt);
    std::vsnprintf(buf, sizeof buf, fmt, ap);
    va_end(ap);
    return buf;
}

// ---- specification values ------------------------------------------------------
constexpr double kSampleRate  = 20e6;
constexpr double kSymbolRate  = kSampleRate / kSymbol;
constexpr double kIndexRate   = kSymbolRate * kActive;
constexpr double kRowWords    = 424;
constexpr double kRefreshes64 = 8192;
constexpr double kProcHz      = 80e6;
constexpr int    kFlushDepth  = 256;
constexpr int    kPrefetchDepth = 512;
constexpr double kLatencyMax  = 64;
// Rows and records arrive once a symbol, so a count over a window of N
// symbols is off by up to 1/N (400 ppm over 0.15 s), and the testbench's
// clocks run up to 60 ppm off. Rates are held to 0.1%.
constexpr double kRateTolerance = 1e-3;
constexpr int64_t kNoLead = int64_t(1) << 40;

constexpr int64_t kBlock = 1000000;  // 50 ms of samples
// The model runs this many samples behind the newest logged sample, so that
// every record and register write stamped for a sample is read before it.
constexpr int64_t kLag = 4096;
constexpr int64_t kRing = 1 << 17;
constexpr int kTapDelays = 7;

struct Slot {
    int64_t n = -1;
    bool has_rx = false, has_tap = false, has_out = false, modeled = false;
    int64_t line = -1;
    std::array<C32, kCarriers> rx{}, tap{}, out{};
    std::array<std::complex<double>, kCarriers> echo{}, far{}, noise{};
    SampleOut expected;
};

struct Block {
    double echo = 0, error = 0;
    int64_t cancel = 0, samples = 0;
};

bool same(const TakenResult& a, const TakenResult& b) {
    return a.boundary == b.boundary && a.capture == b.capture && a.due == b.due && a.offset == b.offset &&
           a.peak == b.peak && a.magnitude == b.magnitude && a.total == b.total && a.detected == b.detected;
}

using Stat = std::map<std::string, double>;

class Checker {
public:
    Checker(const Scenario& sc, double settle_s) : sc_(sc), settle_(int64_t(settle_s * kSampleRate)), ring_(kRing) {
        for (int c = 0; c < kCarriers; ++c)
            if (sc_.enabled[size_t(c)])
                gens_[size_t(c)] = std::make_unique<ChannelGenerator>(sc_.channel[size_t(c)]);
        model_.set_window_trace([this](const WindowTrace& t) {
            model_windows_[size_t(t.carrier)].push_back(
                WindowSeen{t.carrier, t.symbol, t.valid ? 1 : 0, t.start + kFftSize - 1});
        });
        model_.set_correlation_trace([this](const CorrelationTrace& t) {
            TakenResult r;
            r.boundary = t.boundary;
            r.capture = t.capture;
            r.due = t.due;
            r.offset = t.offset;
            r.peak = t.result.peak_index;
            r.magnitude = t.result.magnitude[size_t(t.result.peak_index)];
            r.total = t.result.total;
            r.detected = t.result.detected;
            model_taken_[size_t(t.carrier)].push_back(r);
        });
        capture_at_.fill(-1);
        due_at_.fill(-1);
        cancel_at_.fill(-1);
        mode_.fill(Mode::kPassThrough);
    }

    void line(const std::string& text);
    int finish();

private:
    Slot& slot(int64_t n) { return ring_[size_t(n & (kRing - 1))]; }
    Slot& fresh(int64_t n) {
        Slot& s = slot(n);
        if (s.n != n) {
            s = Slot();
            s.n = n;
        }
        return s;
    }
    void on_rx(int64_t n, const std::array<C32, kCarriers>& v, int64_t source);
    void on_out(int64_t n, const std::array<C32, kCarriers>& v, int64_t time_ps);
    void advance(int64_t upto);
    void step_model(int64_t m);
    void compare_out(const Slot& s);
    void add_event(int carrier, const Event& e);
    bool stat_window(const Stat** from, const Stat** to) const;
    double stat(const Stat& s, const std::string& key) const;
    void figures();

    const Scenario& sc_;
    const int64_t settle_;
    std::array<std::unique_ptr<ChannelGenerator>, kCarriers> gens_;
    Canceller model_;
    std::vector<Slot> ring_;
    std::multimap<std::pair<int64_t, int>, std::pair<int, Event>> pending_;

    int64_t next_model_ = 0, newest_rx_ = -1, next_line_ = 0, stimulus_from_ = -1;
    int64_t bad_lines_ = 0, late_entries_ = 0, overruns_ = 0, channel_differ_ = 0, unsupported_ = 0;
    std::string unsupported_what_, late_what_;
    int64_t rx_count_ = 0, out_count_ = 0, compared_ = 0, in_cancel_ = 0;
    int64_t last_out_ = -1, out_missing_ = 0, out_repeated_ = 0, out_unmodeled_ = 0;
    std::array<int64_t, kCarriers> mismatches_{};
    std::array<std::string, kCarriers> first_{};
    std::array<std::array<int64_t, kTapDelays>, kCarriers> tap_match_{}, tap_bad_{};
    std::array<std::array<std::string, kTapDelays>, kCarriers> tap_first_{};
    std::array<int64_t, kCarriers> tap_nonzero_{};
    int records_ = 0, unstamped_ = 0, applied_ = 0, events_ = 0, tb_passed_ = -1, tb_failed_ = -1;
    std::vector<std::pair<int, int64_t>> takes_, record_stamps_;
    std::vector<WindowSeen> windows_seen_;
    std::array<std::vector<WindowSeen>, kCarriers> model_windows_;
    std::array<std::vector<TakenResult>, kCarriers> taken_, model_taken_;
    std::array<int64_t, kCarriers> capture_at_, due_at_, cancel_at_;
    std::array<int64_t, kCarriers> leave_cancel_{};
    std::array<Mode, kCarriers> mode_;
    std::array<std::vector<Block>, kCarriers> blocks_;
    std::vector<Stat> stats_;
    std::map<uint32_t, uint32_t> registers_;
};

void Checker::add_event(int carrier, const Event& e) {
    if (e.stamp < next_model_ && late_entries_++ == 0)
        late_what_ = format("event type %d stamped %lld read with the model at %lld", int(e.type), (long long)e.stamp,
                            (long long)next_model_);
    pending_.emplace(std::make_pair(e.stamp, int(e.type)), std::make_pair(carrier, e));
}

void Checker::on_rx(int64_t n, const std::array<C32, kCarriers>& v, int64_t source) {
    if (n < next_model_ || (newest_rx_ >= 0 && n <= newest_rx_)) {
        ++bad_lines_;
        return;
    }
    advance(n - kLag);
    if (n - next_model_ >= kRing) {
        ++overruns_;
        advance(n - kRing + 1);
    }
    Slot& s = fresh(n);
    s.has_rx = true;
    s.rx = v;
    s.line = source;
    newest_rx_ = n;
    ++rx_count_;
    if (source >= 0 && stimulus_from_ < 0)
        stimulus_from_ = n;

    // channel of the stimulus line, regenerated to split the input into
    // echo, far carrier and noise
    if (source >= 0) {
        if (source < next_line_) {
            ++channel_differ_;
            return;
        }
        std::vector<Record> recs;
        ChannelSample cs[kCarriers];
        while (next_line_ <= source) {
            for (int c = 0; c < kCarriers; ++c)
                if (gens_[size_t(c)]) {
                    recs.clear();
                    cs[c] = gens_[size_t(c)]->step(&recs);
                }
            ++next_line_;
        }
        for (int c = 0; c < kCarriers; ++c) {
            if (!gens_[size_t(c)])
                continue;
            s.echo[size_t(c)] = cs[c].echo;
            s.far[size_t(c)] = cs[c].far;
            s.noise[size_t(c)] = cs[c].noise;
            if (cs[c].rx.re != v[size_t(c)].re || cs[c].rx.im != v[size_t(c)].im)
                ++channel_differ_;
        }
    }
}

void Checker::advance(int64_t upto) {
    while (next_model_ <= upto)
        step_model(next_model_);
}

void Checker::step_model(int64_t m) {
    while (!pending_.empty() && pending_.begin()->first.first <= m) {
        model_.add_event(pending_.begin()->second.first, pending_.begin()->second.second);
        pending_.erase(pending_.begin());
    }
    Slot& s = slot(m);
    const bool present = s.n == m && s.has_rx;
    if (s.n != m) {
        s = Slot();
        s.n = m;
    }
    if (present)
        model_.step(s.rx, &s.expected);
    else
        model_.skip(1, &s.expected);
    s.modeled = true;
    next_model_ = m + 1;

    for (int c = 0; c < kCarriers; ++c) {
        const Mode mode = s.expected.mode[size_t(c)];
        if (mode != mode_[size_t(c)] || m == 0) {
            std::printf("model: sample %lld carrier %d %s\n", (long long)m, c, mode_name(mode));
            if (mode == Mode::kCancel && cancel_at_[size_t(c)] < 0)
                cancel_at_[size_t(c)] = m;
            if (mode_[size_t(c)] == Mode::kCancel && mode != Mode::kCancel)
                ++leave_cancel_[size_t(c)];
            mode_[size_t(c)] = mode;
        }
    }

    // replica taps, at each delay the tap may trail its sample by
    if (m >= stimulus_from_ && stimulus_from_ >= 0)
        for (int d = 0; d < kTapDelays; ++d) {
            const Slot& t = slot(m + d);
            if (t.n != m + d || !t.has_tap)
                continue;
            for (int c = 0; c < kCarriers; ++c) {
                const C32 want = s.expected.replica[size_t(c)];
                const C32 got = t.tap[size_t(c)];
                if (d == 0)
                    tap_nonzero_[size_t(c)] += (want.re || want.im);
                if (got.re == want.re && got.im == want.im) {
                    tap_match_[size_t(c)][size_t(d)] += (want.re || want.im);
                } else if (tap_bad_[size_t(c)][size_t(d)]++ == 0) {
                    tap_first_[size_t(c)][size_t(d)] =
                        format(", first at sample %lld: RTL (%d, %d), model (%d, %d), model mode %s", (long long)m,
                               got.re, got.im, want.re, want.im, mode_name(s.expected.mode[size_t(c)]));
                }
            }
        }
    if (s.has_out)
        compare_out(s);
}

void Checker::on_out(int64_t n, const std::array<C32, kCarriers>& v, int64_t time_ps) {
    (void)time_ps;
    if (n < 0)
        return;
    ++out_count_;
    if (last_out_ >= 0) {
        if (n <= last_out_)
            ++out_repeated_;
        else
            out_missing_ += n - last_out_ - 1;
    }
    last_out_ = std::max(last_out_, n);
    Slot& s = slot(n);
    if (s.n != n || n < next_model_ - kRing / 2) {
        ++out_unmodeled_;
        return;
    }
    s.out = v;
    s.has_out = true;
    if (s.modeled)
        compare_out(s);
}

void Checker::compare_out(const Slot& s) {
    if (stimulus_from_ < 0 || s.n < stimulus_from_)
        return;
    ++compared_;
    for (int c = 0; c < kCarriers; ++c) {
        const C32 want = s.expected.output[size_t(c)];
        const C32 got = s.out[size_t(c)];
        const bool cancel = s.expected.mode[size_t(c)] == Mode::kCancel;
        in_cancel_ += cancel;
        if ((got.re != want.re || got.im != want.im) && mismatches_[size_t(c)]++ == 0)
            first_[size_t(c)] = format("sample %lld carrier %d: RTL (%d, %d), model (%d, %d), model mode %s, replica "
                                       "(%d, %d), input (%d, %d)",
                                       (long long)s.n, c, got.re, got.im, want.re, want.im,
                                       mode_name(s.expected.mode[size_t(c)]), s.expected.replica[size_t(c)].re,
                                       s.expected.replica[size_t(c)].im, s.rx[size_t(c)].re, s.rx[size_t(c)].im);

        // residual echo of the design's own output, in 50 ms blocks of the
        // stimulus line as the model's long run counts them
        if (s.line < 0 || !gens_[size_t(c)])
            continue;
        const size_t b = size_t(s.line / kBlock);
        auto& blocks = blocks_[size_t(c)];
        if (blocks.size() <= b)
            blocks.resize(b + 1);
        const std::complex<double> out(got.re, got.im);
        blocks[b].echo += std::norm(s.echo[size_t(c)]);
        blocks[b].error += std::norm(out - s.far[size_t(c)] - s.noise[size_t(c)]);
        blocks[b].samples += 1;
        blocks[b].cancel += cancel;
    }
}

void Checker::line(const std::string& text) {
    const LogLine entry = parse_log_line(text);
    const int c = entry.carrier;
    switch (entry.key) {
    case LogKey::kUnknown:
    case LogKey::kMalformed:
        ++bad_lines_;
        break;

    // samples
    case LogKey::kRx:
        on_rx(entry.sample, entry.value, entry.source);
        break;
    case LogKey::kOut:
        on_out(entry.sample, entry.value, entry.time_ps);
        break;
    case LogKey::kTap: {
        if (entry.sample < next_model_) {
            ++bad_lines_;
            break;
        }
        Slot& s = fresh(entry.sample);
        s.tap = entry.value;
        s.has_tap = true;
        break;
    }

    // records
    case LogKey::kRecord:
    case LogKey::kRow: {
        const Record& r = entry.record;
        if (r.stamp < next_model_ && late_entries_++ == 0)
            late_what_ = format("record of carrier %d stamped %lld read with the model at %lld", r.carrier,
                                (long long)r.stamp, (long long)next_model_);
        model_.add_record(r);
        if (r.stamped) {
            record_stamps_.push_back({r.carrier, r.stamp});
            ++records_;
        } else {
            ++unstamped_;
        }
        break;
    }

    // register writes and restarts
    case LogKey::kApplied:
        for (const LogEvent& e : log_events(entry))
            add_event(e.carrier, e.event);
        ++applied_;
        break;
    case LogKey::kConfig:
        // the host port's copy of a bundle, stamped where "applied" is not
        break;
    case LogKey::kGlobal:
        for (const LogEvent& e : log_events(entry))
            add_event(e.carrier, e.event);
        break;
    case LogKey::kEvent:
        for (const LogEvent& e : log_events(entry))
            add_event(e.carrier, e.event);
        ++events_;
        // the index bus comes up after the reset, before the stimulus
        if (stimulus_from_ >= 0 && unsupported_++ == 0)
            unsupported_what_ = "event " + entry.text;
        break;
    case LogKey::kRestart:
        for (const LogEvent& e : log_events(entry))
            add_event(e.carrier, e.event);
        if (unsupported_++ == 0)
            unsupported_what_ = "watchdog restart";
        break;
    case LogKey::kRegister:
        registers_[entry.words[0]] = entry.words[1];
        break;

    // windows, record takes and correlator results
    case LogKey::kWindow:
        windows_seen_.push_back(entry.window);
        break;
    case LogKey::kTake:
        takes_.push_back({c, entry.sample});
        break;
    case LogKey::kAcqStart:
        capture_at_[size_t(c)] = entry.sample;
        break;
    case LogKey::kAcqDue:
        due_at_[size_t(c)] = entry.sample;
        break;
    case LogKey::kAcq: {
        TakenResult r = entry.result;
        r.capture = capture_at_[size_t(c)];
        r.due = due_at_[size_t(c)];
        taken_[size_t(c)].push_back(r);
        break;
    }
    // The CAR_ACQ words are compared with the model in the short runs only.
    case LogKey::kAcqDeliver:
    case LogKey::kAcqRegister:
    case LogKey::kAcqRead:
        break;

    // figures and the end line
    case LogKey::kStat:
        stats_.push_back(entry.stat);
        break;
    case LogKey::kEnd:
        tb_passed_ = entry.passed;
        tb_failed_ = entry.failed;
        break;
    case LogKey::kSeed:
    case LogKey::kStimulus:
    case LogKey::kPllFrequencyLoss:
    case LogKey::kNco:
        break;

    // testbench actions the streamed model does not follow
    case LogKey::kHoldover:
    case LogKey::kRealign:
        // the transmit side leaves holdover and aligns once before the stimulus
        if (stimulus_from_ >= 0 && unsupported_++ == 0)
            unsupported_what_ = entry.name + " during the stimulus";
        break;
    case LogKey::kGap:
    case LogKey::kHold:
    case LogKey::kStuck:
    case LogKey::kUnstuck:
    case LogKey::kCut:
    case LogKey::kReset:
        if (unsupported_++ == 0)
            unsupported_what_ = entry.name;
        break;
    }
}

double Checker::stat(const Stat& s, const std::string& key) const {
    auto it = s.find(key);
    return it == s.end() ? std::nan("") : it->second;
}

// ---- figures over the steady state -------------------------------------------
// The window runs from the first stat line after every carrier has been in
// cancel mode for the settling time to the last stat line of the run.
bool Checker::stat_window(const Stat** from, const Stat** to) const {
    int64_t start = 0;
    for (int c = 0; c < kCarriers; ++c) {
        if (!gens_[size_t(c)])
            continue;
        if (cancel_at_[size_t(c)] < 0)
            return false;
        start = std::max(start, cancel_at_[size_t(c)] + settle_);
    }
    *from = *to = nullptr;
    for (const Stat& s : stats_)
        if (!*from && stat(s, "in") >= double(start + 1))
            *from = &s;
    if (!stats_.empty())
        *to = &stats_.back();
    return *from && *to && *from != *to;
}

void Checker::figures() {
    const Stat *from = nullptr, *to = nullptr;
    const bool window = stat_window(&from, &to);
    check("stat lines over the steady state", window,
          window ? format("%zu lines, window %.3f to %.3f ms of simulated time", stats_.size(),
                          stat(*from, "time") * 1e-9, stat(*to, "time") * 1e-9)
                 : format("%zu lines, no window after every carrier reached cancel mode", stats_.size()));
    if (!window)
        return;
    const double seconds = (stat(*to, "time") - stat(*from, "time")) * 1e-12;
    auto rate = [&](const std::string& key) { return (stat(*to, key) - stat(*from, key)) / seconds; };
    auto within = [](double value, double want) { return std::isfinite(value) && std::fabs(value / want - 1) <= kRateTolerance; };

    const double in = rate("in"), out = rate("out");
    for (int c = 0; c < kCarriers; ++c) {
        std::printf("figure carrier %d samples in %.6f MS/s, out %.6f MS/s\n", c, in * 1e-6, out * 1e-6);
        check(format("carrier %d samples in and out at 20 MS/s", c), within(in, kSampleRate) && within(out, kSampleRate),
              format("in %.6f MS/s, out %.6f MS/s (%+.1f, %+.1f ppm)", in * 1e-6, out * 1e-6,
                     (in / kSampleRate - 1) * 1e6, (out / kSampleRate - 1) * 1e6));
    }
    for (int c = 0; c < kCarriers; ++c) {
        const double bytes = rate(format("idx_bytes%d", c));
        std::printf("figure carrier %d index bytes %.4f MB/s\n", c, bytes * 1e-6);
        check(format("carrier %d index bytes captured at 14.58 MB/s", c), within(bytes, kIndexRate),
              format("%.4f MB/s against %.4f MB/s (%+.1f ppm)", bytes * 1e-6, kIndexRate * 1e-6,
                     (bytes / kIndexRate - 1) * 1e6));
    }
    // every record on the bus is stored as one row of 424 words
    for (int c = 0; c < kCarriers; ++c) {
        const double records = stat(*to, format("idx_records%d", c)) - stat(*from, format("idx_records%d", c));
        const double rows = (stat(*to, format("written%d", c)) - stat(*from, format("written%d", c))) / kRowWords;
        check(format("carrier %d every record captured into its bank", c),
              std::isfinite(records) && std::isfinite(rows) && records > 0 && std::fabs(rows - records) <= 2,
              format("%.0f records on the bus, %.2f rows written", records, rows));
    }
    double written = 0, read = 0;
    std::string per_bank;
    for (int c = 0; c < kCarriers; ++c) {
        written += rate(format("written%d", c));
        read += rate(format("read%d", c));
        per_bank += format(" %.4f/%.4f", rate(format("written%d", c)) * 1e-6, rate(format("read%d", c)) * 1e-6);
    }
    const double words = kCarriers * kRowWords * kSymbolRate;
    std::printf("figure SDRAM words written %.4f M/s, read %.4f M/s\n", written * 1e-6, read * 1e-6);
    check("SDRAM words written per second", within(written, words),
          format("%.4f M/s against %.4f M/s, written/read per bank in M/s:%s", written * 1e-6, words * 1e-6,
                 per_bank.c_str()));
    check("SDRAM words read per second", within(read, words),
          format("%.4f M/s against %.4f M/s", read * 1e-6, words * 1e-6));
    const double refreshes = rate("refreshes") * 0.064;
    std::printf("figure SDRAM refreshes %.1f per 64 ms\n", refreshes);
    check("SDRAM refreshes per 64 ms", std::isfinite(refreshes) && refreshes >= kRefreshes64,
          format("%.1f against at least %.0f", refreshes, kRefreshes64));
    for (int c = 0; c < kCarriers; ++c) {
        const double wrapped = stat(*to, format("wrapped_reads%d", c));
        const Stat* first_wrapped = nullptr;
        for (const Stat& s : stats_)
            if (!first_wrapped && stat(s, format("wrapped_reads%d", c)) > 0)
                first_wrapped = &s;
        check(format("carrier %d reads rows written after the delay buffer wrapped", c),
              std::isfinite(wrapped) && wrapped > 0 && first_wrapped && first_wrapped->at("time") < to->at("time"),
              format("%.0f wrapped rows read, the first by %.1f ms", wrapped,
                     first_wrapped ? first_wrapped->at("time") * 1e-9 : 0.0));
    }
    const double misses = stat(*to, "misses") - stat(*from, "misses");
    check("no prefetch miss over the steady state", misses == 0, format("%.0f", misses));

    // lead, FIFO peaks and latency over the window, per carrier
    for (int c = 0; c < kCarriers; ++c) {
        double lead = std::nan(""), prefetch = 0;
        bool after = false, missing = false;
        for (const Stat& s : stats_) {
            after = after || &s == from;
            if (!after || &s == from)
                continue;
            const double l = stat(s, format("lead_min%d", c)), p = stat(s, format("prefetch_peak%d", c));
            missing = missing || !std::isfinite(l) || !std::isfinite(p);
            if (l < double(kNoLead) && !(lead <= l))
                lead = l;
            prefetch = std::max(prefetch, p);
        }
        const double leads = stat(*to, format("leads%d", c)) - stat(*from, format("leads%d", c));
        const double late = stat(*to, format("late_rows%d", c)) - stat(*from, format("late_rows%d", c));
        const double flush = stat(*to, format("flush_peak%d", c));
        std::printf("figure carrier %d prefetch lead %.2f us, prefetch FIFO peak %.0f, flush FIFO peak %.0f\n", c,
                    lead / kProcHz * 1e6, prefetch, flush);
        check(format("carrier %d every row ahead of its build", c),
              !missing && std::isfinite(lead) && lead > 0 && leads > 0 && late == 0,
              format("smallest lead %.0f clk_proc cycles (%.2f us) over %.0f rows, %.0f late", lead,
                     lead / kProcHz * 1e6, leads, late));
        check(format("carrier %d FIFO peaks within their depths", c),
              !missing && std::isfinite(flush) && flush > 0 && flush < kFlushDepth && prefetch > 0 &&
                  prefetch <= kPrefetchDepth,
              format("prefetch %.0f of %d words, flush %.0f of %d entries", prefetch, kPrefetchDepth, flush,
                     kFlushDepth));
    }
    const double first = stat(*to, "latency_first"), low = stat(*to, "latency_min"), high = stat(*to, "latency_max");
    for (int c = 0; c < kCarriers; ++c) {
        std::printf("figure carrier %d latency %.3f samples\n", c, first);
        check(format("carrier %d latency constant and within 64 samples", c),
              std::isfinite(first) && first > 0 && first <= kLatencyMax && high - low <= 0.04,
              format("%.3f samples (min %.3f, max %.3f), the four carriers share one output word", first, low, high));
    }
}

int Checker::finish() {
    advance(newest_rx_);
    check("run log complete and understood",
          tb_passed_ >= 0 && bad_lines_ == 0 && rx_count_ > 0 && out_count_ > 0 && applied_ > 0,
          format("%lld samples, %lld outputs, %d records, %d stored unstamped, %d register bundles applied, %lld "
                 "unparsed lines%s",
                 (long long)rx_count_, (long long)out_count_, records_, unstamped_, applied_, (long long)bad_lines_,
                 tb_passed_ < 0 ? ", no end line" : ""));
    check("only what the full-length check follows", unsupported_ == 0,
          unsupported_ == 0 ? "no outage, reset, cut, hold or fault event"
                            : format("%lld lines, first %s", (long long)unsupported_, unsupported_what_.c_str()));
    check("records and writes read ahead of the model", late_entries_ == 0 && overruns_ == 0,
          format("%lld late%s, %lld ring overruns", (long long)late_entries_,
                 late_entries_ ? (" (" + late_what_ + ")").c_str() : "", (long long)overruns_));
    check("channel generator reproduces every stimulus sample", channel_differ_ == 0 && next_line_ > 0,
          format("%lld lines, %lld differ", (long long)next_line_, (long long)channel_differ_));

    for (int c = 0; c < kCarriers; ++c)
        check(format("carrier %d output bit-exact with the model", c), mismatches_[size_t(c)] == 0 && compared_ > 0,
              mismatches_[size_t(c)] == 0
                  ? format("%lld samples", (long long)compared_)
                  : format("%lld of %lld differ, first at %s", (long long)mismatches_[size_t(c)], (long long)compared_,
                           first_[size_t(c)].c_str()));
    check("every sample index output once", out_missing_ == 0 && out_repeated_ == 0 && out_unmodeled_ == 0,
          format("%lld missing, %lld repeated, %lld outside the model's reach", (long long)out_missing_,
                 (long long)out_repeated_, (long long)out_unmodeled_));

    // the tap trails its sample by a fixed count, the one that matches best
    int best = 0;
    int64_t best_match = -1;
    for (int d = 0; d < kTapDelays; ++d) {
        int64_t match = 0;
        for (int c = 0; c < kCarriers; ++c)
            match += tap_match_[size_t(c)][size_t(d)];
        if (match > best_match) {
            best_match = match;
            best = d;
        }
    }
    for (int c = 0; c < kCarriers; ++c)
        check(format("carrier %d replica bit-exact with the model", c),
              tap_bad_[size_t(c)][size_t(best)] == 0 && tap_nonzero_[size_t(c)] > 0,
              format("%lld non-zero samples, %lld differ, tap %d strobes late%s", (long long)tap_nonzero_[size_t(c)],
                     (long long)tap_bad_[size_t(c)][size_t(best)], best, tap_first_[size_t(c)][size_t(best)].c_str()));

    // window sequence, as the short-case replay compares it
    const int64_t last = newest_rx_;
    for (int c = 0; c < kCarriers; ++c) {
        std::vector<WindowSeen> design, model;
        for (const WindowSeen& w : windows_seen_)
            if (w.carrier == c && w.sample >= stimulus_from_)
                design.push_back(w);
        const int64_t end = design.empty() ? last : std::min(last - 8, design.back().sample);
        for (const WindowSeen& w : model_windows_[size_t(c)])
            if (w.sample >= stimulus_from_ && w.sample <= end)
                model.push_back(w);
        while (!design.empty() && design.back().sample > end)
            design.pop_back();
        const int64_t offset = design.empty() || model.empty() ? 0 : design.front().sample - model.front().sample;
        size_t differ = 0;
        std::string at;
        for (size_t i = 0; i < std::max(design.size(), model.size()); ++i) {
            const bool both = i < design.size() && i < model.size();
            // the design numbers symbols in 32 bits, and windows read ahead of
            // the first record carry negative numbers in the model
            if (both && uint32_t(design[i].symbol) == uint32_t(model[i].symbol) && design[i].usable == model[i].usable &&
                design[i].sample - model[i].sample == offset)
                continue;
            if (differ++ == 0)
                at = both ? format(", first window %zu: design symbol %lld ending %lld, model symbol %lld ending %lld", i,
                                   (long long)design[i].symbol, (long long)design[i].sample, (long long)model[i].symbol,
                                   (long long)model[i].sample)
                          : format(", design %zu windows, model %zu", design.size(), model.size());
        }
        check(format("carrier %d window sequence equal to the model's", c), differ == 0 && !model.empty(),
              format("%zu windows, descriptor %lld samples after the last%s", model.size(), (long long)offset,
                     at.c_str()));
    }

    // records taken at their stamps
    {
        std::array<std::vector<int64_t>, kCarriers> stamped, taken;
        for (const auto& r : record_stamps_)
            if (r.first >= 0 && r.first < kCarriers)
                stamped[size_t(r.first)].push_back(r.second);
        for (const auto& t : takes_)
            if (t.first >= 0 && t.first < kCarriers)
                taken[size_t(t.first)].push_back(t.second);
        int64_t compared = 0, elsewhere = 0, untaken = 0;
        for (int c = 0; c < kCarriers; ++c) {
            const size_t s = stamped[size_t(c)].size(), t = taken[size_t(c)].size();
            if (t > s || t + 1 < s)
                untaken += int64_t(s) - int64_t(t);
            for (size_t i = 0; i < std::min(s, t); ++i) {
                ++compared;
                elsewhere += taken[size_t(c)][i] != stamped[size_t(c)][i];
            }
        }
        check("every record taken by its carrier at its stamp", elsewhere == 0 && untaken == 0 && compared > 0,
              format("%lld records, %lld taken elsewhere, %lld not taken", (long long)compared, (long long)elsewhere,
                     (long long)untaken));
    }

    for (int c = 0; c < kCarriers; ++c) {
        const auto& want = model_taken_[size_t(c)];
        const auto& got = taken_[size_t(c)];
        size_t equal = 0;
        while (equal < std::min(want.size(), got.size()) && same(want[equal], got[equal]))
            ++equal;
        check(format("carrier %d correlator results equal the model's", c),
              equal == want.size() && want.size() == got.size() && !want.empty(),
              format("%zu of %zu steps equal, %zu in the design", equal, want.size(), got.size()));
    }

    // suppression from the design's output over whole blocks in cancel mode
    for (int c = 0; c < kCarriers; ++c) {
        if (!gens_[size_t(c)])
            continue;
        double echo = 0, error = 0, worst = 1e9;
        int64_t steady_from = -1, steady_to = -1;
        const int64_t cancel = cancel_at_[size_t(c)];
        for (size_t b = 0; b < blocks_[size_t(c)].size(); ++b) {
            const Block& bl = blocks_[size_t(c)][b];
            const int64_t start = int64_t(b) * kBlock;
            // blocks count stimulus lines, which run stimulus_from_ behind the sample index
            if (cancel < 0 || start < cancel - stimulus_from_ + settle_ || bl.cancel != kBlock || bl.samples != kBlock)
                continue;
            if (steady_from < 0)
                steady_from = start;
            steady_to = start + kBlock;
            echo += bl.echo;
            error += bl.error;
            worst = std::min(worst, 10 * std::log10(bl.echo / bl.error));
        }
        const double db = error > 0 ? 10 * std::log10(echo / error) : 0;
        const double span = steady_from < 0 ? 0 : double(steady_to - steady_from) / kSampleRate;
        std::printf("figure carrier %d suppression %.2f dB over %.3f s, worst 50 ms block %.2f dB, cancel at %.4f s\n",
                    c, db, span, steady_from < 0 ? 0.0 : worst, double(cancel) / kSampleRate);
        check(format("carrier %d echo suppression of the design's output", c),
              cancel >= 0 && leave_cancel_[size_t(c)] == 0 && span >= sc_.steady_s && db >= sc_.required_db,
              format("%.2f dB over %.3f s of steady state (worst block %.2f dB), at least %.1f dB over %.3f s, cancel "
                     "mode at sample %lld and left %lld times",
                     db, span, steady_from < 0 ? 0.0 : worst, sc_.required_db, sc_.steady_s, (long long)cancel,
                     (long long)leave_cancel_[size_t(c)]));
    }

    // restart counts read at the end of the run
    {
        bool right = true;
        std::string counts;
        for (int c = 0; c < kCarriers; ++c) {
            auto it = registers_.find(0x100u * uint32_t(c + 1) + 0x16);
            const int64_t want = model_.carrier(c).restarts();
            right = right && it != registers_.end() && int64_t(it->second) == want;
            counts += it == registers_.end() ? " -" : format(" %u/%lld", it->second, (long long)want);
        }
        check("CAR_RESTARTS equal the model's restarts", right, "register/model of carriers 0 to 3:" + counts);
    }

    figures();
    if (tb_failed_ > 0)
        std::printf("note: the testbench itself reported %d failed checks\n", tb_failed_);
    std::printf("%d passed, %d failed\n", g_passed, g_failed);
    return g_failed == 0 && g_passed > 0 ? 0 : 1;
}

int usage() {
    std::fprintf(stderr, "usage: full_check --log FILE|- --case FILE [--settle SECONDS]\n");
    return 2;
}

}  // namespace

int main(int argc, char** argv) {
    std::map<std::string, std::string> opt;
    for (int i = 1; i + 1 < argc; i += 2)
        opt[argv[i]] = argv[i + 1];
    if (!opt.count("--log") || !opt.count("--case"))
        return usage();

    CaseFile cf;
    Scenario sc;
    std::string err;
    if (!cf.load(opt["--case"], &err) || !build_scenario(cf, &sc, &err)) {
        std::fprintf(stderr, "full_check: %s\n", err.c_str());
        return 2;
    }
    if (!sc.levels.empty() || !sc.jumps.empty() || !sc.outages.empty() || !sc.stalls.empty()) {
        std::printf("FAIL  case within the full-length check  levels, jumps, outages or stalls in %s\n",
                    opt["--case"].c_str());
        std::printf("0 passed, 1 failed\n");
        return 1;
    }
    const double settle = opt.count("--settle") ? std::atof(opt["--settle"].c_str()) : 0.05;

    std::ifstream file;
    std::istream* in = &std::cin;
    if (opt["--log"] != "-") {
        file.open(opt["--log"]);
        if (!file) {
            std::printf("FAIL  run log present  %s\n0 passed, 1 failed\n", opt["--log"].c_str());
            return 1;
        }
        in = &file;
    }
    Checker checker(sc, settle);
    std::string text;
    int64_t lines = 0;
    while (std::getline(*in, text)) {
        checker.line(text);
        if (++lines % 20000000 == 0)
            std::fprintf(stderr, "full_check: %lld lines\n", (long long)lines);
    }
    return checker.finish();
}
