// ============================================================================
// units.cpp : transform, replica, tracker and correlator arithmetic
// ============================================================================
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>

#include "gy/model.h"
#include "gy/tables.h"

namespace gy {

// ---- 2 numerology -------------------------------------------------------------
int active_bin(int a) { return a < 420 ? a - 420 : a - 419; }

int active_index(int k) {
    if (k >= -420 && k <= -1)
        return k + 420;
    if (k >= 1 && k <= 420)
        return k + 419;
    return -1;
}

int bitrev10(int i) {
    int r = 0;
    for (int b = 0; b < 10; ++b)
        if (i & (1 << b))
            r |= 1 << (9 - b);
    return r;
}

// ---- 5.2 transform engine -----------------------------------------------------
namespace {

int bit(int i, int b) { return (i >> b) & 1; }

// sat18 of every value before it is kept, noting in the watch, if there is
// one, the largest component of the stage and whether it needs more bits than
// the stage is given
struct Keep {
    EngineWatch* watch;
    int stage;

    C32 operator()(C64 v) const {
        if (watch) {
            const int64_t peak = std::max(std::llabs(v.re), std::llabs(v.im));
            watch->peak[size_t(stage)] = std::max(watch->peak[size_t(stage)], peak);
            const int bits = watch->bits[size_t(stage)];
            if (bits != 0 && watch->exceeded == 0 && !(fits(v.re, bits) && fits(v.im, bits)))
                watch->exceeded = stage;
        }
        return csat(v, 18);
    }
};

C32 times_minus_j(C32 x, bool inverse, const Keep& keep) {
    C64 y = inverse ? C64{-int64_t(x.im), x.re} : C64{x.im, -int64_t(x.re)};
    return keep(y);
}

C32 w4(C32 x, int e, bool inverse, const Keep& keep) {
    e &= 3;
    for (int k = 0; k < e; ++k)
        x = times_minus_j(x, inverse, keep);
    return x;
}

C32 rounded_product(C32 x, C32 c, int s, const Keep& keep) {
    const C64 full = cmul_full(x, c);
    return keep(C64{rnd(full.re, s), rnd(full.im, s)});
}

C32 w16(C32 x, int e, bool inverse, const Keep& keep) {
    static const int32_t kCos[4] = {0, 7568, 5793, 3135};
    static const int32_t kSin[4] = {0, 3135, 5793, 7568};
    const int r = e & 3;
    if (r != 0) {
        const int32_t s = inverse ? kSin[r] : -kSin[r];
        x = rounded_product(x, C32{kCos[r], s}, 13, keep);
    }
    return w4(x, (e >> 2) & 3, inverse, keep);
}

C32 w1024(C32 x, int e, bool inverse, const Keep& keep) {
    e &= 1023;
    const int32_t s = inverse ? kTwiddleSin[e] : -kTwiddleSin[e];
    return rounded_product(x, C32{kTwiddleCos[e], s}, 16, keep);
}

C32 stage_factor(C32 x, int s, int i, bool inv, const Keep& keep) {
    switch (s) {
    case 1: return w4(x, bit(i, 8) * bit(i, 9), inv, keep);
    case 2: return w16(x, 2 * (bit(i, 7) * (bit(i, 9) + 2 * bit(i, 8))), inv, keep);
    case 3: return w16(x, bit(i, 6) * (bit(i, 9) + 2 * bit(i, 8) + 4 * bit(i, 7)), inv, keep);
    case 4:
        return w1024(x, (i % 64) * (bit(i, 9) + 2 * bit(i, 8) + 4 * bit(i, 7) + 8 * bit(i, 6)), inv, keep);
    case 5: return w4(x, bit(i, 4) * bit(i, 5), inv, keep);
    case 6: return w16(x, 2 * (bit(i, 3) * (bit(i, 5) + 2 * bit(i, 4))), inv, keep);
    case 7: return w16(x, bit(i, 2) * (bit(i, 5) + 2 * bit(i, 4) + 4 * bit(i, 3)), inv, keep);
    case 8:
        return w1024(x, 16 * ((i % 4) * (bit(i, 5) + 2 * bit(i, 4) + 4 * bit(i, 3) + 8 * bit(i, 2))),
                     inv, keep);
    case 9: return w4(x, bit(i, 0) * bit(i, 1), inv, keep);
    default: return x;
    }
}

}  // namespace

void fft_engine(std::array<C32, kFftSize>& x, bool inverse, EngineWatch* watch) {
    for (int s = 1; s <= 10; ++s) {
        const int h = 1 << (10 - s);
        const bool scale = (s % 2) == 0;
        const Keep keep{watch, s};

        // butterflies
        for (int i = 0; i < kFftSize; ++i) {
            if (i & h)
                continue;
            C64 u{int64_t(x[i].re) + x[i + h].re, int64_t(x[i].im) + x[i + h].im};
            C64 v{int64_t(x[i].re) - x[i + h].re, int64_t(x[i].im) - x[i + h].im};
            if (scale) {
                u = C64{rnd(u.re, 1), rnd(u.im, 1)};
                v = C64{rnd(v.re, 1), rnd(v.im, 1)};
            }
            x[i] = keep(u);
            x[i + h] = keep(v);
        }

        // twiddles
        if (s < 10)
            for (int i = 0; i < kFftSize; ++i)
                x[i] = stage_factor(x[i], s, i, inverse, keep);
    }
}

// ---- 5.3 replica IFFT bound -----------------------------------------------------
EngineWatch replica_watch() {
    EngineWatch w;
    w.bits = {16, 17, 17, 17, 17, 18, 18, 0, 0, 0, 0};
    return w;
}

bool replica_input_ok(const Spectrum& z) {
    for (int b = 0; b < kFftSize; ++b) {
        const int64_t power = int64_t(z[size_t(b)].re) * z[size_t(b)].re + int64_t(z[size_t(b)].im) * z[size_t(b)].im;
        const bool active = b != 0 && (b <= 420 || b >= 604);
        if (power > int64_t(kReplicaBound) * kReplicaBound || (!active && power != 0))
            return false;
    }
    return true;
}

int replica_check(const Spectrum& z, Spectrum* out, EngineWatch* watch) {
    EngineWatch local = replica_watch();
    EngineWatch& w = watch ? *watch : local;
    w.bits = replica_watch().bits;
    w.exceeded = 0;
    if (!replica_input_ok(z)) {
        w.exceeded = -1;
        return -1;
    }
    std::array<C32, kFftSize> work = z;
    for (const C32& v : work)
        w.peak[0] = std::max({w.peak[0], int64_t(std::abs(v.re)), int64_t(std::abs(v.im))});
    fft_engine(work, true, &w);
    if (out)
        for (int i = 0; i < kFftSize; ++i)
            (*out)[size_t(bitrev10(i))] = work[size_t(i)];
    return w.exceeded;
}

// Turn of the factor of stage s at element i, for the inverse transform
double factor_turn(int s, int i) {
    switch (s) {
    case 1: return bit(i, 8) * bit(i, 9) / 4.0;
    case 2: return bit(i, 7) * (bit(i, 9) + 2 * bit(i, 8)) / 8.0;
    case 3: return bit(i, 6) * (bit(i, 9) + 2 * bit(i, 8) + 4 * bit(i, 7)) / 16.0;
    case 4: return (i % 64) * (bit(i, 9) + 2 * bit(i, 8) + 4 * bit(i, 7) + 8 * bit(i, 6)) / 1024.0;
    case 5: return bit(i, 4) * bit(i, 5) / 4.0;
    case 6: return bit(i, 3) * (bit(i, 5) + 2 * bit(i, 4)) / 8.0;
    case 7: return bit(i, 2) * (bit(i, 5) + 2 * bit(i, 4) + 4 * bit(i, 3)) / 16.0;
    case 8: return (i % 4) * (bit(i, 5) + 2 * bit(i, 4) + 4 * bit(i, 3) + 8 * bit(i, 2)) / 64.0;
    case 9: return bit(i, 0) * bit(i, 1) / 4.0;
    default: return 0.0;
    }
}

Spectrum replica_aligned(int stage, int element, double phase, int32_t magnitude) {
    const double pi = 3.14159265358979323846;
    Spectrum z{};
    for (int j = 0; j < kFftSize; ++j) {
        const int low = (1 << (10 - stage)) - 1;
        if ((j & low) != (element & low) || j == 0 || (j > 420 && j < 604))
            continue;

        // path from input j to the element, with the index it takes after each stage
        double turn = 0.0;
        for (int t = 1; t <= stage; ++t) {
            const int mask = (1 << (10 - t)) - 1;
            const int index = (element & ~mask) | (j & mask);
            if (bit(j, 10 - t) && bit(element, 10 - t))
                turn += 0.5;
            turn += factor_turn(t, index);
        }

        const double angle = phase - 2.0 * pi * turn;
        z[size_t(j)] = C32{int32_t(std::lround(magnitude * std::cos(angle))),
                           int32_t(std::lround(magnitude * std::sin(angle)))};
    }
    return z;
}

Spectrum replica_ifft(const Spectrum& z) {
    Spectrum out;
    const int fault = replica_check(z, &out, nullptr);
    if (fault != 0) {
        std::fprintf(stderr, "replica IFFT: %s\n",
                     fault < 0 ? "input outside the bound of section 5.3" : "a stage exceeds its bits in section 5.3");
        std::abort();
    }
    return out;
}

Spectrum fft(const Spectrum& x, bool inverse) {
    std::array<C32, kFftSize> work = x;
    fft_engine(work, inverse);
    Spectrum out;
    for (int i = 0; i < kFftSize; ++i)
        out[bitrev10(i)] = work[i];
    return out;
}

// ---- 6.1 spectrum -------------------------------------------------------------
C32 constellation(uint8_t index) {
    return C32{kQamLevel[index >> 4], kQamLevel[index & 15]};
}

Spectrum interpolate_gains(const std::array<C32, kPilots>& g) {
    Spectrum out{};
    for (int k = -420; k <= 420; ++k) {
        if (k == 0)
            continue;
        C32 gk;
        if (k < pilot_bin(0)) {
            gk = g[0];
        } else if (k >= pilot_bin(kPilots - 1)) {
            gk = g[kPilots - 1];
        } else {
            const int p = (k - pilot_bin(0)) / kPilotSpacing;
            const int t = k - pilot_bin(p);
            const int64_t sre = sat(rnd((int64_t(g[p + 1].re) - g[p].re) * 5461, 16), 18);
            const int64_t sim = sat(rnd((int64_t(g[p + 1].im) - g[p].im) * 5461, 16), 18);
            gk = csat(C64{g[p].re + t * sre, g[p].im + t * sim}, 18);
        }
        out[bin_slot(k)] = gk;
    }
    return out;
}

Spectrum replica_spectrum(const uint8_t* indices, const Spectrum& bin_gain) {
    Spectrum z{};
    for (int a = 0; a < kActive; ++a) {
        const int slot = bin_slot(active_bin(a));
        z[slot] = cmul(constellation(indices[a]), bin_gain[slot], 14, 18);
    }
    return z;
}

// ---- 6.2 replica stream -------------------------------------------------------
std::array<C32, kSymbol> replica_symbol(const Spectrum& ifft_out) {
    std::array<C32, kSymbol> r;
    for (int u = 0; u < kSymbol; ++u) {
        const int b = u < kPrefix ? u + kFftSize - kPrefix : u - kPrefix;
        r[u] = C32{int32_t(sat(ifft_out[b].re, 13)), int32_t(sat(ifft_out[b].im, 13))};
    }
    return r;
}

// ---- 6.3 position -------------------------------------------------------------
void Position::advance(int64_t delta) {
    const int64_t total = int64_t(frac) + delta;
    whole += floor_div(total, kOne);
    frac = uint64_t(total - floor_div(total, kOne) * kOne);
}

int64_t Position::raw_offset(int64_t base) const {
    const int64_t d = whole - base;
    const int64_t limit = int64_t(1) << 22;
    if (d >= limit)
        return (limit << kFracBits) - 1;
    if (d < -limit)
        return -(limit << kFracBits);
    return d * kOne + int64_t(frac);
}

bool operator==(const Position& a, const Position& b) { return a.whole == b.whole && a.frac == b.frac; }

// ---- 6.4 interpolator ---------------------------------------------------------
C32 interpolate(const C32* taps, int phase) {
    int64_t re = 0, im = 0;
    const int32_t* h = &kInterp[phase * kTaps];
    for (int j = 0; j < kTaps; ++j) {
        re += int64_t(h[j]) * taps[j].re;
        im += int64_t(h[j]) * taps[j].im;
    }
    return C32{int32_t(sat(rnd(re, 14), 16)), int32_t(sat(rnd(im, 14), 16))};
}

// ---- 6.5 rotator and subtractor ------------------------------------------------
int nco_index(uint32_t theta) { return int(rnd(int64_t(theta), 20) & 4095); }

C32 rotate(C32 y, uint32_t theta) {
    const int i = nco_index(theta);
    return cmul(y, C32{kNcoCos[i], kNcoSin[i]}, 18, 14);
}

C32 residual(C32 rx, C32 replica) {
    return csat(C64{int64_t(rx.re) - replica.re, int64_t(rx.im) - replica.im}, 12);
}

// ---- 7.4 CORDIC ---------------------------------------------------------------
int32_t cordic_angle(int64_t x, int64_t y) {
    if (x == 0 && y == 0)
        return 0;
    const uint64_t m = uint64_t(std::max(std::llabs(x), std::llabs(y)));
    int b = 0;
    while (b < 64 && (m >> b) != 0)
        ++b;
    const int s = std::max(0, b - 20);
    x >>= s;
    y >>= s;
    int64_t z = 0;
    if (x < 0) {
        x = -x;
        y = -y;
        z = int64_t(1) << 23;
    }
    for (int i = 0; i < 16; ++i) {
        const int64_t xs = x >> i, ys = y >> i;
        if (y >= 0) {
            x += ys;
            y -= xs;
            z += kCordicAtan[i];
        } else {
            x -= ys;
            y += xs;
            z -= kCordicAtan[i];
        }
    }
    return int32_t(wrap_signed(z, 24));
}

// ---- 7.2 pilot errors ---------------------------------------------------------
PilotError pilot_error(C32 R, int bin, int32_t A, uint32_t theta_c, uint8_t index) {
    PilotError pe;
    const int64_t shift = (int64_t(bin) * A) >> 2;
    pe.phi = uint32_t((-shift - int64_t(theta_c)) & 0xFFFFFF);
    pe.table_index = int(rnd(int64_t(pe.phi), 12) & 4095);
    pe.E = cmul(R, C32{kNcoCos[pe.table_index], kNcoSin[pe.table_index]}, 16, 18);
    const int sI = (index & 0x80) ? 1 : -1;
    const int sQ = (index & 0x08) ? 1 : -1;
    pe.S = C32{pe.E.re * sI + pe.E.im * sQ, pe.E.im * sI - pe.E.re * sQ};
    return pe;
}

// ---- 7.3 to 7.6 tracker update --------------------------------------------------
LoopParams LoopParams::from_registers(uint32_t loop, uint32_t sequence, uint32_t thresh, uint32_t rate) {
    LoopParams p;
    p.kp_phi = loop & 15;
    p.ki_phi = (loop >> 4) & 15;
    p.kp_tau = (loop >> 8) & 15;
    p.ki_tau = (loop >> 12) & 15;
    p.k_fll = (loop >> 16) & 15;
    p.m_conv = (loop >> 20) & 15;
    p.m_track = (loop >> 24) & 15;
    p.k_est = (loop >> 28) & 15;
    p.n_fll = sequence & 0xFFF;
    p.n_gear = (sequence >> 16) & 0xFFF;
    p.t_enter = thresh & 63;
    p.t_exit = (thresh >> 8) & 63;
    p.n_timeout = (thresh >> 16) & 0xFFFF;
    p.rate_on = rate & 1;
    p.rate_hold = (rate >> 1) & 1;
    p.k_rate = (rate >> 4) & 15;
    return p;
}

std::array<C32, kPilots> used_gains(const std::array<C32, kPilots>& state) {
    std::array<C32, kPilots> g;
    for (int p = 0; p < kPilots; ++p)
        g[p] = crnd_sat(C64{state[p].re, state[p].im}, 6, 18);
    return g;
}

TrackerOutput tracker_update(const TrackerState& state, const TrackerInput& in, const LoopParams& loop) {
    TrackerOutput out;
    out.next = state;

    // pilot errors
    for (int p = 0; p < kPilots; ++p)
        out.pilot[p] = pilot_error(in.R[p], pilot_bin(p), in.A, in.theta_c, in.index[p]);

    // discriminators
    for (int p = 0; p < kPilots; ++p) {
        const C32 g = in.G[p];
        const C32 s = out.pilot[p].S;
        out.V[p] = csat(C64{int64_t(g.re) + 8 * int64_t(s.re), int64_t(g.im) + 8 * int64_t(s.im)}, 18);
        out.U[p] = cmul(out.V[p], conj(g), 14, 18);
        out.Q_phi.re += out.U[p].re;
        out.Q_phi.im += out.U[p].im;
    }
    for (int p = kSlopeLag; p < kPilots; ++p) {
        const C64 q = cmul_full(out.V[p], conj(out.V[p - kSlopeLag]));
        out.Q_tau.re += q.re;
        out.Q_tau.im += q.im;
    }
    out.eps_phi = cordic_angle(out.Q_phi.re, out.Q_phi.im);
    out.eps_tau = cordic_angle(out.Q_tau.re, out.Q_tau.im);
    out.eps_f = state.last_valid ? int32_t(wrap_signed(int64_t(out.eps_phi) - state.last_angle, 24)) : 0;
    out.next.last_angle = out.eps_phi;
    out.next.last_valid = true;

    // loops
    out.dP = sat(rnd(int64_t(out.eps_tau) * 5592405, loop.kp_tau + kSlopeShift), 40);
    out.drho = sat(rnd(int64_t(out.eps_tau) * 4855, loop.ki_tau + kSlopeShift), 32);
    if (in.phase == TrackPhase::kFll) {
        out.df = rnd(int64_t(out.eps_f) * 14564, 16 + loop.k_fll);
        return out;
    }
    const int m_g = in.phase == TrackPhase::kConverge ? loop.m_conv : loop.m_track;
    for (int p = 0; p < kPilots; ++p) {
        C32& st = out.next.gain_state[p];
        const C32 s = out.pilot[p].S;
        st = csat(C64{st.re + sh(s.re, 9 - m_g), st.im + sh(s.im, 9 - m_g)}, 24);
    }
    out.dtheta = rnd(int64_t(out.eps_phi) * 256, loop.kp_phi);
    out.df = rnd(int64_t(out.eps_phi) * 14564, 16 + loop.ki_phi);
    if (loop.rate_on && !loop.rate_hold) {
        out.dnu = sat(rnd(int64_t(out.eps_phi) * 14564, loop.ki_phi + loop.k_rate), 24);
        out.rate_step = true;
    }

    // echo-suppression estimate
    for (int p = 1; p < kPilots; ++p) {
        const C32 a = out.pilot[p].S, b = out.pilot[p - 1].S;
        out.a_m += int64_t(a.re) * b.re + int64_t(a.im) * b.im;
    }
    for (int p = 0; p < kPilots; ++p)
        out.b_m += (int64_t(in.G[p].re) * in.G[p].re + int64_t(in.G[p].im) * in.G[p].im) >> 6;
    out.next.a_avg = sat(state.a_avg + rnd(out.a_m - state.a_avg, loop.k_est), 48);
    out.next.b_avg = sat(state.b_avg + rnd(out.b_m - state.b_avg, loop.k_est), 48);
    return out;
}

// a_avg shifted by up to 63 takes 111 bits, so the comparison is made in 128
// bits. A 64-bit product wraps for shifts above 15 and passes entry whenever
// the wrapped value falls below b_avg.
bool estimate_passes_entry(const TrackerState& s, int t_enter) {
    return __int128(s.a_avg) * (__int128(1) << t_enter) < __int128(s.b_avg);
}

bool estimate_fails_exit(const TrackerState& s, int t_exit) {
    return __int128(s.a_avg) * (__int128(1) << t_exit) >= __int128(s.b_avg);
}

// ---- 9 acquisition correlator -------------------------------------------------
uint8_t complex_sign(C32 x) { return uint8_t(((x.re < 0) << 1) | (x.im < 0)); }

CorrelationResult correlate(const uint8_t* rx_sign, const uint8_t* ref_sign) {
    CorrelationResult res;
    for (int index = 0; index < kLags; ++index) {
        int32_t m = 0;
        for (int seg = 0; seg < kSegments; ++seg) {
            int32_t re = 0, im = 0;
            for (int i = seg * kSegment; i < (seg + 1) * kSegment; ++i) {
                const uint8_t r = rx_sign[i + kLags - 1 - index];
                const uint8_t f = ref_sign[i];
                const int a = (r & 2) ? -1 : 1, b = (r & 1) ? -1 : 1;
                const int c = (f & 2) ? -1 : 1, d = (f & 1) ? -1 : 1;
                re += a * c + b * d;
                im += b * c - a * d;
            }
            const int32_t hi = std::max(std::abs(re), std::abs(im));
            const int32_t lo = std::min(std::abs(re), std::abs(im));
            m += hi + (lo >> 1);
        }
        res.magnitude[index] = m;
        res.total += m;
        if (m > res.magnitude[res.peak_index])
            res.peak_index = index;
    }
    res.detected = (int64_t(res.magnitude[res.peak_index]) << 8) >= res.total;
    return res;
}

int64_t search_bound(uint64_t span, uint32_t reacq_rate) {
    const uint64_t samples = span & ((uint64_t(1) << kOutageBits) - 1);
    const int64_t reach = int64_t((unsigned __int128)samples * reacq_rate >> kFracBits);
    return std::min(kSearchReach + reach, kBoundLimit);
}

std::vector<int64_t> search_offsets(int64_t bound) {
    std::vector<int64_t> off{0};
    for (int64_t k = 1;; ++k) {
        const int64_t o = k * kLags;
        if (o - kLags / 2 > bound || k > kSearchSteps)
            break;
        off.push_back(o);
        off.push_back(-o);
    }
    return off;
}

}  // namespace gy
