// ============================================================================
// scenario.h : case files and scenario runs
// ============================================================================
#pragma once
#include <map>
#include <string>
#include <vector>

#include "gy/model.h"

namespace gy {

// key = value file, later keys override earlier ones, "cN." prefixes
// override one carrier
class CaseFile {
public:
    bool load(const std::string& path, std::string* error);
    // One "key = value" line, as if it ended the file
    bool add(const std::string& line, const std::string& where, std::string* error);
    bool has(const std::string& key) const { return values_.count(key) != 0; }
    std::string text(const std::string& key, const std::string& fallback) const;
    double number(const std::string& key, double fallback) const;
    int64_t integer(const std::string& key, int64_t fallback) const;
    // Per-carrier lookup: "cN.key" first, then "key"
    double number(int carrier, const std::string& key, double fallback) const;
    int64_t integer(int carrier, const std::string& key, int64_t fallback) const;
    std::string text(int carrier, const std::string& key, const std::string& fallback) const;
    const std::vector<std::string>& lines(const std::string& key) const;
    std::vector<std::string> unused() const;

private:
    std::map<std::string, std::string> values_;
    std::map<std::string, std::vector<std::string>> repeated_;
    mutable std::map<std::string, bool> used_;
};

struct Scenario {
    std::string name;
    int64_t samples = 0;
    std::array<bool, kCarriers> enabled{};
    std::array<ChannelConfig, kCarriers> channel;
    std::array<CarrierRegisters, kCarriers> regs;
    std::array<int64_t, kCarriers> enable_at{};
    std::array<int64_t, kCarriers> delay_error{};
    std::array<bool, kCarriers> true_rho{};
    std::array<bool, kCarriers> true_freq{};
    std::array<bool, kCarriers> true_rate{};
    uint32_t reacq_rate = kReacqRateReset;
    std::vector<std::pair<int, Event>> events;
    // index bus stalls: records due in [start, end) are lost
    std::vector<std::pair<int64_t, int64_t>> stalls;
    std::vector<std::pair<int, int64_t>> corrupt;  // carrier, symbol
    std::vector<std::pair<int64_t, int64_t>> outages;  // front end, [start, end)
    std::vector<std::pair<int64_t, double>> jumps;  // sample, delay jump in samples
    // testbench only: a carrier's status strobe held off over [start, end),
    // so that the watchdog restarts it
    struct Hold {
        int carrier = 0;
        int64_t start = 0, end = 0;
    };
    std::vector<Hold> holds;
    struct Level {
        int64_t sample = 0;
        bool far = false;
        double db = 0.0;
        int64_t ramp = 0;  // samples, linear in dB from the previous level
    };
    std::vector<Level> levels;
    double required_db = 30.0;  // long runs: suppression over the steady state
    double steady_s = 2.0;      // long runs: least steady state
    double settle_s = 0.25;     // long runs: cancel mode before the steady state
    double rate_settle_s = 0.25;  // long runs: cancel mode before the rate and frequency figures
    int cancel_exits = 0;       // long runs: exits from cancel mode that the faults cause
    // Spans [start, end) that are fast-forwarded, each inside an outage or a stall
    std::vector<std::pair<int64_t, int64_t>> skips;
    bool impairment = false;
    // carrier is in `mode` at `sample`
    struct Expect {
        int carrier = 0;
        Mode mode = Mode::kPassThrough;
        int64_t sample = 0;
        std::string text;
    };
    std::vector<Expect> expects;
};

bool build_scenario(const CaseFile& cf, Scenario* sc, std::string* error);

}  // namespace gy
