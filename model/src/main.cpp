// ============================================================================
// main.cpp : gy_model command line
// ============================================================================
#include <atomic>
#include <chrono>
#include <cmath>
#include <condition_variable>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <mutex>
#include <sstream>
#include <thread>

#include "run.h"
#include "vectors.h"

using namespace gy;

namespace {

int usage() {
    std::fprintf(stderr,
                 "usage: gy_model vectors --case FILE --out DIR [--set KEY=VALUE]...\n"
                 "       gy_model run [--commit HASH] [--threads N] [--set KEY=VALUE]...\n"
                 "                    {--case FILE [--report FILE] [--set KEY=VALUE]... [--compare yes]}...\n");
    return 2;
}

// Keys given with --set override those of the case file
std::vector<std::string> g_overrides;

bool load_case(const std::string& path, Scenario* sc, const std::vector<std::string>& own = {}) {
    CaseFile cf;
    std::string err;
    bool ok = cf.load(path, &err);
    for (const std::string& o : g_overrides)
        ok = ok && cf.add(o, "--set " + o, &err);
    for (const std::string& o : own)
        ok = ok && cf.add(o, "--set " + o, &err);
    if (!ok || !build_scenario(cf, sc, &err)) {
        std::fprintf(stderr, "gy_model: %s\n", err.c_str());
        return false;
    }
    for (const std::string& k : cf.unused()) {
        std::fprintf(stderr, "gy_model: %s: unknown key %s\n", path.c_str(), k.c_str());
        return false;
    }
    return true;
}

// ---- long run, one carrier per thread ----------------------------------------
struct Block {
    double echo = 0, error = 0;
    int64_t cancel = 0, samples = 0;
};

struct CarrierResult {
    int carrier = 0;
    int64_t acquire_at = -1, converge_at = -1, cancel_at = -1, leave_cancel = 0;
    int64_t lag = 0;
    std::vector<Block> blocks;  // 50 ms each
    double steady_db = 0, worst_block_db = 0;
    int64_t steady_start = 0, steady_end = 0;
    double pos_rms = 0, pos_mean = 0, phase_rms = 0;
    int64_t estimate_b = 0, estimate_a = 0;
    int32_t rho = 0, rho_true = 0, freq = 0, freq_true = 0;
    Mode final_mode = Mode::kPassThrough;
    // Doppler rate and frequency against the channel, once per symbol over
    // the steady state: mean and standard deviation of the error
    double rate_mean = 0, rate_rms = 0, freq_mean = 0, freq_rms = 0;
    double rate_end = 0, rate_true_end = 0;
    std::string lines;
};

constexpr double kSampleRate = 20e6;

double rate_hz_per_s(int32_t nu) { return double(nu) * kSampleRate * kSampleRate / (kSymbol * std::ldexp(1.0, 56)); }
double freq_hz(int64_t word) { return double(word) * kSampleRate / std::ldexp(1.0, 48); }

constexpr int64_t kBlock = 1000000;  // 50 ms

int g_trace = 0;

CarrierResult run_carrier(const Scenario& sc, int c, double settle_s) {
    CarrierResult res;
    res.carrier = c;
    ScenarioRunner runner(sc, c);
    const ChannelGenerator& gen = runner.generator(c);
    Mode last = Mode::kPassThrough;
    double pos_sum = 0, pos_sq = 0, ph_sq = 0;
    int64_t pos_count = 0;
    std::complex<double> corr(0);
    double rep_pow = 0;
    double sym_echo = 0, sym_err = 0;
    std::complex<double> sym_corr(0);
    double rate_sum = 0, rate_sq = 0, freq_sum = 0, freq_sq = 0;
    int64_t rate_count = 0;
    int64_t reentry = -1;
    runner.run([&](const RunSample& s) {
        const Carrier& car = runner.canceller().carrier(c);
        const Mode m = s.out.mode[size_t(c)];
        if (m != last) {
            if (m == Mode::kAcquire && res.acquire_at < 0) res.acquire_at = s.n;
            if (m == Mode::kConverge && res.converge_at < 0) {
                res.converge_at = s.n;
                res.lag = car.acquired_lag();
            }
            if (m == Mode::kCancel && res.cancel_at < 0) res.cancel_at = s.n;
            if (last == Mode::kCancel) ++res.leave_cancel;
            char buf[256];
            std::snprintf(buf, sizeof buf, "carrier %d sample %lld %s -> %s\n", c, (long long)s.n,
                          mode_name(last), mode_name(m));
            res.lines += buf;

            // the prediction that a re-entry after a fault starts from
            if (m == Mode::kAcquire && last == Mode::kPassThrough && res.converge_at >= 0) {
                reentry = s.n;
                std::snprintf(buf, sizeof buf,
                              "carrier %d re-entry at %.3f s: position error %+.1f samples, frequency error "
                              "%+.1f Hz, rate %+.4f Hz/s (true %+.4f), bound %lld\n",
                              c, double(s.n) / kSampleRate, car.position_samples() - gen.echo_position(double(s.n)),
                              freq_hz(car.freq_word()) - gen.true_frequency(double(s.n)), rate_hz_per_s(car.rate()),
                              gen.true_doppler_rate(double(s.n)), (long long)car.search_bound());
                res.lines += buf;
            }
            if (reentry >= 0 && m == Mode::kConverge) {
                std::snprintf(buf, sizeof buf, "carrier %d converge %.1f ms after re-entry, lag %lld\n", c,
                              double(s.n - reentry) / kSampleRate * 1e3, (long long)car.acquired_lag());
                res.lines += buf;
            }
            if (reentry >= 0 && m == Mode::kCancel) {
                std::snprintf(buf, sizeof buf, "carrier %d cancel %.1f ms after re-entry\n", c,
                              double(s.n - reentry) / kSampleRate * 1e3);
                res.lines += buf;
                reentry = -1;
            }
            last = m;
        }
        const size_t b = size_t(s.n / kBlock);
        if (res.blocks.size() <= b) res.blocks.resize(b + 1);
        const std::complex<double> echo = s.channel[size_t(c)].echo;
        const C32 r = s.out.replica[size_t(c)];
        const std::complex<double> rep(r.re, r.im);
        res.blocks[b].echo += std::norm(echo);
        res.blocks[b].error += std::norm(echo - rep);
        res.blocks[b].samples += 1;
        if (m == Mode::kCancel) res.blocks[b].cancel += 1;
        if (g_trace) {
            sym_echo += std::norm(echo);
            sym_err += std::norm(echo - rep);
            sym_corr += echo * std::conj(rep);
            if ((s.n + 1) % (kSymbol * g_trace) == 0) {
                const Position& p = car.position();
                const double pos = double(p.whole) + double(p.frac) / double(kOne);
                std::printf("trace %d %lld %s supp %.2f dB pos_err %.4f phase %.4f mag %.4f rho %d freq %d "
                            "freq_err %.2f Hz rate %.4f Hz/s true %.4f\n", c,
                            (long long)(s.n / kSymbol), mode_name(m), 10 * std::log10(sym_echo / std::max(sym_err, 1e-9)),
                            pos - gen.echo_position(double(s.n)), std::arg(sym_corr),
                            std::abs(sym_corr) / std::max(sym_echo, 1e-9), car.rho(), car.freq(),
                            freq_hz(car.freq_word()) - gen.true_frequency(double(s.n)), rate_hz_per_s(car.rate()),
                            gen.true_doppler_rate(double(s.n)));
                sym_echo = sym_err = 0;
                sym_corr = 0;
            }
        }

        // position and phase error, once per symbol, after settling
        if (res.cancel_at >= 0 && s.n > res.cancel_at + int64_t(settle_s * 20e6)) {
            corr += echo * std::conj(rep);
            rep_pow += std::norm(rep);
            if (s.n % kSymbol == 0) {
                const Position& p = car.position();
                const double pos = double(p.whole) + double(p.frac) / double(kOne);
                const double err = pos - gen.echo_position(double(s.n));
                pos_sum += err;
                pos_sq += err * err;
                const double ph = std::arg(corr);
                ph_sq += ph * ph;
                ++pos_count;
                if (s.n > res.cancel_at + int64_t(sc.rate_settle_s * kSampleRate)) {
                    const double rate_err = rate_hz_per_s(car.rate()) - gen.true_doppler_rate(double(s.n));
                    const double freq_err = freq_hz(car.freq_word()) - gen.true_frequency(double(s.n));
                    rate_sum += rate_err;
                    rate_sq += rate_err * rate_err;
                    freq_sum += freq_err;
                    freq_sq += freq_err * freq_err;
                    ++rate_count;
                }
                corr = 0;
                rep_pow = 0;
            }
        }
    });
    const Carrier& car = runner.canceller().carrier(c);
    res.rho = car.rho();
    res.freq = car.freq();
    res.rho_true = gen.true_rho();
    res.freq_true = gen.true_freq();
    res.estimate_a = car.tracker().a_avg;
    res.estimate_b = car.tracker().b_avg;
    if (pos_count) {
        res.pos_mean = pos_sum / double(pos_count);
        res.pos_rms = std::sqrt(pos_sq / double(pos_count) - res.pos_mean * res.pos_mean);
        res.phase_rms = std::sqrt(ph_sq / double(pos_count));
    }
    if (rate_count) {
        res.rate_mean = rate_sum / double(rate_count);
        res.rate_rms = std::sqrt(std::max(0.0, rate_sq / double(rate_count) - res.rate_mean * res.rate_mean));
        res.freq_mean = freq_sum / double(rate_count);
        res.freq_rms = std::sqrt(std::max(0.0, freq_sq / double(rate_count) - res.freq_mean * res.freq_mean));
    }
    res.final_mode = car.mode();
    res.rate_end = rate_hz_per_s(car.rate());
    res.rate_true_end = gen.true_doppler_rate(double(sc.samples - 1));

    // steady state: whole blocks in cancel mode after the settling time
    double e = 0, err = 0;
    res.worst_block_db = 1e9;
    for (size_t b = 0; b < res.blocks.size(); ++b) {
        const Block& bl = res.blocks[b];
        const int64_t start = int64_t(b) * kBlock;
        if (res.cancel_at < 0 || start < res.cancel_at + int64_t(settle_s * 20e6) || bl.cancel != kBlock)
            continue;
        if (res.steady_start == 0) res.steady_start = start;
        res.steady_end = start + kBlock;
        e += bl.echo;
        err += bl.error;
        res.worst_block_db = std::min(res.worst_block_db, 10 * std::log10(bl.echo / bl.error));
    }
    res.steady_db = err > 0 ? 10 * std::log10(e / err) : 0;
    if (res.worst_block_db > 1e8) res.worst_block_db = 0;
    return res;
}

// Summary lines and run record of one case
bool summarize(const Scenario& sc, const std::string& case_path, const std::string& report, const std::string& commit,
               const std::vector<CarrierResult>& results, double elapsed, int threads) {
    std::ostringstream out;
    int failed = 0, passed = 0;
    char buf[512];
    for (int c = 0; c < kCarriers; ++c) {
        if (!sc.enabled[size_t(c)]) continue;
        const CarrierResult& r = results[size_t(c)];
        out << r.lines;
        const double span = double(r.steady_end - r.steady_start) / 20e6;
        const bool ok = r.cancel_at >= 0 && span >= sc.steady_s && r.steady_db >= sc.required_db &&
                        r.leave_cancel == sc.cancel_exits && r.final_mode == Mode::kCancel;
        std::snprintf(buf, sizeof buf,
                      "carrier %d: Doppler rate %+.4f Hz/s at the end (true %+.4f), error %+.4f +- %.4f Hz/s, "
                      "frequency error %+.2f +- %.2f Hz, %lld exits from cancel (%d expected), final mode %s\n",
                      c, r.rate_end, r.rate_true_end, r.rate_mean, r.rate_rms, r.freq_mean, r.freq_rms,
                      (long long)r.leave_cancel, sc.cancel_exits, mode_name(r.final_mode));
        out << buf;
        std::snprintf(buf, sizeof buf,
                      "carrier %d: suppression %.2f dB over %.2f s (worst 50 ms block %.2f dB), cancel at %.3f s, "
                      "lag %lld, position error %.4f +- %.4f samples, phase error %.4f rad rms, "
                      "rho %d (true %d), freq %d (true %d), estimate %.1f dB : %s\n",
                      c, r.steady_db, span, r.worst_block_db, double(r.cancel_at) / 20e6, (long long)r.lag,
                      r.pos_mean, r.pos_rms, r.phase_rms, r.rho, r.rho_true, r.freq, r.freq_true,
                      r.estimate_a > 0 ? 10 * std::log10(double(r.estimate_b) / double(r.estimate_a)) : 99.0,
                      ok ? "pass" : "FAIL");
        out << buf;
        ok ? ++passed : ++failed;
    }
    std::snprintf(buf, sizeof buf, "run time %.0f s with %d threads\n%d passed, %d failed\n", elapsed, threads,
                  passed, failed);
    out << buf;
    std::fputs(out.str().c_str(), stdout);

    // results table of the run record
    std::ostringstream table;
    table << "| Carrier | Suppression | Worst 50 ms block | Steady state | Cancel entered | Lag found | "
             "Position offset, jitter | Phase error | Estimate |\n|---|---|---|---|---|---|---|---|---|\n";
    for (int c = 0; c < kCarriers; ++c) {
        if (!sc.enabled[size_t(c)]) continue;
        const CarrierResult& r = results[size_t(c)];
        std::snprintf(buf, sizeof buf,
                      "| %d | %.2f dB | %.2f dB | %.2f s | %.3f s | %lld | %+.4f, %.4f samples | %.4f rad | %.1f dB |\n",
                      c, r.steady_db, r.worst_block_db, double(r.steady_end - r.steady_start) / 20e6,
                      double(r.cancel_at) / 20e6, (long long)r.lag, r.pos_mean, r.pos_rms, r.phase_rms,
                      r.estimate_a > 0 ? 10 * std::log10(double(r.estimate_b) / double(r.estimate_a)) : 99.0);
        table << buf;
    }
    if (!sc.skips.empty() || sc.channel[0].orbit_amplitude != 0.0) {
        table << "\nThe Doppler rate and the frequency of each carrier against the channel are listed below, "
                 "as the error's mean and standard deviation once per symbol.\n\n"
                 "| Carrier | Rate at the end | True rate | Rate error | Frequency error | Exits from cancel |\n"
                 "|---|---|---|---|---|---|\n";
        for (int c = 0; c < kCarriers; ++c) {
            if (!sc.enabled[size_t(c)]) continue;
            const CarrierResult& r = results[size_t(c)];
            std::snprintf(buf, sizeof buf, "| %d | %+.4f Hz/s | %+.4f Hz/s | %+.4f, %.4f Hz/s | %+.2f, %.2f Hz | %lld |\n",
                          c, r.rate_end, r.rate_true_end, r.rate_mean, r.rate_rms, r.freq_mean, r.freq_rms,
                          (long long)r.leave_cancel);
            table << buf;
        }
    }

    if (!report.empty()) {
        std::ofstream rep(report + ".new");
        rep << write_run_record(sc, case_path, commit, table.str(), out.str(), report);
        rep.close();
        std::rename((report + ".new").c_str(), report.c_str());
    }
    return failed == 0 && passed > 0;
}

// Every --case takes the --report and the --set that follow it, and a --set
// before the first --case applies to all. A case followed by --compare is a
// comparison: its record is written and its verdict printed, but only the
// other cases set the exit status. The carriers of all the cases share one
// pool of threads.
int run_long(int argc, char** argv) {
    std::vector<std::string> cases, reports;
    std::vector<std::vector<std::string>> own;
    std::vector<bool> compare;
    std::string commit = "unknown";
    int threads = 3;
    double settle = -1;
    for (int i = 2; i + 1 < argc; i += 2) {
        const std::string k = argv[i], v = argv[i + 1];
        if (k == "--case") {
            cases.push_back(v);
            reports.push_back("");
            own.emplace_back();
            compare.push_back(false);
        } else if (k == "--compare" && !cases.empty() && v == "yes") compare.back() = true;
        else if (k == "--report" && !cases.empty()) reports.back() = v;
        else if (k == "--set" && !cases.empty()) own.back().push_back(v);
        else if (k == "--commit") commit = v;
        else if (k == "--threads") threads = std::max(1, std::atoi(v.c_str()));
        else if (k == "--settle") settle = std::atof(v.c_str());
        else if (k == "--trace") g_trace = std::atoi(v.c_str());
        else if (k == "--set") g_overrides.push_back(v);
        else return usage();
    }
    if (cases.empty()) return usage();
    std::vector<Scenario> scenarios(cases.size());
    std::vector<double> settles(cases.size());
    for (size_t k = 0; k < cases.size(); ++k) {
        if (!load_case(cases[k], &scenarios[k], own[k])) return 1;
        settles[k] = settle < 0 ? scenarios[k].settle_s : settle;
    }

    const auto started = std::chrono::steady_clock::now();

    // one thread per carrier, at most `threads` at once
    std::vector<std::vector<CarrierResult>> results(cases.size(), std::vector<CarrierResult>(kCarriers));
    std::mutex mu;
    std::condition_variable cv;
    int running = 0;
    std::vector<std::thread> pool;
    for (size_t k = 0; k < cases.size(); ++k)
        for (int c = 0; c < kCarriers; ++c) {
            if (!scenarios[k].enabled[size_t(c)]) continue;
            pool.emplace_back([&, k, c] {
                {
                    std::unique_lock<std::mutex> lock(mu);
                    cv.wait(lock, [&] { return running < threads; });
                    ++running;
                }
                results[k][size_t(c)] = run_carrier(scenarios[k], c, settles[k]);
                {
                    std::lock_guard<std::mutex> lock(mu);
                    --running;
                }
                cv.notify_all();
            });
        }
    for (auto& t : pool) t.join();
    const double elapsed = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();

    bool ok = true;
    for (size_t k = 0; k < cases.size(); ++k) {
        if (compare[k])
            std::printf("comparison run, its verdict does not count:\n");
        const bool passed = summarize(scenarios[k], cases[k], reports[k], commit, results[k], elapsed, threads);
        ok = ok && (passed || compare[k]);
    }
    return ok ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv) {
    if (argc < 2) return usage();
    const std::string cmd = argv[1];
    if (cmd == "vectors") {
        std::string case_path, out_dir;
        for (int i = 2; i + 1 < argc; i += 2) {
            const std::string k = argv[i];
            if (k == "--case") case_path = argv[i + 1];
            else if (k == "--out") out_dir = argv[i + 1];
            else if (k == "--set") g_overrides.push_back(argv[i + 1]);
            else return usage();
        }
        if (case_path.empty() || out_dir.empty()) return usage();
        Scenario sc;
        if (!load_case(case_path, &sc)) return 1;
        return write_vectors(sc, out_dir) ? 0 : 1;
    }
    if (cmd == "run") return run_long(argc, argv);
    return usage();
}
