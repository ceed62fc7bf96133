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
                 "       gy_model run --case FILE [--report FILE] [--commit HASH] [--threads N] [--set KEY=VALUE]...\n");
    return 2;
}

// Keys given with --set override those of the case file
std::vector<std::string> g_overrides;

bool load_case(const std::string& path, Scenario* sc) {
    CaseFile cf;
    std::string err;
    bool ok = cf.load(path, &err);
    for (const std::string& o : g_overrides)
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
    std::string lines;
};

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
            char buf[128];
            std::snprintf(buf, sizeof buf, "carrier %d sample %lld %s -> %s\n", c, (long long)s.n,
                          mode_name(last), mode_name(m));
            res.lines += buf;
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
                std::printf("trace %d %lld %s supp %.2f dB pos_err %.4f phase %.4f mag %.4f rho %d freq %d\n", c,
                            (long long)(s.n / kSymbol), mode_name(m), 10 * std::log10(sym_echo / std::max(sym_err, 1e-9)),
                            pos - gen.echo_position(double(s.n)), std::arg(sym_corr),
                            std::abs(sym_corr) / std::max(sym_echo, 1e-9), car.rho(), car.freq());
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

int run_long(int argc, char** argv) {
    std::string case_path, report, commit = "unknown";
    int threads = 3;
    double settle = 0.25;
    for (int i = 2; i + 1 < argc; i += 2) {
        const std::string k = argv[i], v = argv[i + 1];
        if (k == "--case") case_path = v;
        else if (k == "--report") report = v;
        else if (k == "--commit") commit = v;
        else if (k == "--threads") threads = std::max(1, std::atoi(v.c_str()));
        else if (k == "--settle") settle = std::atof(v.c_str());
        else if (k == "--trace") g_trace = std::atoi(v.c_str());
        else if (k == "--set") g_overrides.push_back(v);
        else return usage();
    }
    if (case_path.empty()) return usage();
    Scenario sc;
    if (!load_case(case_path, &sc)) return 1;

    const auto started = std::chrono::steady_clock::now();

    // one thread per carrier, at most `threads` at once
    std::vector<CarrierResult> results(kCarriers);
    std::mutex mu;
    std::condition_variable cv;
    int running = 0;
    std::vector<std::thread> pool;
    for (int c = 0; c < kCarriers; ++c) {
        if (!sc.enabled[size_t(c)]) continue;
        pool.emplace_back([&, c] {
            {
                std::unique_lock<std::mutex> lock(mu);
                cv.wait(lock, [&] { return running < threads; });
                ++running;
            }
            results[size_t(c)] = run_carrier(sc, c, settle);
            {
                std::lock_guard<std::mutex> lock(mu);
                --running;
            }
            cv.notify_all();
        });
    }
    for (auto& t : pool) t.join();

    // summary
    std::ostringstream out;
    int failed = 0, passed = 0;
    char buf[512];
    for (int c = 0; c < kCarriers; ++c) {
        if (!sc.enabled[size_t(c)]) continue;
        const CarrierResult& r = results[size_t(c)];
        out << r.lines;
        const double span = double(r.steady_end - r.steady_start) / 20e6;
        const bool ok = r.cancel_at >= 0 && span >= sc.steady_s && r.steady_db >= sc.required_db &&
                        r.leave_cancel == 0;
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
    const double elapsed =
        std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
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

    if (!report.empty()) {
        std::ofstream rep(report + ".new");
        rep << write_run_record(sc, case_path, commit, table.str(), out.str(), report);
        rep.close();
        std::rename((report + ".new").c_str(), report.c_str());
    }
    return failed == 0 && passed > 0 ? 0 : 1;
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
