// ============================================================================
// cases.h : correlator cases and what each must show in the reference
// ============================================================================
#pragma once
#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "stimulus.h"

namespace corrtb {

// ---- helpers ---------------------------------------------------------------------------
inline std::string text(const char* format, ...) __attribute__((format(printf, 1, 2)));
inline std::string text(const char* format, ...) {
    char buffer[400];
    va_list args;
    va_start(args, format);
    std::vsnprintf(buffer, sizeof buffer, format, args);
    va_end(args);
    return buffer;
}

inline Plan echo_plan(uint64_t seed, int64_t delta, int64_t phase) {
    Plan p;
    p.replica.seed = seed;
    p.receive.replica = p.replica;
    p.receive.seed = seed * 31 + 5;
    p.receive.delta = [delta](int64_t) { return delta; };
    p.phase = phase;
    return p;
}

inline Plan unrelated_plan(uint64_t seed, int64_t phase) {
    Plan p = echo_plan(seed, 0, phase);
    p.receive.unrelated = true;
    return p;
}

// A carrier at phase 500 granted at sample 1 captures from 500 on
constexpr uint64_t kThresholdSeed = 13800;

inline Plan threshold_plan(int64_t flip_at, int flip_bits, int64_t shift = 0) {
    Plan p = echo_plan(900000 + kThresholdSeed, 123, 500);
    p.replica.shift = shift;
    p.receive.replica.shift = shift;
    p.receive.seed = kThresholdSeed * 7 + 3;
    p.receive.match = 0.215;
    p.receive.flip_at = flip_at;
    p.receive.flip_bits = flip_bits;
    return p;
}

inline std::vector<Result> results_of(const Reference& ref, int c) {
    std::vector<Result> out;
    for (const Result& r : ref.results)
        if (r.carrier == c)
            out.push_back(r);
    return out;
}

inline int ties_at_peak(const Reference& ref, int c) {
    const auto& m = ref.magnitude(c);
    const int32_t top = *std::max_element(m.begin(), m.end());
    return int(std::count(m.begin(), m.end(), top));
}

// The one result of carrier c has a peak at `peak` and the given detection
inline std::string single(const Reference& ref, int c, int peak, bool detected) {
    const auto r = results_of(ref, c);
    if (r.size() != 1)
        return text("carrier %d has %zu results, 1 wanted", c, r.size());
    if (r[0].peak != peak || r[0].detected != detected)
        return text("carrier %d peak %d detected %d, %d %d wanted", c, r[0].peak, r[0].detected, peak, detected);
    return "";
}

// REACQ_RATE at its largest, so that B = outage / 256 nearly and a short
// outage stands for a long one at the reset value. 138,241 samples give
// B = 540, where 45 minutes at 10 ns/s give 539.
constexpr uint32_t kFastRate = 0xFFFFFFFFu;
constexpr int64_t kOutage540 = 540 * 256 + 1;

// Lengths: a search step needs the capture (up to 5,121 samples after its
// boundary with the widest offsets here), 16,384 samples and one symbol.
constexpr int64_t kStep = 24 * gy::kSymbol;

// ---- random traffic ----------------------------------------------------------------
// Carriers start, time out, are disabled, lose the index bus or the front end
// and restart, and the domain is reset, at random. No owner leaves within
// 10,000 samples after its capture, while the engine may work on it, which
// unit-tb-corr-abandon covers, and B stays below 3,584, so no boundary falls
// exactly 16,384 samples after a capture.
inline Case soak_case(uint64_t seed, int64_t samples) {
    struct State {
        std::mt19937_64 rng;
        int64_t fault_until = -1;
        std::array<bool, gy::kCarriers> restart{};
        int enters = 0, restarts = 0, disables = 0, timeouts = 0, faults = 0, resets = 0;
    };
    auto state = std::make_shared<State>();
    state->rng.seed(seed);

    Case c;
    c.name = text("random traffic, seed %llu", (unsigned long long)seed);
    c.samples = samples;
    for (int k = 0; k < gy::kCarriers; ++k) {
        std::mt19937_64& rng = state->rng;
        Plan p = echo_plan(seed * 10 + uint64_t(k), 0, int64_t(rng() % gy::kSymbol));
        std::vector<int64_t> deltas;
        for (int64_t b = 0; b <= samples / 200000; ++b)
            deltas.push_back(rng() % 10 < 3 ? 1000000 : int64_t(rng() % 4001) - 2000);
        p.receive.delta = [deltas](int64_t n) { return deltas[size_t(std::max<int64_t>(n, 0) / 200000)]; };
        p.receive.frequency = double(int64_t(rng() % 10001) - 5000);
        p.invalid = [k](int64_t n) { return (n / gy::kSymbol + k) % 13 == 0; };
        c.plans[size_t(k)] = p;
    }
    c.actions = {{0, Act::kRate, 0, kFastRate}};

    const std::array<Plan, gy::kCarriers> plans = c.plans;
    c.decide = [state, plans](int64_t n, const View& v) {
        std::vector<Action> out;
        State& s = *state;
        auto chance = [&s](uint64_t one_in) { return s.rng() % one_in == 0; };
        auto boundary = [&plans, n](int k) {
            const Plan& p = plans[size_t(k)];
            return n >= p.phase && (n - p.phase) % gy::kSymbol == 0;
        };
        if (v.lost || n < s.fault_until) {
            return out;
        }
        std::array<bool, gy::kCarriers> engine{};
        bool busy = false;
        for (int k = 0; k < gy::kCarriers; ++k) {
            engine[size_t(k)] = v.ref->waiting(k) && n < v.ref->capture_end(k) + 10000;
            busy |= engine[size_t(k)];
        }

        for (int k = 0; k < gy::kCarriers; ++k)
            if (s.restart[size_t(k)] && v.running[size_t(k)] && boundary(k)) {
                out.push_back({n, Act::kEnter, k, 1});
                s.restart[size_t(k)] = false;
                ++s.restarts;
            }
        if (!out.empty())
            return out;

        if (chance(700000)) {
            out.push_back({n, Act::kReset, 0, int64_t(1 + s.rng() % 8)});
            s.restart.fill(false);
            ++s.resets;
            return out;
        }
        if (!busy && chance(150000)) {
            const int64_t length = 500 + int64_t(s.rng() % 300000);
            out.push_back({n, Act::kFault, int(s.rng() % 2), length});
            s.fault_until = n + length + int64_t(s.rng() % 3000);
            for (int k = 0; k < gy::kCarriers; ++k)
                s.restart[size_t(k)] = v.running[size_t(k)];
            ++s.faults;
            return out;
        }
        for (int k = 0; k < gy::kCarriers; ++k) {
            if (!v.running[size_t(k)]) {
                if (chance(15000)) {
                    out.push_back({n, Act::kEnter, k, 0});
                    ++s.enters;
                }
            } else if (boundary(k)) {
                if (v.mode[size_t(k)] == 2 && chance(20)) {
                    out.push_back({n, Act::kEnter, k, 0});
                    ++s.timeouts;
                } else if (!engine[size_t(k)] && chance(60)) {
                    out.push_back({n, Act::kDisable, k, 0});
                    ++s.disables;
                }
            }
        }
        return out;
    };
    c.claim = [state](const Reference& ref) {
        const State& s = *state;
        int detected = 0;
        std::array<int, gy::kCarriers> grants{};
        for (const Result& r : ref.results)
            detected += r.detected;
        for (const Grant& g : ref.grants)
            ++grants[size_t(g.carrier)];
        bool wide = false;
        for (const Result& r : ref.results)
            wide |= r.offset != 0;
        const std::string tally = text("%d starts, %d restarts, %d time-outs, %d disables, %d faults, %d resets, %zu "
                                       "results, %d detected, %s, grants %d %d %d %d",
                                       s.enters, s.restarts, s.timeouts, s.disables, s.faults, s.resets,
                                       ref.results.size(), detected, wide ? "offsets beyond 0" : "offset 0 only",
                                       grants[0], grants[1], grants[2], grants[3]);
        if (ref.results.size() < 30 || detected < 5 || s.restarts == 0 || s.disables == 0 || s.resets == 0 ||
            s.timeouts == 0 || !wide || *std::min_element(grants.begin(), grants.end()) == 0)
            return "too little traffic: " + tally;
        std::printf("     %s\n", tally.c_str());
        return std::string();
    };
    return c;
}

// ---- cases -------------------------------------------------------------------------------
inline std::vector<Case> all_cases() {
    std::vector<Case> cases;

    // peaks at both ends of the lag range
    {
        Case c;
        c.name = "peak at i = 0";
        c.plans = {echo_plan(11, -512, 300), unrelated_plan(12, 0), unrelated_plan(13, 0), unrelated_plan(14, 0)};
        c.actions = {{40, Act::kEnter, 0, 0}};
        c.samples = kStep + 2000;
        c.claim = [](const Reference& ref) { return single(ref, 0, 0, true); };
        cases.push_back(c);
    }
    {
        Case c;
        c.name = "peak at i = 1,023";
        c.plans = {unrelated_plan(21, 0), echo_plan(22, 511, 1151), unrelated_plan(23, 0), unrelated_plan(24, 0)};
        c.actions = {{5, Act::kEnter, 1, 0}};
        c.samples = kStep + 2000;
        c.index_base = 0xFFFFFFFFu - 10000;
        c.claim = [](const Reference& ref) { return single(ref, 1, 1023, true); };
        cases.push_back(c);
    }

    // ties
    {
        Case c;
        c.name = "tie of four peaks 300 apart";
        Plan p = echo_plan(31, 100, 17);
        p.replica.period = 300;
        p.receive.replica = p.replica;
        p.receive.noise = 0;
        p.receive.plain = true;
        c.plans = {unrelated_plan(32, 0), unrelated_plan(33, 0), p, unrelated_plan(34, 0)};
        c.actions = {{0, Act::kEnter, 2, 0}};
        c.samples = kStep + 2000;
        c.claim = [](const Reference& ref) {
            const std::string s = single(ref, 2, 12, true);
            if (!s.empty())
                return s;
            const auto& m = ref.magnitude(2);
            if (m[12] != m[312] || m[12] != m[612] || m[12] != m[912] || ties_at_peak(ref, 2) != 4)
                return text("M(12, 312, 612, 912) = %d %d %d %d, %d values at the top", m[12], m[312], m[612], m[912],
                            ties_at_peak(ref, 2));
            return std::string();
        };
        cases.push_back(c);
    }
    {
        Case c;
        c.name = "tie of peaks 5 apart";
        Plan p = echo_plan(41, -3, 600);
        p.replica.period = 5;
        p.receive.replica = p.replica;
        p.receive.noise = 0;
        p.receive.plain = true;
        c.plans = {unrelated_plan(42, 0), unrelated_plan(43, 0), unrelated_plan(44, 0), p};
        c.actions = {{0, Act::kEnter, 3, 0}};
        c.samples = kStep + 2000;
        c.claim = [](const Reference& ref) {
            const auto r = results_of(ref, 3);
            if (r.size() != 1 || r[0].peak != 4 || ties_at_peak(ref, 3) < 100)
                return text("peak %d with %d ties, peak 4 with 100 or more wanted", r.empty() ? -1 : r[0].peak,
                            ties_at_peak(ref, 3));
            return std::string();
        };
        cases.push_back(c);
    }
    {
        Case c;
        c.name = "flat zero streams, every lag equal";
        Plan p = echo_plan(51, 0, 0);
        p.replica.flat = true;
        p.receive.flat = true;
        c.plans = {p, unrelated_plan(52, 0), unrelated_plan(53, 0), unrelated_plan(54, 0)};
        c.actions = {{0, Act::kEnter, 0, 0}};
        c.samples = kStep + 2000;
        c.claim = [](const Reference& ref) {
            const std::string s = single(ref, 0, 0, false);
            if (!s.empty())
                return s;
            const auto r = results_of(ref, 0);
            if (ties_at_peak(ref, 0) != gy::kLags || r[0].peak_magnitude != 4096)
                return text("%d equal values of %d", ties_at_peak(ref, 0), r[0].peak_magnitude);
            return std::string();
        };
        cases.push_back(c);
    }

    // no peak
    {
        Case c;
        c.name = "no peak, random signs";
        c.plans = {unrelated_plan(61, 100), unrelated_plan(62, 200), unrelated_plan(63, 300), unrelated_plan(64, 400)};
        c.actions = {{10, Act::kEnter, 0, 0}};
        c.samples = 2 * kStep;
        c.claim = [](const Reference& ref) {
            const auto r = results_of(ref, 0);
            if (r.size() < 2)
                return text("%zu results, 2 wanted", r.size());
            for (const Result& x : r)
                if (x.detected || x.offset != 0)
                    return text("step %d detected %d at offset %lld", x.step, x.detected, (long long)x.offset);
            return std::string();
        };
        cases.push_back(c);
    }

    // frequency offset
    {
        Case c;
        c.name = "5 kHz frequency offset";
        Plan p = echo_plan(71, 200, 555);
        p.receive.frequency = 5000;
        Plan q = echo_plan(72, -200, 100);
        q.receive.frequency = -5000;
        c.plans = {unrelated_plan(73, 0), p, q, unrelated_plan(74, 0)};
        c.actions = {{0, Act::kEnter, 1, 0}, {0, Act::kEnter, 2, 0}};
        c.samples = 2 * kStep + 2000;
        c.claim = [](const Reference& ref) {
            std::string s = single(ref, 1, 712, true);
            return s.empty() ? single(ref, 2, 312, true) : s;
        };
        cases.push_back(c);
    }

    // four carriers at once
    {
        Case c;
        c.name = "grant contended by four carriers";
        c.plans = {echo_plan(81, 40, 0), unrelated_plan(82, 288), echo_plan(83, -40, 576), unrelated_plan(84, 864)};
        c.actions = {{0, Act::kEnter, 0, 0}, {0, Act::kEnter, 1, 0}, {0, Act::kEnter, 2, 0}, {0, Act::kEnter, 3, 0},
                     {5 * kStep, Act::kEnter, 0, 0}};
        c.samples = 8 * kStep;
        c.index_base = 0x80000000u - 50000;
        c.claim = [](const Reference& ref) {
            std::string order;
            for (const Grant& g : ref.grants)
                order += char('0' + g.carrier);
            // 0 and 2 find their peaks, 1 and 3 ask again, 0 asks again later
            if (order.substr(0, 6) != "012313" || order.find('0', 1) == std::string::npos)
                return text("grant order %s", order.c_str());
            if (ref.grants[0].sample != 1)
                return text("first grant at sample %lld", (long long)ref.grants[0].sample);
            return std::string();
        };
        cases.push_back(c);
    }

    {
        Case c;
        c.name = "owner leaves with a peak as another carrier enters";
        c.plans = {echo_plan(85, 70, 500), echo_plan(86, -60, 100), echo_plan(87, 90, 900), unrelated_plan(88, 0)};
        // carrier 1 moves to converge at its result boundary 100 + 17 x 1,152,
        // where carrier 2 enters, and carrier 0 enters one sample later
        const int64_t move = 100 + 17 * gy::kSymbol;
        c.actions = {{0, Act::kEnter, 1, 0}, {move, Act::kEnter, 2, 0}, {move + 1, Act::kEnter, 0, 0}};
        c.samples = move + 3 * kStep;
        c.claim = [move](const Reference& ref) {
            if (ref.grants.size() != 3 || ref.grants[1].carrier != 2 || ref.grants[1].sample != move + 1 ||
                ref.grants[2].carrier != 0 || results_of(ref, 1).empty() || results_of(ref, 1)[0].sample != move)
                return text("%zu grants", ref.grants.size());
            return std::string();
        };
        cases.push_back(c);
    }

    // carriers that leave acquire while they own the correlator
    {
        Case c;
        c.name = "owner disabled in its capture";
        c.plans = {unrelated_plan(91, 0), echo_plan(92, 10, 100), echo_plan(93, 20, 200), unrelated_plan(94, 300)};
        // carrier 1 is granted at sample 1, starts at 100 and is disabled at
        // its boundary 1,252, inside the capture
        c.actions = {{0, Act::kEnter, 1, 0}, {0, Act::kEnter, 2, 0}, {100 + gy::kSymbol, Act::kDisable, 1, 0},
                     {3 * kStep + 100, Act::kEnter, 1, 0}};
        c.samples = 5 * kStep;
        c.claim = [](const Reference& ref) {
            if (ref.grants.size() < 3 || ref.grants[0].carrier != 1 || ref.grants[1].carrier != 2 ||
                ref.grants[1].sample != 100 + gy::kSymbol + 1 || ref.grants[2].carrier != 1)
                return text("grants %zu, second at %lld", ref.grants.size(),
                            ref.grants.size() > 1 ? (long long)ref.grants[1].sample : -1ll);
            const auto r1 = results_of(ref, 1);
            if (r1.size() != 1 || r1[0].sample < 3 * kStep || !r1[0].detected)
                return text("carrier 1 results %zu", r1.size());
            return single(ref, 2, 532, true);
        };
        cases.push_back(c);
    }
    {
        Case c;
        c.name = "owner disabled in the engine pass on its capture";
        c.group = "abandon";
        c.plans = {unrelated_plan(101, 0), unrelated_plan(102, 0), echo_plan(103, 10, 700), echo_plan(104, -10, 900)};
        // carrier 2 starts at 700 and ends its capture at 3,771, so its
        // boundary 700 + 5 x 1,152 falls in the wait
        c.actions = {{0, Act::kEnter, 2, 0}, {0, Act::kEnter, 3, 0}, {700 + 5 * gy::kSymbol, Act::kDisable, 2, 0}};
        c.samples = 3 * kStep;
        c.claim = [](const Reference& ref) {
            if (!results_of(ref, 2).empty() || ref.grants.size() != 2 || ref.grants[1].carrier != 3 ||
                ref.grants[1].sample != 700 + 5 * gy::kSymbol + 1)
                return text("carrier 2 results %zu, grants %zu", results_of(ref, 2).size(), ref.grants.size());
            return single(ref, 3, 502, true);
        };
        cases.push_back(c);
    }
    for (int late = 0; late < 2; ++late) {
        Case c;
        c.name = late ? "owner disabled in the engine pass, next capture after the pass would have ended"
                      : "owner disabled in the engine pass, next capture at once";
        c.group = "abandon";
        c.plans = {unrelated_plan(105, 0), unrelated_plan(106, 0), echo_plan(107, 10, 700), echo_plan(108, -10, 900)};
        if (late)
            c.plans[3].invalid = [](int64_t n) { return n < 11000; };
        c.actions = {{0, Act::kEnter, 2, 0}, {0, Act::kEnter, 3, 0}, {700 + 3 * gy::kSymbol, Act::kDisable, 2, 0}};
        c.samples = 3 * kStep;
        c.claim = [](const Reference& ref) { return single(ref, 3, 502, true); };
        cases.push_back(c);
    }
    {
        Case c;
        c.name = "owner disabled after the engine pass, before its result";
        // carrier 2's capture ends at 3,771, the engine needs about 8,500
        // samples, and the disable comes at 700 + 13 x 1,152 = 15,676
        c.plans = {unrelated_plan(116, 0), unrelated_plan(117, 0), echo_plan(118, 10, 700), echo_plan(119, -10, 900)};
        c.actions = {{0, Act::kEnter, 2, 0}, {0, Act::kEnter, 3, 0}, {700 + 13 * gy::kSymbol, Act::kDisable, 2, 0}};
        c.samples = 3 * kStep;
        c.claim = [](const Reference& ref) {
            return results_of(ref, 2).empty() ? single(ref, 3, 502, true) : text("carrier 2 has a result");
        };
        cases.push_back(c);
    }
    {
        Case c;
        c.name = "owner disabled in the engine pass, next capture at 256 M = T";
        c.group = "abandon";
        // carrier 3 captures the stream of the threshold case from 3,956 on
        c.plans = {unrelated_plan(109, 0), unrelated_plan(110, 0), echo_plan(115, 10, 100),
                   threshold_plan(641, 3, 3 * gy::kSymbol)};
        c.actions = {{0, Act::kEnter, 2, 0}, {0, Act::kEnter, 3, 0}, {100 + 3 * gy::kSymbol, Act::kDisable, 2, 0}};
        c.samples = 2 * kStep;
        c.claim = [](const Reference& ref) {
            const auto r = results_of(ref, 3);
            if (r.size() != 1 || 256 * int64_t(r[0].peak_magnitude) != r[0].total || !r[0].detected)
                return text("%zu results", r.size());
            return std::string();
        };
        cases.push_back(c);
    }
    {
        Case c;
        c.name = "owner disabled at its result boundary";
        c.plans = {echo_plan(111, 10, 400), unrelated_plan(112, 0), unrelated_plan(113, 0), echo_plan(114, 30, 10)};
        // carrier 0 starts at 400, its capture ends at 3,471 and its result
        // falls at the boundary 400 + 17 x 1,152 = 19,984
        c.actions = {{0, Act::kEnter, 0, 0}, {1, Act::kEnter, 3, 0}, {400 + 17 * gy::kSymbol, Act::kDisable, 0, 0}};
        c.samples = 3 * kStep;
        c.claim = [](const Reference& ref) {
            if (!results_of(ref, 0).empty() || ref.grants.size() != 2 || ref.grants[1].sample != 400 + 17 * gy::kSymbol + 1)
                return text("carrier 0 results %zu, grants %zu", results_of(ref, 0).size(), ref.grants.size());
            return single(ref, 3, 542, true);
        };
        cases.push_back(c);
    }
    {
        Case c;
        c.name = "fault in a wait, four restart with B = 540";
        c.plans = {echo_plan(121, -1024 + 60, 50), echo_plan(122, 1024 - 70, 150), echo_plan(123, 5, 250),
                   unrelated_plan(124, 350)};
        // Carrier 1 owns the correlator when the index bus is lost, in the
        // wait for its result. All four restart together, from carrier 2.
        const int64_t fault = kStep + 3 * gy::kSymbol + 7;
        const int64_t restart = fault + kOutage540 + 4 * gy::kSymbol;
        c.actions = {{0, Act::kRate, 0, kFastRate}, {0, Act::kEnter, 0, 0}, {0, Act::kEnter, 1, 0},
                     {0, Act::kEnter, 2, 0}, {0, Act::kEnter, 3, 0}, {fault, Act::kFault, 0, kOutage540}};
        for (int k = 0; k < 4; ++k)
            c.actions.push_back({restart, Act::kEnter, k, 1});
        c.samples = restart + 9 * kStep;
        c.claim = [fault](const Reference& ref) {
            std::string order;
            bool after = false;
            for (const Grant& g : ref.grants) {
                if (g.sample > fault && !after) {
                    order += '|';
                    after = true;
                }
                order += char('0' + g.carrier);
            }
            if (order.substr(0, 7) != "01|2301")
                return text("grant order %s", order.c_str());
            if (ref.offsets(0).size() != 3 || ref.offsets(0)[1] != 1024 || ref.offsets(0)[2] != -1024)
                return text("%zu offsets for carrier 0", ref.offsets(0).size());
            for (int k = 0; k < 3; ++k) {
                const auto r = results_of(ref, k);
                if (r.empty() || !r.back().detected)
                    return text("carrier %d not found", k);
            }
            return std::string();
        };
        cases.push_back(c);
    }
    {
        Case c;
        c.name = "fault in the engine pass, restart at once";
        c.group = "abandon";
        c.plans = {echo_plan(125, 40, 100), echo_plan(126, -30, 200), unrelated_plan(127, 0), unrelated_plan(128, 0)};
        // carrier 0's capture ends at 3,171 and the front end is lost at
        // 5,000 for 300 samples, while the engine still works on it
        c.actions = {{0, Act::kEnter, 0, 0}, {5000, Act::kFault, 1, 300}, {5300 + 100, Act::kEnter, 1, 1},
                     {5300 + 150, Act::kEnter, 0, 1}};
        c.samples = 3 * kStep;
        c.claim = [](const Reference& ref) {
            const std::string s = single(ref, 1, 482, true);
            return s.empty() ? single(ref, 0, 552, true) : s;
        };
        cases.push_back(c);
    }
    {
        Case c;
        c.name = "fault at the result boundary";
        c.plans = {echo_plan(131, 10, 400), echo_plan(132, 20, 0), unrelated_plan(133, 0), unrelated_plan(134, 0)};
        const int64_t fault = 400 + 17 * gy::kSymbol;
        c.actions = {{0, Act::kEnter, 0, 0}, {0, Act::kEnter, 1, 0}, {fault, Act::kFault, 1, 2000},
                     {fault + 2 * gy::kSymbol, Act::kEnter, 1, 1}};
        c.samples = 3 * kStep;
        c.claim = [](const Reference& ref) {
            if (!results_of(ref, 0).empty())
                return text("carrier 0 has a result");
            return single(ref, 1, 532, true);
        };
        cases.push_back(c);
    }

    // processing reset
    {
        Case c;
        c.name = "reset in a capture, requests in the first sample after";
        c.plans = {echo_plan(141, 100, 0), echo_plan(142, 200, 300), echo_plan(143, 300, 600), echo_plan(144, 400, 900)};
        // carrier 2 owns when the reset comes, 3 would be next
        c.actions = {{0, Act::kEnter, 2, 0}, {0, Act::kEnter, 3, 0}, {600 + 2 * gy::kSymbol + 11, Act::kReset, 0, 3},
                     {600 + 2 * gy::kSymbol + 14, Act::kEnter, 3, 0}, {600 + 2 * gy::kSymbol + 14, Act::kEnter, 1, 0},
                     {600 + 2 * gy::kSymbol + 14, Act::kEnter, 2, 0}};
        c.samples = 4 * kStep;
        c.claim = [](const Reference& ref) {
            if (ref.grants.size() < 4 || ref.grants[0].carrier != 2 || ref.grants[1].carrier != 1 ||
                ref.grants[1].sample != 600 + 2 * gy::kSymbol + 15 || ref.grants[2].carrier != 2 ||
                ref.grants[3].carrier != 3)
                return text("grants %zu", ref.grants.size());
            return single(ref, 3, 912, true);
        };
        cases.push_back(c);
    }
    {
        Case c;
        c.name = "reset while a result waits";
        c.plans = {echo_plan(151, 100, 0), echo_plan(152, 200, 300), echo_plan(153, 300, 600), echo_plan(154, 400, 900)};
        const int64_t reset = 10 * gy::kSymbol;
        c.actions = {{0, Act::kEnter, 1, 0}, {0, Act::kEnter, 2, 0}, {reset, Act::kReset, 0, 1},
                     {reset + 1, Act::kEnter, 2, 0}};
        c.samples = 3 * kStep;
        c.claim = [reset](const Reference& ref) {
            if (ref.grants.size() != 2 || ref.grants[1].carrier != 2 || ref.grants[1].sample != reset + 2)
                return text("grants %zu", ref.grants.size());
            if (!results_of(ref, 1).empty())
                return text("carrier 1 has a result");
            return single(ref, 2, 812, true);
        };
        cases.push_back(c);
    }

    {
        Case c;
        c.name = "reset in an engine pass, next capture at 256 M = T";
        // carrier 2's capture ends at 3,171, the reset comes at 5,000, and
        // carrier 3 captures the stream of the threshold case from 6,260 on
        Plan p = threshold_plan(641, 3, 5 * gy::kSymbol);
        p.invalid = [](int64_t n) { return n < 500 + 5 * gy::kSymbol; };
        c.plans = {unrelated_plan(155, 0), unrelated_plan(156, 0), echo_plan(157, 10, 100), p};
        c.actions = {{0, Act::kEnter, 2, 0}, {5000, Act::kReset, 0, 3}, {5003, Act::kEnter, 3, 0}};
        c.samples = 2 * kStep;
        c.claim = [](const Reference& ref) {
            const auto r = results_of(ref, 3);
            if (r.size() != 1 || 256 * int64_t(r[0].peak_magnitude) != r[0].total || !r[0].detected ||
                !results_of(ref, 2).empty())
                return text("%zu results", r.size());
            return std::string();
        };
        cases.push_back(c);
    }

    // outward search
    {
        Case c;
        c.name = "search with B = 0, late valid records";
        Plan p = echo_plan(161, 700, 123);
        const int64_t change = 2 * kStep;
        p.receive.delta = [change](int64_t n) { return n < change ? int64_t(700) : int64_t(-300); };
        p.invalid = [](int64_t n) { return n < 4 * gy::kSymbol; };
        c.plans = {unrelated_plan(162, 0), unrelated_plan(163, 0), unrelated_plan(164, 0), p};
        c.actions = {{0, Act::kEnter, 3, 0}};
        c.samples = 5 * kStep;
        c.claim = [](const Reference& ref) {
            const auto r = results_of(ref, 3);
            if (r.size() < 3 || !r.back().detected || r.back().peak != 212)
                return text("%zu results", r.size());
            for (const Result& x : r)
                if (x.offset != 0)
                    return text("offset %lld", (long long)x.offset);
            for (const Capture& x : ref.captures)
                if (x.start < 4 * gy::kSymbol)
                    return text("capture at %lld", (long long)x.start);
            return std::string();
        };
        cases.push_back(c);
    }
    {
        Case c;
        c.name = "search with B = 540";
        c.plans = {unrelated_plan(171, 0), echo_plan(172, -1024 + 37, 345), unrelated_plan(173, 0), unrelated_plan(174, 0)};
        const int64_t restart = 100 + kOutage540 + 500;
        c.actions = {{0, Act::kRate, 0, kFastRate}, {0, Act::kEnter, 1, 0}, {100, Act::kFault, 0, kOutage540},
                     {restart, Act::kEnter, 1, 1}};
        c.samples = restart + 4 * kStep;
        c.index_base = 0xFFFFFFFFu - uint32_t(restart) - 30000;
        c.claim = [](const Reference& ref) {
            const auto r = results_of(ref, 1);
            if (ref.offsets(1).size() != 3 || r.size() != 3 || r[0].offset != 0 || r[1].offset != 1024 ||
                r[2].offset != -1024 || !r[2].detected || r[2].lag() != -987 || r[0].detected || r[1].detected)
                return text("%zu offsets, %zu results", ref.offsets(1).size(), r.size());
            return std::string();
        };
        cases.push_back(c);
    }
    {
        Case c;
        c.name = "REACQ_RATE written during the outage";
        c.plans = {unrelated_plan(195, 0), echo_plan(196, 1024 - 5, 640), unrelated_plan(197, 0), unrelated_plan(198, 0)};
        // B = 0 at the reset value, 540 at the written one
        const int64_t restart = 100 + kOutage540 + 700;
        c.actions = {{0, Act::kEnter, 1, 0}, {100, Act::kFault, 1, kOutage540}, {60000, Act::kRate, 0, kFastRate},
                     {restart, Act::kEnter, 1, 1}};
        c.samples = restart + 3 * kStep;
        c.claim = [](const Reference& ref) {
            const auto r = results_of(ref, 1);
            if (ref.offsets(1).size() != 3 || r.size() != 2 || !r[1].detected || r[1].offset != 1024)
                return text("%zu offsets, %zu results", ref.offsets(1).size(), r.size());
            return std::string();
        };
        cases.push_back(c);
    }
    for (int after = 0; after < 2; ++after) {
        Case c;
        c.name = after ? "REACQ_RATE stamped one sample after the restart" : "REACQ_RATE stamped at the restart";
        c.plans = {unrelated_plan(199, 0), unrelated_plan(200, 0), echo_plan(204, 1024 - 5, 640), unrelated_plan(205, 0)};
        // B = 540 only when the write applies at the restart
        const int64_t restart = 100 + kOutage540 + 700;
        c.actions = {{0, Act::kEnter, 2, 0}, {100, Act::kFault, 0, kOutage540}, {restart + after, Act::kRate, 0, kFastRate},
                     {restart, Act::kEnter, 2, 1}};
        c.samples = restart + 3 * kStep;
        c.claim = [after](const Reference& ref) {
            const auto r = results_of(ref, 2);
            if (ref.offsets(2).size() != (after ? 1u : 3u) || r.size() < 2 || r.back().detected == bool(after))
                return text("%zu offsets, %zu results", ref.offsets(2).size(), r.size());
            return std::string();
        };
        cases.push_back(c);
    }
    for (int wider = 0; wider < 2; ++wider) {
        Case c;
        c.name = wider ? "search with B = 512 from an outage of 257" : "search with B = 511 from an outage of 256";
        c.plans = {unrelated_plan(175, 0), unrelated_plan(176, 0), unrelated_plan(177, 0), echo_plan(178, 1024 + 20, 99)};
        const int64_t outage = 256 + wider;
        const int64_t restart = 100 + outage + 1000;
        c.actions = {{0, Act::kRate, 0, kFastRate}, {100, Act::kFault, 1, outage}, {restart, Act::kEnter, 3, 1}};
        c.samples = restart + 2 * kStep;
        c.claim = [wider](const Reference& ref) {
            const auto r = results_of(ref, 3);
            const size_t want = wider ? 3 : 1;
            if (ref.offsets(3).size() != want || r.size() != 2 || r[0].offset != 0 || r[0].detected ||
                r[1].offset != (wider ? 1024 : 0) || r[1].detected != bool(wider))
                return text("%zu offsets, %zu results", ref.offsets(3).size(), r.size());
            return std::string();
        };
        cases.push_back(c);
    }
    {
        Case c;
        c.name = "search bound from the first loss to the last return of two faults";
        c.plans = {echo_plan(179, -1024 + 11, 700), unrelated_plan(180, 0), unrelated_plan(185, 0), unrelated_plan(186, 0)};
        // index bus lost 100 to 100,100, front end 50,100 to 140,100: the
        // outage is 140,000 and B = 546, where either fault alone gives 390
        // or 351 and the search would stay at offset 0
        const int64_t restart = 140100 + 3000;
        c.actions = {{0, Act::kRate, 0, kFastRate}, {100, Act::kFault, 0, 100000}, {50100, Act::kFault, 1, 90000},
                     {restart, Act::kEnter, 0, 1}};
        c.samples = restart + 4 * kStep;
        c.claim = [](const Reference& ref) {
            const auto r = results_of(ref, 0);
            if (ref.offsets(0).size() != 3 || r.size() != 3 || !r[2].detected || r[2].offset != -1024)
                return text("%zu offsets, %zu results", ref.offsets(0).size(), r.size());
            return std::string();
        };
        cases.push_back(c);
    }
    {
        Case c;
        c.name = "search with B = 3,600, result on the boundary 16,384 after the capture";
        c.plans = {echo_plan(181, -4096 + 50, 0), unrelated_plan(182, 0), unrelated_plan(183, 0), unrelated_plan(184, 0)};
        const int64_t outage = 3600 * 256 + 1;
        const int64_t restart = 100 + outage + 200;
        c.actions = {{0, Act::kRate, 0, kFastRate}, {100, Act::kFault, 0, outage}, {restart, Act::kEnter, 0, 1}};
        c.samples = restart + 10 * kStep;
        c.group = "edge";
        c.claim = [](const Reference& ref) {
            const auto r = results_of(ref, 0);
            if (ref.offsets(0).size() != 9 || r.size() != 9 || r[8].offset != -4096 || !r[8].detected)
                return text("%zu offsets, %zu results", ref.offsets(0).size(), r.size());
            // carrier 0 has its boundaries at multiples of 1,152
            for (const Capture& x : ref.captures)
                if (x.offset == -4096 && (x.last + gy::kCorrelatorLatency) % gy::kSymbol != 0)
                    return text("no boundary 16,384 samples after the capture ending at %lld", (long long)x.last);
            return std::string();
        };
        cases.push_back(c);
    }
    {
        Case c;
        c.name = "search with B = 1,600 over two rounds";
        Plan p = echo_plan(191, 5000, 222);
        const int64_t restart = 10 + 1600 * 256 + 1 + 40;
        const int64_t change = restart + 5 * kStep + 3 * gy::kSymbol;
        p.receive.delta = [change](int64_t n) { return n < change ? int64_t(5000) : int64_t(2048 + 5); };
        c.plans = {unrelated_plan(192, 0), unrelated_plan(193, 0), p, unrelated_plan(194, 0)};
        c.actions = {{0, Act::kRate, 0, kFastRate}, {10, Act::kFault, 0, 1600 * 256 + 1}, {restart, Act::kEnter, 2, 1}};
        c.samples = restart + 11 * kStep;
        c.claim = [](const Reference& ref) {
            const auto r = results_of(ref, 2);
            std::string seq;
            for (const Result& x : r)
                seq += text("%s%lld", seq.empty() ? "" : " ", (long long)x.offset);
            if (seq != "0 1024 -1024 2048 -2048 0 1024 -1024 2048" || !r.back().detected)
                return text("offsets %s", seq.c_str());
            return std::string();
        };
        cases.push_back(c);
    }

    // seeds with every kind of action and a step beyond offset 0
    cases.push_back(soak_case(1, 3000000));
    cases.push_back(soak_case(3, 3000000));

    // detection threshold. The seed was chosen for 256 M(i*) - T = -46, and
    // one sign outside the peak's span then gives 0 or -1 (tb_corr --find).
    for (int below = 0; below < 2; ++below) {
        Case c;
        c.name = below ? "threshold, 256 M = T - 1" : "threshold, 256 M = T";
        c.plans = {unrelated_plan(201, 0), unrelated_plan(202, 0), threshold_plan(below ? 708 : 641, below ? 2 : 3),
                   unrelated_plan(203, 0)};
        c.actions = {{0, Act::kEnter, 2, 0}};
        c.samples = kStep;
        c.claim = [below](const Reference& ref) {
            const auto r = results_of(ref, 2);
            if (r.size() != 1)
                return text("%zu results", r.size());
            const int64_t d = 256 * int64_t(r[0].peak_magnitude) - r[0].total;
            if (d != -below || r[0].detected == bool(below) || r[0].peak != 635)
                return text("256 M - T = %lld, detected %d", (long long)d, r[0].detected);
            return std::string();
        };
        cases.push_back(c);
    }

    return cases;
}

}  // namespace corrtb
