// ============================================================================
// channel.cpp : seeded echo, far carrier and noise generator
// ============================================================================
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <random>

#include "gy/model.h"
#include "gy/tables.h"

namespace gy {

namespace {

using cd = std::complex<double>;

constexpr int kResampleTaps = 64;
constexpr int kResamplePhases = 4096;
constexpr double kKaiserBeta = 8.0;

double bessel_i0(double x) {
    double sum = 1.0, term = 1.0;
    for (int k = 1; k < 60; ++k) {
        term *= (x / (2.0 * k)) * (x / (2.0 * k));
        sum += term;
        if (term < 1e-17 * sum)
            break;
    }
    return sum;
}

// Kaiser-windowed sinc, row f holds the taps for fraction f / kResamplePhases
// applied to x[floor(t) - 31 + i]
const std::vector<double>& resampler_table() {
    static const std::vector<double> table = [] {
        std::vector<double> t(size_t(kResamplePhases + 1) * kResampleTaps);
        const double norm = bessel_i0(kKaiserBeta);
        for (int f = 0; f <= kResamplePhases; ++f) {
            const double frac = double(f) / kResamplePhases;
            for (int i = 0; i < kResampleTaps; ++i) {
                const double d = (i - (kResampleTaps / 2 - 1)) - frac;
                const double arg = d / (kResampleTaps / 2.0);
                const double win = std::fabs(arg) >= 1.0 ? 0.0 : bessel_i0(kKaiserBeta * std::sqrt(1.0 - arg * arg)) / norm;
                const double sinc = d == 0.0 ? 1.0 : std::sin(M_PI * d) / (M_PI * d);
                t[size_t(f) * kResampleTaps + size_t(i)] = sinc * win;
            }
        }
        return t;
    }();
    return table;
}

void fft_double(std::vector<cd>& a, bool inverse) {
    const size_t n = a.size();
    for (size_t i = 1, j = 0; i < n; ++i) {
        size_t bit = n >> 1;
        for (; j & bit; bit >>= 1)
            j ^= bit;
        j ^= bit;
        if (i < j)
            std::swap(a[i], a[j]);
    }
    for (size_t len = 2; len <= n; len <<= 1) {
        const double ang = 2 * M_PI / double(len) * (inverse ? 1 : -1);
        const cd wl(std::cos(ang), std::sin(ang));
        for (size_t i = 0; i < n; i += len) {
            cd w(1);
            for (size_t k = 0; k < len / 2; ++k) {
                const cd u = a[i + k], v = a[i + k + len / 2] * w;
                a[i + k] = u + v;
                a[i + k + len / 2] = u - v;
                w *= wl;
            }
        }
    }
}

// A symbol that was fast-forwarded or already dropped can never be drawn
// again, so asking for one stops the model.
[[noreturn]] void lost_symbol(int64_t j) {
    std::fprintf(stderr, "channel: symbol %lld is no longer available (fast-forwarded or dropped)\n", (long long)j);
    std::abort();
}

// CP-OFDM source: random indices, pilots on corner points with random signs
class OfdmSource {
public:
    explicit OfdmSource(uint64_t seed) : seed_(seed), rng_(seed) {}

    std::vector<uint8_t> indices(int64_t j) {
        if (j < index_base_)
            lost_symbol(j);
        while (int64_t(index_.size()) + index_base_ <= j)
            index_.push_back(draw());
        return index_[size_t(j - index_base_)];
    }

    // Continue at symbol j without drawing the symbols before it. The
    // generator is seeded again from j, so the result does not depend on
    // how the span was skipped.
    void jump(int64_t j) {
        if (j <= index_base_ + int64_t(index_.size()))
            return;
        index_.clear();
        samples_.clear();
        index_base_ = j;
        sample_base_ = j;
        uint64_t z = seed_ + uint64_t(j) * 0x9E3779B97F4A7C15ull;
        z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
        z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
        rng_.seed(z ^ (z >> 31));
    }

    // Next symbol that would be drawn
    int64_t next() const { return index_base_ + int64_t(index_.size()); }

    // Transmit sample t, double precision, unit channel gain scale
    cd sample(int64_t t) {
        if (t < 0)
            return cd(0);
        const int64_t j = t / kSymbol;
        return symbol(j)[size_t(t - j * kSymbol)];
    }

    void forget_before(int64_t j) {
        while (!index_.empty() && index_base_ < j) {
            index_.pop_front();
            ++index_base_;
        }
        while (!samples_.empty() && sample_base_ < j - 1) {
            samples_.pop_front();
            ++sample_base_;
        }
        if (samples_.empty() && sample_base_ < j - 1)
            sample_base_ = j - 1;
    }

private:
    std::vector<uint8_t> draw() {
        std::vector<uint8_t> idx(kActive);
        for (int a = 0; a < kActive; ++a)
            idx[size_t(a)] = uint8_t(rng_() & 0xFF);
        static const uint8_t kCorner[4] = {0x00, 0x0F, 0xF0, 0xFF};
        for (int p = 0; p < kPilots; ++p)
            idx[size_t(active_index(pilot_bin(p)))] = kCorner[rng_() & 3];
        return idx;
    }

    const std::vector<cd>& symbol(int64_t j) {
        if (samples_.empty() && sample_base_ < j)
            sample_base_ = j;
        if (j < sample_base_)
            lost_symbol(j);
        while (int64_t(samples_.size()) + sample_base_ <= j) {
            const int64_t s = sample_base_ + int64_t(samples_.size());
            const std::vector<uint8_t> idx = indices(s);
            std::vector<cd> spec(kFftSize, cd(0));
            for (int a = 0; a < kActive; ++a) {
                const C32 c = constellation(idx[size_t(a)]);
                spec[size_t(bin_slot(active_bin(a)))] = cd(c.re, c.im);
            }
            fft_double(spec, true);
            std::vector<cd> out(kSymbol);
            for (int u = 0; u < kSymbol; ++u)
                out[size_t(u)] = spec[size_t((u - kPrefix + kFftSize) % kFftSize)] / 32.0;
            samples_.push_back(std::move(out));
        }
        return samples_[size_t(j - sample_base_)];
    }

    uint64_t seed_;
    std::mt19937_64 rng_;
    std::deque<std::vector<uint8_t>> index_;
    int64_t index_base_ = 0;
    std::deque<std::vector<cd>> samples_;
    int64_t sample_base_ = 0;
};

// Contiguous transmit samples, filled on demand and trimmed from the front
class SampleBuffer {
public:
    explicit SampleBuffer(std::function<cd(int64_t)> fill) : fill_(std::move(fill)) {}

    const cd* span(int64_t start, int length) {
        if (start < base_) {
            base_ = start;
            data_.clear();
        }
        if (start - base_ > (1 << 16)) {
            const int64_t drop = start - base_;
            data_.erase(data_.begin(), data_.begin() + std::min<int64_t>(drop, int64_t(data_.size())));
            base_ = start;
        }
        while (base_ + int64_t(data_.size()) < start + length)
            data_.push_back(fill_(base_ + int64_t(data_.size())));
        return &data_[size_t(start - base_)];
    }

private:
    std::function<cd(int64_t)> fill_;
    std::vector<cd> data_;
    int64_t base_ = 0;
};

cd resample(SampleBuffer& buf, double t) {
    const double fl = std::floor(t);
    const int64_t t0 = int64_t(fl);
    const double pos = (t - fl) * kResamplePhases;
    const int f0 = std::min(int(pos), kResamplePhases - 1);
    const double w1 = pos - f0, w0 = 1.0 - w1;
    const std::vector<double>& tab = resampler_table();
    const double* h0 = &tab[size_t(f0) * kResampleTaps];
    const double* h1 = h0 + kResampleTaps;
    const cd* x = buf.span(t0 - (kResampleTaps / 2 - 1), kResampleTaps);
    double re = 0, im = 0;
    for (int i = 0; i < kResampleTaps; ++i) {
        const double h = w0 * h0[i] + w1 * h1[i];
        re += x[i].real() * h;
        im += x[i].imag() * h;
    }
    return cd(re, im);
}

double source_power() {
    double data = 0;
    for (int a = 0; a < 16; ++a)
        data += double(kQamLevel[a]) * kQamLevel[a];
    data = 2 * data / 16;
    const double pilot = 2.0 * 1024 * 1024;
    return ((kActive - kPilots) * data + kPilots * pilot) / (32.0 * 32.0);
}

}  // namespace

// Front-end time is piecewise linear in the slot count, one piece per change
// of the slot clock. Outside holdover a piece has rate 1 and, with lo_ppm of
// zero, time equal to the slot exactly.
struct TimePiece {
    int64_t slot = 0;
    double time = 0.0;
    double rate = 1.0;  // front-end sample periods per slot
};

struct ChannelGenerator::Impl {
    std::vector<TimePiece> pieces{TimePiece{}};
    bool holdover = false;
    OfdmSource own;
    OfdmSource far;
    std::mt19937_64 noise_rng;
    std::normal_distribution<double> normal{0.0, 1.0};
    int64_t n = 0;
    int64_t next_record = 0;
    double jump = 0.0;
    double echo_scale = 1.0;
    double far_scale = 0.0;
    double echo_level = 1.0;
    double far_level = 1.0;
    double noise_sigma = 0.0;
    SampleBuffer echo_source;
    SampleBuffer far_source;
    Impl(uint64_t seed, const std::vector<Path>& paths)
        : own(seed * 4 + 1), far(seed * 4 + 2), noise_rng(seed * 4 + 3),
          echo_source([this, paths](int64_t t) {
              cd acc(0);
              for (const Path& p : paths)
                  acc += p.gain * own.sample(t - int64_t(p.delay));
              return acc;
          }),
          far_source([this](int64_t t) { return far.sample(t); }) {}
};

ChannelGenerator::ChannelGenerator(const ChannelConfig& cfg) : cfg_(cfg), impl_(std::make_unique<Impl>(cfg.seed, cfg.multipath)) {
    double mp = 0;
    for (const Path& p : cfg_.multipath)
        mp += std::norm(p.gain);
    const double px = source_power();
    impl_->echo_scale = cfg_.echo_rms / std::sqrt(px * mp);
    impl_->far_scale = cfg_.far_enabled ? cfg_.echo_rms * std::pow(10.0, cfg_.far_db / 20.0) / std::sqrt(px) : 0.0;
    impl_->noise_sigma = cfg_.noise_enabled ? cfg_.echo_rms * std::pow(10.0, cfg_.noise_db / 20.0) / std::sqrt(2.0) : 0.0;
}

ChannelGenerator::~ChannelGenerator() = default;

double ChannelGenerator::frontend_time(double n) const {
    const std::vector<TimePiece>& p = impl_->pieces;
    auto it = std::upper_bound(p.begin(), p.end(), n, [](double v, const TimePiece& t) { return v < double(t.slot); });
    const TimePiece& t = it == p.begin() ? p.front() : *(it - 1);
    return t.time + (n - double(t.slot)) * t.rate;
}

double ChannelGenerator::slot_at(double time) const {
    const std::vector<TimePiece>& p = impl_->pieces;
    auto it = std::upper_bound(p.begin(), p.end(), time, [](double v, const TimePiece& t) { return v < t.time; });
    const TimePiece& t = it == p.begin() ? p.front() : *(it - 1);
    return double(t.slot) + (time - t.time) / t.rate;
}

void ChannelGenerator::set_holdover(bool on) {
    Impl& s = *impl_;
    if (on == s.holdover)
        return;
    s.holdover = on;
    TimePiece t;
    t.slot = s.n;
    t.time = frontend_time(double(s.n));
    t.rate = on ? 1.0 / (1.0 + cfg_.lo_ppm * 1e-6) : 1.0;
    s.pieces.push_back(t);
}

bool ChannelGenerator::holdover() const { return impl_->holdover; }

// ---- inclined orbit ----------------------------------------------------------
namespace {
constexpr double kLight = 299792458.0;
}

double ChannelGenerator::orbit_delay(double t) const {
    if (cfg_.orbit_amplitude == 0.0)
        return 0.0;
    const double w = 2 * M_PI / cfg_.orbit_period;
    return 2.0 * cfg_.orbit_amplitude * (std::sin(w * t + cfg_.orbit_phase) - std::sin(cfg_.orbit_phase)) / kLight;
}

// Echo phase of the orbit, turns, reduced before it is scaled to radians
static double orbit_turns(const ChannelConfig& cfg, double t) {
    if (cfg.orbit_amplitude == 0.0)
        return 0.0;
    const double w = 2 * M_PI / cfg.orbit_period;
    const double turns = -cfg.orbit_carrier_sum * cfg.orbit_amplitude *
                         (std::sin(w * t + cfg.orbit_phase) - std::sin(cfg.orbit_phase)) / kLight;
    return turns - std::floor(turns);
}

double ChannelGenerator::echo_position(double n) const {
    const double ratio = (1.0 + cfg_.clock_ppm * 1e-6) / (1.0 + cfg_.delay_rate);
    const double time = frontend_time(n);
    double delay = cfg_.round_trip * cfg_.sample_rate + impl_->jump;
    if (cfg_.orbit_amplitude != 0.0)
        delay += orbit_delay(time / cfg_.sample_rate) * cfg_.sample_rate;
    return ratio * (time - delay) - cfg_.tx_origin;
}

double ChannelGenerator::true_rho_at(double n) const {
    const double ratio = (1.0 + cfg_.clock_ppm * 1e-6) / (1.0 + cfg_.delay_rate);
    const double w = 2 * M_PI / cfg_.orbit_period;
    const double t = frontend_time(n) / cfg_.sample_rate;
    const double orbit_rate = 2.0 * cfg_.orbit_amplitude * w * std::cos(w * t + cfg_.orbit_phase) / kLight;
    const double slope = (frontend_time(n + 1.0) - frontend_time(n));
    return (ratio * slope * (1.0 - orbit_rate) - 1.0) * double(kOne);
}

double ChannelGenerator::true_frequency(double n) const {
    const double w = 2 * M_PI / cfg_.orbit_period;
    const double t = frontend_time(n) / cfg_.sample_rate;
    return cfg_.doppler - cfg_.orbit_carrier_sum * cfg_.orbit_amplitude * w * std::cos(w * t + cfg_.orbit_phase) / kLight;
}

uint16_t ChannelGenerator::true_rate_init(double n) const {
    const double units = true_doppler_rate(n) * kSymbol / (cfg_.sample_rate * cfg_.sample_rate) * std::ldexp(1.0, 48);
    return uint16_t(int16_t(std::llround(units)));
}

double ChannelGenerator::true_doppler_rate(double n) const {
    const double w = 2 * M_PI / cfg_.orbit_period;
    const double t = frontend_time(n) / cfg_.sample_rate;
    return cfg_.orbit_carrier_sum * cfg_.orbit_amplitude * w * w * std::sin(w * t + cfg_.orbit_phase) / kLight;
}

// The first byte arrives at a front-end time fixed by the ASIC's clock and is
// stamped in the first slot at or after it, plus the capture latency.
int64_t ChannelGenerator::record_stamp(int64_t symbol) const {
    const double s = double(symbol * kSymbol - cfg_.record_lead + 288 * cfg_.carrier) + cfg_.tx_origin;
    return int64_t(std::ceil(slot_at(s / (1.0 + cfg_.clock_ppm * 1e-6)))) + cfg_.capture_latency;
}

void ChannelGenerator::nominal_delay(int64_t n, uint32_t* delay, uint32_t* frac) const {
    const double arrival = frontend_time(double(n - cfg_.capture_latency)) * (1.0 + cfg_.clock_ppm * 1e-6);
    const double first = (arrival - cfg_.tx_origin + double(cfg_.record_lead - 288 * cfg_.carrier)) / kSymbol;
    int64_t j = std::max<int64_t>(0, int64_t(std::floor(first)) - 2);
    while (j > 0 && record_stamp(j) > n)
        --j;
    while (record_stamp(j + 1) <= n)
        ++j;
    const double exact = double(j * kSymbol) + double(n - record_stamp(j)) - echo_position(double(n));
    double d = std::ceil(exact);
    int64_t f = std::llround((d - exact) * 65536.0);
    if (f >= 65536) {
        d += 1;
        f -= 65536;
    }
    *delay = uint32_t(int64_t(d));
    *frac = uint32_t(f);
}

int32_t ChannelGenerator::true_rho() const {
    if (cfg_.orbit_amplitude != 0.0)
        return int32_t(std::llround(true_rho_at(0.0)));
    const double ratio = (1.0 + cfg_.clock_ppm * 1e-6) / (1.0 + cfg_.delay_rate);
    return int32_t(std::llround((ratio - 1.0) * double(kOne)));
}

int32_t ChannelGenerator::true_freq() const {
    return int32_t(std::llround(true_frequency(0.0) / cfg_.sample_rate * 4294967296.0));
}

void ChannelGenerator::jump_delay(double samples) { impl_->jump += samples; }

void ChannelGenerator::set_level(bool far, double db) {
    const double g = std::pow(10.0, db / 20.0);
    (far ? impl_->far_level : impl_->echo_level) = g;
}

Record ChannelGenerator::make_record(int64_t symbol) const {
    Record r;
    r.carrier = cfg_.carrier;
    r.symbol = symbol;
    r.stamp = record_stamp(symbol);
    const std::vector<uint8_t> idx = impl_->own.indices(symbol);
    r.bytes.resize(kRecordBytes);
    r.bytes[0] = uint8_t(symbol & 255);
    uint8_t x = r.bytes[0];
    for (int a = 0; a < kActive; ++a) {
        r.bytes[size_t(1 + a)] = idx[size_t(a)];
        x ^= idx[size_t(a)];
    }
    r.bytes[kRecordBytes - 1] = x;
    return r;
}

ChannelSample ChannelGenerator::step(std::vector<Record>* records) {
    Impl& s = *impl_;
    const double n = double(s.n);

    // records due by this sample
    while (record_stamp(s.next_record) <= s.n) {
        if (records)
            records->push_back(make_record(s.next_record));
        ++s.next_record;
    }

    // echo through the multipath and the drifting delay
    const double pos = echo_position(n);
    ChannelSample out;
    const double time = frontend_time(n);
    double phase = 2 * M_PI * cfg_.doppler * time / cfg_.sample_rate + cfg_.phase;
    if (cfg_.orbit_amplitude != 0.0)
        phase += 2 * M_PI * orbit_turns(cfg_, time / cfg_.sample_rate);
    out.echo = resample(s.echo_source, pos) * s.echo_scale * s.echo_level * std::polar(1.0, phase);
    s.own.forget_before(int64_t(std::floor(pos / kSymbol)) - 1);

    // far carrier on its own timing, clock and frequency
    if (s.far_scale > 0) {
        const double fpos = (1.0 + cfg_.far_clock_ppm * 1e-6) * time + cfg_.far_offset;
        const double fph = 2 * M_PI * cfg_.far_doppler * time / cfg_.sample_rate;
        out.far = resample(s.far_source, fpos) * s.far_scale * s.far_level * std::polar(1.0, fph);
        s.far.forget_before(int64_t(std::floor(fpos / kSymbol)) - 1);
    }
    if (s.noise_sigma > 0)
        out.noise = cd(s.normal(s.noise_rng), s.normal(s.noise_rng)) * s.noise_sigma;

    const cd sum = out.echo + out.far + out.noise;
    out.rx = C32{int32_t(sat(std::llround(sum.real()), 12)), int32_t(sat(std::llround(sum.imag()), 12))};
    ++s.n;
    return out;
}

void ChannelGenerator::skip(int64_t samples, std::vector<Record>* records) {
    Impl& s = *impl_;
    if (samples <= 0)
        return;
    const int64_t last = s.n + samples - 1;
    if (records) {
        while (record_stamp(s.next_record) <= last)
            records->push_back(make_record(s.next_record++));
    } else {
        int64_t j = s.next_record;
        for (int64_t step = int64_t(1) << 40; step > 0; step >>= 1)
            if (record_stamp(j + step - 1) <= last)
                j += step;
        s.next_record = j;
        s.own.jump(j);
    }
    s.n = last + 1;

    // The echo and the far carrier drop what they no longer need.
    const double pos = echo_position(double(last));
    const int64_t oldest = int64_t(std::floor(pos / kSymbol)) - 1;
    if (s.own.next() > oldest)
        s.own.forget_before(oldest);
    const double fpos = (1.0 + cfg_.far_clock_ppm * 1e-6) * frontend_time(double(last)) + cfg_.far_offset;
    s.far.jump(int64_t(std::floor(fpos / kSymbol)) - 1);
}

}  // namespace gy
