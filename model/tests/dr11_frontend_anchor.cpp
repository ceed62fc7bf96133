// ============================================================================
// dr11_frontend_anchor.cpp : position after long front-end outages
// ============================================================================
#include "harness.h"

using namespace gy;
using namespace gy_test;

namespace {

Options opt;

struct Case {
    const char* name;
    double seconds;     // outage, front-end time
    double clock_ppm;   // ASIC against the front end
    double lo_ppm;      // local oscillator against the front end
    double delay_rate;  // seconds per second
};

struct Outcome {
    bool reentered = false;
    bool anchor_cleared = false;
    double error = 0.0;   // echo position less P at the re-entry, samples
    int64_t bound = 0;
    bool reachable = false;
    int64_t reentry = 0;  // slots after the relock
};

// Slots stepped before the relock, so that the delay buffer holds the records
// of the last round trip when the carrier needs them again
int64_t tail_slots(const ChannelConfig& ch) {
    return (int64_t(ch.round_trip * ch.sample_rate) / kSymbol + 64) * kSymbol;
}

// Whether a lag window of the outward search around P reaches the echo
bool reachable(double error, int64_t bound) {
    for (int64_t o : search_offsets(bound))
        if (error >= double(o - kLags / 2) && error <= double(o + kLags / 2 - 1))
            return true;
    return false;
}

// Converges, loses the front end for the case's outage, fast-forwards all but
// the last round trip of it, and steps on until the carrier re-enters acquire
// mode. With `finish` it then runs on to cancel mode.
Outcome outage(Tally* tally, const Case& c, bool anchor, bool finish) {
    LinkConfig lc;
    lc.channel = nominal_channel(61);
    lc.channel.clock_ppm = c.clock_ppm;
    lc.channel.lo_ppm = c.lo_ppm;
    lc.channel.delay_rate = c.delay_rate;
    lc.reacq_rate = 0x00002AF3;
    Link link(lc);
    link.canceller().set_frontend_anchor(anchor);

    // Into cancel mode, then settle
    link.run_until(Mode::kCancel, 4000 * kSymbol);
    link.run(300 * kSymbol);
    const Mode before = link.mode();

    // Front end lost, slots on the local oscillator
    const int64_t loss = link.sample();
    const int64_t slots = std::llround(c.seconds * lc.channel.sample_rate * (1.0 + c.lo_ppm * 1e-6));
    const int64_t relock = loss + slots;
    link.global_event(EventType::kFrontEndLoss, loss);
    link.global_event(EventType::kFrontEndRelock, relock);
    link.present = false;
    link.generator().set_holdover(true);
    const int64_t fast = std::max<int64_t>(0, slots - tail_slots(lc.channel));
    link.skip(fast);
    while (link.sample() < relock)
        link.step();
    link.generator().set_holdover(false);
    link.present = true;

    // Re-entry into acquire mode without any host write
    Outcome out;
    const int64_t limit = relock + 8 * kSymbol;
    while (link.sample() < limit && !out.reentered) {
        link.step();
        if (link.mode() == Mode::kAcquire) {
            out.reentered = true;
            out.reentry = link.sample() - 1 - relock;
            out.error = -link.position_error();
            out.bound = link.carrier().search_bound();
            out.anchor_cleared = !link.carrier().anchor_pending();
        }
    }
    out.reachable = out.reentered && reachable(out.error, out.bound);
    if (!finish)
        return out;

    char name[64];
    std::snprintf(name, sizeof name, "%s_reentry_in_reach", c.name);
    tally->check(before == Mode::kCancel && out.reentered && out.anchor_cleared && out.reachable, name,
                 "%.0f s outage, ASIC %+.0f ppm, oscillator %+.0f ppm, delay rate %+.0f ns/s: mode %s before, "
                 "re-entry %lld slots after the relock, echo %+.2f samples from P, B %lld, anchor %s (bar: echo "
                 "inside a lag window of the search)",
                 c.seconds, c.clock_ppm, c.lo_ppm, c.delay_rate * 1e9, mode_name(before), (long long)out.reentry,
                 out.error, (long long)out.bound, out.anchor_cleared ? "taken" : "still pending");

    // Back in cancel mode, and the position there
    const int64_t steps = 6000;
    const bool back = out.reentered && link.run_until(Mode::kCancel, steps * kSymbol);
    const double ms = double(link.sample() - relock) / 20e3;
    if (back)
        link.run(100 * kSymbol);
    std::snprintf(name, sizeof name, "%s_back_in_cancel", c.name);
    tally->check(back && link.mode() == Mode::kCancel && std::fabs(link.position_error()) < 1.0, name,
                 "cancel %.1f ms after the relock, mode %s 100 symbols on, position error %+.3f sample, "
                 "acquired lag %lld (bar: cancel within %lld symbols, |error| < 1 sample, no host write)",
                 back ? ms : -1.0, mode_name(link.mode()), link.position_error(),
                 (long long)link.carrier().acquired_lag(), (long long)steps);
    return out;
}

}  // namespace

int main(int argc, char** argv) {
    opt = parse_options(argc, argv);
    Tally tally("dr11_frontend_anchor");
    tally.note("REACQ_RATE written to 0x00002AF3 (10 ns/s, the delay rate of a station-kept satellite) at the enable, no host write after it");

    // Corners of the specification's assumed figures, the delay rate moving
    // the echo away from P in both directions. The long run adds the
    // oscillator 70 ppm from the front end, beyond the assumed 50.
    std::vector<Case> cases = {
        {"fast_1s", 1.0, 20.0, 50.0, 1e-8},
        {"slow_1s", 1.0, -20.0, -50.0, -1e-8},
        {"fast_60s", 60.0, 20.0, 50.0, -1e-8},
        {"slow_45min", 2700.0, -20.0, -50.0, 1e-8},
        {"fast_45min", 2700.0, 20.0, 50.0, -1e-8},
    };
    if (opt.long_run) {
        cases.push_back({"slow_60s", 60.0, -20.0, -50.0, 1e-8});
        cases.push_back({"fast_10min", 600.0, 20.0, 50.0, 1e-8});
        cases.push_back({"slow_10min", 600.0, -20.0, -50.0, -1e-8});
        cases.push_back({"mixed_45min", 2700.0, 20.0, -50.0, 1e-8});
        cases.push_back({"beyond_1s", 1.0, 20.0, 70.0, -1e-8});
        cases.push_back({"beyond_45min", 2700.0, -20.0, -70.0, -1e-8});
    }

    // --break swaps the rules, so the anchored runs take release 1.0's rule
    // and the release 1.0 runs the anchor
    for (const Case& c : cases) {
        if (!opt.selected(c.name))
            continue;
        outage(&tally, c, !opt.broken, true);

        const Outcome old = outage(&tally, c, opt.broken, false);
        char name[64];
        std::snprintf(name, sizeof name, "%s_release_1_0_misses", c.name);
        tally.check(old.reentered && !old.reachable, name,
                    "without the anchor the echo is %+.0f samples from P at the re-entry, B %lld (bar: outside every "
                    "lag window of the search, the failure of release 1.0's rule)",
                    old.error, (long long)old.bound);
    }
    return tally.finish();
}
