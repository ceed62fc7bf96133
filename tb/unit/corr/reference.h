// ============================================================================
// reference.h : correlator grant, capture and search, sample by sample
// ============================================================================
#pragma once
#include <algorithm>
#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "gy/model.h"

namespace corrtb {

using gy::C32;

// ---- inputs of one sample ---------------------------------------------------
struct SampleIn {
    bool boundary = false;  // n is a boundary of the carrier
    bool built = false;     // the playing symbol's replica came from a valid record
    C32 rx;
    C32 replica;
};

// ---- observed outcomes -----------------------------------------------------------
struct Grant {
    int64_t sample = 0;
    int carrier = 0;
};

struct Capture {
    int64_t start = 0;  // n_c
    int carrier = 0;
    int step = 0;
    int64_t offset = 0;  // O
    int64_t ref_start = 0, rx_start = 0, last = 0;
};

struct Result {
    int64_t sample = 0;  // boundary at which it takes effect
    int carrier = 0;
    int step = 0;
    int64_t offset = 0;
    bool detected = false;
    int peak = 0;
    int64_t total = 0;
    int32_t peak_magnitude = 0;
    int64_t lag() const { return offset + peak - gy::kLags / 2; }  // O + l
};

// B of specification 9.3 for a span in samples, as the model forms it
inline int64_t search_bound(int64_t span, uint32_t rate) { return gy::search_bound(uint64_t(span), rate); }

// ---- reference -------------------------------------------------------------------
// The result is due 16,384 samples after the sample that follows the last
// captured one (specification 9.3).
class Reference {
public:
    void reset(int64_t n = 0) {
        for (Carrier& c : carriers_)
            c = Carrier{};
        if (owner_ >= 0)
            releases.push_back(n);
        owner_ = -1;
        next_ = 0;
    }

    // A carrier enters acquire mode with search bound B
    void enter(int c, int64_t bound) {
        Carrier& car = carriers_[size_t(c)];
        drop(c);
        car.acquire = true;
        car.asking = true;
        car.offsets = gy::search_offsets(bound);
        car.step = 0;
    }

    // The carrier leaves acquire mode for another reason than a peak. A
    // fault is applied ahead of arbitrate, so the correlator is free in the
    // same sample, and a disable at a boundary after it, so it is free in
    // the next.
    void leave(int c) {
        carriers_[size_t(c)].acquire = false;
        drop(c);
    }

    // Start of sample n: release, then grant
    void arbitrate(int64_t n) {
        if (owner_ >= 0) {
            Carrier& car = carriers_[size_t(owner_)];
            if (!car.granted) {
                car.granted = false;
                next_ = (owner_ + 1) % gy::kCarriers;
                owner_ = -1;
            }
        }
        if (owner_ >= 0)
            return;
        bool granted = false;
        for (int k = 0; k < gy::kCarriers && !granted; ++k) {
            const int c = (next_ + k) % gy::kCarriers;
            Carrier& car = carriers_[size_t(c)];
            if (car.asking && car.acquire) {
                car.asking = false;
                car.granted = true;
                owner_ = c;
                grants.push_back(Grant{n, c});
                granted = true;
            }
        }
        if (!granted && (free_samples.empty() || free_samples.back() != n)) {
            if (free_samples.empty() || free_samples.back() != n - 1)
                releases.push_back(n);
            free_samples.push_back(n);
        }
    }

    // Rest of sample n, after arbitrate and any enter or leave of this
    // sample. Returns the carriers whose result came with a peak, so that
    // the caller moves them to converge.
    std::vector<int> step(int64_t n, const std::array<SampleIn, gy::kCarriers>& in) {
        std::vector<int> found;
        for (int c = 0; c < gy::kCarriers; ++c) {
            Carrier& car = carriers_[size_t(c)];
            const SampleIn& s = in[size_t(c)];

            // result at a boundary
            if (s.boundary && car.acquire && car.result_ready && n >= car.done) {
                car.result_ready = false;
                Result r = car.result;
                r.sample = n;
                results.push_back(r);
                if (r.detected) {
                    car.acquire = false;
                    drop(c);
                    found.push_back(c);
                    continue;
                }
                car.step = (car.step + 1) % int(car.offsets.size());
                drop(c);
                car.asking = true;
            }

            // capture start
            if (s.boundary && s.built && car.acquire && car.granted && !car.capturing && !car.result_ready) {
                const int64_t offset = car.offsets[size_t(car.step)];
                car.ref_start = n + std::max<int64_t>(0, offset + gy::kLags / 2 - 1);
                car.rx_start = car.ref_start - offset - (gy::kLags / 2 - 1);
                car.end = std::max(car.ref_start + gy::kRefLength, car.rx_start + gy::kRxLength);
                car.offset = offset;
                car.ref.assign(gy::kRefLength, 0);
                car.rx.assign(gy::kRxLength, 0);
                car.capturing = true;
                captures.push_back(Capture{n, c, car.step, offset, car.ref_start, car.rx_start, car.end - 1});
            }

            // capture
            if (car.capturing) {
                if (n >= car.ref_start && n < car.ref_start + gy::kRefLength)
                    car.ref[size_t(n - car.ref_start)] = gy::complex_sign(s.replica);
                if (n >= car.rx_start && n < car.rx_start + gy::kRxLength)
                    car.rx[size_t(n - car.rx_start)] = gy::complex_sign(s.rx);
                if (n + 1 == car.end) {
                    const gy::CorrelationResult res = gy::correlate(car.rx.data(), car.ref.data());
                    Result& r = car.result;
                    r = Result{};
                    r.carrier = c;
                    r.step = car.step;
                    r.offset = car.offset;
                    r.detected = res.detected;
                    r.peak = res.peak_index;
                    r.total = res.total;
                    r.peak_magnitude = res.magnitude[size_t(res.peak_index)];
                    car.magnitude = res.magnitude;
                    correlations.push_back(r);
                    correlations.back().sample = n;
                    car.result_ready = true;
                    car.done = car.end + gy::kCorrelatorLatency;
                    car.capturing = false;
                }
            }
        }
        return found;
    }

    // Whether the correlator was free for at least one sample between two grants
    bool released_between(const Grant& a, const Grant& b) const {
        for (const auto& f : free_samples)
            if (f > a.sample && f < b.sample)
                return true;
        return false;
    }

    bool acquiring(int c) const { return carriers_[size_t(c)].acquire; }
    bool waiting(int c) const { return carriers_[size_t(c)].result_ready; }
    int64_t capture_end(int c) const { return carriers_[size_t(c)].end; }
    int owner() const { return owner_; }
    int search_step(int c) const { return carriers_[size_t(c)].step; }
    const std::vector<int64_t>& offsets(int c) const { return carriers_[size_t(c)].offsets; }
    const std::array<int32_t, gy::kLags>& magnitude(int c) const { return carriers_[size_t(c)].magnitude; }

    std::vector<Grant> grants;
    std::vector<Capture> captures;
    std::vector<Result> results;
    std::vector<Result> correlations;  // every finished capture, sample = its last captured sample
    std::vector<int64_t> free_samples;  // samples in which nobody was granted
    std::vector<int64_t> releases;      // first sample of each time without an owner

private:
    struct Carrier {
        bool acquire = false, asking = false, granted = false, capturing = false, result_ready = false;
        int step = 0;
        std::vector<int64_t> offsets{0};
        int64_t offset = 0, ref_start = 0, rx_start = 0, end = 0, done = 0;
        std::vector<uint8_t> ref, rx;
        Result result;
        std::array<int32_t, gy::kLags> magnitude{};
    };

    void drop(int c) {
        Carrier& car = carriers_[size_t(c)];
        car.asking = false;
        car.granted = false;
        car.capturing = false;
        car.result_ready = false;
    }

    std::array<Carrier, gy::kCarriers> carriers_;
    int owner_ = -1;
    int next_ = 0;
};

}  // namespace corrtb
