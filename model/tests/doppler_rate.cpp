// ============================================================================
// doppler_rate.cpp : Doppler rate, frequency word and orbit channel
// ============================================================================
#include "harness.h"

using namespace gy;
using namespace gy_test;

namespace {

Options opt;

LinkConfig nominal(int32_t freq_init, bool quiet = false) {
    LinkConfig lc;
    lc.channel = nominal_channel(41);
    lc.channel.far_enabled = lc.channel.noise_enabled = !quiet;
    lc.true_freq = false;
    lc.freq_offset = freq_init;
    return lc;
}

// A carrier started from the records with CAR_RATE and CAR_FREQ_INIT given,
// then put into a front-end fault at once, so that no loop step reaches nu or
// f and only the rate's boundary step moves f.
struct Faulted {
    explicit Faulted(uint32_t car_rate, int32_t freq_init, bool quiet = false) : link(nominal(freq_init, quiet)) {
        link.write(kCarRate, car_rate, 0);
        link.run(link.enable_at() + 2);
        started_rate = link.carrier().rate();
        started_freq = link.carrier().freq_word();
        link.global_event(EventType::kFrontEndLoss, link.sample());
        link.present = false;
    }
    Link link;
    int32_t started_rate = 0;
    int64_t started_freq = 0;
};

// ---- loads at a start ----------------------------------------------------------
void start_loads(Tally& tally) {
    const int32_t rate_init = opt.broken ? 999 : 1000;
    Faulted f(uint32_t(1000) << 16 | 0xB1, 4321);
    tally.check(f.started_rate == rate_init * 256 && f.started_freq == int64_t(4321) << kFreqFracBits,
                "start_loads_rate_init", "nu %d, f 0x%llx after the start (bar: rate_init 2^8 = %d, CAR_FREQ_INIT 2^16 "
                "= 0x%llx)",
                f.started_rate, (long long)f.started_freq, rate_init * 256, (long long)(int64_t(4321) << kFreqFracBits));
}

// ---- clamp at F_MAX ----------------------------------------------------------------
// At the largest rate (rate_init 0x7FFF, 32,767 of 2^-48 per symbol) f climbs
// from 10 LSB below the limit and must stop on it exactly. A frequency that
// starts beyond the limit is kept, and a negative rate still moves it.
void clamp(Tally& tally) {
    const int64_t limit = kFreqLimit;
    Faulted up(0x7FFF0003u, int32_t(limit >> kFreqFracBits) - 10);
    up.link.run(int64_t(60) * kSymbol);
    const int64_t expect_up = opt.broken ? limit + 1 : limit;
    tally.check(up.link.carrier().freq_word() == expect_up && up.link.carrier().rate() == 0x7FFF00,
                "clamp_stops_on_limit", "f 0x%llx after 60 symbols at nu 0x%x (bar: F_MAX 0x%llx, nu held)",
                (long long)up.link.carrier().freq_word(), up.link.carrier().rate(), (long long)expect_up);

    const int32_t beyond = int32_t(limit >> kFreqFracBits) + 58;
    Faulted kept(uint32_t(1000) << 16 | 0x3, beyond);
    kept.link.run(int64_t(60) * kSymbol);
    const int64_t expect_kept = (int64_t(beyond) << kFreqFracBits) + (opt.broken ? 1 : 0);
    tally.check(kept.link.carrier().freq_word() == expect_kept, "clamp_keeps_loop_frequency",
                "f 0x%llx after 60 symbols at a positive rate from beyond F_MAX (bar: unchanged 0x%llx)",
                (long long)kept.link.carrier().freq_word(), (long long)expect_kept);

    Faulted down(uint32_t(uint16_t(-1000)) << 16 | 0x3, beyond);
    int64_t boundaries = 0;
    down.link.on_boundary = [&](const SymbolStamp&) { ++boundaries; };
    down.link.run(int64_t(60) * kSymbol);
    const int64_t r = rnd(-1000 * 256, 8);
    const int64_t expect_down = (int64_t(beyond) << kFreqFracBits) + boundaries * r + (opt.broken ? 1 : 0);
    tally.check(down.link.carrier().freq_word() == expect_down && boundaries > 50, "clamp_lets_rate_move_down",
                "f 0x%llx after %lld boundaries at r = %lld (bar: 0x%llx)", (long long)down.link.carrier().freq_word(),
                (long long)boundaries, (long long)r, (long long)expect_down);
}

// ---- rate term off -------------------------------------------------------------------
void rate_off(Tally& tally) {
    Faulted off(uint32_t(1000) << 16 | (opt.broken ? 0xB1 : 0xB0), 4321);
    off.link.run(int64_t(60) * kSymbol);
    tally.check(off.link.carrier().freq_word() == int64_t(4321) << kFreqFracBits, "rate_off_keeps_frequency",
                "f 0x%llx after 60 symbols of a fault with rate_on clear and nu %d (bar: 0x%llx, zero fraction)",
                (long long)off.link.carrier().freq_word(), off.link.carrier().rate(),
                (long long)(int64_t(4321) << kFreqFracBits));
}

// ---- processing reset --------------------------------------------------------------
void proc_reset(Tally& tally) {
    Faulted f(uint32_t(1000) << 16 | 0xB1, 4321);
    f.link.run(int64_t(10) * kSymbol);
    f.link.global_event(EventType::kProcReset, f.link.sample());
    f.link.run(opt.broken ? 0 : 1);
    tally.check(f.link.carrier().rate() == 0 && f.link.carrier().freq_word() == 0, "proc_reset_clears",
                "nu %d, f 0x%llx after a processing reset (bar: 0 and 0)", f.link.carrier().rate(),
                (long long)f.link.carrier().freq_word());
}

// ---- fast-forward against stepping ---------------------------------------------------
// The same front-end outage, stepped and fast-forwarded, must leave P, theta,
// rho, f and nu equal at the relock and the output equal after it. The far
// carrier and the noise are off, because a fast-forward draws neither, so
// that the receive samples after the relock are equal too.
void skip_equals_step(Tally& tally) {
    const int64_t outage = opt.broken ? 200001 : 200000;
    Faulted stepped(uint32_t(20000) << 16 | 0xB1, 4321, true);
    Faulted skipped(uint32_t(20000) << 16 | 0xB1, 4321, true);
    const int64_t end = stepped.link.sample() + 200000;
    stepped.link.global_event(EventType::kFrontEndRelock, end);
    skipped.link.global_event(EventType::kFrontEndRelock, end);
    stepped.link.run(200000);

    std::vector<Record> records;
    skipped.link.generator().skip(outage, &records);
    for (const Record& r : records)
        skipped.link.canceller().add_record(r);
    skipped.link.canceller().skip(outage);

    const Carrier& a = stepped.link.carrier();
    const Carrier& b = skipped.link.carrier();
    const bool same = a.position() == b.position() && a.theta() == b.theta() && a.rho() == b.rho() &&
                      a.freq_word() == b.freq_word() && a.rate() == b.rate();
    tally.check(same && a.freq_word() != stepped.started_freq, "skip_state_equals_step",
                "stepped P %lld + %llu/2^40, f 0x%llx, theta 0x%08x; skipped P %lld + %llu/2^40, f 0x%llx, theta 0x%08x",
                (long long)a.position().whole, (unsigned long long)a.position().frac, (long long)a.freq_word(), a.theta(),
                (long long)b.position().whole, (unsigned long long)b.position().frac, (long long)b.freq_word(), b.theta());

    stepped.link.present = skipped.link.present = true;
    int64_t differ = 0;
    for (int64_t i = 0; i < int64_t(20) * kSymbol; ++i) {
        stepped.link.step();
        skipped.link.step();
        const C32 x = a.last_output(), y = b.last_output();
        differ += (x != y || a.last_replica() != b.last_replica() || a.mode() != b.mode()) ? 1 : 0;
    }
    tally.check(differ == 0, "skip_output_equals_step", "%lld of %d samples after the relock differ (bar: 0)",
                (long long)differ, 20 * kSymbol);
}

// ---- orbit channel against specification 18.1 ------------------------------------------
void orbit(Tally& tally) {
    ChannelConfig c = nominal_channel(42);
    c.doppler = 0.0;
    c.delay_rate = 0.0;
    c.clock_ppm = 0.0;
    c.orbit_amplitude = 0.15 * 42164e3 * std::sin(5.0 * kPi / 180.0);
    c.orbit_carrier_sum = opt.broken ? 50e9 : 26e9;
    c.orbit_phase = 0.0;
    ChannelGenerator at_zero(c);
    c.orbit_phase = kPi / 2;
    ChannelGenerator at_quarter(c);

    const double doppler = at_zero.true_frequency(0.0);
    const double rate = at_quarter.true_doppler_rate(0.0);
    const double delay_rate = (at_zero.true_rho_at(0.0) / double(kOne)) * -1e9;
    const double swing = 2.0 * 2.0 * c.orbit_amplitude / 299792458.0 * 20e6 / kSymbol;
    tally.check(std::fabs(doppler + 3486.0) < 1.0 && std::fabs(rate - 0.254) < 0.001 &&
                    std::fabs(delay_rate - 268.2) < 0.1 && std::fabs(swing - 127.7) < 0.1,
                "orbit_figures_ku_5_degrees",
                "Doppler %+.1f Hz, rate %.4f Hz/s, delay rate %.2f ns/s, swing %.2f symbols peak to peak (bar: -3,486 Hz, "
                "0.254 Hz/s, 268.2 ns/s, 127.7 symbols)",
                doppler, rate, delay_rate, swing);

    // The echo after a fast-forward with records equals the stepped echo
    ChannelConfig q = c;
    q.orbit_phase = 0.0;
    q.far_enabled = false;
    q.noise_enabled = false;
    ChannelGenerator stepped(q), skipped(q);
    std::vector<Record> recs;
    const int64_t span = 2000000, tail = 2000;
    for (int64_t n = 0; n < span - tail; ++n)
        stepped.step(&recs);
    skipped.skip(span - tail + (opt.broken ? 1 : 0), &recs);
    int64_t differ = 0;
    for (int64_t n = 0; n < tail; ++n)
        differ += stepped.step(&recs).echo != skipped.step(&recs).echo ? 1 : 0;
    tally.check(differ == 0, "orbit_echo_after_fast_forward",
                "%lld of %lld echo samples differ after %lld fast-forwarded samples (bar: 0)", (long long)differ,
                (long long)tail, (long long)(span - tail));
}

}  // namespace

int main(int argc, char** argv) {
    opt = parse_options(argc, argv);
    Tally tally("doppler_rate");
    if (opt.selected("start"))
        start_loads(tally);
    if (opt.selected("clamp"))
        clamp(tally);
    if (opt.selected("off"))
        rate_off(tally);
    if (opt.selected("reset"))
        proc_reset(tally);
    if (opt.selected("skip"))
        skip_equals_step(tally);
    if (opt.selected("orbit"))
        orbit(tally);
    return tally.finish();
}
