// ============================================================================
// run.cpp : scenario runner shared by vectors and long runs
// ============================================================================
#include "run.h"

#include <algorithm>
#include <cmath>

namespace gy {

namespace {

// Loss is declared IDX_LATE (64 idx cycles, 16 samples) after the missing
// record was due, plus the crossing into the processing domain.
constexpr int64_t kLossDetect = 20;
// The capture relocks after two complete schedule periods.
constexpr int64_t kRelock = 2 * kSymbol;

}  // namespace

ScenarioRunner::ScenarioRunner(const Scenario& sc, int only) : sc_(sc), only_(only) {
    for (int c = 0; c < kCarriers; ++c)
        if (sc_.enabled[size_t(c)] && (only_ < 0 || only_ == c))
            gens_[size_t(c)] = std::make_unique<ChannelGenerator>(sc_.channel[size_t(c)]);
    if (sc_.impairment)
        canceller_.set_phase_impairment([](int, int64_t symbol) {
            const double rad = 0.2 * std::sin(2 * M_PI * double(symbol) / 43.0);
            return uint32_t(int64_t(std::llround(rad / (2 * M_PI) * 4294967296.0)));
        });
}

ScenarioRunner::~ScenarioRunner() = default;

bool ScenarioRunner::stalled(int64_t stamp) const {
    for (const auto& s : sc_.stalls)
        if (stamp >= s.first && stamp < s.second + kRelock)
            return true;
    return false;
}

// The locked capture numbers a record one more than the last of its
// carrier. The first record after a stall follows the sequence byte forward
// from the last number instead, as the records of the relock do, so a stall
// of 256 symbols or more numbers the records after it short by a multiple
// of 256 (specification section 11.1).
int64_t ScenarioRunner::number(int carrier, const Record& rec) {
    int64_t& next = next_number_[size_t(carrier)];
    int64_t j = rec.symbol;
    if (numbered_[size_t(carrier)])
        j = locked_[size_t(carrier)] ? next : next + uint8_t(rec.bytes[0] - uint8_t(next));
    numbered_[size_t(carrier)] = true;
    locked_[size_t(carrier)] = true;
    next = j + 1;
    return j;
}

void ScenarioRunner::schedule() {
    std::vector<std::pair<int, Event>> ev;
    auto write = [&](int64_t stamp, uint32_t address, uint32_t value) {
        Event e;
        e.stamp = stamp;
        e.type = EventType::kRegWrite;
        e.address = address;
        e.value = value;
        ev.push_back({address >= 0x100 ? int(address >> 8) - 1 : -1, e});
    };
    auto fault = [&](int64_t stamp, EventType t) {
        Event e;
        e.stamp = stamp;
        e.type = t;
        ev.push_back({-1, e});
    };

    // set-up writes, then enable
    if (sc_.reacq_rate != kReacqRateReset)
        write(0, kRegReacqRate, sc_.reacq_rate);
    for (int c = 0; c < kCarriers; ++c) {
        if (!gens_[size_t(c)])
            continue;
        const ChannelGenerator& g = *gens_[size_t(c)];
        CarrierRegisters r = sc_.regs[size_t(c)];
        const int64_t start = std::max(sc_.enable_at[size_t(c)], g.record_stamp(0));
        uint32_t delay, frac;
        g.nominal_delay(start, &delay, &frac);
        r.delay = uint32_t(int64_t(delay) + sc_.delay_error[size_t(c)]);
        r.delay_frac = frac;
        if (sc_.true_rho[size_t(c)])
            r.rho_init = uint32_t(g.true_rho());
        if (sc_.true_freq[size_t(c)])
            r.freq_init = uint32_t(g.true_freq());
        if (sc_.true_rate[size_t(c)])
            r.rate = (r.rate & 0xFFFF) | uint32_t(g.true_rate_init(double(start))) << 16;
        const uint32_t base = 0x100u * uint32_t(c + 1);
        const CarrierRegisters reset;
        if (r.delay != reset.delay) write(0, base + kCarDelay, r.delay);
        if (r.delay_frac != reset.delay_frac) write(0, base + kCarDelayFrac, r.delay_frac);
        if (r.rho_init != reset.rho_init) write(0, base + kCarRhoInit, r.rho_init);
        if (r.freq_init != reset.freq_init) write(0, base + kCarFreqInit, r.freq_init);
        if (r.gain_init != reset.gain_init) write(0, base + kCarGainInit, r.gain_init);
        if (r.loop != reset.loop) write(0, base + kCarLoop, r.loop);
        if (r.sequence != reset.sequence) write(0, base + kCarSequence, r.sequence);
        if (r.thresh != reset.thresh) write(0, base + kCarThresh, r.thresh);
        if (r.rate != reset.rate) write(0, base + kCarRate, r.rate);
        write(start, base + kCarControl, r.control);
    }

    // scenario events, stalls and outages
    for (const auto& e : sc_.events)
        if (only_ < 0 || e.first < 0 || e.first == only_)
            ev.push_back(e);
    for (const auto& s : sc_.stalls) {
        fault(s.first + kLossDetect, EventType::kIndexLoss);
        fault(s.second + kRelock, EventType::kIndexReturn);
    }
    for (const auto& o : sc_.outages) {
        fault(o.first, EventType::kFrontEndLoss);
        fault(o.second, EventType::kFrontEndRelock);
    }
    std::stable_sort(ev.begin(), ev.end(),
                     [](const std::pair<int, Event>& a, const std::pair<int, Event>& b) {
                         return a.second.stamp < b.second.stamp;
                     });
    for (const auto& e : ev) {
        canceller_.add_event(e.first, e.second);
        if (keep_log_)
            log_.events.push_back(e);
    }
}

void ScenarioRunner::deliver(int c, std::vector<Record>& recs) {
    for (Record& r : recs) {
        if (stalled(r.stamp)) {
            locked_[size_t(c)] = false;
            continue;
        }
        for (const auto& k : sc_.corrupt)
            if (k.first == c && k.second == r.symbol)
                r.bytes[kRecordBytes - 1] ^= 0x5A;
        Record numbered = r;
        numbered.symbol = number(c, r);
        shortfall_[size_t(c)] = r.symbol - numbered.symbol;
        canceller_.add_record(numbered);
        if (keep_log_)
            log_.records.push_back(r);
    }
}

// The records of a fast-forwarded span are drawn only for its last
// kBufferSymbols symbols, which cover the round trip and the delay buffer.
// In a front-end outage the records before them arrive too, so numbering
// restarts from the generator's own numbers, as it would have run on, and
// the first record after the gap fails only its sequence check, on a row
// that is overwritten before it is read.
void ScenarioRunner::fast_forward(int64_t start, int64_t end, bool outage) {
    const int64_t tail = std::min<int64_t>(end - start, int64_t(kBufferSymbols) * kSymbol);
    std::vector<Record> recs;
    for (int c = 0; c < kCarriers; ++c) {
        if (!gens_[size_t(c)])
            continue;
        gens_[size_t(c)]->set_holdover(outage);
        gens_[size_t(c)]->skip(end - start - tail, nullptr);
        if (outage && end - start > tail)
            numbered_[size_t(c)] = false;
        recs.clear();
        gens_[size_t(c)]->skip(tail, &recs);
        deliver(c, recs);
    }
    canceller_.skip(end - start);
}

void ScenarioRunner::run(const std::function<void(const RunSample&)>& each) {
    schedule();
    RunSample s;
    std::vector<Record> recs;
    size_t jump = 0;
    double level[2] = {0.0, 0.0}, start[2] = {0.0, 0.0};
    for (int64_t n = 0; n < sc_.samples; ++n) {
        for (const auto& k : sc_.skips)
            if (k.first == n) {
                bool outage = false;
                for (const auto& o : sc_.outages)
                    outage = outage || (n >= o.first && n < o.second);
                fast_forward(k.first, k.second, outage);
                n = k.second;
            }
        if (n >= sc_.samples)
            break;
        s.n = n;
        for (const auto& l : sc_.levels) {
            if (n < l.sample || n > l.sample + l.ramp)
                continue;
            double& now = level[l.far ? 1 : 0];
            if (n == l.sample)
                start[l.far ? 1 : 0] = now;
            const double from = start[l.far ? 1 : 0];
            now = l.ramp == 0 ? l.db : from + (l.db - from) * double(n - l.sample) / double(l.ramp);
            for (auto& g : gens_)
                if (g)
                    g->set_level(l.far, now);
        }
        while (jump < sc_.jumps.size() && sc_.jumps[jump].first == n) {
            for (auto& g : gens_)
                if (g)
                    g->jump_delay(sc_.jumps[jump].second);
            ++jump;
        }
        bool outage = false;
        for (const auto& o : sc_.outages)
            if (n >= o.first && n < o.second)
                outage = true;
        for (int c = 0; c < kCarriers; ++c) {
            s.rx[size_t(c)] = C32{};
            s.channel[size_t(c)] = ChannelSample{};
            s.present[size_t(c)] = !outage;
            if (!gens_[size_t(c)])
                continue;
            recs.clear();
            gens_[size_t(c)]->set_holdover(outage);
            s.channel[size_t(c)] = gens_[size_t(c)]->step(&recs);
            if (!outage)
                s.rx[size_t(c)] = s.channel[size_t(c)].rx;
            deliver(c, recs);
        }
        canceller_.step(s.rx, &s.out);
        if (each)
            each(s);
    }
}

}  // namespace gy
