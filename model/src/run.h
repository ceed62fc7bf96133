// ============================================================================
// run.h : scenario runner shared by vectors and long runs
// ============================================================================
#pragma once
#include <functional>

#include "scenario.h"

namespace gy {

struct RunSample {
    int64_t n = 0;
    std::array<C32, kCarriers> rx{};
    std::array<bool, kCarriers> present{};
    std::array<ChannelSample, kCarriers> channel{};
    SampleOut out;
};

struct RunLog {
    std::vector<std::pair<int, Event>> events;
    std::vector<Record> records;  // as delivered to the canceller, with the generator's numbers
};

// Drives the canceller from the generators sample by sample. `only` limits
// the run to one carrier (-1 for all).
class ScenarioRunner {
public:
    ScenarioRunner(const Scenario& sc, int only);
    ~ScenarioRunner();
    Canceller& canceller() { return canceller_; }
    const ChannelGenerator& generator(int c) const { return *gens_[size_t(c)]; }
    const RunLog& log() const { return log_; }
    void keep_log(bool keep) { keep_log_ = keep; }
    // Symbols by which the capture's numbers of a carrier's records fall
    // short of the generator's after index-bus losses (a multiple of 256)
    int64_t numbering_shortfall(int c) const { return shortfall_[size_t(c)]; }
    // Runs to the end of the scenario, calling `each` after every sample
    void run(const std::function<void(const RunSample&)>& each);

private:
    void schedule();
    bool stalled(int64_t stamp) const;
    void deliver(int carrier, std::vector<Record>& recs);
    void fast_forward(int64_t start, int64_t end, bool outage);
    int64_t number(int carrier, const Record& rec);

    const Scenario& sc_;
    int only_;
    Canceller canceller_;
    std::array<std::unique_ptr<ChannelGenerator>, kCarriers> gens_;
    RunLog log_;
    bool keep_log_ = false;
    std::array<int64_t, kCarriers> next_number_{};
    std::array<bool, kCarriers> numbered_{};
    std::array<bool, kCarriers> locked_{};
    std::array<int64_t, kCarriers> shortfall_{};
};

}  // namespace gy
