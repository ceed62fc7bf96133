// ============================================================================
// tb_position.cpp : rotator frequency, Doppler rate and NCO phase
// ============================================================================
#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vreplica_position.h"
#include "verilated.h"

namespace {

constexpr int kSymbol = 1152;
constexpr int64_t kFreqLimit = 1073742;  // 5,000.0 Hz, integer part of F_MAX
constexpr int64_t kFracOne = 1 << 16;
constexpr int64_t kDfLimit = 1864192;    // rnd(2^23 14564, 16), the widest frequency step
constexpr int kPass = 0, kAcquire = 1, kConverge = 2, kCancel = 3;

// Wrong behaviours for the reference, each of which the bench must catch
enum class Break {
    kNone, kClampSign, kStepOrder, kRateFirst, kRateOnAfter, kFracAtFault, kWholeNco, kRateInitWrite, kRateFloor
};
Break broken = Break::kNone;

int passed = 0;
int failed = 0;

void check(bool ok, const char* format, ...) {
    char text[800];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    std::printf("%s %s\n", ok ? "ok  " : "FAIL", text);
    ok ? ++passed : ++failed;
}

int64_t sat(int64_t x, int n) {
    const int64_t high = (int64_t(1) << (n - 1)) - 1;
    return std::clamp(x, -high - 1, high);
}

// x wrapped to a signed 16-bit value
int64_t wrap16(int64_t x) { return int64_t(int16_t(uint16_t(x & 0xFFFF))); }

int64_t rnd(int64_t x, int s) { return s == 0 ? x : (x + (int64_t(1) << (s - 1))) >> s; }

int64_t signed_bits(uint64_t v, int n) {
    const uint64_t mask = (uint64_t(1) << n) - 1;
    v &= mask;
    return (v >> (n - 1)) ? int64_t(v) - int64_t(uint64_t(1) << n) : int64_t(v);
}

// ---- registers -------------------------------------------------------------------
struct Config {
    bool enable = true;
    bool skip_acq = true;
    uint32_t delay = 0;
    uint32_t rho_init = 0;
    int32_t freq_init = 1000;
    bool rate_on = true;
    int16_t rate_init = 0x5555;  // a third of the integer LSB per boundary
    uint16_t n_timeout = 0;
};

struct Update {
    int64_t dtheta = 0, df = 0, dnu = 0;
    int mode = kConverge;
};

// ---- specification 7.9 -----------------------------------------------------------------
// The frequency f is held as a 48-bit value, 16 fraction bits.
struct Rate {
    int64_t nu = 0;
    int64_t f = 0;

    void load(const Config& c) {
        nu = int64_t(c.rate_init) * 256;
        f = int64_t(c.freq_init) * kFracOne;
    }

    void rate_step(int64_t dnu) { nu = sat(nu + dnu, 24); }

    void frequency_step(int64_t df) {
        const int64_t whole = sat((f >> 16) + df, 32);
        f = whole * kFracOne + (f & (kFracOne - 1));
    }

    void add_rate() {
        const int64_t r = broken == Break::kRateFloor ? nu >> 8 : rnd(nu, 8);
        const int64_t limit = kFreqLimit * kFracOne;
        const bool positive = broken == Break::kClampSign ? r < 0 : r >= 0;
        if (positive)
            f = std::min(f + r, std::max(f, limit));
        else
            f = std::max(f + r, std::min(f, -limit));
    }

    // Steps 1 to 3 of a boundary. rate_on is the value from before the
    // boundary's register writes.
    void boundary(bool rate_on, const Update* step) {
        if (broken == Break::kRateFirst && rate_on)
            add_rate();
        if (step && rate_on)
            rate_step(step->dnu);
        if (broken == Break::kStepOrder && rate_on)
            add_rate();
        if (step)
            frequency_step(step->df);
        if (rate_on && broken != Break::kStepOrder && broken != Break::kRateFirst)
            add_rate();
    }

    int64_t whole() const { return f >> 16; }
};

// ---- bench -------------------------------------------------------------------------
// One sample is four clocks. The lead sample and the events change after the
// strobe, as the replica path registers them, and a register write is
// latched at d2 of a boundary or of any sample while the carrier is not
// running, as the carrier does.
struct Sample {
    bool boundary = false;
    bool running = false, restart = false;
    int mode = 0;
    uint32_t symbol = 0, theta = 0;
    int64_t freq = 0, rate = 0;
};

class Bench {
public:
    Bench() : top_(new Vreplica_position) {
        top_->clk = 0;
        top_->rst = 1;
        top_->next_built_ok = 1;
        apply_config();
        for (int k = 0; k < 8; ++k)
            clock(k % 4);
        top_->rst = 0;
    }
    ~Bench() { top_->final(); }

    Vreplica_position* top() { return top_.get(); }
    uint32_t lead = 100;  // lead sample being processed
    Config applied, shadow;
    bool write_pending = false;
    bool write_taken = false;  // at the last sample's d2
    bool restart_pending = false;

    // events of the current sample
    bool index_lost = false, fe_lost = false;
    bool stamp = false;
    uint32_t stamp_symbol = 0;
    bool acq = false;
    int acq_lag = 0;

    // pulses raised in the cycle after d3
    bool desc = false;
    uint32_t desc_symbol = 0;
    bool update = false;
    uint32_t update_symbol = 0;
    Update update_fields;

    void write(const Config& c) {
        shadow = c;
        write_pending = true;
    }

    void reset(int cycles) {
        top_->rst = 1;
        for (int k = 0; k < cycles; ++k)
            clock(k % 4);
        top_->rst = 0;
        previous_ = {};
    }

    // One sample, d0 to d3, and its outputs after d3
    Sample sample() {
        Sample out;
        write_taken = false;
        for (int slot = 0; slot < 4; ++slot) {
            if (slot == 1) {
                top_->lead_sample = lead & 0xFFFF;
                top_->index_lost = index_lost;
                top_->fe_lost = fe_lost;
                top_->stamp_valid = stamp;
                top_->stamp_symbol = stamp_symbol;
                top_->stamp_sample = lead & 0xFFFF;
                top_->acq_valid = acq;
                top_->acq_detected = acq;
                const int64_t lag = int64_t(acq_lag) + 8192 * kSymbol;
                top_->acq_quot = uint32_t(lag / kSymbol);
                top_->acq_rem = uint32_t(lag % kSymbol);
            }
            if (slot == 0) {
                top_->desc_valid = desc;
                top_->desc_symbol = desc_symbol;
                top_->desc_usable = 1;
                top_->upd_valid = update;
                top_->upd_symbol = update_symbol;
                top_->upd_dtheta = uint32_t(update_fields.dtheta);
                top_->upd_df = uint32_t(update_fields.df);
                top_->upd_dpos = 0;
                top_->upd_drho = 0;
                top_->upd_dnu = uint32_t(update_fields.dnu) & 0xFFFFFF;
                top_->upd_mode = update_fields.mode;
                desc = update = false;
            } else {
                top_->desc_valid = 0;
                top_->upd_valid = 0;
            }
            bool latch = false, restart = false, release = false;
            if (slot == 2) {
                top_->eval();
                latch = write_pending && (top_->bnd_hit || !top_->running);
                restart = restart_pending && top_->bnd_hit && top_->running;
                release = restart_hold_;
            }
            if (slot == 3) {
                top_->eval();
                out.boundary = top_->bnd_hit;
            }
            clock(slot);
            if (release) {
                restart_hold_ = false;
                apply_config();
            }
            if (latch) {
                applied = shadow;
                write_pending = false;
                write_taken = true;
                apply_config();
            }
            // A watchdog restart holds the carrier disabled and stopped for
            // the sample that takes it, from d3 to the next d2.
            if (restart) {
                restart_pending = false;
                restart_hold_ = true;
                top_->cfg_enable = 0;
                top_->cfg_stop = 1;
            }
        }
        out.running = top_->running;
        out.restart = top_->restart;
        out.mode = top_->mode;
        out.symbol = top_->symbol;
        out.theta = top_->theta;
        out.freq = signed_bits(top_->freq, 32);
        out.rate = signed_bits(top_->rate, 24);
        ++lead;
        previous_ = out;
        return out;
    }

private:
    void apply_config() {
        top_->cfg_enable = applied.enable;
        top_->cfg_stop = 0;
        top_->cfg_skip_acq = applied.skip_acq;
        top_->cfg_delay_frac = 0;
        top_->cfg_delay_quot = applied.delay / kSymbol;
        top_->cfg_delay_rem = applied.delay % kSymbol;
        top_->cfg_rho_init = applied.rho_init;
        top_->cfg_freq_init = uint32_t(applied.freq_init);
        top_->cfg_rate_on = applied.rate_on;
        top_->cfg_rate_init = uint16_t(applied.rate_init);
        top_->cfg_n_timeout = applied.n_timeout;
    }

    void clock(int slot) {
        top_->slot = 1u << slot;
        top_->clk = 1;
        top_->eval();
        top_->clk = 0;
        top_->eval();
    }

    std::unique_ptr<Vreplica_position> top_;
    Sample previous_;
    bool restart_hold_ = false;
};

// ---- tallies per part of the run ------------------------------------------------------
struct Part {
    std::string name;
    int boundaries = 0;
    int samples = 0, state_exact = 0, phase_exact = 0, phase_checked = 0;
    std::string first;
};

// ---- scenario ------------------------------------------------------------------------
class Run {
public:
    Bench bench;
    Rate ref;
    std::vector<Part> parts;
    std::mt19937_64 draw{1152};

    // script hooks, called at each boundary with its symbol
    std::function<bool(uint32_t symbol, Update& step)> plan;  // false: no update for symbol
    bool updates = false;
    bool stamps = true;

    // what the run saw
    int starts = 0, timeouts = 0, moves = 0, anchors = 0;
    int clamp_high = 0, clamp_low = 0, beyond_high = 0, beyond_low = 0, order_high = 0, order_low = 0;
    int whole_high = 0, whole_low = 0, rate_saturated_high = 0, rate_saturated_low = 0;
    int half_up = 0, half_down = 0;  // nu at an exact half of rnd(nu, 8)

    int64_t boundary_count = 0;

    Part& part() { return parts.back(); }
    void begin(const std::string& name) {
        Part p;
        p.name = name;
        parts.push_back(p);
    }

    // One sample with its checks
    Sample step() {
        // records are stamped once a symbol at a fixed phase
        bench.stamp = stamps && !bench.index_lost && (bench.lead % kSymbol) == 17;
        bench.stamp_symbol = bench.lead / kSymbol;
        const bool rate_on_before = bench.applied.rate_on;
        const Sample s = bench.sample();
        const bool rate_on = broken == Break::kRateOnAfter && bench.write_taken ? bench.applied.rate_on : rate_on_before;
        Part& p = part();

        // start and jumps
        if (s.running && !was_.running) {
            ++starts;
            ref.load(bench.applied);
        }
        if (broken == Break::kFracAtFault && s.running && s.mode == kPass && was_.mode != kPass)
            ref.f &= ~(kFracOne - 1);
        const bool jump = s.restart && was_.running;
        if (jump && was_.mode == kAcquire)
            ++moves;
        if (jump && was_.mode == kPass)
            ++anchors;

        if (s.boundary) {
            ++boundary_count;
            ++p.boundaries;
            const uint32_t symbol = s.symbol;  // the symbol that starts here
            const auto it = pending_.find(symbol);
            const bool due = it != pending_.end();
            last_step_ = due ? it->second : Update{};
            stepped_ = due;
            const Update* u = due ? &last_step_ : nullptr;
            const int64_t before = ref.f;
            ref.boundary(rate_on, u);
            if (u && u->dnu != 0 && rate_on) {
                rate_saturated_high += ref.nu == (1 << 23) - 1;
                rate_saturated_low += ref.nu == -(1 << 23);
            }
            if (u) {
                whole_high += (before >> 16) + u->df > INT32_MAX;
                whole_low += (before >> 16) + u->df < INT32_MIN;
            }
            track_limits(before, u, rate_on);
            if (rate_on && (ref.nu & 0xFF) == 0x80) {
                half_up += ref.nu > 0;
                half_down += ref.nu < 0;
            }
            if (broken == Break::kRateInitWrite && bench.write_taken)
                ref.nu = int64_t(bench.applied.rate_init) * 256;

            // a timeout back to acquire reloads f and nu after the steps
            if (was_.mode == kConverge && s.mode == kAcquire) {
                ++timeouts;
                ref.load(bench.applied);
            }
            pending_.erase(pending_.begin(), pending_.upper_bound(symbol));

            // the next window's update, for the boundary after this one
            if (updates && (s.mode == kConverge || s.mode == kCancel)) {
                Update next;
                if (plan && plan(symbol + 1, next)) {
                    next.df = std::clamp(next.df, -kDfLimit, kDfLimit);
                    pending_[symbol + 1] = next;
                    to_send_ = next;
                    desc_at_ = bench.lead + 20;
                    update_at_ = bench.lead + 500;
                    desc_symbol_ = symbol - 1;
                    update_symbol_ = symbol + 1;
                }
            }
        }
        if (bench.lead == desc_at_) {
            bench.desc = true;
            bench.desc_symbol = desc_symbol_;
        }
        if (bench.lead == update_at_) {
            bench.update = true;
            bench.update_symbol = update_symbol_;
            bench.update_fields = to_send_;
        }

        // state: nu and f after every sample but that of a boundary or a
        // start, whose values may reach the outputs only in the next sample
        const bool settling = s.boundary || (s.running && !was_.running);
        if (s.running && !settling) {
            ++p.samples;
            const bool ok = s.rate == ref.nu && s.freq == ref.whole();
            p.state_exact += ok;
            if (!ok && p.first.empty()) {
                char text[240];
                std::snprintf(text, sizeof text, "lead sample %u: nu %lld against %lld, f %lld against %lld",
                              bench.lead - 1, (long long)s.rate, (long long)ref.nu, (long long)s.freq,
                              (long long)ref.whole());
                p.first = text;
            }
        }

        // NCO: each sample advances theta by the integer part of the f of
        // the sample before, plus the loop step at a boundary
        if (s.running && was_.running && !s.restart) {
            int64_t whole = f_used_ >> 16;
            if (broken == Break::kWholeNco)
                whole = rnd(f_used_, 16);
            const uint32_t want = uint32_t(whole) + (s.boundary && stepped_ ? uint32_t(last_step_.dtheta) : 0u);
            const bool ok = uint32_t(s.theta - was_.theta) == want;
            ++p.phase_checked;
            p.phase_exact += ok;
            if (!ok && p.first.empty()) {
                char text[200];
                std::snprintf(text, sizeof text, "lead sample %u: theta advanced by %u against %u", bench.lead - 1,
                              uint32_t(s.theta - was_.theta), want);
                p.first = text;
            }
        }
        f_used_ = ref.f;
        stepped_ = false;
        was_ = s;
        return s;
    }

    void run(int samples) {
        for (int k = 0; k < samples; ++k)
            step();
    }

    // Samples until `count` boundaries have passed
    void boundaries(int count) {
        const int64_t target = boundary_count + count;
        for (int k = 0; k < (count + 2) * kSymbol * 2 && boundary_count < target; ++k)
            step();
    }

    void forget_updates() {
        pending_.clear();
        desc_at_ = update_at_ = 0;
    }

    // The steps are discarded, but an update still on its way is sent.
    void drop_steps() { pending_.clear(); }

    void processing_reset() {
        bench.reset(16);
        ref = Rate{};
        forget_updates();
        was_ = Sample{};
        f_used_ = 0;
    }

    const Sample& last() const { return was_; }

private:
    void track_limits(int64_t before, const Update* u, bool rate_on) {
        if (!rate_on)
            return;
        const int64_t limit = kFreqLimit * kFracOne;
        clamp_high += ref.f == limit && before < limit;
        clamp_low += ref.f == -limit && before > -limit;
        const int64_t stepped = u ? sat((before >> 16) + u->df, 32) * kFracOne + (before & (kFracOne - 1)) : before;
        const int64_t r = rnd(ref.nu, 8);
        beyond_high += stepped > limit && r > 0 && ref.f == stepped;
        beyond_low += stepped < -limit && r < 0 && ref.f == stepped;

        // the same boundary with steps 2 and 3 the other way round
        int64_t swapped = r >= 0 ? std::min(before + r, std::max(before, limit))
                                 : std::max(before + r, std::min(before, -limit));
        if (u)
            swapped = sat((swapped >> 16) + u->df, 32) * kFracOne + (swapped & (kFracOne - 1));
        const bool near_high = std::llabs(before - limit) < 16 * kFracOne;
        const bool near_low = std::llabs(before + limit) < 16 * kFracOne;
        order_high += u && u->df != 0 && near_high && swapped != ref.f;
        order_low += u && u->df != 0 && near_low && swapped != ref.f;
    }

    std::map<uint32_t, Update> pending_;
    uint32_t desc_at_ = 0, update_at_ = 0, desc_symbol_ = 0, update_symbol_ = 0;
    Update last_step_, to_send_;
    bool stepped_ = false;
    int64_t f_used_ = 0;
    Sample was_;
};

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    const std::map<std::string, Break> breaks = {
        {"clamp-sign", Break::kClampSign},         {"step-order", Break::kStepOrder},
        {"rate-first", Break::kRateFirst},         {"rate-on-after", Break::kRateOnAfter},
        {"fraction-at-fault", Break::kFracAtFault}, {"whole-nco", Break::kWholeNco},
        {"rate-init-write", Break::kRateInitWrite}, {"rate-floor", Break::kRateFloor}};
    for (int i = 1; i < argc; ++i)
        if (!std::strncmp(argv[i], "--break=", 8)) {
            const auto it = breaks.find(argv[i] + 8);
            if (it == breaks.end()) {
                std::printf("unknown break %s\n0 passed, 1 failed\n", argv[i] + 8);
                return 1;
            }
            broken = it->second;
        }

    Run run;
    Bench& bench = run.bench;
    std::uniform_int_distribution<int64_t> small(-2000, 2000), wide(-(1 << 20), 1 << 20);
    std::uniform_int_distribution<uint32_t> any;

    // ---- start and loop steps in converge ----
    run.begin("start and loop steps");
    run.updates = true;
    run.plan = [&](uint32_t, Update& u) {
        u.df = small(run.draw);
        u.dnu = wide(run.draw);
        u.dtheta = int32_t(any(run.draw));
        return true;
    };
    run.run(2 * kSymbol);
    const bool started = run.starts == 1 && run.last().mode == kConverge;
    run.boundaries(8);

    run.begin("cancel and return");
    int cancel_seen = 0, returned = 0;
    int turn = 0;
    run.plan = [&](uint32_t, Update& u) {
        u.df = small(run.draw);
        u.dnu = wide(run.draw);
        u.mode = turn++ < 2 ? kCancel : kConverge;
        return true;
    };
    for (int k = 0; k < 6; ++k) {
        run.boundaries(1);
        cancel_seen += run.last().mode == kCancel;
        returned += cancel_seen > 0 && run.last().mode == kConverge;
    }

    // ---- CAR_RATE at a boundary ----
    // Before each write the fraction of f is set so that the boundary's own
    // rate carries into the integer part, and a rate added at the wrong
    // boundary shows there. The steps while the rate is off are large, so
    // that one taken wrongly shows too.
    run.begin("CAR_RATE written at a boundary");
    int script = 0;
    const auto rate_of = [&](int64_t r) {
        return std::clamp<int64_t>(r * 256 - run.ref.nu, -(1 << 23), (1 << 23) - 1);
    };
    const auto fraction_to = [&](int64_t fraction) {
        return wrap16(fraction - (run.ref.f & (kFracOne - 1)));
    };
    run.plan = [&](uint32_t, Update& u) {
        u.df = small(run.draw);
        switch (script++) {
        case 0: u.dnu = rate_of(0); break;
        case 1: case 5: u.dnu = rate_of(fraction_to(script == 2 ? 0xC000 : 0xE000)); break;
        case 2: u.dnu = rate_of(0x6000); break;  // written off here
        case 3: u.dnu = -(1 << 21); break;       // dropped
        case 4: u.dnu = 1 << 20; break;          // written on here, dropped
        case 6: u.dnu = rate_of(0x3000); break;  // written off here
        case 7: u.dnu = 3 << 20; break;          // written on here, dropped
        default: u.dnu = wide(run.draw); break;
        }
        return true;
    };
    run.boundaries(3);
    Config c = bench.applied;
    c.rate_on = false;
    bench.write(c);
    run.boundaries(2);
    c.rate_on = true;
    c.rate_init = -0x1234;  // loaded only at a start or a timeout
    bench.write(c);
    run.boundaries(3);
    c.rate_on = false;
    bench.write(c);
    run.boundaries(1);
    c.rate_on = true;
    bench.write(c);
    run.boundaries(3);

    // ---- rounding of the rate ----
    // r = rnd(nu, 8) rounds half up. The fraction is set next to a carry or
    // a borrow, so that r of 1, 0 or -1 shows in the integer part.
    run.begin("rounding of the rate");
    script = 0;
    run.plan = [&](uint32_t, Update& u) {
        const auto exactly = [&](int64_t nu) { return nu - run.ref.nu; };
        switch (script++) {
        case 0: case 6: u.dnu = rate_of(fraction_to(0xFFFF)); break;
        case 1: u.dnu = exactly(0x80); break;     // r = 1, carries
        case 2: case 4: u.dnu = rate_of(fraction_to(0)); break;
        case 3: u.dnu = exactly(-0x80); break;    // r = 0, no borrow
        case 5: u.dnu = exactly(-0x81); break;    // r = -1, borrows
        case 7: u.dnu = exactly(0x7F); break;     // r = 0, no carry
        case 8: u.dnu = exactly(-0x180); break;   // r = -1 from -1.5
        default: u.dnu = wide(run.draw); break;
        }
        return true;
    };
    run.boundaries(11);

    // ---- clamp at +F_MAX ----
    run.begin("clamp at +F_MAX");
    script = 0;
    run.plan = [&](uint32_t, Update& u) {
        const int64_t whole = run.ref.whole();
        switch (script++) {
        case 0: u.df = kFreqLimit - 3 - whole; u.dnu = (1 << 23) - 1; break;
        case 1: u.dnu = (1 << 23) - 1; break;
        case 9: u.df = 10; break;                       // the loop places f beyond the limit
        case 11: u.df = kFreqLimit - 1 - whole; break;  // f(next) below the limit by half
        case 12: u.df = 5; break;                       // step 2 beyond it, step 3 holds
        case 13: u.dnu = -(1 << 23); break;
        case 14: u.dnu = -(1 << 23); break;             // r < 0 pulls it back
        default: break;
        }
        return true;
    };
    run.boundaries(18);

    // ---- clamp at -F_MAX ----
    run.begin("clamp at -F_MAX");
    script = 0;
    run.plan = [&](uint32_t, Update& u) {
        const int64_t whole = run.ref.whole();
        switch (script++) {
        case 0: u.df = -kDfLimit; u.dnu = -(1 << 23); break;
        case 1: u.df = -kFreqLimit + 2 - whole; break;
        case 9: u.df = -10; break;
        case 11: u.df = -kFreqLimit + 1 - whole; break;
        case 12: u.df = -5; break;
        case 13: u.dnu = (1 << 23) - 1; break;
        case 14: u.dnu = (1 << 23) - 1; break;
        default: break;
        }
        return true;
    };
    run.boundaries(18);

    // ---- integer part saturated to 32 bits ----
    // The widest frequency steps reach the ends of 32 bits only from an
    // initial frequency near them, which a watchdog restart loads.
    run.begin("integer part at 32 bits");
    const auto restart_with = [&](int32_t freq_init) {
        Config fresh = bench.applied;
        fresh.freq_init = freq_init;
        bench.write(fresh);
        run.boundaries(1);
        bench.restart_pending = true;
        run.updates = false;
        run.boundaries(1);
        run.forget_updates();
        run.run(2);
        run.updates = true;
        run.boundaries(1);
    };
    const auto push = [&](int64_t df, int64_t r) {
        run.plan = [&run, &rate_of, df, r](uint32_t, Update& u) {
            u.df = df;
            u.dnu = rate_of(r);
            return true;
        };
    };
    push(kDfLimit, 0x4000);
    restart_with(INT32_MAX - 1000000);
    run.boundaries(3);
    push(-kDfLimit, -0x4000);
    run.boundaries(2);
    push(-kDfLimit, -0x2000);
    restart_with(INT32_MIN + 1000000);
    run.boundaries(3);
    push(kDfLimit, 0x2000);
    run.boundaries(2);
    push(0, 0x1000);
    restart_with(1000);
    run.boundaries(2);

    // ---- timeout to acquire, then the correlator's move ----
    run.begin("timeout and move");
    run.plan = [&](uint32_t, Update& u) {
        u.df = small(run.draw);
        u.dnu = wide(run.draw);
        return true;
    };
    c = bench.applied;
    c.n_timeout = 1;
    c.rate_init = 0x2AAB;
    c.freq_init = -2500;
    bench.write(c);
    for (int k = 0; k < 8 && run.timeouts == 0; ++k)
        run.boundaries(1);
    run.updates = false;
    run.forget_updates();
    const int timeouts_seen = run.timeouts;
    c = bench.applied;
    c.n_timeout = 0;
    bench.write(c);
    run.boundaries(3);
    const bool acquire_kept = run.last().mode == kAcquire;
    bench.acq = true;
    bench.acq_lag = 37;
    run.run(1);
    bench.acq = false;
    run.boundaries(2);
    const bool moved = run.moves == 1 && run.last().mode == kConverge;

    // Each fault begins with most of an LSB added per boundary, so a
    // fraction lost at the fault shows in the integer part soon after.
    const auto steer = [&](int64_t nu) {
        return [&run, &small, &wide, nu](uint32_t, Update& u) {
            u.df = small(run.draw);
            u.dnu = std::clamp<int64_t>(nu + wide(run.draw) - run.ref.nu, -(1 << 23), (1 << 23) - 1);
            return true;
        };
    };
    run.plan = steer(0x5A5A00);
    run.updates = true;
    run.boundaries(4);

    // ---- index-bus fault and re-entry ----
    // The update of the next boundary arrives before the index-bus fault and
    // after the front-end fault, and is discarded in both.
    run.begin("index-bus fault");
    run.boundaries(1);
    run.run(600);
    run.updates = false;
    run.drop_steps();
    bench.index_lost = true;
    run.run(3 * kSymbol + 400);
    const bool fault_pass = run.last().mode == kPass && run.last().running;
    bench.index_lost = false;
    for (int k = 0; k < 6 && run.last().mode != kAcquire; ++k)
        run.boundaries(1);
    const bool reentered = run.last().mode == kAcquire;
    run.boundaries(2);
    bench.acq = true;
    bench.acq_lag = -21;
    run.run(1);
    bench.acq = false;
    run.boundaries(2);
    run.plan = steer(-0x4B4B00);
    run.updates = true;
    run.boundaries(4);

    // ---- front-end fault and anchor ----
    run.begin("front-end fault and anchor");
    run.boundaries(1);
    run.run(300);
    run.updates = false;
    run.drop_steps();
    bench.fe_lost = true;
    run.run(2 * kSymbol + 300);
    const bool fe_pass = run.last().mode == kPass && run.last().running;
    bench.fe_lost = false;
    for (int k = 0; k < 8 && run.last().mode != kAcquire; ++k)
        run.boundaries(1);
    const bool fe_reentered = run.last().mode == kAcquire;
    run.boundaries(2);
    bench.acq = true;
    bench.acq_lag = 5;
    run.run(1);
    bench.acq = false;
    run.boundaries(2);
    run.updates = true;
    run.boundaries(4);

    // ---- watchdog restart: dropped at a boundary, started again from the records ----
    run.begin("watchdog restart");
    run.plan = steer(0x3A3A00);
    run.boundaries(3);
    c = bench.applied;
    c.rate_init = 0x1111;
    c.freq_init = 777;
    bench.write(c);
    run.boundaries(1);
    const int starts_watchdog = run.starts;
    bench.restart_pending = true;
    run.updates = false;
    run.boundaries(1);
    run.forget_updates();
    run.run(2);
    const bool watchdog_start = run.starts == starts_watchdog + 1 && run.last().running;
    run.boundaries(1);
    for (int k = 0; k < 4 && run.last().mode != kConverge; ++k)
        run.boundaries(1);
    run.updates = true;
    run.plan = [&](uint32_t, Update& u) {
        u.df = small(run.draw);
        u.dnu = wide(run.draw);
        return true;
    };
    run.boundaries(4);

    // ---- disable, then a start with new initial values ----
    run.begin("disable and start");
    c = bench.applied;
    c.enable = false;
    bench.write(c);
    run.updates = false;
    run.boundaries(1);
    run.forget_updates();
    run.run(10);
    const Sample at_disable = run.last();
    run.run(2 * kSymbol);
    const Sample held = run.last();
    const bool disabled_held = !held.running && held.mode == kPass && held.rate == at_disable.rate &&
                               held.freq == at_disable.freq && held.rate == run.ref.nu &&
                               held.freq == run.ref.whole();
    c.enable = true;
    c.rate_init = 0x7FFF;
    c.freq_init = kFreqLimit - 1;
    bench.write(c);
    const int starts_before = run.starts;
    run.run(kSymbol + 10);
    const bool restarted = run.starts == starts_before + 1;
    run.updates = true;
    run.plan = [&](uint32_t, Update&) { return true; };
    run.boundaries(6);

    // ---- processing reset in mid-traffic ----
    run.begin("processing reset");
    run.run(200);
    run.processing_reset();
    const Sample after_reset = bench.sample();
    const bool reset_zero = !after_reset.running && after_reset.rate == 0 && after_reset.freq == 0;
    c = bench.applied;
    c.rate_init = -0x4000;
    bench.write(c);
    const int starts_reset = run.starts;
    run.run(kSymbol + 10);
    const bool reset_start = run.starts == starts_reset + 1;
    run.plan = [&](uint32_t, Update& u) {
        u.df = small(run.draw);
        u.dnu = wide(run.draw);
        u.dtheta = int32_t(any(run.draw));
        return true;
    };
    run.boundaries(6);

    // ---- results ----
    for (const Part& p : run.parts)
        check(p.samples > 0 && p.state_exact == p.samples && p.phase_exact == p.phase_checked && p.boundaries > 0,
              "%-30s nu and f at %d of %d samples, theta advance at %d of %d, %d boundaries%s%s", p.name.c_str(),
              p.state_exact, p.samples, p.phase_exact, p.phase_checked, p.boundaries, p.first.empty() ? "" : ", first ",
              p.first.c_str());

    check(started && cancel_seen > 0 && returned > 0 && timeouts_seen == 1 && acquire_kept && moved && fault_pass &&
              reentered && fe_pass && fe_reentered && run.anchors > 0 && watchdog_start && disabled_held && restarted &&
              reset_zero && reset_start,
          "mode changes: start in converge %s, cancel and return %d/%d, timeout %d, acquire held %s, move %d, "
          "index-bus fault in pass-through %s and re-entry %s, front-end fault %s, anchor %d and re-entry %s, "
          "start after a watchdog restart %s, disabled state held %s, start after enable %s, zero after the "
          "processing reset %s and start %s",
          started ? "yes" : "no", cancel_seen, returned, timeouts_seen, acquire_kept ? "yes" : "no", run.moves,
          fault_pass ? "yes" : "no", reentered ? "yes" : "no", fe_pass ? "yes" : "no", run.anchors,
          fe_reentered ? "yes" : "no", watchdog_start ? "yes" : "no", disabled_held ? "yes" : "no",
          restarted ? "yes" : "no", reset_zero ? "yes" : "no", reset_start ? "yes" : "no");
    check(run.clamp_high > 0 && run.clamp_low > 0 && run.beyond_high > 0 && run.beyond_low > 0 && run.order_high > 0 &&
              run.order_low > 0 && run.whole_high > 0 && run.whole_low > 0 && run.rate_saturated_high > 0 && run.rate_saturated_low > 0 &&
              run.half_up > 0 && run.half_down > 0,
          "reach: clamped to +F_MAX %d and -F_MAX %d times, held beyond + %d and - %d, boundaries at the limit where "
          "steps 2 and 3 swapped give another f + %d and - %d, integer part saturated + %d and - %d, nu saturated + %d "
          "and - %d, "
          "nu at an exact half of its rounding + %d and - %d",
          run.clamp_high, run.clamp_low, run.beyond_high, run.beyond_low, run.order_high, run.order_low,
          run.whole_high, run.whole_low, run.rate_saturated_high, run.rate_saturated_low, run.half_up, run.half_down);

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
