// ============================================================================
// tb_corr.cpp : acquisition correlator against the model's correlation
// ============================================================================
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "Vgy_corr.h"
#include "verilated.h"

#include "cases.h"

using namespace corrtb;

namespace {

int passed = 0;
int failed = 0;

void check(bool ok, const std::string& message) {
    std::printf("%s %s\n", ok ? "ok  " : "FAIL", message.c_str());
    ok ? ++passed : ++failed;
}

// ---- reference run ---------------------------------------------------------------
// The carriers are played by the bench from the reference alone: a detected
// peak moves its carrier to converge at the result boundary.
struct Timeline {
    struct Status {
        uint8_t mode = 0;
        bool boundary = false, built = false, entry = false, reentry = false;
        bool raw = false;    // a boundary of the running carrier, lag move or not
        bool takes = false;  // and the carrier is in acquire mode when it comes
    };
    std::vector<std::array<Status, gy::kCarriers>> status;  // after the work of each sample
    std::vector<uint8_t> fault_index, fault_frontend;
    std::vector<uint8_t> reset;
    std::vector<uint32_t> rate;
};

bool is_boundary(const Plan& p, int64_t n) {
    return n >= p.phase && (n - p.phase) % gy::kSymbol == 0;
}

Timeline run_reference(const Case& c, Reference& ref) {
    Timeline t;
    const size_t length = size_t(c.samples);
    t.status.resize(length);
    t.fault_index.assign(length, 0);
    t.fault_frontend.assign(length, 0);
    t.reset.assign(length, 0);
    t.rate.assign(length, kReacqRate);

    // faults and reset as levels per sample
    std::multimap<int64_t, Action> actions;
    auto add = [&](const Action& a) {
        actions.emplace(a.sample, a);
        for (int64_t n = a.sample; n < std::min<int64_t>(a.sample + a.value, c.samples); ++n) {
            if (a.act == Act::kFault)
                (a.carrier == 0 ? t.fault_index : t.fault_frontend)[size_t(n)] = 1;
            if (a.act == Act::kReset)
                t.reset[size_t(n)] = 1;
        }
        if (a.act == Act::kRate)
            for (int64_t n = a.sample; n < c.samples; ++n)
                t.rate[size_t(n)] = uint32_t(a.value);
    };
    for (const Action& a : c.actions)
        add(a);

    std::array<bool, gy::kCarriers> running{};
    std::array<uint8_t, gy::kCarriers> mode{};
    std::array<int64_t, gy::kCarriers> fault_start, fault_end;
    fault_start.fill(-1);
    fault_end.fill(-1);
    ref.reset();

    for (int64_t n = 0; n < c.samples; ++n) {
        if (c.decide) {
            View view;
            view.ref = &ref;
            view.mode = mode;
            view.running = running;
            view.lost = t.fault_index[size_t(n)] || t.fault_frontend[size_t(n)];
            for (const Action& a : c.decide(n, view))
                add(a);
        }
        std::vector<Action> now;
        while (!actions.empty() && actions.begin()->first <= n) {
            now.push_back(actions.begin()->second);
            actions.erase(actions.begin());
        }
        auto& status = t.status[size_t(n)];

        if (t.reset[size_t(n)]) {
            ref.reset(n);
            running.fill(false);
            mode.fill(0);
            fault_start.fill(-1);
            fault_end.fill(-1);
            continue;
        }

        // fault edges, ahead of arbitrate
        const bool lost = t.fault_index[size_t(n)] || t.fault_frontend[size_t(n)];
        for (int k = 0; k < gy::kCarriers; ++k) {
            const bool index_edge = t.fault_index[size_t(n)] && (n == 0 || !t.fault_index[size_t(n - 1)]);
            const bool frontend_edge = t.fault_frontend[size_t(n)] && (n == 0 || !t.fault_frontend[size_t(n - 1)]);
            if (index_edge || frontend_edge) {
                if (mode[size_t(k)] != 0)
                    ref.leave(k);
                mode[size_t(k)] = 0;
                if (fault_start[size_t(k)] < 0)
                    fault_start[size_t(k)] = n;
            }
            const bool index_return = n > 0 && !t.fault_index[size_t(n)] && t.fault_index[size_t(n - 1)];
            const bool frontend_return = n > 0 && !t.fault_frontend[size_t(n)] && t.fault_frontend[size_t(n - 1)];
            if (index_return || frontend_return)
                fault_end[size_t(k)] = n;
        }

        ref.arbitrate(n);

        for (const Action& a : now) {
            const int k = a.carrier;
            if (a.act == Act::kEnter && !lost) {
                int64_t bound = search_bound(0, 0);
                if (a.value == 1 && fault_start[size_t(k)] >= 0)
                    bound = search_bound(fault_end[size_t(k)] - fault_start[size_t(k)], t.rate[size_t(n)]);
                status[size_t(k)].entry = true;
                status[size_t(k)].reentry = a.value == 1;
                fault_start[size_t(k)] = -1;
                running[size_t(k)] = true;
                mode[size_t(k)] = 1;
                ref.enter(k, bound);
            }
            if (a.act == Act::kDisable) {
                if (mode[size_t(k)] == 1)
                    ref.leave(k);
                running[size_t(k)] = false;
                mode[size_t(k)] = 0;
            }
        }

        std::array<SampleIn, gy::kCarriers> in;
        for (int k = 0; k < gy::kCarriers; ++k) {
            const Plan& p = c.plans[size_t(k)];
            in[size_t(k)].boundary = running[size_t(k)] && is_boundary(p, n);
            in[size_t(k)].built = !(p.invalid && p.invalid(n));
            in[size_t(k)].replica = p.replica.at(n);
            in[size_t(k)].rx = p.receive.at(n);
        }
        for (int k = 0; k < gy::kCarriers; ++k) {
            status[size_t(k)].raw = in[size_t(k)].boundary;
            status[size_t(k)].takes = in[size_t(k)].boundary && ref.acquiring(k);
        }
        for (int k : ref.step(n, in)) {
            mode[size_t(k)] = 2;
            in[size_t(k)].boundary = false;  // the boundary of a lag move is not traced
        }
        for (int k = 0; k < gy::kCarriers; ++k) {
            status[size_t(k)].mode = mode[size_t(k)];
            status[size_t(k)].boundary = in[size_t(k)].boundary;
            status[size_t(k)].built = in[size_t(k)].boundary && in[size_t(k)].built;
        }
    }
    return t;
}

// ---- unit under test ---------------------------------------------------------------
constexpr int kResultLead = 8;   // samples from the pulse to the due sample
constexpr int kStatusLead = 4;   // status of sample m + 4 in the strobe of m
constexpr int kSignDelay = 1;    // signs of sample m - 1
constexpr int kFaultLead = 5;    // fault levels the carriers apply at m + 5

struct Pulse {
    int64_t slot = 0;  // strobe number m
    int phase = 0;     // cycle within the slot, 0 for the strobe cycle
    uint32_t index = 0;
    int carriers = 0;
    bool detected = false;
    int64_t lag = 0;
};

struct Done {
    int64_t slot = 0;
    int peak = 0;
    int32_t magnitude = 0;
    int64_t total = 0, offset = 0;
};

struct Taken {
    int64_t slot = 0;
    uint32_t sample = 0, value = 0, index = 0;  // index: sample_index of that slot
};

struct Observed {
    std::vector<Pulse> pulses;
    std::vector<Done> done;
    std::vector<Grant> grants;  // slot of the first cycle with the new owner
    std::vector<Taken> rates;
    std::vector<int64_t> releases;
    bool late = false;
    int64_t cycles = 0;
};

Observed run_unit(const Case& c, const Timeline& t) {
    std::unique_ptr<Vgy_corr> top(new Vgy_corr);
    Observed seen;
    uint64_t noise = 12345;
    auto random_bits = [&noise](int bits) {
        noise = mix(noise);
        return uint32_t(noise) & ((1u << bits) - 1);
    };

    top->clk = 0;
    top->rst = 1;
    top->sample_strobe = 0;
    top->reacq_rate = kReacqRate;
    // Starts are driven as timeouts, with no set and so no origin.
    top->start_entry = 0;
    top->set_applied = 0;
    top->eval();
    for (int k = 0; k < 8; ++k) {
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
    }

    const int64_t slots = c.samples + 8;
    int64_t zero_slot = -int64_t(c.index_base);  // sample_index = m - zero_slot
    bool in_reset = false;
    bool owner_valid = false;
    int owner = -1;

    // The status of sample 0 is due four slots ahead of it.
    for (int64_t m = -8; m < slots; ++m) {
        const int64_t lead = m + kStatusLead, sign = m - kSignDelay, fault = m + kFaultLead;
        const bool reset = lead >= 0 && lead < c.samples && t.reset[size_t(lead)];
        if (in_reset && !reset)
            zero_slot = m;
        in_reset = reset;

        for (int phase = 0; phase < 4; ++phase) {
            top->rst = reset;
            top->sample_strobe = phase == 0;
            top->sample_index = uint32_t(m - zero_slot);
            // Inputs outside the strobe cycle carry random values, which the
            // unit must not take.
            if (phase == 0) {
                uint32_t mode = 0, valid = 0, built = 0, entry = 0, reentry = 0, rx = 0, ref = 0;
                for (int k = 0; k < gy::kCarriers; ++k) {
                    if (lead >= 0 && lead < c.samples && !reset) {
                        const Timeline::Status& st = t.status[size_t(lead)][size_t(k)];
                        mode |= uint32_t(st.mode) << (2 * k);
                        valid |= uint32_t(st.boundary) << k;
                        built |= uint32_t(st.built) << k;
                        entry |= uint32_t(st.entry) << k;
                        reentry |= uint32_t(st.reentry) << k;
                    }
                    if (sign >= 0 && sign < c.samples) {
                        const Plan& p = c.plans[size_t(k)];
                        rx |= uint32_t(gy::complex_sign(p.receive.at(sign))) << (2 * k);
                        ref |= uint32_t(gy::complex_sign(p.replica.at(sign))) << (2 * k);
                    }
                }
                top->car_mode = mode;
                top->bnd_valid = valid;
                top->bnd_built = built;
                top->acquire_entry = entry;
                top->reacquire_entry = reentry;
                top->rx_sign = rx;
                top->ref_sign = ref;
            } else {
                top->car_mode = random_bits(8);
                top->bnd_valid = random_bits(4);
                top->bnd_built = random_bits(4);
                top->acquire_entry = random_bits(4);
                top->reacquire_entry = random_bits(4);
                top->rx_sign = random_bits(8);
                top->ref_sign = random_bits(8);
            }
            const size_t f = size_t(std::clamp<int64_t>(fault, 0, c.samples - 1));
            top->fault_index = t.fault_index[f];
            top->fault_frontend = t.fault_frontend[f];
            top->reacq_rate = t.rate[size_t(std::clamp<int64_t>(lead + 1, 0, c.samples - 1))];
            top->eval();

            // outputs in this cycle
            if (top->acq_result_valid) {
                Pulse p;
                p.slot = m;
                p.phase = phase;
                p.index = uint32_t(m - zero_slot);
                p.carriers = top->acq_result_valid;
                p.detected = top->acq_detected;
                p.lag = gy::wrap_signed(top->acq_lag, 23);
                seen.pulses.push_back(p);
            }
            if (!seen.done.empty() && seen.done.back().slot < 0) {
                Done& d = seen.done.back();
                d.slot = m;
                d.peak = top->result_peak;
                d.magnitude = int32_t(top->result_magnitude);
                d.total = top->result_total;
                d.offset = gy::wrap_signed(top->result_offset, 23);
            }
            if (top->result_done) {
                Done d;
                d.slot = -1;
                seen.done.push_back(d);
            }
            const bool valid_now = top->owner_valid;
            if (owner_valid && !valid_now)
                seen.releases.push_back(m);
            if (valid_now && (!owner_valid || int(top->owner) != owner))
                seen.grants.push_back(Grant{m, int(top->owner)});
            owner_valid = valid_now;
            owner = valid_now ? int(top->owner) : -1;
            if (top->rate_taken)
                seen.rates.push_back(Taken{m, top->rate_sample, top->rate_value, uint32_t(m - zero_slot)});
            seen.late |= top->late && !reset;

            top->clk = 1;
            top->eval();
            top->clk = 0;
            ++seen.cycles;
        }
    }
    top->final();
    return seen;
}

// ---- comparison --------------------------------------------------------------------------
// Expected pulses from the model's due sample D = last + 1 + 16,384. A
// pulse whose owner leaves acquire mode between D - 8 and D - 4 may or may
// not come, because the unit sees the mode of sample D - 4 at D - 8.
struct Expected {
    Result r;
    int64_t last = 0, due = 0;
    bool optional = false;
};

std::vector<Expected> expected_pulses(const Case& c, const Timeline& t, const Reference& ref,
                                      std::vector<Expected>* dropped) {
    std::vector<Expected> out;
    for (const Result& r : ref.correlations) {
        Expected e;
        e.r = r;
        e.last = r.sample;
        e.due = r.sample + 1 + gy::kCorrelatorLatency;
        int64_t leave = c.samples;
        for (int64_t n = e.last + 1; n < c.samples; ++n)
            if (t.reset[size_t(n)] || t.status[size_t(n)][size_t(r.carrier)].mode != 1) {
                leave = n;
                break;
            }
        if (e.due - kResultLead >= c.samples)
            continue;
        if (leave <= e.due - kResultLead - 1) {
            dropped->push_back(e);
            continue;
        }
        e.optional = leave <= e.due - kStatusLead + 1;
        out.push_back(e);
    }
    return out;
}

// First boundary of carrier k at or after n, with whether it takes a
// result; a carrier that leaves acquire mode first takes none
std::pair<int64_t, bool> boundary_from(const Timeline& t, int k, int64_t n) {
    for (; n < int64_t(t.status.size()); ++n) {
        const Timeline::Status& s = t.status[size_t(n)][size_t(k)];
        if (s.raw)
            return {n, s.takes};
        if (t.reset[size_t(n)] || s.mode != 1)
            return {n, false};
    }
    return {-1, false};
}

bool broken = false;

// The unit shows a new owner in the slot that carries the status of the
// sample before the grant, and raises its result pulse in the third cycle of
// the slot. The bench requires both distances to stay fixed, because the
// carrier counts its own pipeline from them.
constexpr int kGrantLead = -kStatusLead - 1;
constexpr int kPulsePhase = 2;

std::string compare(const Case& c, const Timeline& t, const Reference& ref, const Observed& seen, int64_t* counts) {
    std::vector<std::string> wrong;
    auto fail = [&wrong](const std::string& s) {
        if (wrong.size() < 6)
            wrong.push_back(s);
    };

    // pulses, bit for bit
    std::vector<Expected> dropped;
    std::vector<Expected> want = expected_pulses(c, t, ref, &dropped);
    if (broken && !want.empty())
        want[0].r.peak ^= 1;
    size_t k = 0;
    for (const Pulse& p : seen.pulses) {
        while (k < want.size() && want[k].optional && want[k].due - kResultLead != p.slot)
            ++k;
        if (k >= want.size()) {
            fail(text("pulse to carriers 0x%X at sample %lld not expected", p.carriers, (long long)p.slot));
            continue;
        }
        const Expected& e = want[k++];
        const int64_t slot = e.due - kResultLead;
        if (p.slot != slot || p.phase != kPulsePhase || p.carriers != (1 << e.r.carrier) ||
            p.detected != e.r.detected || p.lag != e.r.lag())
            fail(text("pulse at sample %lld cycle %d carriers 0x%X detected %d lag %lld, expected at %lld cycle %d "
                      "carrier %d detected %d lag %lld",
                      (long long)p.slot, p.phase, p.carriers, p.detected, (long long)p.lag, (long long)slot,
                      kPulsePhase, e.r.carrier, e.r.detected, (long long)e.r.lag()));
    }
    for (; k < want.size(); ++k)
        if (!want[k].optional)
            fail(text("no pulse for carrier %d, last captured sample %lld, due %lld", want[k].r.carrier,
                      (long long)want[k].last, (long long)want[k].due));

    // the boundary at which each pulse takes effect, against the specification
    std::vector<Result> effects;
    for (const Pulse& p : seen.pulses) {
        int carrier = 0;
        while (carrier < 3 && !(p.carriers >> carrier & 1))
            ++carrier;
        const auto b = boundary_from(t, carrier, p.slot + kResultLead);
        if (b.second) {
            Result r;
            r.sample = b.first;
            r.carrier = carrier;
            r.detected = p.detected;
            effects.push_back(r);
        }
    }
    for (size_t i = 0; i < std::max(effects.size(), ref.results.size()); ++i) {
        if (i >= effects.size() || i >= ref.results.size() || effects[i].sample != ref.results[i].sample ||
            effects[i].carrier != ref.results[i].carrier) {
            if (i >= ref.results.size()) {
                fail(text("result %zu takes effect at boundary %lld of carrier %d, the reference has none", i,
                          (long long)effects[i].sample, effects[i].carrier));
                break;
            }
            const Result& r = ref.results[i];
            int64_t last = -1;
            for (const Capture& x : ref.captures)
                if (x.carrier == r.carrier && x.last < r.sample && x.offset == r.offset)
                    last = x.last;
            std::string unit = "no pulse of the unit for it";
            for (const Pulse& p : seen.pulses)
                if (p.carriers == (1 << r.carrier) && p.lag == r.lag() && p.slot > last) {
                    const int64_t due = p.slot + kResultLead;
                    int64_t next = due;
                    while (next < c.samples && !is_boundary(c.plans[size_t(r.carrier)], next))
                        ++next;
                    unit = text("the unit's pulse in slot %lld makes its due sample %lld = last + %lld and its "
                                "boundary %lld",
                                (long long)p.slot, (long long)due, (long long)(due - last), (long long)next);
                    break;
                }
            if (i < effects.size())
                unit += text("; the unit's result %zu takes effect at %lld for carrier %d", i,
                             (long long)effects[i].sample, effects[i].carrier);
            fail(text("result %zu, carrier %d at O = %lld: the specification's boundary is %lld (the first at least "
                      "16,384 samples after the last captured sample %lld), %s",
                      i, r.carrier, (long long)r.offset, (long long)r.sample, (long long)last, unit.c_str()));
            break;
        }
    }

    // correlation outputs of every engine pass, in the order of the captures;
    // a pass whose owner left may be missing
    size_t d = 0;
    for (const Done& x : seen.done) {
        bool matched = false;
        while (d < ref.correlations.size() && !matched) {
            const Result& r = ref.correlations[d];
            const bool left = std::any_of(dropped.begin(), dropped.end(), [&r](const Expected& e) {
                return e.last == r.sample && e.r.carrier == r.carrier;
            });
            matched = x.peak == r.peak && x.magnitude == r.peak_magnitude && x.total == r.total && x.offset == r.offset;
            const int64_t due = r.sample + 1 + gy::kCorrelatorLatency - kResultLead;
            if (matched && !left && x.slot > due)
                fail(text("engine done at sample %lld, after its pulse at %lld", (long long)x.slot, (long long)due));
            if (!matched && !left) {
                fail(text("engine result at sample %lld: i* %d M %d T %lld O %lld, the reference's i* %d M %d T %lld O "
                          "%lld (capture of carrier %d ending at %lld)",
                          (long long)x.slot, x.peak, x.magnitude, (long long)x.total, (long long)x.offset, r.peak,
                          r.peak_magnitude, (long long)r.total, (long long)r.offset, r.carrier, (long long)r.sample));
                matched = true;
            }
            ++d;
        }
        if (!matched)
            fail(text("engine result at sample %lld with no capture left in the reference", (long long)x.slot));
    }
    for (; d < ref.correlations.size(); ++d) {
        const Result& r = ref.correlations[d];
        const bool left = std::any_of(dropped.begin(), dropped.end(), [&r](const Expected& e) {
            return e.last == r.sample && e.r.carrier == r.carrier;
        });
        if (!left && r.sample + 1 + gy::kCorrelatorLatency - kResultLead < c.samples)
            fail(text("no engine result for the capture of carrier %d ending at %lld", r.carrier, (long long)r.sample));
    }

    // grants: the same order, and a fixed distance from the reference's sample
    // A carrier granted again in the sample it is released keeps owner_valid,
    // so repeated grants to one carrier count once on both sides.
    std::vector<Grant> grants_ref;
    for (const Grant& g : ref.grants)
        if (grants_ref.empty() || grants_ref.back().carrier != g.carrier || ref.released_between(grants_ref.back(), g))
            grants_ref.push_back(g);
    std::string order_ref, order_dut;
    for (const Grant& g : grants_ref)
        order_ref += char('0' + g.carrier);
    for (const Grant& g : seen.grants)
        order_dut += char('0' + g.carrier);
    if (order_ref != order_dut)
        fail(text("grant order %s, the reference's %s", order_dut.c_str(), order_ref.c_str()));
    else
        for (size_t i = 0; i < grants_ref.size(); ++i)
            if (seen.grants[i].sample - grants_ref[i].sample != kGrantLead) {
                fail(text("grant %zu to carrier %d in slot %lld for sample %lld, %lld slots apart where %d are "
                          "expected",
                          i, grants_ref[i].carrier, (long long)seen.grants[i].sample, (long long)grants_ref[i].sample,
                          (long long)(seen.grants[i].sample - grants_ref[i].sample), kGrantLead));
                break;
            }

    // Free time of the correlator, first sample of each. A fault or reset
    // leaves nobody to grant, so the release it makes is not compared.
    auto forced = [&t, &c](int64_t n) {
        for (int64_t k = std::max<int64_t>(n - 2, 1); k <= std::min<int64_t>(n, c.samples - 1); ++k) {
            const bool lost = t.fault_index[size_t(k)] || t.fault_frontend[size_t(k)];
            const bool was_lost = t.fault_index[size_t(k - 1)] || t.fault_frontend[size_t(k - 1)];
            if (t.reset[size_t(k)] || t.reset[size_t(k - 1)] || (lost && !was_lost))
                return true;
        }
        return false;
    };
    std::string free_ref, free_dut;
    for (int64_t r : ref.releases)
        if (r > 0 && !forced(r))
            free_ref += text(" %lld", (long long)r);
    for (int64_t r : seen.releases)
        if (r - kGrantLead < c.samples && !forced(r - kGrantLead))
            free_dut += text(" %lld", (long long)(r - kGrantLead));
    if (free_ref != free_dut)
        fail(text("owner released at%s, the reference at%s", free_dut.substr(0, 120).c_str(),
                  free_ref.substr(0, 120).c_str()));

    if (seen.late)
        fail("late set");
    // A write after the start is stamped with the sample it was driven for,
    // or later while the unit computes a bound, and never more than 64
    // samples later. The results above show the bound switching at the stamp.
    for (const Action& a : c.actions) {
        if (a.act != Act::kRate || a.sample < 16)
            continue;
        int64_t delay = -1;
        for (const Taken& r : seen.rates)
            if (r.value == uint32_t(a.value) && delay < 0)
                delay = int64_t(r.sample - uint32_t(r.index + uint32_t(a.sample - r.slot)));
        if (delay < 0 || delay > 64)
            fail(text("REACQ_RATE 0x%08llX for sample %lld stamped %lld samples later", (long long)a.value,
                      (long long)a.sample, (long long)delay));
    }

    counts[0] += int64_t(seen.pulses.size());
    counts[1] += int64_t(seen.done.size());
    counts[2] += int64_t(seen.grants.size());
    counts[3] += seen.cycles;
    std::string out;
    for (const std::string& w : wrong)
        out += (out.empty() ? "" : "; ") + w;
    return out;
}

// ---- threshold search -----------------------------------------------------------------
// Reproduces the flips of the threshold cases: every single sign change of
// the receive capture outside the peak's span, with its 256 M(i*) - T.
void find_threshold() {
    const Plan p = threshold_plan(-1, 0);
    std::vector<uint8_t> ref(gy::kRefLength), rx(gy::kRxLength);
    for (int u = 0; u < gy::kRefLength; ++u)
        ref[size_t(u)] = gy::complex_sign(p.replica.at(p.phase + 511 + u));
    for (int k = 0; k < gy::kRxLength; ++k)
        rx[size_t(k)] = gy::complex_sign(p.receive.at(p.phase + k));
    const gy::CorrelationResult base = gy::correlate(rx.data(), ref.data());
    std::printf("seed %llu: peak %d, 256 M - T = %lld\n", (unsigned long long)kThresholdSeed, base.peak_index,
                (long long)(256 * int64_t(base.magnitude[size_t(base.peak_index)]) - base.total));
    for (int k = 0; k < gy::kRxLength; ++k) {
        if (k >= gy::kLags - 1 - base.peak_index && k < gy::kRxLength - 1 - base.peak_index)
            continue;
        for (int bits = 1; bits < 4; ++bits) {
            std::vector<uint8_t> y = rx;
            y[size_t(k)] ^= uint8_t(bits);
            const gy::CorrelationResult r = gy::correlate(y.data(), ref.data());
            const int64_t d = 256 * int64_t(r.magnitude[size_t(r.peak_index)]) - r.total;
            if (d == 0 || d == -1)
                std::printf("sample %lld bits %d: peak %d, 256 M - T = %lld\n", (long long)(p.phase + k), bits,
                            r.peak_index, (long long)d);
        }
    }
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    // A $stop of the unit's own checks is counted against its case, so the
    // remaining cases still run.
    Verilated::threadContextp()->errorLimit(1 << 30);
    bool reference_only = false;
    std::string group;
    for (int i = 1; i < argc; ++i) {
        if (!std::strcmp(argv[i], "--reference"))
            reference_only = true;
        if (!std::strcmp(argv[i], "--break"))
            broken = true;
        if (!std::strcmp(argv[i], "--group") && i + 1 < argc)
            group = argv[++i];
        if (!std::strcmp(argv[i], "--find")) {
            find_threshold();
            return 0;
        }
    }

    int64_t counts[4] = {0, 0, 0, 0};
    int selected = 0;
    for (const Case& c : all_cases()) {
        if (c.group != group)
            continue;
        ++selected;
        Reference ref;
        const Timeline timeline = run_reference(c, ref);
        std::string problem = c.claim ? c.claim(ref) : std::string();
        if (!problem.empty())
            problem = "stimulus not as intended: " + problem;
        if (reference_only) {
            std::string grants, results;
            for (const Grant& g : ref.grants)
                grants += text(" %d@%lld", g.carrier, (long long)g.sample);
            for (const Result& r : ref.results)
                results += text(" [c%d n%lld O%lld i%d T%lld M%d %s]", r.carrier, (long long)r.sample,
                                (long long)r.offset, r.peak, (long long)r.total, r.peak_magnitude,
                                r.detected ? "det" : "no");
            check(problem.empty(), c.name + (problem.empty() ? "" : ": " + problem));
            std::printf("     grants%s\n     results%s\n", grants.c_str(), results.c_str());
            continue;
        }
        if (problem.empty()) {
            const int stops = Verilated::threadContextp()->errorCount();
            problem = compare(c, timeline, ref, run_unit(c, timeline), counts);
            const int more = Verilated::threadContextp()->errorCount() - stops;
            if (more > 0)
                problem += text("%sthe unit stopped %d times at its own checks", problem.empty() ? "" : "; ", more);
        }
        int detected = 0;
        for (const Result& r : ref.results)
            detected += r.detected;
        check(problem.empty(), text("%s: %zu results (%d detected), %zu grants", c.name.c_str(), ref.results.size(),
                                    detected, ref.grants.size()) +
                                   (problem.empty() ? "" : ": " + problem));
    }
    if (selected == 0)
        check(false, "no case in group " + group);
    if (!reference_only)
        std::printf("     %lld pulses, %lld engine results, %lld grants, %lld cycles\n", (long long)counts[0],
                    (long long)counts[1], (long long)counts[2], (long long)counts[3]);

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
