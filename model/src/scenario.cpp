// ============================================================================
// scenario.cpp : case file parser and scenario set-up
// ============================================================================
#include "scenario.h"

#include <cmath>
#include <fstream>
#include <sstream>

namespace gy {

namespace {

std::string trim(const std::string& s) {
    const size_t a = s.find_first_not_of(" \t\r");
    if (a == std::string::npos)
        return "";
    const size_t b = s.find_last_not_of(" \t\r");
    return s.substr(a, b - a + 1);
}

const char* kRepeated[] = {"event", "stall", "corrupt", "outage", "jump", "path", "expect", "level",
                           "heartbeat_hold", "skip"};

bool repeated_key(const std::string& key) {
    const size_t dot = key.find('.');
    const std::string base = dot == std::string::npos ? key : key.substr(dot + 1);
    for (const char* k : kRepeated)
        if (base == k)
            return true;
    return false;
}

}  // namespace

bool CaseFile::load(const std::string& path, std::string* error) {
    std::ifstream in(path);
    if (!in) {
        *error = "cannot open " + path;
        return false;
    }
    std::string line;
    int number = 0;
    while (std::getline(in, line))
        if (!add(line, path + ":" + std::to_string(++number), error))
            return false;
    return true;
}

bool CaseFile::add(const std::string& text, const std::string& where, std::string* error) {
    std::string line = text;
    const size_t hash = line.find('#');
    if (hash != std::string::npos)
        line = line.substr(0, hash);
    line = trim(line);
    if (line.empty())
        return true;
    const size_t eq = line.find('=');
    if (eq == std::string::npos) {
        *error = where + ": expected key = value";
        return false;
    }
    const std::string key = trim(line.substr(0, eq));
    const std::string value = trim(line.substr(eq + 1));
    if (repeated_key(key))
        repeated_[key].push_back(value);
    else
        values_[key] = value;
    return true;
}

std::string CaseFile::text(const std::string& key, const std::string& fallback) const {
    auto it = values_.find(key);
    if (it == values_.end())
        return fallback;
    used_[key] = true;
    return it->second;
}

double CaseFile::number(const std::string& key, double fallback) const {
    const std::string t = text(key, "");
    return t.empty() ? fallback : std::stod(t);
}

int64_t CaseFile::integer(const std::string& key, int64_t fallback) const {
    const std::string t = text(key, "");
    return t.empty() ? fallback : int64_t(std::stoll(t, nullptr, 0));
}

std::string CaseFile::text(int carrier, const std::string& key, const std::string& fallback) const {
    const std::string own = "c" + std::to_string(carrier) + "." + key;
    if (has(own))
        return text(own, fallback);
    return text(key, fallback);
}

double CaseFile::number(int carrier, const std::string& key, double fallback) const {
    const std::string t = text(carrier, key, "");
    return t.empty() ? fallback : std::stod(t);
}

int64_t CaseFile::integer(int carrier, const std::string& key, int64_t fallback) const {
    const std::string t = text(carrier, key, "");
    return t.empty() ? fallback : int64_t(std::stoll(t, nullptr, 0));
}

const std::vector<std::string>& CaseFile::lines(const std::string& key) const {
    static const std::vector<std::string> none;
    auto it = repeated_.find(key);
    if (it == repeated_.end())
        return none;
    used_[key] = true;
    return it->second;
}

std::vector<std::string> CaseFile::unused() const {
    std::vector<std::string> out;
    for (const auto& kv : values_)
        if (!used_.count(kv.first))
            out.push_back(kv.first);
    for (const auto& kv : repeated_)
        if (!used_.count(kv.first))
            out.push_back(kv.first);
    return out;
}

bool build_scenario(const CaseFile& cf, Scenario* sc, std::string* error) {
    sc->name = cf.text("name", "case");
    sc->samples = cf.integer("samples", 50000);
    sc->reacq_rate = uint32_t(cf.integer("reacq_rate", kReacqRateReset));
    sc->impairment = cf.integer("phase_impairment", 0) != 0;
    const uint64_t seed = uint64_t(cf.integer("seed", 1));
    const double fs = 20e6;

    std::istringstream en(cf.text("carriers", "0 1 2 3"));
    int c;
    while (en >> c) {
        if (c < 0 || c >= kCarriers) {
            *error = "carrier out of range";
            return false;
        }
        sc->enabled[size_t(c)] = true;
    }

    for (c = 0; c < kCarriers; ++c) {
        ChannelConfig& ch = sc->channel[size_t(c)];
        ch.seed = seed * 16 + uint64_t(c);
        ch.carrier = c;
        ch.round_trip = cf.number(c, "round_trip_samples", 6000.0 + 97.0 * c) / fs;
        if (cf.has("round_trip_ms") || cf.has("c" + std::to_string(c) + ".round_trip_ms"))
            ch.round_trip = cf.number(c, "round_trip_ms", 0.0) * 1e-3;
        ch.delay_rate = cf.number(c, "delay_rate", 0.0);
        ch.clock_ppm = cf.number(c, "clock_ppm", 0.0);
        ch.doppler = cf.number(c, "doppler", 0.0);
        ch.phase = cf.number(c, "phase", 0.7 + c);
        ch.echo_rms = cf.number(c, "echo_rms", 512.0);
        ch.far_db = cf.number(c, "far_db", -10.0);
        ch.far_clock_ppm = cf.number(c, "far_clock_ppm", -7.0 + 3.0 * c);
        ch.far_doppler = cf.number(c, "far_doppler", -1500.0 + 800.0 * c);
        ch.far_offset = cf.number(c, "far_offset", 311.0 + 171.0 * c);
        ch.lo_ppm = cf.number(c, "lo_ppm", 0.0);
        ch.noise_db = cf.number(c, "noise_db", -25.0);
        ch.far_enabled = cf.integer(c, "far", 1) != 0;

        // inclined orbit, by inclination or by its amplitude along the line of sight
        const double radius = 42164e3;
        const double share = cf.number(c, "los_fraction", 0.15);
        ch.orbit_amplitude = share * radius * std::sin(cf.number(c, "inclination", 0.0) * M_PI / 180.0);
        if (cf.has("orbit_amplitude_km") || cf.has("c" + std::to_string(c) + ".orbit_amplitude_km"))
            ch.orbit_amplitude = cf.number(c, "orbit_amplitude_km", 0.0) * 1e3;
        ch.orbit_phase = cf.number(c, "orbit_phase", 0.0) * M_PI / 180.0;
        const std::string band = cf.text(c, "band", "ku");
        if (band == "ku") {
            ch.orbit_carrier_sum = 26e9;
        } else if (band == "ka") {
            ch.orbit_carrier_sum = 50e9;
        } else {
            *error = "band must be ku or ka";
            return false;
        }
        ch.orbit_carrier_sum = cf.number(c, "carrier_sum_ghz", ch.orbit_carrier_sum * 1e-9) * 1e9;
        ch.noise_enabled = cf.integer(c, "noise", 1) != 0;

        // small fixed multipath: main path and two weak echoes
        const auto& own_paths = cf.lines("c" + std::to_string(c) + ".path");
        const auto& paths = own_paths.empty() ? cf.lines("path") : own_paths;
        if (!paths.empty()) {
            ch.multipath.clear();
            for (const std::string& p : paths) {
                std::istringstream ps(p);
                double d, re, im;
                if (!(ps >> d >> re >> im)) {
                    *error = "path needs delay re im";
                    return false;
                }
                ch.multipath.push_back(Path{d, {re, im}});
            }
        } else {
            ch.multipath = {Path{0.0, {1.0, 0.0}},
                            Path{1.0, std::polar(0.12, 1.1 + 0.9 * c)},
                            Path{3.0, std::polar(0.06, -0.4 + 1.3 * c)}};
        }

        CarrierRegisters& r = sc->regs[size_t(c)];
        const int w = int(cf.integer(c, "w", 64));
        const bool skip = cf.integer(c, "skip_acquisition", 0) != 0;
        r.control = uint32_t(w) << 8 | (skip ? 2u : 0u) | 1u;
        r.loop = uint32_t(cf.integer(c, "loop", r.loop));
        r.sequence = uint32_t(cf.integer(c, "sequence", r.sequence));
        r.thresh = uint32_t(cf.integer(c, "thresh", r.thresh));
        r.gain_init = uint32_t(cf.integer(c, "gain_init", r.gain_init));
        r.rate = uint32_t(cf.integer(c, "car_rate", r.rate));
        sc->true_rate[size_t(c)] = cf.text(c, "rate_init", "0") == "true";
        if (!sc->true_rate[size_t(c)])
            r.rate = (r.rate & 0xFFFF) | uint32_t(cf.integer(c, "rate_init", r.rate_init())) << 16;
        sc->true_rho[size_t(c)] = cf.text(c, "rho_init", "0") == "true";
        sc->true_freq[size_t(c)] = cf.text(c, "freq_init", "0") == "true";
        if (!sc->true_rho[size_t(c)])
            r.rho_init = uint32_t(cf.integer(c, "rho_init", 0));
        if (!sc->true_freq[size_t(c)])
            r.freq_init = uint32_t(cf.integer(c, "freq_init", 0));
        sc->enable_at[size_t(c)] = cf.integer(c, "enable_at", 2400 + 40 * c);
        sc->delay_error[size_t(c)] = cf.integer(c, "delay_error", 0);
    }

    for (const std::string& e : cf.lines("event")) {
        std::istringstream es(e);
        int64_t stamp;
        std::string type;
        if (!(es >> stamp >> type)) {
            *error = "event needs stamp and type";
            return false;
        }
        Event ev;
        ev.stamp = stamp;
        if (!parse_event_name(type, &ev.type)) {
            *error = "unknown event " + type;
            return false;
        }
        int carrier = -1;
        if (ev.type == EventType::kRestart && (!(es >> carrier) || carrier < 0 || carrier >= kCarriers)) {
            *error = "restart needs a carrier";
            return false;
        }
        if (ev.type == EventType::kRegWrite) {
            std::string a, v;
            if (!(es >> a >> v)) {
                *error = "write needs address and value";
                return false;
            }
            ev.address = uint32_t(std::stoul(a, nullptr, 0));
            ev.value = uint32_t(std::stoul(v, nullptr, 0));
            if (ev.address >= 0x0100)
                carrier = int(ev.address >> 8) - 1;
        }
        sc->events.push_back({carrier, ev});
    }
    // start and length, kept as [start, end)
    auto spans = [&](const char* key, std::vector<std::pair<int64_t, int64_t>>* out) {
        for (const std::string& s : cf.lines(key)) {
            std::istringstream ss(s);
            int64_t a, b;
            if (!(ss >> a >> b)) {
                *error = std::string(key) + " needs start and length";
                return false;
            }
            out->push_back({a, a + b});
        }
        return true;
    };
    if (!spans("stall", &sc->stalls) || !spans("outage", &sc->outages) || !spans("skip", &sc->skips))
        return false;
    for (const auto& k : sc->skips) {
        bool inside = false;
        for (const auto& o : sc->outages)
            inside = inside || (k.first >= o.first && k.second <= o.second);
        for (const auto& s : sc->stalls)
            inside = inside || (k.first >= s.first + 64 && k.second <= s.second);
        if (!inside || k.second <= k.first) {
            *error = "skip must lie inside an outage or a stall";
            return false;
        }
    }
    for (const std::string& s : cf.lines("heartbeat_hold")) {
        std::istringstream ss(s);
        Scenario::Hold h;
        int64_t length;
        if (!(ss >> h.carrier >> h.start >> length) || h.carrier < 0 || h.carrier >= kCarriers || length <= 0) {
            *error = "heartbeat_hold needs carrier, start and length";
            return false;
        }
        h.end = h.start + length;
        sc->holds.push_back(h);
    }
    for (const std::string& s : cf.lines("corrupt")) {
        std::istringstream ss(s);
        int car;
        int64_t sym;
        if (!(ss >> car >> sym)) {
            *error = "corrupt needs carrier and symbol";
            return false;
        }
        sc->corrupt.push_back({car, sym});
    }

    for (const std::string& s : cf.lines("jump")) {
        std::istringstream ss(s);
        int64_t a;
        double d;
        if (!(ss >> a >> d)) {
            *error = "jump needs sample and samples";
            return false;
        }
        sc->jumps.push_back({a, d});
    }
    for (const std::string& s : cf.lines("level")) {
        std::istringstream ss(s);
        Scenario::Level l;
        std::string which;
        if (!(ss >> l.sample >> which >> l.db) || (which != "echo" && which != "far")) {
            *error = "level needs sample, echo or far, and dB";
            return false;
        }
        l.far = which == "far";
        if (!(ss >> l.ramp))
            l.ramp = 0;
        sc->levels.push_back(l);
    }
    sc->required_db = cf.number("required_db", 30.0);
    sc->steady_s = cf.number("steady_s", 2.0);
    sc->settle_s = cf.number("settle_s", 0.25);
    sc->rate_settle_s = cf.number("rate_settle_s", sc->settle_s);
    sc->cancel_exits = int(cf.integer("cancel_exits", 0));
    for (const std::string& s : cf.lines("expect")) {
        std::istringstream ss(s);
        Scenario::Expect e;
        std::string mode;
        if (!(ss >> e.carrier >> mode >> e.sample) || e.carrier < 0 || e.carrier >= kCarriers) {
            *error = "expect needs carrier, mode and sample";
            return false;
        }
        bool known = false;
        for (Mode m : {Mode::kPassThrough, Mode::kAcquire, Mode::kConverge, Mode::kCancel})
            if (mode == mode_name(m)) {
                e.mode = m;
                known = true;
            }
        if (!known || e.sample < 0 || e.sample >= sc->samples) {
            *error = "expect: unknown mode or sample outside the case: " + s;
            return false;
        }
        e.text = s;
        sc->expects.push_back(e);
    }
    return true;
}

}  // namespace gy
