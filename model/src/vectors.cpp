// ============================================================================
// vectors.cpp : testbench vector files and run records
// ============================================================================
#include "vectors.h"

#include <sys/stat.h>

#include <cerrno>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <random>
#include <sstream>

#include "run.h"

namespace gy {

namespace {

std::string hex(int64_t v, int bits) {
    const int digits = (bits + 3) / 4;
    const uint64_t mask = (uint64_t(1) << bits) - 1;
    char buf[32];
    std::snprintf(buf, sizeof buf, "%0*llx", digits, (unsigned long long)(uint64_t(v) & mask));
    return buf;
}

bool make_dir(const std::string& dir) {
    std::string path;
    std::istringstream parts(dir);
    std::string part;
    if (!dir.empty() && dir[0] == '/')
        path = "/";
    while (std::getline(parts, part, '/')) {
        if (part.empty())
            continue;
        path += part + "/";
        if (mkdir(path.c_str(), 0755) != 0 && errno != EEXIST)
            return false;
    }
    return true;
}

void write_frame(std::ofstream& f, const Spectrum& x) {
    for (const C32& v : x)
        f << hex(v.re, 18) << ' ' << hex(v.im, 18) << '\n';
}

// Unit frames for the transform testbenches: impulse, full-scale tone,
// random full-scale values, and every replica spectrum and residual window
struct FrameSet {
    std::vector<Spectrum> fft_in, ifft_in;
};

void synthetic_frames(FrameSet* fs) {
    Spectrum impulse{};
    impulse[0] = C32{131071, -131072};
    fs->fft_in.push_back(impulse);
    fs->ifft_in.push_back(impulse);
    Spectrum tone{};
    for (int i = 0; i < kFftSize; ++i) {
        const double a = 2 * M_PI * 37.0 * i / kFftSize;
        tone[size_t(i)] = C32{int32_t(std::lround(2047 * std::cos(a))), int32_t(std::lround(2047 * std::sin(a)))};
    }
    fs->fft_in.push_back(tone);
    std::mt19937 rng(7);
    for (int k = 0; k < 2; ++k) {
        Spectrum r{};
        for (C32& v : r)
            v = C32{int32_t(rng() % 262144) - 131072, int32_t(rng() % 262144) - 131072};
        fs->fft_in.push_back(r);
        fs->ifft_in.push_back(r);
    }
}

}  // namespace

bool write_vectors(const Scenario& sc, const std::string& dir) {
    if (!make_dir(dir)) {
        std::fprintf(stderr, "gy_model: cannot create %s\n", dir.c_str());
        return false;
    }
    ScenarioRunner runner(sc, -1);
    runner.keep_log(true);

    std::ofstream rx(dir + "/rx.hex"), expected(dir + "/expected.hex"), windows(dir + "/windows.txt"),
        bounds(dir + "/boundaries.txt");
    FrameSet frames;
    synthetic_frames(&frames);
    int64_t window_count = 0;

    runner.canceller().set_boundary_trace([&](int c, const SymbolStamp& s) {
        bounds << c << ' ' << s.symbol << ' ' << s.boundary << '\n';
    });
    runner.canceller().set_window_trace([&](const WindowTrace& t) {
        ++window_count;
        windows << "window " << t.carrier << ' ' << t.symbol << ' ' << t.start << ' ' << int(t.valid) << ' '
                << mode_name(t.mode) << '\n';
        if (!t.valid)
            return;
        const TrackerInput& in = t.in;
        const TrackerOutput& o = t.out;
        static const char* kPhase[] = {"fll", "converge", "track"};
        windows << "stamp " << in.A << ' ' << in.theta_c << ' ' << kPhase[int(in.phase)] << '\n';
        for (int p = 0; p < kPilots; ++p) {
            const PilotError& pe = o.pilot[size_t(p)];
            windows << "pilot " << p << ' ' << in.R[size_t(p)].re << ' ' << in.R[size_t(p)].im << ' '
                    << unsigned(in.index[size_t(p)]) << ' ' << pe.phi << ' ' << pe.E.re << ' ' << pe.E.im << ' '
                    << pe.S.re << ' ' << pe.S.im << ' ' << in.G[size_t(p)].re << ' ' << in.G[size_t(p)].im
                    << ' ' << o.V[size_t(p)].re << ' ' << o.V[size_t(p)].im << ' ' << o.U[size_t(p)].re << ' '
                    << o.U[size_t(p)].im << '\n';
        }
        windows << "q " << o.Q_phi.re << ' ' << o.Q_phi.im << ' ' << o.Q_tau.re << ' ' << o.Q_tau.im << '\n';
        windows << "eps " << o.eps_phi << ' ' << o.eps_tau << ' ' << o.eps_f << '\n';
        windows << "update " << o.dtheta << ' ' << o.df << ' ' << o.dP << ' ' << o.drho << ' ' << t.apply_symbol
                << '\n';
        if (o.rate_step)
            windows << "rate " << o.dnu << '\n';
        windows << "estimate " << o.a_m << ' ' << o.b_m << ' ' << o.next.a_avg << ' ' << o.next.b_avg << '\n';
        for (int p = 0; p < kPilots; ++p)
            windows << "gain " << p << ' ' << o.next.gain_state[size_t(p)].re << ' '
                    << o.next.gain_state[size_t(p)].im << '\n';
    });

    std::vector<int> seen(sc.expects.size(), -1);
    runner.run([&](const RunSample& s) {
        for (size_t k = 0; k < sc.expects.size(); ++k)
            if (sc.expects[k].sample == s.n)
                seen[k] = int(s.out.mode[size_t(sc.expects[k].carrier)]);
        for (int c = 0; c < kCarriers; ++c)
            rx << (c ? " " : "") << hex(s.rx[size_t(c)].re, 12) << ' ' << hex(s.rx[size_t(c)].im, 12);
        rx << '\n';
        for (int c = 0; c < kCarriers; ++c)
            expected << (c ? " " : "") << int(s.out.mode[size_t(c)]) << ' ' << hex(s.out.output[size_t(c)].re, 12)
                     << ' ' << hex(s.out.output[size_t(c)].im, 12) << ' ' << hex(s.out.replica[size_t(c)].re, 14)
                     << ' ' << hex(s.out.replica[size_t(c)].im, 14);
        expected << '\n';
    });

    // records and events as the canceller saw them
    std::ofstream records(dir + "/records.txt");
    for (const Record& r : runner.log().records) {
        records << r.carrier << ' ' << r.symbol << ' ' << r.stamp << ' ';
        for (uint8_t b : r.bytes)
            records << hex(b, 8);
        records << '\n';
    }
    std::ofstream events(dir + "/events.txt");
    for (const auto& e : runner.log().events) {
        events << e.second.stamp << ' ' << event_name(e.second.type);
        if (e.second.type == EventType::kRestart)
            events << ' ' << e.first;
        if (e.second.type == EventType::kRegWrite)
            events << ' ' << hex(e.second.address, 16) << ' ' << hex(e.second.value, 32);
        events << '\n';
    }

    // transform frames
    std::ofstream fi(dir + "/fft_in.hex"), fo(dir + "/fft_out.hex"), ii(dir + "/ifft_in.hex"),
        io(dir + "/ifft_out.hex");
    for (const Spectrum& x : frames.fft_in) {
        write_frame(fi, x);
        write_frame(fo, fft(x, false));
    }
    for (const Spectrum& x : frames.ifft_in) {
        write_frame(ii, x);
        write_frame(io, fft(x, true));
    }

    std::ofstream info(dir + "/case.txt");
    info << "name " << sc.name << "\nsamples " << sc.samples << "\nwindows " << window_count << '\n';
    for (int c = 0; c < kCarriers; ++c) {
        const Carrier& car = runner.canceller().carrier(c);
        info << "carrier " << c << " mode " << mode_name(car.mode()) << " position " << car.position().whole
             << " rho " << car.rho() << " freq " << car.freq() << '\n';
    }
    std::printf("%s: %lld samples, %lld windows written to %s\n", sc.name.c_str(), (long long)sc.samples,
                (long long)window_count, dir.c_str());

    // expected modes of the case file
    int passed = 0, failed = 0;
    const bool written = bool(rx) && bool(expected) && bool(windows) && bool(records) && bool(events);
    if (!written) {
        std::printf("%s: FAIL vector files not written\n", sc.name.c_str());
        ++failed;
    }
    if (sc.expects.empty()) {
        std::printf("%s: FAIL no expect lines in the case\n", sc.name.c_str());
        ++failed;
    }
    for (size_t k = 0; k < sc.expects.size(); ++k) {
        const bool ok = seen[k] == int(sc.expects[k].mode);
        std::printf("%s: %s expect %s (mode %s)\n", sc.name.c_str(), ok ? "pass" : "FAIL",
                    sc.expects[k].text.c_str(), seen[k] < 0 ? "none" : mode_name(Mode(seen[k])));
        ok ? ++passed : ++failed;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0;
}

std::string write_run_record(const Scenario& sc, const std::string& case_path, const std::string& commit,
                             const std::string& table, const std::string& output, const std::string& report_path) {
    std::ostringstream r;
    r << "# Model run: " << sc.name << "\n\n";
    r << "## 1 Set-up\n\n";
    char buf[256];
    r << "The run drives the bit-exact model from the channel generator with the case file `" << case_path
      << "` at commit `" << commit << "`. Each carrier runs in its own thread in a canceller of its own, so the "
      << "correlator is never contended. The parameters per carrier are listed below.\n\n";
    if (!sc.levels.empty()) {
        r << "The levels change during the run as listed below, each reached linearly in dB over its ramp.\n\n"
          << "| Sample | Time | Signal | Level | Ramp |\n|---|---|---|---|---|\n";
        for (const auto& l : sc.levels) {
            std::snprintf(buf, sizeof buf, "| %lld | %.2f s | %s | %+.1f dB | %.2f s |\n", (long long)l.sample,
                          double(l.sample) / 20e6, l.far ? "far carrier" : "echo", l.db, double(l.ramp) / 20e6);
            r << buf;
        }
        r << "\n";
    }
    r << "| Carrier | Round trip | Clock offset | Delay rate | Doppler | Far carrier | Noise | w |\n";
    r << "|---|---|---|---|---|---|---|---|\n";
    bool orbit = false;
    for (int c = 0; c < kCarriers; ++c) {
        if (!sc.enabled[size_t(c)]) continue;
        const ChannelConfig& ch = sc.channel[size_t(c)];
        orbit = orbit || ch.orbit_amplitude != 0.0;
        std::snprintf(buf, sizeof buf, "| %d | %.3f ms | %+.1f ppm | %+.1f ns/s | %+.0f Hz | %+.0f dB | %+.0f dB | %d |\n",
                      c, ch.round_trip * 1e3, ch.clock_ppm, ch.delay_rate * 1e9, ch.doppler, ch.far_db,
                      ch.noise_db, sc.regs[size_t(c)].w());
        r << buf;
    }
    if (orbit) {
        r << "\nThe orbit's motion is added to the delay and the Doppler above. Its figures at the start of the "
          << "run are listed below, with CAR_RATE and REACQ_RATE.\n\n"
          << "| Carrier | Range amplitude | Up plus down | Orbit phase | Orbit Doppler | Doppler rate | "
             "Orbit delay rate | CAR_RATE |\n|---|---|---|---|---|---|---|---|\n";
        for (int c = 0; c < kCarriers; ++c) {
            if (!sc.enabled[size_t(c)]) continue;
            const ChannelConfig& ch = sc.channel[size_t(c)];
            const double w = 2 * M_PI / ch.orbit_period;
            std::snprintf(buf, sizeof buf,
                          "| %d | %.1f km | %.0f GHz | %.0f deg | %+.0f Hz | %+.4f Hz/s | %+.1f ns/s | 0x%08X |\n", c,
                          ch.orbit_amplitude * 1e-3, ch.orbit_carrier_sum * 1e-9, ch.orbit_phase * 180 / M_PI,
                          -ch.orbit_carrier_sum * ch.orbit_amplitude * w * std::cos(ch.orbit_phase) / 299792458.0,
                          ch.orbit_carrier_sum * ch.orbit_amplitude * w * w * std::sin(ch.orbit_phase) / 299792458.0,
                          2 * ch.orbit_amplitude * w * std::cos(ch.orbit_phase) / 299792458.0 * 1e9,
                          sc.regs[size_t(c)].rate);
            r << buf;
        }
        std::snprintf(buf, sizeof buf, "\nREACQ_RATE is 0x%08X.\n", sc.reacq_rate);
        r << buf;
    }
    r << "\nThe run takes " << double(sc.samples) / 20e6 << " s of receive samples per carrier, and the registers keep "
      << "their reset values except CAR_CONTROL, the delay registers and those listed. Suppression is the "
      << "echo power divided by the power of the echo less the replica, over whole 50 ms blocks in cancel mode "
      << "that start at least " << sc.settle_s << " s after cancel mode was first entered. The Doppler rate and "
      << "frequency errors are taken once per symbol from " << sc.rate_settle_s << " s after that entry, "
      << "against the channel's true values.\n\n";
    char crit[160];
    std::snprintf(crit, sizeof crit, "at least %.1f dB over at least %.1f s of steady state", sc.required_db,
                  sc.steady_s);
    r << "## 2 Results\n\nA carrier passes when it stays in cancel mode from its entry to the end of the run and "
      << "holds " << crit << ". The figures per carrier are listed below. The position offset is the mean of P against the "
      << "main path of the echo, which the gains take up, and the jitter is its standard deviation, both once per "
      << "symbol over the steady state. The phase error is the RMS phase of the replica against the echo per "
      << "symbol. The estimate is the echo-suppression estimate of the specification at the end of the run.\n\n"
      << table << "\nThe output of the run is reproduced below.\n\n```\n" << output << "```\n";
    const std::string attempts = report_path.substr(0, report_path.find_last_of('/') + 1) + "attempts.md";
    std::ifstream in(attempts);
    if (in) {
        r << "\n";
        r << in.rdbuf();
    }
    return r.str();
}

}  // namespace gy
