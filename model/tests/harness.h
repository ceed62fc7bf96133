// ============================================================================
// harness.h : one carrier driven through the canceller
// ============================================================================
#pragma once
#include <algorithm>
#include <functional>
#include <map>
#include <memory>

#include "check.h"

namespace gy_test {

struct LinkConfig {
    gy::ChannelConfig channel;
    int w = 64;
    bool skip_acquisition = true;
    bool true_rho = true;
    bool true_freq = true;
    int64_t enable_at = 0;        // raised to the first record stamp
    int64_t delay_error = 0;      // added to CAR_DELAY, samples
    int32_t frac_error = 0;       // added to CAR_DELAY_FRAC, 2^-16 sample
    int32_t rho_offset = 0;       // added to CAR_RHO_INIT
    int32_t freq_offset = 0;      // added to CAR_FREQ_INIT
    uint32_t reacq_rate = 0;      // REACQ_RATE written at enable when nonzero
    uint32_t thresh = 0;          // CAR_THRESH written at enable when nonzero
    uint32_t loop = 0;            // CAR_LOOP written at enable when nonzero
};

// Random replica phase per symbol, for --break runs
inline uint32_t scrambled_phase(int64_t symbol) {
    uint64_t z = uint64_t(symbol) * 0x9E3779B97F4A7C15ull;
    z = (z ^ (z >> 31)) * 0xBF58476D1CE4E5B9ull;
    return uint32_t(z >> 32);
}

// Echo error statistics of one receive symbol period
struct Period {
    int64_t index = 0;
    gy::Mode mode = gy::Mode::kPassThrough;
    double echo = 0.0;      // echo power
    double error = 0.0;     // power of echo minus replica
    cd cross = 0.0;         // sum of echo times conj(replica)
    double replica = 0.0;   // replica power
    double suppression_db() const { return db(echo / std::max(error, 1e-9)); }
};

// One window of the tracker, as traced
struct WindowRecord {
    int64_t symbol = 0;
    int64_t start = 0;
    bool valid = false;
    gy::Mode mode = gy::Mode::kPassThrough;
    int64_t a_avg = 0, b_avg = 0;
    double estimate_db() const {
        if (a_avg <= 0)
            return 200.0;
        return db(double(b_avg) / double(a_avg));
    }
};

class Link {
public:
    explicit Link(const LinkConfig& cfg) : cfg_(cfg), carrier_(cfg.channel.carrier) {
        generator_ = std::make_unique<gy::ChannelGenerator>(cfg.channel);
        canceller_.set_window_trace([this](const gy::WindowTrace& t) {
            if (t.carrier != carrier_)
                return;
            WindowRecord w;
            w.symbol = t.symbol;
            w.start = t.start;
            w.valid = t.valid;
            w.mode = t.mode;
            w.a_avg = t.out.next.a_avg;
            w.b_avg = t.out.next.b_avg;
            windows.push_back(w);
            if (on_window)
                on_window(t);
        });
        canceller_.set_boundary_trace([this](int c, const gy::SymbolStamp& b) {
            if (c != carrier_)
                return;
            boundaries[b.symbol] = b.boundary;
            if (on_boundary)
                on_boundary(b);
        });
        enable_at_ = std::max(cfg.enable_at, generator_->record_stamp(0));
    }

    gy::Canceller& canceller() { return canceller_; }
    const gy::Carrier& carrier() const { return canceller_.carrier(carrier_); }
    gy::ChannelGenerator& generator() { return *generator_; }
    int64_t sample() const { return canceller_.sample(); }
    int64_t enable_at() const { return enable_at_; }

    void write(uint32_t offset, uint32_t value, int64_t stamp) {
        gy::Event e;
        e.stamp = stamp;
        e.type = gy::EventType::kRegWrite;
        e.address = 0x100u * uint32_t(carrier_ + 1) + offset;
        e.value = value;
        canceller_.add_event(carrier_, e);
    }

    void global_event(gy::EventType type, int64_t stamp, uint32_t address = 0, uint32_t value = 0) {
        gy::Event e;
        e.stamp = stamp;
        e.type = type;
        e.address = address;
        e.value = value;
        canceller_.add_event(-1, e);
    }

    uint32_t control_word(bool enable) const {
        return uint32_t(enable) | uint32_t(cfg_.skip_acquisition) << 1 | uint32_t(cfg_.w) << 8;
    }

    // One receive sample. The receive word is built from the generator's
    // components, so that the echo and the far carrier can change level.
    void step() {
        const int64_t n = canceller_.sample();
        if (n == enable_at_)
            enable(n);
        records_.clear();
        last_ = generator_->step(&records_);
        for (auto& r : records_)
            if (!on_record || on_record(r))
                canceller_.add_record(r);
        const cd echo = last_.echo * echo_gain;
        const cd sum = echo + last_.far * far_gain + last_.noise;
        std::array<gy::C32, gy::kCarriers> rx{};
        if (present)
            rx[size_t(carrier_)] = gy::C32{int32_t(gy::sat(std::llround(sum.real()), 12)),
                                           int32_t(gy::sat(std::llround(sum.imag()), 12))};
        canceller_.step(rx, &out_);
        const gy::Carrier& car = carrier();
        history_[size_t(n) % history_.size()] = State{car.position(), car.theta(), car.rho()};

        const cd replica = to_cd(out_.replica[size_t(carrier_)]);
        const gy::Mode mode = out_.mode[size_t(carrier_)];
        if (transitions.empty() || transitions.back().second != mode)
            transitions.push_back({n, mode});
        current_.mode = mode;
        if (mode == gy::Mode::kConverge || mode == gy::Mode::kCancel) {
            current_.echo += std::norm(echo);
            current_.error += std::norm(echo - replica);
            current_.cross += echo * std::conj(replica);
            current_.replica += std::norm(replica);
        }
        if (++period_count_ == gy::kSymbol) {
            periods.push_back(current_);
            current_ = Period{};
            current_.index = int64_t(periods.size());
            period_count_ = 0;
        }
    }

    // Enables again with a fresh delay from the generator, as a host would
    void restart(int w) {
        cfg_.w = w;
        enable(canceller_.sample());
    }

    void run(int64_t samples) {
        for (int64_t i = 0; i < samples; ++i)
            step();
    }

    // Slots without receive samples, fast-forwarded. The generator draws no
    // symbol of the span except its last round trip and a guard, whose
    // records reach the canceller, because the echo of the next receive
    // sample comes from them.
    void skip(int64_t slots) {
        const gy::ChannelConfig& ch = generator_->config();
        const int64_t guard = std::min(slots, (int64_t(ch.round_trip * ch.sample_rate) / gy::kSymbol + 16) * gy::kSymbol);
        canceller_.skip(slots - guard);
        generator_->skip(slots - guard, nullptr);
        records_.clear();
        generator_->skip(guard, &records_);
        for (auto& r : records_)
            if (!on_record || on_record(r))
                canceller_.add_record(r);
        canceller_.skip(guard);
    }

    // Runs until the carrier reaches `mode` or `limit` samples pass
    bool run_until(gy::Mode mode, int64_t limit) {
        for (int64_t i = 0; i < limit; ++i) {
            step();
            if (out_.mode[size_t(carrier_)] == mode)
                return true;
        }
        return false;
    }

    // Mean suppression over the last `count` periods, dB
    double recent_suppression_db(int count) const {
        double e = 0.0, r = 0.0;
        for (int i = std::max(0, int(periods.size()) - count); i < int(periods.size()); ++i) {
            e += periods[size_t(i)].echo;
            r += periods[size_t(i)].error;
        }
        return db(e / std::max(r, 1e-9));
    }

    // Read position against the echo's transmit position, samples
    double position_error() const {
        const gy::Position& p = carrier().position();
        const double pos = double(p.whole) + double(p.frac) / double(gy::kOne);
        return pos - generator_->echo_position(double(canceller_.sample() - 1));
    }

    double freq_error_hz() const {
        return double(carrier().freq() - generator_->true_freq()) / 4294967296.0 * cfg_.channel.sample_rate;
    }

    double rho_error_ppm() const { return double(carrier().rho() - generator_->true_rho()) / double(gy::kOne) * 1e6; }

    gy::Mode mode() const { return out_.mode[size_t(carrier_)]; }

    // P, theta and rho after sample n, for the last 4,096 samples
    struct State {
        gy::Position position;
        uint32_t theta = 0;
        int32_t rho = 0;
    };
    const State& state(int64_t n) const { return history_[size_t(n) % history_.size()]; }

    double last_estimate_db() const {
        for (auto it = windows.rbegin(); it != windows.rend(); ++it)
            if (it->valid)
                return it->estimate_db();
        return 0.0;
    }

    double echo_gain = 1.0;
    double far_gain = 1.0;
    bool present = true;
    std::vector<Period> periods;
    std::vector<WindowRecord> windows;
    std::function<void(const gy::WindowTrace&)> on_window;
    std::function<void(const gy::SymbolStamp&)> on_boundary;
    std::function<bool(gy::Record&)> on_record;             // false drops the record
    std::map<int64_t, int64_t> boundaries;                   // symbol to n_b
    std::vector<std::pair<int64_t, gy::Mode>> transitions;  // first sample of each mode

private:
    void enable(int64_t n) {
        uint32_t delay = 0, frac = 0;
        generator_->nominal_delay(n, &delay, &frac);
        int64_t d = int64_t(delay) + cfg_.delay_error;
        int64_t f = int64_t(frac) + cfg_.frac_error;
        d += gy::floor_div(f, 65536);
        f -= gy::floor_div(f, 65536) * 65536;
        write(gy::kCarDelay, uint32_t(d), n);
        write(gy::kCarDelayFrac, uint32_t(f), n);
        const int32_t rho = (cfg_.true_rho ? generator_->true_rho() : 0) + cfg_.rho_offset;
        const int32_t freq = (cfg_.true_freq ? generator_->true_freq() : 0) + cfg_.freq_offset;
        write(gy::kCarRhoInit, uint32_t(rho), n);
        write(gy::kCarFreqInit, uint32_t(freq), n);
        if (cfg_.thresh)
            write(gy::kCarThresh, cfg_.thresh, n);
        if (cfg_.loop)
            write(gy::kCarLoop, cfg_.loop, n);
        if (cfg_.reacq_rate)
            global_event(gy::EventType::kRegWrite, n, gy::kRegReacqRate, cfg_.reacq_rate);
        write(gy::kCarControl, control_word(true), n);
    }

    LinkConfig cfg_;
    int carrier_;
    int64_t enable_at_ = 0;
    gy::Canceller canceller_;
    std::unique_ptr<gy::ChannelGenerator> generator_;
    std::vector<gy::Record> records_;
    gy::ChannelSample last_;
    gy::SampleOut out_;
    Period current_;
    int period_count_ = 0;
    std::vector<State> history_ = std::vector<State>(4096);
};

// Nominal channel of the error budget: echo 512 LSB RMS, far carrier 10 dB
// below, noise 25 dB below, short round trip
inline gy::ChannelConfig nominal_channel(uint64_t seed) {
    gy::ChannelConfig c;
    c.seed = seed;
    c.carrier = 0;
    c.round_trip = 6000.37 / 20e6;
    c.clock_ppm = 20.0;
    c.delay_rate = 1e-8;
    c.doppler = 2100.0;
    c.phase = 1.1;
    return c;
}

}  // namespace gy_test
