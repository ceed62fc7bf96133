// ============================================================================
// tb_tracker.cpp : tracker against the model's update and replica spectrum
// ============================================================================
#include <algorithm>
#include <array>
#include <cmath>
#include <complex>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <utility>
#include <vector>

#include "Vgy_track.h"
#include "verilated.h"

#include "gy/model.h"

using gy::C32;

namespace {

constexpr double kPi = 3.14159265358979323846;
constexpr int kBudget = 1000;  // cycles from the last pilot to the update
constexpr int kUpdateLimit = 851;  // the loop still closes two symbols ahead at w = 128
constexpr int kPilotPause = 900;   // cycles before and after the last pilot of a window
constexpr int kRateBound = 790;    // the specification's bound with the rate step
constexpr int kSteadyBound = 755;  // and without it, release 1.0's

bool broken = false;
int passed = 0;
int failed = 0;

void check(bool ok, const char* format, ...) {
    char text[600];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    std::printf("%s %s\n", ok ? "ok  " : "FAIL", text);
    ok ? ++passed : ++failed;
}

int64_t signed_bits(uint64_t v, int n) { return gy::wrap_signed(int64_t(v), n); }

std::mt19937_64 rng(4242);

// ---- registers -----------------------------------------------------------------
constexpr uint32_t kLoop = 0xA942F873;
constexpr uint32_t kSequence = (8u << 16) | 4u;  // n_gear 8, n_fll 4
constexpr uint32_t kThresh = 0x2000080A;
constexpr uint32_t kRate = 0x000000C1;  // rate_on, k_rate 12
// The initial gain is the channel itself, so that the estimate can pass its
// entry threshold within a short run.
constexpr int32_t kChannelRe = 6518, kChannelIm = 8214;  // 0.64 at 0.9 rad, 1.0 = 2^14
constexpr uint32_t kGainInit = (uint32_t(kChannelIm) << 16) | uint32_t(kChannelRe);
constexpr int kStepLimit = 15;  // largest m_conv and m_track

struct Setup {
    uint32_t loop = kLoop;
    uint32_t sequence = kSequence;
    uint32_t thresh = kThresh;
    uint32_t gain_init = kGainInit;
    uint32_t rate = kRate;
};

uint32_t loop_with_steps(int m_conv, int m_track) {
    return (kLoop & ~0x0FF00000u) | (uint32_t(m_conv) << 20) | (uint32_t(m_track) << 24);
}

uint32_t sequence_of(int n_fll, int n_gear) { return (uint32_t(n_gear) << 16) | uint32_t(n_fll); }

uint32_t gain_word(int32_t re, int32_t im) { return (uint32_t(uint16_t(im)) << 16) | uint16_t(re); }

// ---- bench ---------------------------------------------------------------------
struct Record {
    std::array<uint8_t, gy::kActive> index{};
    bool ok = true;
};

class Bench {
public:
    explicit Bench(const Setup& setup) : top_(new Vgy_track) {
        top_->clk_proc = 0;
        top_->rst = 1;
        top_->cfg_enable = 1;
        top_->cfg_skip_acq = 1;
        top_->fault_pass = 0;
        top_->fe_lost = 0;
        top_->cfg_gain_init = setup.gain_init;
        top_->cfg_kp_phi = setup.loop & 15;
        top_->cfg_ki_phi = (setup.loop >> 4) & 15;
        top_->cfg_kp_tau = (setup.loop >> 8) & 15;
        top_->cfg_ki_tau = (setup.loop >> 12) & 15;
        top_->cfg_k_fll = (setup.loop >> 16) & 15;
        top_->cfg_m_conv = (setup.loop >> 20) & 15;
        top_->cfg_m_track = (setup.loop >> 24) & 15;
        top_->cfg_k_est = (setup.loop >> 28) & 15;
        top_->cfg_n_fll = setup.sequence & 0xFFF;
        top_->cfg_n_gear = (setup.sequence >> 16) & 0xFFF;
        top_->cfg_t_enter = setup.thresh & 63;
        top_->cfg_t_exit = (setup.thresh >> 8) & 63;
        top_->cfg_n_timeout = setup.thresh >> 16;
        top_->cfg_rate_on = setup.rate & 1;
        top_->cfg_rate_hold = (setup.rate >> 1) & 1;
        top_->cfg_k_rate = (setup.rate >> 4) & 15;
        top_->eval();
        for (int k = 0; k < 4; ++k)
            tick();
        top_->rst = 0;
    }
    ~Bench() { top_->final(); }

    Vgy_track* top() { return top_.get(); }
    int64_t cycle() const { return cycle_; }
    std::map<int64_t, Record> records;

    // One clock. The prefetch side answers every request from `records`.
    void tick() {
        top_->pf_word_valid = 0;
        top_->pf_done = 0;
        top_->pf_ok = 0;
        if (fetch_symbol_ >= 0) {
            if (fetch_wait_ > 0) {
                --fetch_wait_;
            } else if (fetch_word_ < 420) {
                const Record& r = records[fetch_symbol_];
                top_->pf_word_valid = 1;
                top_->pf_word = uint16_t(r.index[2 * fetch_word_] | (r.index[2 * fetch_word_ + 1] << 8));
                ++fetch_word_;
            } else {
                top_->pf_done = 1;
                top_->pf_ok = records[fetch_symbol_].ok;
                fetch_symbol_ = -1;
            }
        }
        top_->clk_proc = 1;
        top_->eval();
        ++cycle_;
        if (top_->pf_req) {
            if (fetch_symbol_ >= 0)
                ++overlapping_requests;
            fetch_symbol_ = int64_t(top_->pf_symbol);
            fetch_wait_ = 40;
            fetch_word_ = 0;
            ++requests;
        }
        if (top_->z_valid)
            z.push_back(C32{int32_t(signed_bits(top_->z_re, 18)), int32_t(signed_bits(top_->z_im, 18))});
        if (top_->build_done) {
            build_done = true;
            build_ok = top_->build_ok;
        }
        if (top_->upd_valid) {
            update = true;
            update_cycle = cycle_;
            upd_symbol = top_->upd_symbol;
            upd_dtheta = signed_bits(top_->upd_dtheta, 32);
            upd_df = signed_bits(top_->upd_df, 32);
            upd_dpos = signed_bits(top_->upd_dpos, 41);
            upd_drho = signed_bits(top_->upd_drho, 32);
            upd_dnu = signed_bits(top_->upd_dnu, 24);
            upd_mode = top_->upd_mode;
        }
        top_->clk_proc = 0;
        top_->build_req = 0;
        top_->win_valid = 0;
        top_->res_valid = 0;
        top_->eval();
    }

    int requests = 0, overlapping_requests = 0;
    std::vector<C32> z;
    bool build_done = false, build_ok = false;
    bool update = false;
    int64_t update_cycle = 0;
    uint32_t upd_symbol = 0;
    int64_t upd_dtheta = 0, upd_df = 0, upd_dpos = 0, upd_drho = 0, upd_dnu = 0;
    int upd_mode = 0;

private:
    std::unique_ptr<Vgy_track> top_;
    int64_t cycle_ = 0;
    int64_t fetch_symbol_ = -1;
    int fetch_wait_ = 0, fetch_word_ = 0;
};

// ---- stimulus ------------------------------------------------------------------
Record random_record() {
    Record r;
    for (int a = 0; a < gy::kActive; ++a) {
        uint8_t v = uint8_t(rng());
        const int k = gy::active_bin(a);
        if ((k + 414) % 12 == 0 && k >= -414 && k <= 414)
            v = uint8_t(((v & 0x80) ? 0xF0 : 0x00) | ((v & 0x08) ? 0x0F : 0x00));
        r.index[a] = v;
    }
    return r;
}

// Residual bins of a window: the echo through channel h, shifted by the
// window offset and the NCO phase, less the replica that was subtracted,
// plus noise
gy::Spectrum residual_window(const Record& rec, std::complex<double> h, const gy::Spectrum& replica, int32_t A,
                             uint32_t theta_c, double noise) {
    std::normal_distribution<double> normal(0.0, noise);
    gy::Spectrum out{};
    for (int k = -512; k < 512; ++k) {
        std::complex<double> x(normal(rng), normal(rng));
        const int a = gy::active_index(k);
        if (a >= 0) {
            const C32 c = gy::constellation(rec.index[a]);
            const C32 z = replica[gy::bin_slot(k)];
            const std::complex<double> turn =
                std::polar(1.0, 2.0 * kPi * (double(k) * A / 67108864.0 + double(theta_c) / 16777216.0));
            x += (std::complex<double>(c.re, c.im) * h - std::complex<double>(z.re, z.im)) * turn;
        }
        out[gy::bin_slot(k)] = C32{int32_t(gy::sat(std::lround(x.real()), 18)),
                                   int32_t(gy::sat(std::lround(x.imag()), 18))};
    }
    return out;
}

struct Window {
    gy::Spectrum bins{};
    int32_t A = 0;
    uint32_t theta_c = 0;
};

using Stimulus = std::function<Window(int64_t j, const Record& record, const gy::Spectrum& replica)>;

// Echo through the channel of each window, at a random offset and phase
Stimulus echo(std::function<std::complex<double>(int64_t)> channel) {
    return [channel](int64_t j, const Record& record, const gy::Spectrum& replica) {
        Window w;
        w.A = int32_t(std::uniform_int_distribution<int>(-65536, 65536)(rng));
        w.theta_c = uint32_t(rng()) & 0xFFFFFF;
        w.bins = residual_window(record, channel(j), replica, w.A, w.theta_c, 40.0);
        return w;
    };
}

// ---- full-scale pilot errors ------------------------------------------------------
// With A and theta_c at zero the rotation is by (65536, 0), so E is the
// pilot bin itself and S = (E.re sI + E.im sQ, E.im sI - E.re sQ).
struct PilotError {
    int32_t re, im;
    bool positive_i, positive_q;
};

constexpr PilotError kPush[4] = {
    {131071, -131072, true, false},   // S ( 262143,      -1)
    {-131072, 131071, true, true},    // S (     -1,  262143)
    {-131072, -131072, true, true},   // S (-262144,       0)
    {-131072, -131072, true, false},  // S (      0, -262144)
};

// The two signs that give S = +2^18, the one value that needs the 20th bit of S
constexpr PilotError kOverflow[2] = {
    {-131072, -131072, false, false},  // S (262144,      0)
    {-131072, -131072, false, true},   // S (     0, 262144)
};

using PilotPlan = std::array<PilotError, gy::kPilots>;

// Four blocks of neighbouring pilots, each pushing one component one way.
// Neighbours agree, so the estimate stays far from its entry threshold and
// the gear is never cut short by cancel.
PilotPlan blocks(int turn) {
    PilotPlan plan;
    for (int p = 0; p < gy::kPilots; ++p)
        plan[p] = kPush[(p * 4 / gy::kPilots + turn) % 4];
    return plan;
}

PilotPlan overflow_blocks(int turn) {
    PilotPlan plan;
    for (int p = 0; p < gy::kPilots; ++p)
        plan[p] = kOverflow[(p * 2 / gy::kPilots + turn) % 2];
    return plan;
}

std::map<int64_t, Record> planned_records(const std::vector<PilotPlan>& plans) {
    std::map<int64_t, Record> records;
    for (size_t j = 0; j < plans.size(); ++j) {
        Record r = random_record();
        for (int p = 0; p < gy::kPilots; ++p) {
            const PilotError& e = plans[j][p];
            r.index[gy::active_index(gy::pilot_bin(p))] =
                uint8_t((e.positive_i ? 0xF0 : 0x00) | (e.positive_q ? 0x0F : 0x00));
        }
        records[int64_t(j)] = r;
    }
    return records;
}

Stimulus planned_errors(const std::vector<PilotPlan>& plans) {
    return [&plans](int64_t j, const Record&, const gy::Spectrum&) {
        Window w;
        for (int p = 0; p < gy::kPilots; ++p)
            w.bins[gy::bin_slot(gy::pilot_bin(p))] = C32{plans[j][p].re, plans[j][p].im};
        return w;
    };
}

// Windows of the widest step that take a state from zero to saturation
int windows_to_saturate(int m_g) {
    int64_t state = 0;
    int windows = 0;
    while (state < (int64_t(1) << 23) - 1) {
        state = gy::sat(state + gy::sh(262143, 9 - m_g), 24);
        ++windows;
    }
    return windows;
}

// ---- expected state ---------------------------------------------------------------
struct Expect {
    explicit Expect(const Setup& setup) : loop(gy::LoopParams::from_registers(setup.loop, setup.sequence, setup.thresh, setup.rate)) {
        const int32_t re = int16_t(setup.gain_init & 0xFFFF), im = int16_t(setup.gain_init >> 16);
        for (int p = 0; p < gy::kPilots; ++p)
            state.gain_state[p] = C32{re * 64, im * 64};
    }
    gy::LoopParams loop;
    gy::TrackerState state;
    int valid_windows = 0;
    std::map<int64_t, std::array<C32, gy::kPilots>> built_gains;
    std::map<int64_t, gy::Spectrum> built_z;
    std::map<int64_t, int> mode;  // mode in which each symbol's replica plays
};

// ---- tallies ---------------------------------------------------------------------
struct Tally {
    int builds = 0, builds_exact = 0, z_values = 0, z_wrong = 0;
    int updates = 0, updates_exact = 0;
    int fields_wrong[6] = {0, 0, 0, 0, 0, 0};
    int estimate_wrong = 0, mode_wrong = 0;
    int worst_cycles = 0, over_budget = 0;
    std::string first_build, first_update, first_mode;
};

// Gain steps the model took, by gear (converge, track) and m_g
struct Reach {
    int windows[2][kStepLimit + 1] = {};
    bool above[2][kStepLimit + 1] = {};  // state plus step over 2^23 - 1
    bool below[2][kStepLimit + 1] = {};  // and under -2^23
    int64_t s_low = 0, s_high = 0;
};

std::string step_list(const int (&windows)[kStepLimit + 1]) {
    std::string text;
    for (int m = 0; m <= kStepLimit; ++m)
        if (windows[m] > 0)
            text += (text.empty() ? "" : " ") + std::to_string(m);
    return text.empty() ? "none" : text;
}

// ---- one run from reset -------------------------------------------------------------
class Run {
public:
    Run(const Setup& setup, std::map<int64_t, Record> records, std::string context, Reach* reach = nullptr)
        : bench(setup), expect(setup), context_(std::move(context)), reach_(reach) {
        bench.records = std::move(records);
    }

    Bench bench;
    Expect expect;
    int cancel_entries = 0, cancel_exits = 0;

    // last window, for callers that look at each update
    std::function<void(int64_t)> observer;
    std::function<void(int64_t)> before_window;
    int last_cycles = 0;
    bool last_valid = false;
    gy::TrackPhase last_phase = gy::TrackPhase::kFll;
    int last_mode = 0;
    gy::C64 last_q_phi, last_q_tau;
    int32_t last_eps_phi = 0;
    int64_t last_model_dnu = 0;

    // Build j, then check its spectrum
    void build(int64_t j, Tally& tally) {
        const auto gains = gy::used_gains(expect.state.gain_state);
        gy::Spectrum want{};
        if (bench.records[j].ok)
            want = gy::replica_spectrum(bench.records[j].index.data(), gy::interpolate_gains(gains));
        expect.built_gains[j] = gains;
        expect.built_z[j] = want;
        if (broken)
            want[7].re += 1;

        bench.z.clear();
        bench.build_done = false;
        bench.top()->build_req = 1;
        bench.top()->build_symbol = uint32_t(j);
        bench.top()->build_unit_gain = 0;
        for (int k = 0; k < 20000 && !bench.build_done; ++k)
            bench.tick();

        int wrong = 0;
        std::string first;
        for (int n = 0; n < gy::kFftSize; ++n) {
            const C32 got = n < int(bench.z.size()) ? bench.z[n] : C32{};
            if (got != want[n]) {
                if (wrong == 0) {
                    char text[160];
                    std::snprintf(text, sizeof text, "symbol %lld bin %d: (%d, %d) against (%d, %d)", (long long)j, n,
                                  got.re, got.im, want[n].re, want[n].im);
                    first = text;
                }
                ++wrong;
            }
        }
        const bool ok = bench.build_done && bench.z.size() == gy::kFftSize && wrong == 0 &&
                        bench.build_ok == bench.records[j].ok;
        ++tally.builds;
        tally.builds_exact += ok;
        tally.z_values += gy::kFftSize;
        tally.z_wrong += wrong;
        if (!ok && tally.first_build.empty())
            tally.first_build = context_ + (first.empty() ? "symbol " + std::to_string(j) + ": done, count or build_ok wrong"
                                                          : first);
    }

    // Window j, then check its update
    int window(int64_t j, const Stimulus& stimulus, Tally& fll, Tally& conv, Tally& track) {
        if (before_window)
            before_window(j);
        const bool valid = bench.records[j].ok;
        const Window stimulus_window = stimulus(j, bench.records[j], expect.built_z[j]);
        const int32_t A = stimulus_window.A;
        const uint32_t theta_c = stimulus_window.theta_c;
        const gy::Spectrum& bins = stimulus_window.bins;

        gy::TrackerInput in;
        for (int p = 0; p < gy::kPilots; ++p) {
            in.R[p] = bins[gy::bin_slot(gy::pilot_bin(p))];
            in.index[p] = bench.records[j].index[gy::active_index(gy::pilot_bin(p))];
        }
        in.G = expect.built_gains[j];
        in.A = A;
        in.theta_c = theta_c;
        const bool cancel = expect.mode[j] == 3;
        if (cancel || expect.valid_windows >= expect.loop.n_fll + expect.loop.n_gear)
            in.phase = gy::TrackPhase::kTrack;
        else if (expect.valid_windows >= expect.loop.n_fll)
            in.phase = gy::TrackPhase::kConverge;
        else
            in.phase = gy::TrackPhase::kFll;
        Tally& tally = in.phase == gy::TrackPhase::kFll ? fll : in.phase == gy::TrackPhase::kConverge ? conv : track;

        gy::TrackerOutput out;
        if (valid) {
            out = gy::tracker_update(expect.state, in, expect.loop);
        } else {
            out.next = expect.state;
            out.next.last_valid = false;
        }
        if (valid && reach_ && in.phase != gy::TrackPhase::kFll)
            record_reach(in.phase, out);

        // mode decisions: enter or leave cancel from this window, applied two
        // symbols on
        const int mode_now = expect.mode[j];
        const int mode_next = expect.mode.count(j + 1) ? expect.mode[j + 1] : mode_now;
        int mode_after = mode_next;
        if (valid && in.phase != gy::TrackPhase::kFll) {
            if (mode_now == 2 && mode_next == 2 && gy::estimate_passes_entry(out.next, expect.loop.t_enter))
                mode_after = 3;
            if (mode_now == 3 && mode_next == 3 && gy::estimate_fails_exit(out.next, expect.loop.t_exit))
                mode_after = 2;
        }
        // upd_mode carries the window's decision. A symbol without a replica
        // leaves cancel at its own boundary, which the window cannot know yet.
        // A carrier that enters cancel at that boundary stays in it for the
        // symbol, as in the carrier model, because it was not in cancel when
        // the boundary came.
        const int decided = mode_after;
        if (!bench.records[j + 2].ok && mode_next == 3 && mode_after == 3)
            mode_after = 2;
        expect.mode[j + 2] = mode_after;

        // drive the window
        bench.update = false;
        bench.top()->win_valid = 1;
        bench.top()->win_symbol = uint32_t(j);
        bench.top()->win_offset = uint32_t(A) & 0xFFFFFF;
        bench.top()->win_phase = theta_c;
        bench.top()->win_usable = 1;
        bench.tick();
        // The bins leave in the transform's order. The last pilot comes after
        // a pause and is followed by one, each longer than the update takes,
        // so a pilot count that completes the window early reads a stale
        // pilot, and one that completes it on a later bin misses the update
        // time.
        int64_t last_pilot_cycle = 0;
        for (int i = 0; i < gy::kFftSize; ++i) {
            const C32 x = bins[gy::bitrev10(i)];
            if (i == last_pilot_position())
                for (int k = 0; k < kPilotPause; ++k)
                    bench.tick();
            bench.top()->res_valid = 1;
            bench.top()->res_index = i;
            bench.top()->res_re = uint32_t(x.re) & 0x3FFFF;
            bench.top()->res_im = uint32_t(x.im) & 0x3FFFF;
            bench.tick();
            if (i == last_pilot_position()) {
                last_pilot_cycle = bench.cycle();
                for (int k = 0; k < kPilotPause; ++k)
                    bench.tick();
            }
        }
        for (int k = 0; k < 20000 && !bench.update; ++k)
            bench.tick();

        const int64_t want[5] = {valid ? gy::wrap_signed(out.dtheta, 32) : 0, valid ? gy::wrap_signed(out.df, 32) : 0,
                                 valid ? out.dP : 0, valid ? out.drho : 0, valid ? out.dnu : 0};
        const int64_t got[5] = {bench.upd_dtheta, bench.upd_df, bench.upd_dpos, bench.upd_drho, bench.upd_dnu};
        bool exact = bench.update && bench.upd_symbol == uint32_t(j + 2);
        for (int f = 0; f < 5; ++f)
            if (got[f] != want[f] + (broken && f == 2 ? 1 : 0)) {
                exact = false;
                ++tally.fields_wrong[f];
            }
        if (!bench.update || bench.upd_symbol != uint32_t(j + 2))
            ++tally.fields_wrong[5];
        ++tally.updates;
        tally.updates_exact += exact;
        if (!exact && tally.first_update.empty()) {
            char text[300];
            std::snprintf(text, sizeof text,
                          "window %lld: symbol %u, dtheta %lld/%lld df %lld/%lld dP %lld/%lld drho %lld/%lld "
                          "dnu %lld/%lld (got/want)",
                          (long long)j, bench.upd_symbol, (long long)got[0], (long long)want[0], (long long)got[1],
                          (long long)want[1], (long long)got[2], (long long)want[2], (long long)got[3],
                          (long long)want[3], (long long)got[4], (long long)want[4]);
            tally.first_update = context_ + text;
        }
        if (bench.upd_mode != (broken ? (decided ^ 1) : decided)) {
            ++tally.mode_wrong;
            if (tally.first_mode.empty()) {
                char text[160];
                std::snprintf(text, sizeof text, "window %lld: upd_mode %d against %d, a_avg %lld b_avg %lld",
                              (long long)j, bench.upd_mode, decided, (long long)out.next.a_avg,
                              (long long)out.next.b_avg);
                tally.first_mode = context_ + text;
            }
        }

        const int cycles = int(bench.update_cycle - last_pilot_cycle);
        tally.worst_cycles = std::max(tally.worst_cycles, cycles);
        if (cycles > (broken ? 10 : kBudget))
            ++tally.over_budget;
        last_cycles = cycles;
        last_valid = valid;
        last_phase = in.phase;
        last_mode = mode_now;
        last_q_phi = valid ? out.Q_phi : gy::C64{};
        last_q_tau = valid ? out.Q_tau : gy::C64{};
        last_eps_phi = valid ? out.eps_phi : 0;
        last_model_dnu = valid ? out.dnu : 0;

        expect.state = out.next;
        if (valid)
            ++expect.valid_windows;
        for (int k = 0; k < 8; ++k)
            bench.tick();
        const uint32_t want_a = uint32_t(uint64_t(expect.state.a_avg) >> 16);
        const uint32_t want_b = uint32_t(uint64_t(expect.state.b_avg) >> 16);
        if (bench.top()->stat_supp_a != want_a || bench.top()->stat_supp_b != want_b)
            ++tally.estimate_wrong;
        return mode_after;
    }

    // Build j + 2 follows the update of window j, as at the carrier's
    // boundaries. The first build enters converge with the initial gains.
    void play(int symbols, const Stimulus& stimulus, Tally& fll, Tally& conv, Tally& track) {
        expect.mode[0] = 2;
        expect.mode[1] = 2;
        build(0, fll);
        build(1, fll);
        for (int64_t j = 0; j < symbols; ++j) {
            const int before = expect.mode[j + 1];
            const int after = window(j, stimulus, fll, conv, track);
            if (observer)
                observer(j);
            cancel_entries += before == 2 && after == 3;
            cancel_exits += before == 3 && after == 2;
            Tally& t = expect.valid_windows <= expect.loop.n_fll                         ? fll
                       : expect.valid_windows <= expect.loop.n_fll + expect.loop.n_gear ? conv
                                                                                        : track;
            build(j + 2, t);
        }
    }

    void play(int symbols, const Stimulus& stimulus, Tally& all) { play(symbols, stimulus, all, all, all); }

private:
    static int last_pilot_position() {
        static const int position = [] {
            int last = 0;
            for (int p = 0; p < gy::kPilots; ++p)
                last = std::max(last, gy::bitrev10(gy::bin_slot(gy::pilot_bin(p))));
            return last;
        }();
        return position;
    }

    void record_reach(gy::TrackPhase phase, const gy::TrackerOutput& out) {
        const int gear = phase == gy::TrackPhase::kConverge ? 0 : 1;
        const int m_g = gear == 0 ? expect.loop.m_conv : expect.loop.m_track;
        ++reach_->windows[gear][m_g];
        for (int p = 0; p < gy::kPilots; ++p) {
            const C32 s = out.pilot[p].S;
            const C32 state = expect.state.gain_state[p];
            for (const auto& [component, before] : {std::pair{s.re, state.re}, std::pair{s.im, state.im}}) {
                const int64_t sum = before + gy::sh(component, 9 - m_g);
                reach_->s_low = std::min<int64_t>(reach_->s_low, component);
                reach_->s_high = std::max<int64_t>(reach_->s_high, component);
                reach_->above[gear][m_g] |= sum > (int64_t(1) << 23) - 1;
                reach_->below[gear][m_g] |= sum < -(int64_t(1) << 23);
            }
        }
    }

    std::string context_;
    Reach* reach_;
};

int64_t simulated = 0;

// ---- reports -------------------------------------------------------------------------
// An untimed report leaves the update time to a check of its own.
void report(const char* name, const Tally& t, bool timed = true) {
    check(t.builds > 0 && t.builds_exact == t.builds, "%s builds: %d of %d exact, %d of %d Z values wrong%s%s", name,
          t.builds_exact, t.builds, t.z_wrong, t.z_values, t.first_build.empty() ? "" : ", first ",
          t.first_build.c_str());
    char time[80] = "";
    if (timed)
        std::snprintf(time, sizeof time, ", worst %d cycles from the last pilot against %d", t.worst_cycles,
                      kUpdateLimit);
    check(t.updates > 0 && t.updates_exact == t.updates && (!timed || t.worst_cycles <= (broken ? 10 : kUpdateLimit)),
          "%s updates: %d of %d exact (wrong: dtheta %d, df %d, dP %d, drho %d, dnu %d, symbol %d)%s%s%s", name,
          t.updates_exact, t.updates, t.fields_wrong[0], t.fields_wrong[1], t.fields_wrong[2], t.fields_wrong[3],
          t.fields_wrong[4], t.fields_wrong[5], time, t.first_update.empty() ? "" : ", first ", t.first_update.c_str());
    check(t.updates > 0 && t.estimate_wrong == (broken ? -1 : 0) && t.mode_wrong == 0,
          "%s estimate and mode: %d estimate copies wrong, %d mode fields wrong%s%s", name, t.estimate_wrong,
          t.mode_wrong, t.first_mode.empty() ? "" : ", first ", t.first_mode.c_str());
}

int misses(const Tally& t) {
    return t.builds - t.builds_exact + t.updates - t.updates_exact + t.estimate_wrong + t.mode_wrong;
}

bool every_step(const int (&windows)[kStepLimit + 1]) {
    for (int m = 0; m <= kStepLimit; ++m)
        if (windows[m] == 0)
            return false;
    return true;
}

// ---- nominal channel ------------------------------------------------------------------
void nominal() {
    Tally fll, conv, track;
    std::map<int64_t, Record> records;
    const int symbols = 48;
    for (int64_t j = 0; j < symbols + 2; ++j) {
        records[j] = random_record();
        if (j == 30)
            records[j].ok = false;
    }

    // The echo turns over for six windows, to push the estimate out.
    const std::complex<double> channel(kChannelRe / 16384.0, kChannelIm / 16384.0);
    Run run(Setup{}, std::move(records), "");
    run.play(symbols, echo([channel](int64_t j) { return (j >= 36 && j < 42) ? -channel : channel; }), fll, conv,
             track);
    simulated += run.bench.cycle();

    const char* names[3] = {"frequency-locked", "converge", "track and cancel"};
    Tally* tallies[3] = {&fll, &conv, &track};
    for (int g = 0; g < 3; ++g) {
        Tally& t = *tallies[g];
        check(t.builds > 0 && t.builds_exact == t.builds,
              "%-17s builds: %d of %d exact, %d of %d Z values wrong%s%s", names[g], t.builds_exact, t.builds,
              t.z_wrong, t.z_values, t.first_build.empty() ? "" : ", first ", t.first_build.c_str());
        check(t.updates > 0 && t.updates_exact == t.updates,
              "%-17s updates: %d of %d exact (wrong: dtheta %d, df %d, dP %d, drho %d, dnu %d, symbol %d)%s%s", names[g],
              t.updates_exact, t.updates, t.fields_wrong[0], t.fields_wrong[1], t.fields_wrong[2], t.fields_wrong[3],
              t.fields_wrong[4], t.fields_wrong[5], t.first_update.empty() ? "" : ", first ", t.first_update.c_str());
        check(t.updates > 0 && t.estimate_wrong == (broken ? -1 : 0) && t.mode_wrong == 0,
              "%-17s estimate and mode: %d estimate copies wrong, %d mode fields wrong%s%s", names[g],
              t.estimate_wrong, t.mode_wrong, t.first_mode.empty() ? "" : ", first ", t.first_mode.c_str());
        check(t.updates > 0 && t.over_budget == 0, "%-17s cycles from the last pilot to the update: worst %d against %d",
              names[g], t.worst_cycles, kBudget);
    }
    check(run.cancel_entries >= 1 && run.cancel_exits >= 1 && !broken,
          "mode decisions seen: %d entries to cancel, %d exits, model estimate a %lld b %lld at the end",
          run.cancel_entries, run.cancel_exits, (long long)run.expect.state.a_avg, (long long)run.expect.state.b_avg);
    check(run.bench.overlapping_requests + (broken ? 1 : 0) == 0, "prefetch: %d requests, %d while one was open",
          run.bench.requests, run.bench.overlapping_requests);
}

// ---- negative initial gains -------------------------------------------------------------
// Each gain is loaded from CAR_GAIN_INIT and the echo comes through the same
// channel, so the run reaches cancel and leaves it when the echo turns over.
void negative_gains() {
    const int32_t gains[3][2] = {{-kChannelRe, kChannelIm}, {-kChannelRe, -kChannelIm}, {kChannelRe, -kChannelIm}};
    const int symbols = 36;
    Tally tally;
    int entries = 0, exits = 0;
    for (const auto& gain : gains) {
        std::map<int64_t, Record> records;
        for (int64_t j = 0; j < symbols + 2; ++j)
            records[j] = random_record();
        Setup setup;
        setup.gain_init = gain_word(gain[0], gain[1]);
        const std::complex<double> channel(gain[0] / 16384.0, gain[1] / 16384.0);
        char context[64];
        std::snprintf(context, sizeof context, "gain (%d, %d), ", gain[0], gain[1]);
        Run run(setup, std::move(records), context);
        run.play(symbols, echo([channel](int64_t j) { return (j >= 26 && j < 32) ? -channel : channel; }), tally);
        entries += run.cancel_entries;
        exits += run.cancel_exits;
        simulated += run.bench.cycle();
    }
    report("negative gain", tally);
    check(entries >= 3 && exits >= 3 && !broken, "negative gain mode decisions: %d entries to cancel, %d exits", entries,
          exits);
}

// ---- gain step exponents ------------------------------------------------------------------
// The echo stays far from the initial gain, so every window takes a step. Run m
// has m_conv = m and m_track = 15 - m.
void step_sweep() {
    const std::complex<double> channel(-0.8, -0.55);
    const int symbols = 16;
    Tally tally;
    Reach reach;
    std::string wrong;
    for (int m = 0; m <= kStepLimit; ++m) {
        std::map<int64_t, Record> records;
        for (int64_t j = 0; j < symbols + 2; ++j)
            records[j] = random_record();
        Setup setup;
        setup.loop = loop_with_steps(m, kStepLimit - m);
        setup.sequence = sequence_of(2, 6);
        Run run(setup, std::move(records), "m_conv " + std::to_string(m) + " m_track " +
                                               std::to_string(kStepLimit - m) + ", ",
                &reach);
        const int before = misses(tally);
        run.play(symbols, echo([channel](int64_t) { return channel; }), tally);
        if (misses(tally) != before)
            wrong += " " + std::to_string(m);
        simulated += run.bench.cycle();
    }
    report("m_g sweep", tally);
    if (!wrong.empty())
        std::printf("     m_g sweep runs with a mismatch: m_conv%s\n", wrong.c_str());
    check(every_step(reach.windows[0]) && every_step(reach.windows[1]) && !broken,
          "m_g sweep gears: converge m_g %s, track m_g %s", step_list(reach.windows[0]).c_str(),
          step_list(reach.windows[1]).c_str());
}

// ---- full-scale gain steps --------------------------------------------------------------
// Pilot errors at the corners of the 18-bit E with the signs that make S
// widest. Run A steps at m in converge from a zero gain until every state
// has saturated and then two windows more, and turns back for two windows in
// either gear. Run B saturates at m_conv = 0 and steps at m_track = m on
// both sides of saturation.
void full_scale() {
    Tally tally;
    Reach reach;
    std::string wrong_a, wrong_b;
    for (int m = 0; m <= kStepLimit; ++m) {
        const int pushes = windows_to_saturate(m) + 2;
        std::vector<PilotPlan> plans(1 + pushes, blocks(0));
        for (int k = 0; k < 4; ++k)
            plans.push_back(blocks(2));
        const int symbols = int(plans.size());
        plans.resize(symbols + 2, blocks(0));
        Setup setup;
        setup.gain_init = 0;
        setup.loop = loop_with_steps(m, m);
        setup.sequence = sequence_of(1, pushes + 2);
        Run run(setup, planned_records(plans), "run A m_g " + std::to_string(m) + ", ", &reach);
        const int before = misses(tally);
        run.play(symbols, planned_errors(plans), tally);
        if (misses(tally) != before)
            wrong_a += " " + std::to_string(m);
        simulated += run.bench.cycle();
    }
    for (int m = 0; m <= kStepLimit; ++m) {
        const int turns[] = {0, 0, 2, 2, 2, 0, 0, 2, 0, 0};
        std::vector<PilotPlan> plans;
        for (int turn : turns)
            plans.push_back(blocks(turn));
        Setup setup;
        setup.gain_init = 0;
        setup.loop = loop_with_steps(0, m);
        setup.sequence = sequence_of(1, 2);
        Run run(setup, planned_records(plans), "run B m_track " + std::to_string(m) + ", ", &reach);
        const int before = misses(tally);
        run.play(int(plans.size()) - 2, planned_errors(plans), tally);
        if (misses(tally) != before)
            wrong_b += " " + std::to_string(m);
        simulated += run.bench.cycle();
    }
    report("full-scale step", tally);
    if (!wrong_a.empty() || !wrong_b.empty())
        std::printf("     full-scale step runs with a mismatch: A at m_g%s, B at m_track%s\n",
                    wrong_a.empty() ? " none" : wrong_a.c_str(), wrong_b.empty() ? " none" : wrong_b.c_str());

    std::string missing;
    for (int gear = 0; gear < 2; ++gear)
        for (int m = 0; m <= kStepLimit; ++m)
            if (!reach.above[gear][m] || !reach.below[gear][m])
                missing += std::string(missing.empty() ? "" : ", ") + (gear == 0 ? "converge " : "track ") +
                           std::to_string(m);
    check(missing.empty() && reach.s_low == -262144 && reach.s_high == 262143 && !broken,
          "full-scale step reach: S from %lld to %lld, state plus step past both ends of 24 bits in both gears at "
          "m_g 0 to 15%s%s",
          (long long)reach.s_low, (long long)reach.s_high, missing.empty() ? "" : ", missing ", missing.c_str());
}

// ---- S at +2^18 ---------------------------------------------------------------------------
// E at (-2^17, -2^17) with both signs negative, or sI negative and sQ
// positive, gives a component of S at +2^18, which needs the 20th bit. The
// residual FFT keeps every bin within 92,758, so only the unit's own 18-bit
// port can deliver such a bin.
void overflow_corner() {
    Tally tally;
    Reach reach;
    const int turns[] = {0, 0, 1, 0, 1, 1, 0, 0};
    std::vector<PilotPlan> plans;
    for (int turn : turns)
        plans.push_back(overflow_blocks(turn));
    Setup setup;
    setup.gain_init = 0;
    setup.loop = loop_with_steps(9, 12);
    setup.sequence = sequence_of(1, 3);
    Run run(setup, planned_records(plans), "", &reach);
    run.play(int(plans.size()) - 2, planned_errors(plans), tally);
    simulated += run.bench.cycle();
    report("S = 2^18", tally);
    check(reach.s_high == 262144 && !broken, "S = 2^18 reach: S up to %lld", (long long)reach.s_high);
}

// ---- rate step saturation -----------------------------------------------------------------
// The pilot errors turn by a fixed angle from pilot to pilot, so Q_tau turns
// by four times that angle. At ki_tau 0 to 2 the widest turns take the rate
// step beyond 32 bits before its saturation, on both sides, and kp_tau 0
// takes the position step beyond +-2^39 in the same windows.
PilotPlan turning(double turns, int32_t radius) {
    PilotPlan plan;
    for (int p = 0; p < gy::kPilots; ++p) {
        const double angle = 2.0 * kPi * turns * p;
        plan[p] = PilotError{int32_t(std::lround(radius * std::cos(angle))),
                             int32_t(std::lround(radius * std::sin(angle))), true, false};
    }
    return plan;
}

void rate_saturation() {
    constexpr int kRateRuns = 3;
    const double turns[] = {0.11, -0.11, 0.05, -0.05, 0.01, 0.11, 0.0, 0.0};
    Tally tally;
    bool above[kRateRuns] = {}, below[kRateRuns] = {}, position_above = false, position_below = false;
    for (int k = 0; k < kRateRuns; ++k) {
        std::vector<PilotPlan> plans;
        for (double t : turns)
            plans.push_back(turning(t, 4000));
        Setup setup;
        setup.gain_init = 0;
        setup.loop = (kLoop & ~0x0000FF00u) | (uint32_t(k) << 12);
        setup.sequence = sequence_of(2, 2);
        Run run(setup, planned_records(plans), "ki_tau " + std::to_string(k) + ", ");
        run.observer = [&](int64_t) {
            if (!run.last_valid)
                return;
            const int64_t eps = gy::cordic_angle(run.last_q_tau.re, run.last_q_tau.im);
            const int64_t step = gy::rnd(eps * 4855, k + 2);
            above[k] |= step > (int64_t(1) << 31) - 1;
            below[k] |= step < -(int64_t(1) << 31);
            const int64_t position = gy::rnd(eps * 5592405, 2);
            position_above |= position > (int64_t(1) << 39) - 1;
            position_below |= position < -(int64_t(1) << 39);
        };
        run.play(int(plans.size()) - 2, planned_errors(plans), tally);
        simulated += run.bench.cycle();
    }
    report("rate step", tally);
    std::string missing;
    for (int k = 0; k < kRateRuns; ++k)
        if (!above[k] || !below[k])
            missing += " " + std::to_string(k);
    check(missing.empty() && position_above && position_below && !broken,
          "rate step reach: step beyond both ends of 32 bits before saturation at ki_tau 0 to %d%s%s, position step "
          "beyond +-2^39 %s",
          kRateRuns - 1, missing.empty() ? "" : ", missing at ki_tau", missing.c_str(),
          position_above && position_below ? "on both sides" : "missing on one side");
}

// ---- update time at every shift setting -----------------------------------------------
// S at the four full-scale diagonals. Each saturates both components of V
// whatever the gain, so Q_tau reaches 42 bits when every pilot takes one
// diagonal, or when neighbours take opposite ones.
constexpr PilotError kDiagonal[4] = {
    {131071, 0, true, false},   // S ( 131071,  131071)
    {0, 131071, true, false},   // S (-131071,  131071)
    {-131072, 0, true, false},  // S (-131072, -131072)
    {0, -131072, true, false},  // S ( 131072, -131072)
};
constexpr PilotError kQuiet = {0, 0, true, false};

// S of (64, 64) and (-64, -64). Every m_g shifts them exactly, so a nudge and
// its opposite bring a zero gain state back to zero.
constexpr PilotError kNudge[2] = {{64, 0, true, false}, {-64, 0, true, false}};

constexpr int kWidestSum = 42;  // bits of Q_tau with every V at full scale
constexpr int kNarrowSum = 20;  // no CORDIC prescale at or below this

PilotPlan every_pilot(const PilotError& e) {
    PilotPlan plan;
    plan.fill(e);
    return plan;
}

PilotPlan alternate(const PilotError& even, const PilotError& odd) {
    PilotPlan plan;
    for (int p = 0; p < gy::kPilots; ++p)
        plan[p] = p % 2 ? odd : even;
    return plan;
}

int sum_bits(const gy::C64& q) {
    const uint64_t m = uint64_t(std::max(std::llabs(q.re), std::llabs(q.im)));
    int b = 0;
    while (b < 64 && (m >> b) != 0)
        ++b;
    return b;
}

struct Shifts {
    std::string name;
    uint32_t loop, thresh;
    uint32_t rate = kRate;
};

uint32_t with_field(uint32_t word, int lsb, int width, uint32_t value) {
    const uint32_t mask = ((1u << width) - 1) << lsb;
    return (word & ~mask) | (value << lsb);
}

std::vector<Shifts> shift_settings() {
    struct Field {
        const char* name;
        bool thresh;
        int lsb, width;
    };
    const Field fields[] = {{"kp_phi", false, 0, 4},   {"ki_phi", false, 4, 4},   {"kp_tau", false, 8, 4},
                            {"ki_tau", false, 12, 4},  {"k_fll", false, 16, 4},   {"m_conv", false, 20, 4},
                            {"m_track", false, 24, 4}, {"k_est", false, 28, 4},   {"t_enter", true, 0, 6},
                            {"t_exit", true, 8, 6}};
    std::vector<Shifts> list{{"reset", kLoop, kThresh}};

    // one field at either end
    for (const Field& f : fields)
        for (uint32_t value : {(1u << f.width) - 1, 0u}) {
            Shifts shifts{std::string(f.name) + " " + std::to_string(value), kLoop, kThresh};
            uint32_t& word = f.thresh ? shifts.thresh : shifts.loop;
            word = with_field(word, f.lsb, f.width, value);
            list.push_back(shifts);
        }

    // every field at one end
    list.push_back({"all widest", 0xFFFFFFFF, 0x20003F3F});
    list.push_back({"all widest, m_conv 0", 0xFF0FFFFF, 0x20003F3F});
    list.push_back({"all widest, m_track 0", 0xF0FFFFFF, 0x20003F3F});
    list.push_back({"all 0", 0x00000000, 0x20000000});

    // The rate step's shift ki_phi + k_rate is slowest at 28 (f(28) = 10),
    // and the step is left out with the rate off or held.
    list.push_back({"all widest, k_rate 13", 0xFFFFFFFF, 0x20003F3F, 0x000000D1});
    list.push_back({"all widest, k_rate 15", 0xFFFFFFFF, 0x20003F3F, 0x000000F1});
    list.push_back({"ki_phi 15, k_rate 13", with_field(kLoop, 4, 4, 15), kThresh, 0x000000D1});
    list.push_back({"all widest, rate off", 0xFFFFFFFF, 0x20003F3F, 0x000000D0});
    list.push_back({"all widest, rate held", 0xFFFFFFFF, 0x20003F3F, 0x000000D3});
    list.push_back({"reset, rate off", kLoop, kThresh, 0x000000C0});

    // mixed
    list.push_back({"mixed 1", 0x0F0F0F0F, 0x20003F00});
    list.push_back({"mixed 2", 0xF0F0F0F0, 0x2000003F});
    list.push_back({"mixed 3", 0xF09F00FF, 0x20003F3F});
    std::mt19937 draw(851);
    for (int k = 1; k <= 8; ++k) {
        const uint32_t loop = uint32_t(draw());
        const uint32_t thresh = 0x20000000u | ((uint32_t(draw()) & 63) << 8) | (uint32_t(draw()) & 63);
        list.push_back({"random " + std::to_string(k), loop, thresh});
    }
    return list;
}

// ---- Doppler-rate step --------------------------------------------------------------------
// dnu = sat24(rnd(eps_phi 14564, ki_phi + k_rate)), written out here from
// the specification rather than taken from the model
int64_t rate_step(int32_t eps_phi, int ki_phi, int k_rate) {
    const int64_t product = int64_t(eps_phi) * 14564;
    const int s = ki_phi + k_rate;
    const int64_t rounded = s == 0 ? product : (product + (int64_t(1) << (s - 1))) >> s;
    return std::clamp<int64_t>(rounded, -(int64_t(1) << 23), (int64_t(1) << 23) - 1);
}

int32_t phase_distance(int32_t a, int32_t b) { return int32_t(std::llabs(gy::wrap_signed(int64_t(a) - b, 24))); }

constexpr int32_t kHalfTurn = 1 << 23;
constexpr int32_t kAimRadius = 110000;  // |V|, so that Q_phi stays within 20 bits
constexpr int32_t kAimGain = 2048;      // one count of S moves Q_phi by about one

// Pilot bins whose eps_phi, from the model's discriminators, lands on the
// target. Each walk starts from V near the target angle to each gain and
// moves one pilot's E by one count at a time, keeping every move that does
// not take eps_phi further away. The CORDIC's steps leave local minima, so
// the walk starts again from a nearby angle until it lands.
std::array<C32, gy::kPilots> aim_phase(const std::array<C32, gy::kPilots>& gains, const gy::TrackerState& state,
                                       const gy::LoopParams& loop, int32_t target, std::mt19937_64& draw) {
    gy::TrackerInput in;
    in.G = gains;
    in.index.fill(0xF0);
    in.phase = gy::TrackPhase::kTrack;
    const auto miss = [&] { return phase_distance(gy::tracker_update(state, in, loop).eps_phi, target); };
    std::uniform_int_distribution<int> pilot(0, gy::kPilots - 1), step(-1, 1), jitter(-400, 400);
    std::array<C32, gy::kPilots> best_bins{};
    int32_t best = kHalfTurn;
    for (int attempt = 0; attempt < 150 && best != 0; ++attempt) {
        const double angle = 2.0 * kPi * (target + (attempt ? jitter(draw) : 0)) / 16777216.0;
        for (int p = 0; p < gy::kPilots; ++p) {
            const std::complex<double> g(gains[p].re, gains[p].im);
            const std::complex<double> v = std::polar(double(kAimRadius), std::arg(g) + angle);
            const std::complex<double> s = (v - g) / 8.0;
            int64_t s_re = std::lround(s.real()), s_im = std::lround(s.imag());
            s_im += (s_re + s_im) & 1;
            in.R[p] = C32{int32_t((s_re + s_im) / 2), int32_t((s_im - s_re) / 2)};
        }
        int32_t here = miss();
        for (int k = 0; k < 1500 && here != 0; ++k) {
            const int p = pilot(draw);
            const C32 before = in.R[p];
            in.R[p].re += step(draw);
            in.R[p].im += step(draw);
            const int32_t now = miss();
            if (now <= here)
                here = now;
            else
                in.R[p] = before;
        }
        if (here < best) {
            best = here;
            best_bins = in.R;
        }
    }
    return best_bins;
}

// eps_phi takes only the values that the CORDIC's 16 fixed steps give. The
// values seen over 2^20 angles on the radius of the aimed Q_phi are the
// targets.
const std::vector<int32_t>& phase_values() {
    static const std::vector<int32_t> values = [] {
        std::vector<int32_t> seen;
        const double radius = double(kAimRadius) * kAimGain / 16384.0 * gy::kPilots;
        for (int k = 0; k < (1 << 20); ++k) {
            const double angle = 2.0 * kPi * (k + 0.5) / double(1 << 20);
            seen.push_back(gy::cordic_angle(std::llround(radius * std::cos(angle)), std::llround(radius * std::sin(angle))));
        }
        std::sort(seen.begin(), seen.end());
        seen.erase(std::unique(seen.begin(), seen.end()), seen.end());
        return seen;
    }();
    return values;
}

int trailing_zeros(int32_t x) {
    int n = 0;
    while (x != 0 && !(x & 1))
        x >>= 1, ++n;
    return n;
}

// A value of eps_phi with eps_phi 14564 exactly half way at shift s (the
// product has two trailing zeros, so eps_phi has s - 3), on one side, or
// any value where the CORDIC gives none
int32_t half_value(int s, bool positive, std::mt19937_64& draw) {
    std::vector<int32_t> found;
    if (s >= 3)
        for (int32_t v : phase_values())
            if ((v > 0) == positive && v != 0 && trailing_zeros(v) == s - 3)
                found.push_back(v);
    return found.empty() ? phase_values()[draw() % phase_values().size()] : found[draw() % found.size()];
}

// Each run holds one ki_phi. After two frequency-locked windows k_rate
// steps from 0 to 15, with eps_phi at both ends of the values the CORDIC
// gives, at the two values nearest zero, at an exact half of the rounding
// on either side and at random. The run ends with rate_on clear, then
// rate_hold set, then the rate on again.
void rate_sweep() {
    constexpr int kTargets = 9;
    constexpr int kOffWindows = 3;
    Tally tally;
    std::mt19937_64 draw(7919);
    int steps = 0, steps_exact = 0, model_exact = 0, absent = 0, absent_zero = 0;
    int saturated_high[31] = {}, saturated_low[31] = {}, half_up[31] = {}, half_down[31] = {};
    int lowest[16][16], highest[16][16], windows[16][16] = {};
    std::string first_wrong, first_absent;

    for (int ki = 0; ki < 16; ++ki) {
        for (int k = 0; k < 16; ++k)
            lowest[ki][k] = kHalfTurn, highest[ki][k] = -kHalfTurn;
        const int swept = 16 * kTargets;
        const int symbols = 2 + swept + 3 * kOffWindows;
        std::vector<PilotPlan> plans(symbols + 2, every_pilot(kQuiet));
        Setup setup;
        setup.gain_init = gain_word(kAimGain, 0);
        setup.loop = with_field(loop_with_steps(15, 15), 4, 4, uint32_t(ki));
        setup.sequence = sequence_of(2, 4);
        setup.rate = kRate & ~0xF0u;
        Run run(setup, planned_records(plans), "ki_phi " + std::to_string(ki) + ", ");

        // k_rate, rate_on and rate_hold change between windows, as a register
        // write does at a boundary
        std::vector<int32_t> targets(symbols, 0);
        run.before_window = [&](int64_t j) {
            const int n = int(j) - 2;
            int k_rate = 0;
            bool on = true, hold = false;
            const std::vector<int32_t>& values = phase_values();
            const auto zero = std::lower_bound(values.begin(), values.end(), 0);
            int32_t target = values[draw() % values.size()];
            if (n >= 0 && n < swept) {
                k_rate = n / kTargets;
                switch (n % kTargets) {
                case 0: target = values.front(); break;
                case 1: target = values.back(); break;
                case 2: target = *(zero - 1); break;
                case 3: target = *zero == 0 ? *(zero + 1) : *zero; break;
                case 4: target = *zero == 0 ? 0 : target; break;
                case 5: target = half_value(ki + k_rate, true, draw); break;
                case 6: target = half_value(ki + k_rate, false, draw); break;
                default: break;
                }
            } else if (n >= swept) {
                k_rate = 15 - ki;
                on = n - swept >= kOffWindows;
                hold = n - swept >= kOffWindows && n - swept < 2 * kOffWindows;
            }
            run.bench.top()->cfg_k_rate = k_rate;
            run.bench.top()->cfg_rate_on = on;
            run.bench.top()->cfg_rate_hold = hold;
            run.expect.loop.k_rate = k_rate;
            run.expect.loop.rate_on = on;
            run.expect.loop.rate_hold = hold;
            targets[size_t(j)] = target;
        };
        const Stimulus stimulus = [&](int64_t j, const Record&, const gy::Spectrum&) {
            Window w;
            const auto bins = aim_phase(run.expect.built_gains[j], run.expect.state, run.expect.loop,
                                        targets[size_t(j)], draw);
            for (int p = 0; p < gy::kPilots; ++p)
                w.bins[gy::bin_slot(gy::pilot_bin(p))] = bins[p];
            return w;
        };
        run.observer = [&](int64_t j) {
            const gy::LoopParams& loop = run.expect.loop;
            const int64_t got = run.bench.upd_dnu;
            if (run.last_phase == gy::TrackPhase::kFll || !loop.rate_on || loop.rate_hold) {
                ++absent;
                absent_zero += got == (broken ? 1 : 0);
                if (got != 0 && first_absent.empty())
                    first_absent = "ki_phi " + std::to_string(ki) + " window " + std::to_string(j) + ": dnu " +
                                   std::to_string(got);
                return;
            }
            const int32_t eps = run.last_eps_phi;
            const int s = ki + loop.k_rate;
            const int64_t want = rate_step(eps, ki, loop.k_rate) + (broken ? 1 : 0);
            ++steps;
            steps_exact += got == want;
            model_exact += run.last_model_dnu == rate_step(eps, ki, loop.k_rate);
            if (got != want && first_wrong.empty()) {
                char text[160];
                std::snprintf(text, sizeof text, "ki_phi %d k_rate %d window %lld: eps_phi %d, dnu %lld against %lld",
                              ki, loop.k_rate, (long long)j, eps, (long long)got, (long long)want);
                first_wrong = text;
            }
            const int64_t product = int64_t(eps) * 14564;
            saturated_high[s] += product >= ((int64_t(1) << 23) << s);
            saturated_low[s] += product < -((int64_t(1) << 23) << s);
            if (s >= 1 && (product & ((int64_t(1) << s) - 1)) == (int64_t(1) << (s - 1))) {
                half_up[s] += eps > 0;
                half_down[s] += eps < 0;
            }
            lowest[ki][loop.k_rate] = std::min(lowest[ki][loop.k_rate], eps);
            highest[ki][loop.k_rate] = std::max(highest[ki][loop.k_rate], eps);
            ++windows[ki][loop.k_rate];
        };
        run.play(symbols, stimulus, tally);
        simulated += run.bench.cycle();
    }

    report("rate sweep", tally);
    check(steps > 0 && steps_exact == steps && model_exact == steps,
          "rate sweep dnu: %d of %d rate steps equal to sat24(rnd(eps_phi 14564, ki_phi + k_rate)), model %d of %d%s%s",
          steps_exact, steps, model_exact, steps, first_wrong.empty() ? "" : ", first ", first_wrong.c_str());
    check(absent > 0 && absent_zero == absent,
          "rate sweep absent step: dnu zero in %d of %d frequency-locked, rate_on clear and rate_hold windows%s%s",
          absent_zero, absent, first_absent.empty() ? "" : ", first ", first_absent.c_str());

    // reach: both ends of eps_phi for every field pair, saturation where the
    // sum of the shifts allows it, and an exact half on both sides
    const std::vector<int32_t>& values = phase_values();
    int32_t worst_low = values.front(), worst_high = values.back();
    int pairs = 0;
    for (int ki = 0; ki < 16; ++ki)
        for (int k = 0; k < 16; ++k) {
            pairs += windows[ki][k] >= kTargets;
            worst_low = std::max(worst_low, lowest[ki][k]);
            worst_high = std::min(worst_high, highest[ki][k]);
        }
    std::string missing;
    int halves = 0;
    for (int s = 0; s <= 30; ++s) {
        const bool can_saturate = (int64_t(kHalfTurn) * 14564 >> s) >= kHalfTurn;
        if (can_saturate && (!saturated_high[s] || !saturated_low[s]))
            missing += " saturation at " + std::to_string(s);
        const int32_t up = half_value(s, true, draw), down = half_value(s, false, draw);
        if (s >= 3 && up > 0 && trailing_zeros(up) == s - 3 && !half_up[s])
            missing += " half above zero at " + std::to_string(s);
        if (s >= 3 && down < 0 && trailing_zeros(down) == s - 3 && !half_down[s])
            missing += " half below zero at " + std::to_string(s);
        if (half_up[s] && half_down[s])
            halves = s;
    }
    check(pairs == 256 && worst_low == values.front() && worst_high == values.back() && missing.empty() && !broken,
          "rate sweep reach: %d of 256 (ki_phi, k_rate) pairs, each with eps_phi at %d and %d (%zu values of the "
          "CORDIC), saturation on both sides at every ki_phi + k_rate up to 13, exact halves on both sides at every "
          "sum with such a value (3 to %d)%s%s",
          pairs, worst_low, worst_high, values.size(), halves, missing.empty() ? "" : ", missing", missing.c_str());
}

struct BudgetCase {
    const char* name;
    int32_t gain_re, gain_im;
    uint32_t sequence;
    std::vector<PilotPlan> plans;  // empty for the echo case
};

std::vector<BudgetCase> budget_cases() {
    const auto D = [](int t) { return every_pilot(kDiagonal[t]); };
    const auto X = [](int t) { return alternate(kDiagonal[t], kDiagonal[(t + 2) % 4]); };
    const PilotPlan Q = every_pilot(kQuiet);
    const PilotPlan up = alternate(kNudge[0], kNudge[1]);
    const PilotPlan down = alternate(kNudge[1], kNudge[0]);
    std::vector<BudgetCase> cases;

    // Widest sums through the frequency-locked part, converge, the gear
    // change and track. Neighbours agree, so cancel is never entered.
    cases.push_back({"full-scale", 32767, 32767, sequence_of(2, 3),
                     {D(0), D(2), D(2), D(0), D(1), D(3), D(2), D(0), D(3), D(1), D(2), D(0)}});

    // Opposite neighbours drive a_avg negative, so the first converge window
    // enters cancel at any t_enter and the widest sums reach cancel.
    cases.push_back({"full-scale alternating", 32767, 32767, sequence_of(2, 3),
                     {D(0), D(2), X(0), X(1), X(0), D(1), Q, X(2), X(3), D(3), X(0), X(1), D(0), D(2)}});

    // zero gain and zero error
    cases.push_back({"zero sums", 0, 0, sequence_of(2, 3), std::vector<PilotPlan>(9, Q)});

    // The nudges enter cancel and return the gains to zero, so window 5 has
    // zero sums in cancel.
    cases.push_back({"nudge", 0, 0, sequence_of(2, 3), {Q, up, up, down, Q, Q, down, up, Q, Q}});

    // A gain of (125, 0) keeps Q_tau just inside 20 bits and Q_phi at (70, 0),
    // while b_m still moves b_avg at k_est 15.
    cases.push_back({"narrow sums", 125, 0, sequence_of(2, 1), std::vector<PilotPlan>(8, Q)});

    cases.push_back({"echo", kChannelRe, kChannelIm, sequence_of(2, 3), {}});

    // S of (c, c) on every pilot, c doubling from 1 to 2,048, takes a_avg from
    // 2^-24 to 2^-2 of b_avg, so the threshold decision turns at a window that
    // depends on the shift.
    std::vector<PilotPlan> ramp{Q, Q};
    for (int32_t c = 1; c <= 2048; c *= 2)
        ramp.push_back(every_pilot(PilotError{c, 0, true, false}));
    cases.push_back({"threshold ramp", 32767, 32767, sequence_of(2, 3), ramp});
    return cases;
}

// Window classes: frequency-locked, converge, track and cancel
constexpr int kClasses = 4;
const char* const kClassNames[kClasses] = {"frequency-locked", "converge", "track", "cancel"};

struct SettingTime {
    int worst[kClasses] = {};
    int worst_all = 0;
    std::vector<int> worst_case;
    bool widest[kClasses] = {}, zero[kClasses] = {}, narrow[kClasses] = {};
    int gear_changes = 0;
};

void budget() {
    const std::vector<Shifts> settings = shift_settings();
    const std::vector<BudgetCase> cases = budget_cases();
    const std::complex<double> channel(kChannelRe / 16384.0, kChannelIm / 16384.0);
    Tally tally;
    std::vector<SettingTime> times(settings.size());
    for (SettingTime& time : times)
        time.worst_case.assign(cases.size(), 0);
    int measured = 0, over = 0, entries = 0;
    int worst = -1;
    std::string worst_context, wrong;

    for (size_t k = 0; k < settings.size(); ++k) {
        const Shifts& shifts = settings[k];
        SettingTime& time = times[k];
        for (size_t n = 0; n < cases.size(); ++n) {
            const BudgetCase& c = cases[n];
            const bool echo_case = c.plans.empty();
            const int symbols = echo_case ? 12 : int(c.plans.size());
            std::vector<PilotPlan> plans = c.plans;
            std::map<int64_t, Record> records;
            if (echo_case) {
                for (int64_t j = 0; j < symbols + 2; ++j)
                    records[j] = random_record();
                records[5].ok = false;
            } else {
                plans.resize(symbols + 2, every_pilot(kQuiet));
                records = planned_records(plans);
            }

            Setup setup;
            setup.loop = shifts.loop;
            setup.thresh = shifts.thresh;
            setup.rate = shifts.rate;
            setup.sequence = c.sequence;
            setup.gain_init = gain_word(c.gain_re, c.gain_im);
            char text[160];
            std::snprintf(text, sizeof text, "CAR_LOOP 0x%08X CAR_THRESH 0x%08X CAR_RATE 0x%08X (%s), %s", shifts.loop,
                          shifts.thresh, shifts.rate, shifts.name.c_str(), c.name);
            const std::string context = text;
            Run run(setup, std::move(records), context + ", ");

            gy::TrackPhase previous = gy::TrackPhase::kFll;
            run.observer = [&](int64_t j) {
                const int cls = run.last_mode == 3 ? 3 : int(run.last_phase);
                const int cycles = run.last_cycles;
                ++measured;
                if (cycles > (broken ? 10 : kUpdateLimit))
                    ++over;
                time.worst[cls] = std::max(time.worst[cls], cycles);
                time.worst_all = std::max(time.worst_all, cycles);
                time.worst_case[n] = std::max(time.worst_case[n], cycles);
                if (cycles > worst) {
                    worst = cycles;
                    worst_context = context + ", window " + std::to_string(j) + " in " + kClassNames[cls];
                }
                if (!run.last_valid)
                    return;

                const int phi_bits = sum_bits(run.last_q_phi), tau_bits = sum_bits(run.last_q_tau);
                time.widest[cls] |= tau_bits == kWidestSum;
                time.zero[cls] |= phi_bits == 0 && tau_bits == 0;
                time.narrow[cls] |= phi_bits > 0 && tau_bits > 0 && phi_bits <= kNarrowSum && tau_bits <= kNarrowSum;
                if (cls == 2 && previous == gy::TrackPhase::kConverge)
                    ++time.gear_changes;
                previous = run.last_phase;
            };

            const int before = misses(tally);
            if (echo_case)
                run.play(symbols, echo([channel](int64_t) { return channel; }), tally);
            else
                run.play(symbols, planned_errors(plans), tally);
            if (misses(tally) != before)
                wrong += std::string(wrong.empty() ? "" : "; ") + context;
            entries += run.cancel_entries;
            simulated += run.bench.cycle();
        }
    }

    report("budget", tally, false);
    if (!wrong.empty())
        std::printf("     budget runs with a mismatch: %s\n", wrong.c_str());
    check(measured > 0 && over == 0,
          "budget update time: %d of %d updates within %d cycles of the last pilot, worst %d cycles at %s", measured - over,
          measured, kUpdateLimit, worst, worst_context.c_str());

    // The bounds of specification 7.8, with the rate step and without it
    int worst_on = 0, worst_off = 0;
    std::string name_on, name_off;
    for (size_t k = 0; k < settings.size(); ++k) {
        const bool step = (settings[k].rate & 1) && !(settings[k].rate & 2);
        int& bound_worst = step ? worst_on : worst_off;
        if (times[k].worst_all > bound_worst) {
            bound_worst = times[k].worst_all;
            (step ? name_on : name_off) = settings[k].name;
        }
    }
    check(worst_on > 0 && worst_off > 0 && worst_on <= (broken ? 10 : kRateBound) && worst_off <= kSteadyBound,
          "budget bound: worst %d cycles with the rate step (%s) against %d, %d without it (%s) against %d", worst_on,
          name_on.c_str(), kRateBound, worst_off, name_off.c_str(), kSteadyBound);

    std::string missing;
    for (size_t k = 0; k < settings.size(); ++k) {
        const SettingTime& time = times[k];
        std::string gaps;
        for (int cls = 0; cls < kClasses; ++cls) {
            if (!time.widest[cls])
                gaps += std::string(" widest ") + kClassNames[cls];
            if (!time.zero[cls])
                gaps += std::string(" zero ") + kClassNames[cls];
            if (!time.narrow[cls])
                gaps += std::string(" narrow ") + kClassNames[cls];
        }
        if (time.gear_changes == 0)
            gaps += " gear change";
        if (!gaps.empty())
            missing += (missing.empty() ? "" : ",") + (" " + settings[k].name + ":" + gaps);
    }
    check(missing.empty() && !broken,
          "budget reach: %zu settings, each with frequency-locked, converge, track and cancel windows at %d-bit, zero "
          "and at most %d-bit pilot sums, and the gear change; %d entries to cancel%s%s",
          settings.size(), kWidestSum, kNarrowSum, entries, missing.empty() ? "" : ", missing", missing.c_str());

    std::printf("     %-22s %-10s  %-10s  %-10s  %6s %8s %6s %6s %6s %6s\n", "setting", "CAR_LOOP", "CAR_THRESH",
                "CAR_RATE", "locked", "converge", "track", "cancel", "worst", "added");
    for (size_t k = 0; k < settings.size(); ++k) {
        const SettingTime& time = times[k];
        std::printf("     %-22s 0x%08X  0x%08X  0x%08X  %6d %8d %6d %6d %6d %+6d\n", settings[k].name.c_str(),
                    settings[k].loop, settings[k].thresh, settings[k].rate, time.worst[0], time.worst[1], time.worst[2],
                    time.worst[3], time.worst_all, time.worst_all - times[0].worst_all);
    }

    size_t widest = 0;
    while (widest + 1 < settings.size() && settings[widest].name != "all widest")
        ++widest;
    std::printf("     %-22s %6s %6s %6s\n", "case", "reset", "widest", "worst");
    for (size_t n = 0; n < cases.size(); ++n) {
        int worst_case = 0;
        for (const SettingTime& time : times)
            worst_case = std::max(worst_case, time.worst_case[n]);
        std::printf("     %-22s %6d %6d %6d\n", cases[n].name, times[0].worst_case[n], times[widest].worst_case[n],
                    worst_case);
    }
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    bool corner = false, budget_sweep = false, rate = false;
    for (int i = 1; i < argc; ++i) {
        if (!std::strcmp(argv[i], "--break"))
            broken = true;
        if (!std::strcmp(argv[i], "--corner"))
            corner = true;
        if (!std::strcmp(argv[i], "--budget"))
            budget_sweep = true;
        if (!std::strcmp(argv[i], "--rate"))
            rate = true;
    }

    if (corner) {
        overflow_corner();
    } else if (budget_sweep) {
        budget();
    } else if (rate) {
        rate_sweep();
    } else {
        nominal();
        negative_gains();
        step_sweep();
        full_scale();
        rate_saturation();
    }

    std::printf("%lld cycles simulated\n", (long long)simulated);
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
