// ============================================================================
// model.h : bit-exact echo canceller model, public interface
// ============================================================================
#pragma once
#include <array>
#include <complex>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "gy/arith.h"

namespace gy {

// ---- numerology -------------------------------------------------------------
constexpr int kFftSize = 1024;
constexpr int kPrefix = 128;
constexpr int kSymbol = 1152;
constexpr int kActive = 840;
constexpr int kPilots = 70;
constexpr int kPilotSpacing = 12;
constexpr int kRecordBytes = 842;
constexpr int kCarriers = 4;
constexpr int kTaps = 12;
constexpr int kPhases = 128;
constexpr int kBufferSymbols = 8192;
constexpr int64_t kPositionModulus = int64_t(kSymbol) * kBufferSymbols;
constexpr int kFracBits = 40;
constexpr int64_t kOne = int64_t(1) << kFracBits;

// Record j must be stamped this many samples before the boundary at which its
// replica is built, or the row counts as a prefetch miss.
constexpr int64_t kRecordLead = 3 * kSymbol;

using Spectrum = std::array<C32, kFftSize>;

// Bin k (-512 to 511) of active subcarrier a, and back (-1 for inactive bins)
int active_bin(int a);
int active_index(int k);
inline int pilot_bin(int p) { return kPilotSpacing * p - 414; }
inline int bin_slot(int k) { return k & (kFftSize - 1); }
int bitrev10(int i);

// ---- 5 transforms -----------------------------------------------------------
// In place on x, element i holds bin bitrev10(i) afterwards (section 5.2)
// A watch notes the largest component of every stage before saturation
// (index 0 the input, s after the butterflies and factor of stage s), and the
// first stage whose values need more than bits[s] (0 for no limit).
struct EngineWatch {
    std::array<int, 11> bits{};
    std::array<int64_t, 11> peak{};
    int exceeded = 0;
};
void fft_engine(std::array<C32, kFftSize>& x, bool inverse, EngineWatch* watch = nullptr);
// Natural order in, natural bin order out (bin k at index k mod 1024)
Spectrum fft(const Spectrum& x, bool inverse);

// Replica IFFT with the bound of section 5.3: magnitudes of at most
// kReplicaBound, zeros at DC and outside the active bins, and stages 1 to 6
// within the bits of replica_watch(). replica_check returns 0, -1 for an input
// outside the bound, or the first stage that exceeds its bits. replica_ifft
// stops the model on either fault.
constexpr int kReplicaBound = 16385;
EngineWatch replica_watch();
bool replica_input_ok(const Spectrum& z);
int replica_check(const Spectrum& z, Spectrum* out, EngineWatch* watch);
Spectrum replica_ifft(const Spectrum& z);
// Spectrum whose value at element i after stage s of the inverse engine adds
// every active bin in phase, to about its bound at the given phase, from
// inputs of the given magnitude (at most 16,384 to stay within the bound)
Spectrum replica_aligned(int stage, int element, double phase, int32_t magnitude);

// ---- 6 replica path ---------------------------------------------------------
C32 constellation(uint8_t index);
// G_k for every bin, natural bin order, zero outside the active bins
Spectrum interpolate_gains(const std::array<C32, kPilots>& pilot_gain);
// Z for every bin, natural order, from 840 indices in subcarrier order
Spectrum replica_spectrum(const uint8_t* indices, const Spectrum& bin_gain);
// sat13 of the IFFT output, then the 1,152 samples of r[T_j + u]
std::array<C32, kSymbol> replica_symbol(const Spectrum& ifft_out);

// Read position, 24.40 in the registers, kept here with an unbounded integer
// part so that long runs do not wrap (the register shows it modulo
// kPositionModulus).
struct Position {
    int64_t whole = 0;
    uint64_t frac = 0;  // 40 bits
    void advance(int64_t delta);  // delta in 2^-40 sample
    int phase() const { return int((frac >> 33) & 127); }
    int64_t raw_offset(int64_t base) const;  // (P - base 2^40) in 2^-40, saturating
};
bool operator==(const Position& a, const Position& b);

// y of section 6.4 from the 12 stream samples r[t0-5 .. t0+6]
C32 interpolate(const C32* taps, int phase);
int nco_index(uint32_t theta);
C32 rotate(C32 y, uint32_t theta);
C32 residual(C32 rx, C32 replica);

// ---- 7 tracker ----------------------------------------------------------------
int32_t cordic_angle(int64_t x, int64_t y);

struct PilotError {
    uint32_t phi = 0;  // 24 bits
    int table_index = 0;
    C32 E;
    C32 S;
};
PilotError pilot_error(C32 R, int bin, int32_t A, uint32_t theta_c, uint8_t index);

// Q_tau pairs pilots kSlopeLag apart, so eps_tau spans 2^kSlopeShift pilot
// spacings
constexpr int kSlopeLag = 4;
constexpr int kSlopeShift = 2;

// CAR_RATE: bit 0 rate_on, bit 1 rate_hold, k_rate 7:4, rate_init 31:16
constexpr uint32_t kCarRateReset = 0x000000C1;

struct LoopParams {
    int kp_phi = 3, ki_phi = 7, kp_tau = 8, ki_tau = 15, k_fll = 2;
    int m_conv = 4, m_track = 9, k_est = 10;
    int n_fll = 64, n_gear = 512;
    int t_enter = 10, t_exit = 8, n_timeout = 0x2000;
    bool rate_on = true, rate_hold = false;
    int k_rate = 12;
    static LoopParams from_registers(uint32_t loop, uint32_t sequence, uint32_t thresh,
                                     uint32_t rate = kCarRateReset);
};

enum class TrackPhase { kFll, kConverge, kTrack };

struct TrackerState {
    std::array<C32, kPilots> gain_state{};  // 24-bit, 1.0 = 2^20
    int64_t a_avg = 0;
    int64_t b_avg = 0;
    int32_t last_angle = 0;
    bool last_valid = false;
};

struct TrackerInput {
    std::array<C32, kPilots> R{};          // pilot bins of the residual window
    std::array<uint8_t, kPilots> index{};  // pilot indices of the symbol
    std::array<C32, kPilots> G{};          // 18-bit gains that built the replica
    int32_t A = 0;                         // 2^-16 sample
    uint32_t theta_c = 0;                  // 2^-24 turn
    TrackPhase phase = TrackPhase::kFll;
};

struct TrackerOutput {
    std::array<PilotError, kPilots> pilot{};
    std::array<C32, kPilots> V{};
    std::array<C32, kPilots> U{};
    C64 Q_phi;
    C64 Q_tau;
    int32_t eps_phi = 0, eps_tau = 0, eps_f = 0;
    int64_t dtheta = 0;  // 2^-32 turn
    int64_t df = 0;      // 2^-32 turn per sample
    int64_t dP = 0;      // 2^-40 sample
    int64_t drho = 0;    // 2^-40 sample per sample
    int64_t dnu = 0;     // 2^-56 turn per sample per symbol
    bool rate_step = false;
    int64_t a_m = 0, b_m = 0;
    TrackerState next;
};

// One valid window, sections 7.2 to 7.6, as a pure function
TrackerOutput tracker_update(const TrackerState& state, const TrackerInput& in, const LoopParams& loop);
bool estimate_passes_entry(const TrackerState& s, int t_enter);
bool estimate_fails_exit(const TrackerState& s, int t_exit);
std::array<C32, kPilots> used_gains(const std::array<C32, kPilots>& gain_state);

// ---- 9 acquisition correlator -------------------------------------------------
constexpr int kLags = 1024;
constexpr int kSegment = 512;
constexpr int kSegments = 4;
constexpr int kRefLength = kSegment * kSegments;     // 2,048
constexpr int kRxLength = kRefLength + kLags;        // 3,072
constexpr int64_t kCorrelatorLatency = 16384;        // samples, capture end to result
constexpr int64_t kSearchSteps = 4095;               // largest abs(O) in windows of 1,024
constexpr int kOutageBits = 48;                      // span counted modulo 2^48 samples
constexpr int64_t kRestartWait = 2048;               // samples a watchdog restart waits for a boundary
constexpr int64_t kSearchReach = 511;                // lag window's own reach, the least bound
constexpr int64_t kBoundLimit = (int64_t(1) << 23) - 1;

// Complex sign: bit 1 set when the real part is negative, bit 0 likewise for
// the imaginary part
uint8_t complex_sign(C32 x);

struct CorrelationResult {
    std::array<int32_t, kLags> magnitude{};  // M(l), l = index - 512
    int peak_index = 0;
    int64_t total = 0;
    bool detected = false;
    int lag() const { return peak_index - kLags / 2; }
};
CorrelationResult correlate(const uint8_t* rx_sign, const uint8_t* ref_sign);
// Window offsets of the outward search for bound B (samples), in order
std::vector<int64_t> search_offsets(int64_t bound);
// B of section 9.3 for a span of samples (taken modulo 2^48) and REACQ_RATE
int64_t search_bound(uint64_t span, uint32_t reacq_rate);

// ---- registers and events -----------------------------------------------------
enum CarrierRegister : uint32_t {
    kCarControl = 0x00, kCarDelay = 0x01, kCarDelayFrac = 0x02, kCarRhoInit = 0x03,
    kCarFreqInit = 0x04, kCarGainInit = 0x05, kCarLoop = 0x06, kCarSequence = 0x07,
    kCarThresh = 0x08, kCarDelayAge = 0x17, kCarRate = 0x18, kCarRateEst = 0x19,
};
constexpr uint32_t kRegReacqRate = 0x000C;
constexpr uint32_t kReacqRateReset = 0x000487A4;   // 270 ns/s
constexpr uint32_t kReacqRateRelease10 = 0x00002AF3;  // 10 ns/s

// NCO frequency word: 32 integer and 16 fraction bits, 2^-48 turn per sample.
// The Doppler rate moves it no further than +-kFreqLimit (5,000.0 Hz).
constexpr int kFreqFracBits = 16;
constexpr int64_t kFreqLimit = int64_t(1073742) << kFreqFracBits;

// CAR_DELAY_AGE counts units of 2^16 nominal sample periods. delay_age gives
// the word for a CAR_DELAY written `samples` ago, as the mem domain sends it
// in every set (saturating), and delay_origin the origin that a set stamped
// `stamp` with age word `age` gives the carrier. The word reaches a carrier as
// a register write at offset kCarDelayAge with the set's stamp, and a
// carrier that never gets one keeps the origin 0.
constexpr int kAgeShift = 16;
uint32_t delay_age(int64_t samples);
int64_t delay_origin(int64_t stamp, uint32_t age);

struct CarrierRegisters {
    uint32_t control = 0x00004000;
    uint32_t delay = 0;
    uint32_t delay_frac = 0;
    uint32_t rho_init = 0;
    uint32_t freq_init = 0;
    uint32_t gain_init = 0x00002000;
    uint32_t loop = 0xA942F873;
    uint32_t sequence = 0x02000040;
    uint32_t thresh = 0x2000080A;
    uint32_t delay_age = 0;  // the last set's age word, taken at its stamp
    uint32_t rate = kCarRateReset;
    bool enable() const { return control & 1; }
    bool rate_on() const { return rate & 1; }
    int32_t rate_init() const { return int32_t(int16_t(rate >> 16)); }
    bool skip_acquisition() const { return (control >> 1) & 1; }
    int w() const;
    bool write(uint32_t offset, uint32_t value);
};

enum class EventType { kRegWrite, kIndexLoss, kIndexReturn, kFrontEndLoss, kFrontEndRelock, kProcReset, kRestart };
const char* event_name(EventType t);
bool parse_event_name(const std::string& name, EventType* t);

struct Event {
    int64_t stamp = 0;  // receive sample index at which it takes effect
    EventType type = EventType::kRegWrite;
    uint32_t address = 0;  // register address for kRegWrite
    uint32_t value = 0;
};

// One captured record, stamped with the sample at which its first byte was seen
struct Record {
    int carrier = 0;
    int64_t symbol = 0;
    int64_t stamp = 0;
    std::vector<uint8_t> bytes;
    bool schedule_ok = true;  // idx_carrier and framing checks of the capture
    bool stamped = true;      // false: stored while the processing domain was in reset
};

struct RecordCheck {
    bool length = false, carrier = false, sequence = false, checksum = false, pilots = false;
    bool valid() const { return length && carrier && sequence && checksum && pilots; }
    uint32_t flags() const;
};
// The length, checksum and pilot checks, which need the bytes alone
RecordCheck check_record_bytes(const std::vector<uint8_t>& bytes);

// ---- carrier ------------------------------------------------------------------
enum class Mode : int { kPassThrough = 0, kAcquire = 1, kConverge = 2, kCancel = 3 };
const char* mode_name(Mode m);

// Per-window internals handed to traces and vector files
struct WindowTrace {
    int carrier = 0;
    int64_t symbol = 0;
    int64_t start = 0;  // n_w
    bool valid = false;
    Mode mode = Mode::kPassThrough;
    TrackerInput in;
    TrackerOutput out;
    int64_t apply_symbol = 0;  // updates take effect at n_b of this symbol
};

struct SymbolStamp {
    int64_t symbol = 0;
    int64_t boundary = 0;  // n_b
};

// A correlator result as its carrier takes it at a boundary
struct CorrelationTrace {
    int carrier = 0;
    int64_t boundary = 0;  // n_b at which the result was taken
    int64_t capture = 0;   // n_c
    int64_t due = 0;       // D
    int64_t offset = 0;    // O
    CorrelationResult result;
};

// Test hook: phase added to the replica rotator, 2^-32 turn, per played symbol
using PhaseImpairment = std::function<uint32_t(int carrier, int64_t symbol)>;

class Carrier {
public:
    explicit Carrier(int index);

    int index() const { return index_; }
    Mode mode() const { return mode_; }
    const CarrierRegisters& registers() const { return regs_; }
    int w() const { return w_; }
    bool running() const { return running_; }
    const Position& position() const { return position_; }
    uint32_t theta() const { return theta_; }
    int32_t rho() const { return rho_; }
    int32_t freq() const { return int32_t(freq_ >> kFreqFracBits); }
    int64_t freq_word() const { return freq_; }
    int32_t rate() const { return nu_; }
    const TrackerState& tracker() const { return tracker_; }
    int64_t power_in() const { return power_in_avg_; }
    int64_t power_residual() const { return power_res_avg_; }
    bool last_record_invalid() const { return last_record_invalid_; }
    // Checks of the last record stored, as the capture flags them
    const RecordCheck& last_check() const { return last_check_; }
    int64_t acquired_lag() const { return acquired_lag_; }
    // Watchdog and fault restarts, counted in the mem domain
    int64_t restarts() const { return restarts_; }
    int64_t watchdog_restarts() const { return watchdog_restarts_; }
    uint32_t status() const;

    // Held delay of section 10.3 (H_w whole samples, H_f in 2^-16 sample),
    // the anchor pending after a front-end loss, the origin of CAR_DELAY
    // (section 10.5, modulo 2^48) and the bound B of the last entry into
    // acquire mode
    int64_t held_delay() const { return held_whole_; }
    uint32_t held_delay_frac() const { return held_frac_; }
    bool anchor_pending() const { return anchor_pending_; }
    int64_t delay_origin() const { return origin_; }
    int64_t search_bound() const { return bound_; }
    // Position as a real number of transmit samples, integer part unbounded
    double position_samples() const;

    // Results of the last sample
    C32 last_replica() const { return replica_; }
    C32 last_residual() const { return residual_; }
    C32 last_output() const { return output_; }

private:
    friend class Canceller;
    struct StoredRecord {
        int64_t stamp = 0;
        bool valid = false;
        std::array<uint8_t, kActive> index{};
    };
    struct Built {
        int64_t symbol = 0;
        Mode mode = Mode::kPassThrough;
        bool valid = false;
        std::array<C32, kSymbol> r{};
        std::array<C32, kPilots> G{};
        std::array<uint8_t, kPilots> pilot_index{};
    };
    struct Pending {
        int64_t symbol = 0;
        int64_t dtheta = 0, df = 0, dP = 0, drho = 0, dnu = 0;
        bool rate_step = false;
        bool enter_cancel = false, leave_cancel = false;
    };
    struct Window {
        bool active = false;
        int64_t symbol = 0;
        int64_t start = 0;
        int count = 0;
        bool clean = true;
        Mode mode_start = Mode::kPassThrough;
        int32_t A = 0;
        uint32_t theta_c = 0;
        Spectrum samples{};
    };

    void reset();
    void register_write(uint32_t offset, uint32_t value, int64_t stamp);
    void watchdog_restart(int64_t n);
    void apply_registers();
    void add_record(const Record& rec);
    const StoredRecord* record_for(int64_t symbol) const;
    void build(int64_t symbol, Mode mode, int64_t boundary_sample);
    const Built* built(int64_t symbol) const;
    C32 stream(int64_t t) const;
    void clear_stream();
    void restart_stream();
    void start_from_records(int64_t n);
    void anchor(int64_t n);
    void hold_delay(int64_t n);
    void enter_acquire(uint64_t span);
    void enter_converge();
    void drop_correlator();
    void enter_fault(int64_t n);
    void index_loss(int64_t n);
    void index_return(int64_t n);
    void frontend_loss(int64_t n);
    void frontend_relock(int64_t n);
    void rebase();
    void boundary(int64_t n, int64_t symbol);
    void add_rate();
    void load_rate();
    void window_sample(int64_t n, C32 res, bool clean);
    void finish_window();
    void meter(C32 rx, C32 res);
    void step(int64_t n, C32 rx, bool rx_present);
    void skip(int64_t n, int64_t samples);
    int64_t boundary_target() const { return next_symbol_ * kSymbol; }

    int index_;
    CarrierRegisters regs_;
    CarrierRegisters shadow_;
    bool write_pending_ = false;
    bool restart_pending_ = false;
    int64_t restart_from_ = 0;
    int64_t restarts_ = 0;
    int64_t watchdog_restarts_ = 0;
    LoopParams loop_;
    int w_ = 64;
    Mode mode_ = Mode::kPassThrough;

    // position, phase and stream
    bool running_ = false;
    bool just_loaded_ = false;
    Position position_;
    uint32_t theta_ = 0;
    int32_t rho_ = 0;
    int64_t freq_ = 0;  // 48 bits, 2^-48 turn per sample
    int32_t nu_ = 0;    // 24 bits, 2^-56 turn per sample per symbol
    int64_t next_symbol_ = 0;
    std::deque<Built> built_;
    bool deferred_build_ = false;
    int64_t deferred_symbol_ = 0;
    Mode deferred_mode_ = Mode::kPassThrough;
    int64_t deferred_boundary_ = 0;

    // tracker
    int64_t window_symbol_ = 0;
    Window window_;
    std::deque<Pending> pending_;
    TrackerState tracker_;
    int valid_windows_ = 0;
    int64_t converge_symbols_ = 0;
    bool last_record_invalid_ = false;

    // records
    std::map<int64_t, StoredRecord> records_;
    int64_t last_stamped_ = 0;
    int64_t last_stamp_ = 0;  // n_j of last_stamped_
    bool has_record_ = false;
    int64_t expected_symbol_ = -1;  // number the capture expects next, -1 none
    RecordCheck last_check_;

    // record numbers against the playing symbol, section 11.1
    bool rebase_on_ = true;
    uint16_t record_lag_ = 0;
    bool awaiting_return_record_ = false;
    bool rebase_pending_ = false;
    bool rebase_wait_ = false;
    int64_t rebase_step_ = 0;
    int64_t symbol_before_ = 0;

    // faults
    bool index_lost_ = false;
    bool frontend_lost_ = false;
    bool needs_new_records_ = false;
    int64_t index_return_ = -1;
    int64_t fault_start_ = -1;
    int64_t fault_end_ = -1;
    uint32_t reacq_rate_ = kReacqRateReset;

    // held delay, anchor and origin of CAR_DELAY
    bool anchor_on_ = true;
    bool anchor_pending_ = false;
    int64_t held_whole_ = 0;
    uint32_t held_frac_ = 0;
    int64_t origin_ = 0;
    int64_t bound_ = 0;

    // acquisition
    bool acq_request_ = false;
    bool acq_granted_ = false;
    bool acq_capture_ = false;
    bool acq_result_ready_ = false;
    bool correlator_released_ = false;
    int acq_step_ = 0;
    std::vector<int64_t> acq_offsets_{0};
    int64_t acq_offset_ = 0;
    int64_t acq_ref_start_ = 0, acq_rx_start_ = 0, acq_done_ = 0;
    std::vector<uint8_t> acq_ref_, acq_rx_;
    CorrelationResult acq_result_;
    int64_t acquired_lag_ = 0;

    // meters
    int64_t power_in_sum_ = 0, power_res_sum_ = 0;
    int64_t power_in_avg_ = 0, power_res_avg_ = 0;
    int meter_count_ = 0;

    C32 replica_, residual_, output_;
    std::function<void(const WindowTrace&)> trace_;
    std::function<void(const SymbolStamp&)> boundary_trace_;
    std::function<void(const CorrelationTrace&)> correlation_trace_;
    PhaseImpairment impairment_;
    int64_t acq_capture_at_ = 0;
};

struct SampleOut {
    std::array<C32, kCarriers> output{};
    std::array<C32, kCarriers> replica{};
    std::array<C32, kCarriers> residual{};
    std::array<Mode, kCarriers> mode{};
};

class Canceller {
public:
    Canceller();

    // Inputs stamped at or after the current sample
    void add_record(const Record& rec);
    void add_event(int carrier, const Event& ev);  // carrier -1 for global events
    void step(const std::array<C32, kCarriers>& rx, SampleOut* out);
    // Slots without receive samples (a front-end outage): every carrier runs
    // on for `samples` slots with zero output and no boundary other than the
    // Doppler rate's step of section 7.9, and the events
    // and records stamped inside the span are applied at their stamps, as in
    // step(). A long outage can be skipped in one call. The last symbols
    // before the relock, at least a round trip of them, must then be skipped
    // or stepped with their records, so that the delay buffer holds what the
    // carriers need after the relock. *out reads zero in every field.
    void skip(int64_t samples, SampleOut* out = nullptr);

    int64_t sample() const { return n_; }
    const Carrier& carrier(int c) const { return *carriers_[c]; }
    bool index_bus_up() const { return !index_lost_; }
    bool frontend_present() const { return !frontend_lost_; }
    uint32_t reacq_rate() const { return reacq_rate_; }
    // CORR_OWNER: bits 1:0 the carrier that holds or last held the
    // correlator, bit 2 held
    uint32_t correlator_owner() const { return uint32_t(correlator_owner_ >= 0) << 2 | uint32_t(correlator_last_); }

    void set_window_trace(std::function<void(const WindowTrace&)> f);
    void set_boundary_trace(std::function<void(int, const SymbolStamp&)> f);
    void set_correlation_trace(std::function<void(const CorrelationTrace&)> f);
    void set_phase_impairment(PhaseImpairment f);
    // Test hook: without the rebase of section 11.1 the carriers keep the
    // numbers they had before an index-bus loss
    void set_record_rebase(bool on);
    // Test hook, on by default: off gives release 1.0's rule after a
    // front-end loss, no anchor and the position advanced over the outage
    void set_frontend_anchor(bool on);

private:
    void apply_event(int carrier, const Event& ev);
    void take_inputs();
    void arbitrate();

    int64_t n_ = 0;
    uint32_t reacq_rate_ = kReacqRateReset;
    bool index_lost_ = false;
    bool frontend_lost_ = false;
    int correlator_owner_ = -1;
    int correlator_next_ = 0;
    int correlator_last_ = 0;
    std::array<std::unique_ptr<Carrier>, kCarriers> carriers_;
    std::multimap<int64_t, std::pair<int, Event>> events_;
    std::multimap<int64_t, Record> records_;
};

// ---- channel generator ----------------------------------------------------------
struct Path {
    double delay = 0.0;  // samples
    std::complex<double> gain{1.0, 0.0};
};

struct ChannelConfig {
    uint64_t seed = 1;
    int carrier = 0;
    double round_trip = 0.0;       // seconds at the start
    double delay_rate = 0.0;       // seconds per second
    double clock_ppm = 0.0;        // ASIC transmit clock against the front end
    double doppler = 0.0;          // Hz
    double phase = 0.0;            // rad
    std::vector<Path> multipath{{0.0, {1.0, 0.0}}};
    double echo_rms = 512.0;       // LSB, complex
    double far_db = -10.0;         // far carrier against the echo
    double far_clock_ppm = 0.0;
    double far_doppler = 0.0;
    double far_offset = 0.0;       // far symbol timing, samples
    // Local oscillator against the front end. In holdover the slots run on
    // it, (1 + lo_ppm 1e-6) slots to one front-end sample period, so n counts
    // slots while the echo, the far carrier and the ASIC keep front-end time.
    double lo_ppm = 0.0;
    double noise_db = -25.0;       // white noise against the echo
    // Inclined orbit: the one-way range along the line of sight swings by
    // orbit_amplitude sin(2 pi t / orbit_period + orbit_phase) about its value
    // at t = 0, which moves the round trip by twice that over c and the echo's
    // frequency by -orbit_carrier_sum times the range rate over c.
    double orbit_amplitude = 0.0;   // m
    double orbit_phase = 0.0;       // rad at front-end time zero
    double orbit_period = 86164.0;  // s, one sidereal day
    double orbit_carrier_sum = 26e9;  // Hz, uplink plus downlink
    bool far_enabled = true;
    bool noise_enabled = true;
    int64_t record_lead = kSymbol;  // record ahead of its symbol, samples
    double tx_origin = kSymbol + 64;  // receive sample at which transmit sample 0 leaves
    int64_t capture_latency = 4;    // first byte to stamp, samples
    double sample_rate = 20e6;
};

// One receive sample of one carrier with the components kept apart
struct ChannelSample {
    C32 rx;
    std::complex<double> echo;
    std::complex<double> far;
    std::complex<double> noise;
};

class ChannelGenerator {
public:
    explicit ChannelGenerator(const ChannelConfig& cfg);
    ~ChannelGenerator();
    ChannelGenerator(const ChannelGenerator&) = delete;
    ChannelGenerator& operator=(const ChannelGenerator&) = delete;

    // Receive sample n (called with n = 0, 1, 2, ...); records stamped at n
    // are appended to `records`
    ChannelSample step(std::vector<Record>* records);
    // Slots from the next one on run on the local oscillator (true) or on
    // the front-end clock again (false). The caller marks every front-end
    // outage so, and the records keep arriving, stamped in slots.
    void set_holdover(bool on);
    bool holdover() const;
    // Advance by `samples` slots without receive samples. With `records` the
    // records stamped in them are appended. Without, the span is fast-forwarded
    // and its symbols are never drawn, which stops the model with an error if
    // the echo or a record needs one of them later, so a fast-forward must end
    // at least a round trip before the next receive sample.
    void skip(int64_t samples, std::vector<Record>* records);
    // Add a delay jump, samples, from the next sample on (test scenarios)
    void jump_delay(double samples);
    // Change the echo or far carrier level, dB against the configured level
    void set_level(bool far, double db);

    // Transmit position of the echo at slot n, in transmit samples, the true
    // value against which a carrier's position_samples() is measured
    double echo_position(double n) const;
    // Front-end time of slot n, in front-end sample periods, and back
    double frontend_time(double n) const;
    double slot_at(double time) const;
    int64_t record_stamp(int64_t symbol) const;
    // CAR_DELAY and CAR_DELAY_FRAC that make P(n) = T_j + n - n_j - D exact
    // when acquisition starts at n from record j, the last stamped at or
    // before n
    void nominal_delay(int64_t n, uint32_t* delay, uint32_t* frac) const;
    // CAR_RHO_INIT and CAR_FREQ_INIT of the true channel at the start
    int32_t true_rho() const;
    int32_t true_freq() const;
    // The true channel at slot n: position rate (2^-40 sample per sample),
    // frequency (Hz) and Doppler rate (Hz/s), from the orbit's motion, the
    // fixed delay rate and the fixed offset
    double true_rho_at(double n) const;
    double true_frequency(double n) const;
    double true_doppler_rate(double n) const;
    // rate_init of CAR_RATE for the Doppler rate at slot n, 16 bits
    uint16_t true_rate_init(double n) const;
    // Round-trip change of the orbit since t = 0, seconds, at front-end time t
    double orbit_delay(double t) const;
    const ChannelConfig& config() const { return cfg_; }

private:
    Record make_record(int64_t symbol) const;

    struct Impl;
    ChannelConfig cfg_;
    std::unique_ptr<Impl> impl_;
};

}  // namespace gy
