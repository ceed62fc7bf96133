// ============================================================================
// proc_reset_start.cpp : carrier start after a processing reset
// ============================================================================
#include "harness.h"

using namespace gy;
using namespace gy_test;

namespace {

Options opt;

// Samples from the first record after the reset to the resent set, as in the
// top-level case with its record in the first cycle of the stamp FIFO
constexpr int64_t kResendLag = 19;

bool same(const CarrierRegisters& a, const CarrierRegisters& b) {
    return a.control == b.control && a.delay == b.delay && a.delay_frac == b.delay_frac && a.rho_init == b.rho_init
           && a.freq_init == b.freq_init && a.gain_init == b.gain_init && a.loop == b.loop
           && a.sequence == b.sequence && a.thresh == b.thresh;
}

void resend(Link& link, const CarrierRegisters& regs, int64_t stamp) {
    link.write(kCarDelay, regs.delay, stamp);
    link.write(kCarDelayFrac, regs.delay_frac, stamp);
    link.write(kCarRhoInit, regs.rho_init, stamp);
    link.write(kCarFreqInit, regs.freq_init, stamp);
    link.write(kCarGainInit, regs.gain_init, stamp);
    link.write(kCarLoop, regs.loop, stamp);
    link.write(kCarSequence, regs.sequence, stamp);
    link.write(kCarThresh, regs.thresh, stamp);
    link.write(kCarControl, regs.control, stamp);
}

// ---- record stamped between the reset and the resend ------------------------
// The carrier must stay off until its resent set and start at that set's
// stamp, with P from the record before it and theta zero.
void record_first(Tally& tally) {
    LinkConfig lc;
    lc.channel = nominal_channel(43);
    Link link(lc);
    const int index = link.carrier().index();

    // running carrier, reset 200 samples after a record
    int64_t last_stamp = -1;
    link.on_record = [&](Record& r) {
        if (r.carrier == index)
            last_stamp = r.stamp;
        return true;
    };
    link.run(int64_t(40) * kSymbol);
    while (link.sample() != last_stamp + 200)
        link.step();
    const bool was_running = link.carrier().running();
    const CarrierRegisters written = link.carrier().registers();
    const int64_t reset = link.sample();
    link.global_event(EventType::kProcReset, reset);

    // a planted fault resends the set at the reset, as if the registers were kept
    int64_t record_stamp = -1, record_symbol = -1, set_stamp = -1;
    if (opt.broken) {
        set_stamp = reset + 1;
        resend(link, written, set_stamp);
    }
    link.on_record = [&](Record& r) {
        if (r.carrier == index && r.stamp >= reset && record_stamp < 0) {
            record_stamp = r.stamp;
            record_symbol = r.symbol;
            if (!opt.broken) {
                set_stamp = r.stamp + kResendLag;
                resend(link, written, set_stamp);
            }
        }
        return true;
    };

    const CarrierRegisters cleared;
    std::vector<int64_t> kept;
    int64_t start = -1;
    Position loaded;
    uint32_t theta = 0;
    Mode mode = Mode::kPassThrough;
    const int64_t span = 2 * kSymbol;
    for (int64_t i = 0; i < span; ++i) {
        const int64_t n = link.sample();
        link.step();
        if (start < 0 && link.carrier().running()) {
            start = n;
            loaded = link.carrier().position();
            theta = link.carrier().theta();
            mode = link.mode();
        }
        if (!same(link.carrier().registers(), cleared))
            kept.push_back(n);
    }

    // from the reset to the first record after it
    int64_t kept_count = 0, first_kept = -1;
    for (int64_t n : kept)
        if (n >= reset && n <= record_stamp && kept_count++ == 0)
            first_kept = n;
    tally.check(was_running && record_stamp > reset && kept_count == 0, "registers_reset_at_first_record",
                "running %d before the reset at %lld, first record after it at %lld, %lld samples between with "
                "registers other than the reset values, first at %lld (bar: 0)",
                int(was_running), (long long)reset, (long long)record_stamp, (long long)kept_count,
                (long long)first_kept);

    const bool record_between = record_stamp > reset && record_stamp < set_stamp;
    tally.check(record_between && start >= set_stamp, "no_start_before_resend",
                "record %lld stamped at %lld, set at %lld, carrier started at %lld (bar: record between the reset "
                "and the set, start not before the set)",
                (long long)record_symbol, (long long)record_stamp, (long long)set_stamp, (long long)start);

    Position expected;
    expected.whole = record_symbol * kSymbol + (set_stamp - record_stamp - int64_t(written.delay));
    expected.frac = uint64_t(written.delay_frac) << 24;
    tally.check(start == set_stamp && loaded == expected && theta == 0 && mode == Mode::kConverge,
                "start_at_resend_from_record",
                "start at %lld in %s mode, P %lld + %llu/2^40, theta %u (bar: at %lld in converge, P %lld + %llu/2^40 "
                "from record %lld, theta 0)",
                (long long)start, mode_name(mode), (long long)loaded.whole, (unsigned long long)loaded.frac, theta,
                (long long)set_stamp, (long long)expected.whole, (unsigned long long)expected.frac,
                (long long)record_symbol);
}

}  // namespace

int main(int argc, char** argv) {
    opt = parse_options(argc, argv);
    Tally tally("proc_reset_start");
    if (opt.selected("record-first"))
        record_first(tally);
    return tally.finish();
}
