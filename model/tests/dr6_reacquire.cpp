// ============================================================================
// dr6_reacquire.cpp : reacquisition after a long front-end outage
// ============================================================================
#include "harness.h"

using namespace gy;
using namespace gy_test;

namespace {

Options opt;

struct Case {
    const char* name;
    double delay_rate;   // seconds per second
    double jump;         // delay added during the outage, samples
    int64_t outage;      // samples
    uint32_t reacq_rate; // REACQ_RATE, 2^-40 sample per sample
};

void run_case(Tally& tally, Case c, int settle, int after) {
    if (opt.broken) {
        c.jump += 1300.0;
        c.reacq_rate = 0x2AF3;
    }
    LinkConfig lc;
    lc.channel = nominal_channel(31);
    lc.channel.clock_ppm = 0.0;
    lc.channel.delay_rate = c.delay_rate;
    lc.reacq_rate = c.reacq_rate;
    Link link(lc);

    // Converge, then lose the front end
    link.run(int64_t(settle) * kSymbol);
    const double before = link.recent_suppression_db(200);
    const int64_t loss = link.sample();
    const double echo_before = link.generator().echo_position(double(loss));
    link.global_event(EventType::kFrontEndLoss, loss);
    link.global_event(EventType::kFrontEndRelock, loss + c.outage);
    link.present = false;
    link.step();
    link.generator().jump_delay(c.jump);
    while (link.sample() < loss + c.outage)
        link.step();
    link.present = true;
    const int64_t relock = link.sample();
    const double moved = link.generator().echo_position(double(relock)) - echo_before - double(relock - loss);
    const int64_t bound = search_bound(uint64_t(c.outage), c.reacq_rate);

    // Reacquire without any host write
    const size_t first = link.transitions.size();
    double position_at_converge = 0.0;
    int64_t converge_n = -1;
    for (int s = 0; s < after && converge_n < 0; ++s)
        for (int i = 0; i < kSymbol && converge_n < 0; ++i) {
            link.step();
            if (link.mode() == Mode::kConverge) {
                converge_n = link.sample() - 1;
                position_at_converge = link.position_error();
            }
        }
    std::string path;
    for (size_t i = first; i < link.transitions.size(); ++i)
        path += std::string(i > first ? " > " : "") + mode_name(link.transitions[i].second);

    char name[64];
    std::snprintf(name, sizeof name, "%s_reacquires", c.name);
    tally.check(converge_n >= 0 && std::fabs(position_at_converge) < 1.0, name,
                "delay moved %.0f samples in %.2f s (window 1,024), bound %lld, modes %s, converge %.1f ms after relock, "
                "position error %+.2f sample, acquired lag %lld (bar: converge with |error| < 1 sample)",
                -moved, c.outage / 20e6, (long long)bound, path.c_str(),
                converge_n >= 0 ? (converge_n - relock) / 20e3 : -1.0, position_at_converge,
                (long long)link.carrier().acquired_lag());

    // Back in cancel, then 300 symbols measured there
    const int64_t limit = 6000;
    bool back = false;
    if (converge_n >= 0)
        back = link.run_until(Mode::kCancel, limit * kSymbol);
    const int64_t back_symbols = back ? (link.sample() - converge_n) / kSymbol : -1;
    if (back)
        link.run(300 * kSymbol);
    const double supp = back ? link.recent_suppression_db(300) : 0.0;
    std::snprintf(name, sizeof name, "%s_back_in_cancel", c.name);
    tally.check(back && supp >= 30.0 && link.mode() == Mode::kCancel, name,
                "cancel %lld symbols after converge entry, then %.1f dB over 300 symbols (%.1f dB before the outage), "
                "mode %s (bar: cancel within %lld symbols, 30 dB)",
                (long long)back_symbols, supp, before, mode_name(link.mode()), (long long)limit);
}

// Outward offsets of specification 9.3 for a few bounds, the cap included
void offsets(Tally& tally) {
    struct Bound {
        int64_t bound;
        size_t count;
        int64_t last;
    };
    const Bound bounds[] = {
        {0, 1, 0},
        {539, 3, -1024},
        {1535, 3, -1024},
        {1536, 5, -2048},
        {int64_t(1) << 40, 8191, -4095 * 1024},
    };
    for (const Bound& b : bounds) {
        const std::vector<int64_t> o = search_offsets(b.bound);
        const size_t want = b.count + (opt.broken ? 1 : 0);
        bool ordered = !o.empty() && o[0] == 0;
        for (size_t k = 1; k + 1 < o.size(); k += 2)
            ordered = ordered && o[k] == int64_t((k + 1) / 2) * kLags && o[k + 1] == -o[k];
        char name[64];
        std::snprintf(name, sizeof name, "offsets_bound_%lld", (long long)b.bound);
        tally.check(ordered && o.size() == want && o.back() == b.last, name,
                    "%zu offsets, last %lld (bar: %zu, last %lld, 0 then +k and -k x 1,024)", o.size(),
                    (long long)o.back(), want, (long long)b.last);
    }
}

}  // namespace

int main(int argc, char** argv) {
    opt = parse_options(argc, argv);
    Tally tally("dr6_reacquire");
    tally.note("nominal level, REACQ_RATE written once at start, no write after the outage");

    // The anchored start finds a delay that drifted past one window
    Case drift{"drift", 2e-4, 0.0, 6000000, 0x10000000};
    // A delay step that only the outward search can find
    Case step{"step", 0.0, 1300.0, 500000, 0xF0000000};
    if (opt.long_run) {
        drift.outage = 12000000;
        drift.reacq_rate = 0x08000000 * 3;
    }
    if (opt.selected("offsets"))
        offsets(tally);
    if (opt.selected("drift"))
        run_case(tally, drift, 1000, 600);
    if (opt.selected("step"))
        run_case(tally, step, 1000, 600);
    if (opt.long_run && opt.selected("step")) {
        Case back{"step_back", 0.0, -1300.0, 500000, 0xF0000000};
        run_case(tally, back, 1000, 600);
    }
    return tally.finish();
}
