// ============================================================================
// dr13_stale_delay.cpp : start from the records long after ranging
// ============================================================================
#include "harness.h"

using namespace gy;
using namespace gy_test;

namespace {

Options opt;

struct Case {
    const char* name;
    double minutes;      // from the CAR_DELAY write to the enable
    double delay_rate;   // seconds per second
    uint32_t reacq_rate; // 2^-40 sample per sample
    bool age;            // the enable's set carries the age of CAR_DELAY
};

// REACQ_RATE of a delay rate, 2^-40 sample per sample
uint32_t rate_word(double seconds_per_second) {
    return uint32_t(std::llround(seconds_per_second * double(kOne)));
}

void run_case(Tally& tally, const Case& c) {
    LinkConfig lc;
    lc.channel = nominal_channel(73);
    lc.channel.delay_rate = c.delay_rate;
    lc.skip_acquisition = false;
    lc.enable_at = INT64_MAX;  // every write is made here
    Link link(lc);

    // Ranging: CAR_DELAY exact at its write, the carrier still disabled
    link.run(4 * kSymbol);
    const int64_t ranged = link.sample();
    uint32_t delay = 0, frac = 0;
    link.generator().nominal_delay(ranged, &delay, &frac);
    link.write(kCarDelay, delay, ranged);
    link.write(kCarDelayFrac, frac, ranged);
    link.write(kCarRhoInit, uint32_t(link.generator().true_rho()), ranged);
    link.write(kCarFreqInit, uint32_t(link.generator().true_freq()), ranged);
    link.global_event(EventType::kRegWrite, ranged, kRegReacqRate, c.reacq_rate);
    link.run(2 * kSymbol);

    // Minutes later, the last round trip of them stepped with its records
    const int64_t wait = std::llround(c.minutes * 60.0 * lc.channel.sample_rate);
    const int64_t tail = (int64_t(lc.channel.round_trip * lc.channel.sample_rate) / kSymbol + 64) * kSymbol;
    const int64_t fast = std::max<int64_t>(0, ranged + wait - tail - link.sample());
    link.skip(fast);
    while (link.sample() < ranged + wait)
        link.step();

    // Enable with the age word of the set, no CAR_DELAY write
    const int64_t start = link.sample();
    uint32_t now_delay = 0, now_frac = 0;
    link.generator().nominal_delay(start, &now_delay, &now_frac);
    const double moved = (double(now_delay) - double(now_frac) / 65536.0) - (double(delay) - double(frac) / 65536.0);
    // Rule of the age word: whole units of 2^16 samples since the write
    const uint32_t elapsed = uint32_t(std::min<int64_t>((start - ranged) >> 16, 0xFFFFFFFFll));
    uint32_t age = c.age ? elapsed : 0;
    if (opt.broken)
        age = c.age ? 0 : elapsed;
    link.write(kCarDelayAge, age, start);
    link.write(kCarControl, link.control_word(true), start);

    // Acquire, then converge and cancel without a host write
    const int64_t limit = 600;
    int64_t bound = -1, converge_at = -1;
    double converge_error = 0.0;
    for (int64_t i = 0; i < limit * kSymbol && converge_at < 0; ++i) {
        link.step();
        if (bound < 0 && link.mode() == Mode::kAcquire)
            bound = link.carrier().search_bound();
        if (link.mode() == Mode::kConverge) {
            converge_at = link.sample() - 1;
            converge_error = link.position_error();
        }
    }
    // The origin lies 2^16 x age before the set's stamp, which is the start.
    const int64_t want = kSearchReach + int64_t((unsigned __int128)(uint64_t(age) << 16) * c.reacq_rate >> kFracBits);
    char name[64];

    if (c.age) {
        std::snprintf(name, sizeof name, "%s_reacquires", c.name);
        tally.check(bound == want && converge_at >= 0 && std::fabs(converge_error) < 1.0, name,
                    "enabled %.0f min after CAR_DELAY was written, delay moved %+.0f samples, age word %u, B %lld "
                    "(%lld from the origin), converge %.1f ms after the enable, position error %+.2f sample, "
                    "acquired lag %lld (bar: converge with |error| < 1 sample within %lld symbols)",
                    c.minutes, moved, age, (long long)bound, (long long)want,
                    converge_at >= 0 ? double(converge_at - start) / 20e3 : -1.0, converge_error,
                    (long long)link.carrier().acquired_lag(), (long long)limit);
        const bool back = converge_at >= 0 && link.run_until(Mode::kCancel, 6000 * kSymbol);
        if (back)
            link.run(200 * kSymbol);
        std::snprintf(name, sizeof name, "%s_back_in_cancel", c.name);
        tally.check(back && link.mode() == Mode::kCancel, name,
                    "mode %s, %.1f dB over the last 200 symbols (bar: cancel within 6,000 symbols of the converge "
                    "entry)",
                    mode_name(link.mode()), back ? link.recent_suppression_db(200) : 0.0);
    } else {
        std::snprintf(name, sizeof name, "%s_stays_in_acquire", c.name);
        tally.check(bound == kSearchReach && converge_at < 0 && link.mode() == Mode::kAcquire, name,
                    "age word 0 after %.0f min, delay moved %+.0f samples, B %lld, mode %s after %lld symbols "
                    "(bar: B = 511, the search of O = 0 alone never finds the echo)",
                    c.minutes, moved, (long long)bound, mode_name(link.mode()), (long long)limit);
    }
}

}  // namespace

int main(int argc, char** argv) {
    opt = parse_options(argc, argv);
    Tally tally("dr13_stale_delay");
    tally.note("one carrier ranged once, then enabled long after with CAR_DELAY unchanged");

    // The inclined orbit's 270 ns/s moves the delay 3,240 samples in ten
    // minutes, and the station-kept 10 ns/s 1,290 in 43 minutes.
    const std::vector<Case> cases = {
        {"inclined_10min", 10.0, 270e-9, rate_word(270e-9), true},
        {"inclined_10min_age_0", 10.0, 270e-9, rate_word(270e-9), false},
        {"kept_43min", 43.0, -10e-9, kReacqRateReset, true},
    };
    for (const Case& c : cases)
        if (opt.selected(c.name))
            run_case(tally, c);
    return tally.finish();
}
