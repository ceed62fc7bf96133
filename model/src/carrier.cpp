// ============================================================================
// carrier.cpp : per-carrier chain, modes, faults and the canceller
// ============================================================================
#include <algorithm>
#include <cstring>
#include <utility>

#include "gy/model.h"

namespace gy {

// ---- names ----------------------------------------------------------------------
const char* mode_name(Mode m) {
    switch (m) {
    case Mode::kPassThrough: return "pass";
    case Mode::kAcquire: return "acquire";
    case Mode::kConverge: return "converge";
    case Mode::kCancel: return "cancel";
    }
    return "?";
}

const char* event_name(EventType t) {
    switch (t) {
    case EventType::kRegWrite: return "write";
    case EventType::kIndexLoss: return "index_loss";
    case EventType::kIndexReturn: return "index_return";
    case EventType::kFrontEndLoss: return "frontend_loss";
    case EventType::kFrontEndRelock: return "frontend_relock";
    case EventType::kProcReset: return "proc_reset";
    case EventType::kRestart: return "restart";
    }
    return "?";
}

bool parse_event_name(const std::string& name, EventType* t) {
    for (EventType e : {EventType::kRegWrite, EventType::kIndexLoss, EventType::kIndexReturn,
                        EventType::kFrontEndLoss, EventType::kFrontEndRelock, EventType::kProcReset,
                        EventType::kRestart})
        if (name == event_name(e)) {
            *t = e;
            return true;
        }
    return false;
}

// ---- registers ------------------------------------------------------------------
int CarrierRegisters::w() const { return int((control >> 8) & 0xFF); }

bool CarrierRegisters::write(uint32_t offset, uint32_t value) {
    switch (offset) {
    case kCarControl: control = value & 0xFF03; return true;
    case kCarDelay: delay = value & 0xFFFFFF; return true;
    case kCarDelayFrac: delay_frac = value & 0xFFFF; return true;
    case kCarRhoInit: rho_init = value; return true;
    case kCarFreqInit: freq_init = value; return true;
    case kCarGainInit: gain_init = value; return true;
    case kCarLoop: loop = value; return true;
    case kCarSequence: sequence = value & 0x0FFF0FFF; return true;
    case kCarThresh: thresh = value & 0xFFFF3F3F; return true;
    case kCarDelayAge: delay_age = value; return true;
    case kCarRate: rate = value & 0xFFFF00F3; return true;
    default: return false;
    }
}

uint32_t delay_age(int64_t samples) {
    return uint32_t(std::min<int64_t>(std::max<int64_t>(samples, 0) >> kAgeShift, 0xFFFFFFFF));
}

int64_t delay_origin(int64_t stamp, uint32_t age) {
    const uint64_t mask = (uint64_t(1) << kOutageBits) - 1;
    return int64_t((uint64_t(stamp) - (uint64_t(age) << kAgeShift)) & mask);
}

uint32_t RecordCheck::flags() const {
    return uint32_t(valid()) | uint32_t(length) << 1 | uint32_t(carrier) << 2 | uint32_t(sequence) << 3 |
           uint32_t(checksum) << 4 | uint32_t(pilots) << 5;
}

// ---- carrier state ----------------------------------------------------------------
Carrier::Carrier(int index) : index_(index) { apply_registers(); }

// A processing reset returns the carrier's copy of its registers to the
// reset values, so the carrier stays disabled until the mem domain's resend
// is applied at its own stamp. The delay buffer and the capture's sequence
// check live in the mem and idx domains and are kept. The carrier forgets
// which record it saw last, so it starts only from a record stamped after
// the reset.
void Carrier::reset() {
    Carrier fresh(index_);
    fresh.records_ = std::move(records_);
    fresh.expected_symbol_ = expected_symbol_;
    fresh.trace_ = trace_;
    fresh.boundary_trace_ = boundary_trace_;
    fresh.correlation_trace_ = correlation_trace_;
    fresh.impairment_ = impairment_;
    fresh.rebase_on_ = rebase_on_;
    fresh.anchor_on_ = anchor_on_;
    fresh.restarts_ = restarts_;
    fresh.watchdog_restarts_ = watchdog_restarts_;
    fresh.apply_registers();
    *this = std::move(fresh);
}

uint32_t Carrier::status() const { return uint32_t(mode_) | uint32_t(last_record_invalid_) << 2; }

double Carrier::position_samples() const { return double(position_.whole) + double(position_.frac) / double(kOne); }

// The age word sets the origin at the sample it is given, running or not.
// The replay gives it where the design applied the set (specification 10.5),
// while a scenario gives it at the write's stamp.
void Carrier::register_write(uint32_t offset, uint32_t value, int64_t stamp) {
    if (offset == kCarDelayAge) {
        regs_.delay_age = shadow_.delay_age = value;
        origin_ = gy::delay_origin(stamp, value);
        return;
    }
    shadow_.write(offset, value);
    if (running_) {
        write_pending_ = true;
    } else {
        regs_ = shadow_;
        apply_registers();
    }
}

// A carrier that is not running has nothing to restart
void Carrier::watchdog_restart(int64_t n) {
    if (running_ && !restart_pending_) {
        restart_pending_ = true;
        restart_from_ = n;
    }
}

void Carrier::apply_registers() {
    loop_ = LoopParams::from_registers(regs_.loop, regs_.sequence, regs_.thresh, regs_.rate);
    if (mode_ == Mode::kPassThrough && regs_.w() >= 16 && regs_.w() <= 128)
        w_ = regs_.w();
}

// ---- records ----------------------------------------------------------------------
RecordCheck check_record_bytes(const std::vector<uint8_t>& bytes) {
    RecordCheck chk;
    chk.length = bytes.size() == size_t(kRecordBytes);
    if (chk.length) {
        uint8_t x = 0;
        for (int i = 0; i < kRecordBytes - 1; ++i)
            x ^= bytes[i];
        chk.checksum = x == bytes[kRecordBytes - 1];
        chk.pilots = true;
        for (int p = 0; p < kPilots; ++p) {
            const uint8_t v = bytes[1 + active_index(pilot_bin(p))];
            if (v != 0x00 && v != 0x0F && v != 0xF0 && v != 0xFF)
                chk.pilots = false;
        }
    }
    return chk;
}

void Carrier::add_record(const Record& rec) {
    RecordCheck chk = check_record_bytes(rec.bytes);
    chk.carrier = rec.schedule_ok && rec.carrier == index_;

    // A record that the locked capture takes into its slot is numbered one
    // more than the last of its carrier, so its sequence byte must match
    // that number. Before the lock the number follows the byte forward from
    // the reference and the check passes only on the reference itself, which
    // moves with a good checksum and by one otherwise. The first record
    // after a reset or a return passes.
    const int seq = rec.bytes.empty() ? -1 : rec.bytes[0];
    const bool first = expected_symbol_ < 0;
    chk.sequence = first || (seq == int(rec.symbol & 255) && (rec.schedule_ok || rec.symbol == expected_symbol_));
    expected_symbol_ = (first || rec.schedule_ok || chk.checksum ? rec.symbol : expected_symbol_) + 1;

    last_check_ = chk;

    StoredRecord s;
    s.stamp = rec.stamp;
    s.valid = chk.valid();
    if (chk.length)
        std::memcpy(s.index.data(), rec.bytes.data() + 1, kActive);
    records_[rec.symbol] = s;
    if (rec.stamped) {
        last_stamped_ = rec.symbol;
        last_stamp_ = rec.stamp;
        has_record_ = true;

        // The first record after an index-bus return moves a running
        // carrier's numbers by the multiple of 256 that keeps its lag behind
        // the records. Every other record taken while running sets the lag.
        const int64_t playing = floor_div(position_.whole, kSymbol);
        if (awaiting_return_record_) {
            awaiting_return_record_ = false;
            if (running_ && rebase_on_) {
                const int64_t miss = rec.symbol - playing - int16_t(record_lag_);
                rebase_step_ = miss - int8_t(uint8_t(miss));
                rebase_pending_ = true;
                rebase_wait_ = true;
            }
        } else if (running_) {
            record_lag_ = uint16_t(rec.symbol - playing);
        }
    }
    // the delay buffer holds the last kBufferSymbols symbols of each carrier
    while (!records_.empty() && records_.begin()->first <= rec.symbol - kBufferSymbols)
        records_.erase(records_.begin());
}

const Carrier::StoredRecord* Carrier::record_for(int64_t symbol) const {
    auto it = records_.find(symbol);
    return it == records_.end() ? nullptr : &it->second;
}

// ---- replica stream ----------------------------------------------------------------
void Carrier::build(int64_t symbol, Mode mode, int64_t boundary_sample) {
    Built b;
    b.symbol = symbol;
    b.mode = mode;
    const StoredRecord* rec = record_for(symbol);
    const bool usable = rec && rec->valid && rec->stamp + kRecordLead <= boundary_sample;
    if (mode != Mode::kPassThrough && usable) {
        if (mode == Mode::kAcquire) {
            b.G.fill(C32{1 << 14, 0});
        } else {
            b.G = used_gains(tracker_.gain_state);
        }
        for (int p = 0; p < kPilots; ++p)
            b.pilot_index[p] = rec->index[active_index(pilot_bin(p))];
        const Spectrum z = replica_spectrum(rec->index.data(), interpolate_gains(b.G));
        b.r = replica_symbol(replica_ifft(z));
        b.valid = true;
    }
    last_record_invalid_ = !usable;
    built_.push_back(b);
    while (built_.size() > 3)
        built_.pop_front();
}

const Carrier::Built* Carrier::built(int64_t symbol) const {
    for (const Built& b : built_)
        if (b.symbol == symbol)
            return &b;
    return nullptr;
}

C32 Carrier::stream(int64_t t) const {
    const int64_t s = floor_div(t, kSymbol);
    const Built* b = built(s);
    if (!b || !b->valid)
        return C32{};
    return b->r[size_t(t - s * kSymbol)];
}

void Carrier::clear_stream() {
    built_.clear();
    pending_.clear();
    deferred_build_ = false;
    window_.active = false;
}

void Carrier::restart_stream() {
    clear_stream();
    const int64_t current = floor_div(position_.whole, kSymbol);
    next_symbol_ = current + 1;
    window_symbol_ = current + 1;
}

// ---- mode entries --------------------------------------------------------------------
void Carrier::start_from_records(int64_t n) {
    position_.whole = last_stamped_ * kSymbol + (n - last_stamp_ - int64_t(regs_.delay));
    position_.frac = uint64_t(regs_.delay_frac) << 24;
    theta_ = 0;
    rho_ = int32_t(regs_.rho_init);
    load_rate();
    running_ = true;
    just_loaded_ = true;
    fault_start_ = -1;
    anchor_pending_ = false;
    record_lag_ = uint16_t(last_stamped_ - floor_div(position_.whole, kSymbol));
    restart_stream();
    if (regs_.skip_acquisition()) {
        enter_converge();
    } else {
        enter_acquire(uint64_t(n - origin_));
    }
}

// A start from the held delay and the last record, in pass-through
void Carrier::anchor(int64_t n) {
    position_.whole = last_stamped_ * kSymbol + (n - last_stamp_ - held_whole_);
    position_.frac = uint64_t(held_frac_) << 24;
    theta_ = 0;
    anchor_pending_ = false;
    record_lag_ = uint16_t(last_stamped_ - floor_div(position_.whole, kSymbol));
    restart_stream();
}

// The delay that CAR_DELAY would need for a start at n to give P(n)
void Carrier::hold_delay(int64_t n) {
    if (!running_ || frontend_lost_ || anchor_pending_ || index_lost_ || awaiting_return_record_ || rebase_pending_)
        return;
    const int64_t delay = last_stamped_ * kSymbol + (n - last_stamp_) - position_.whole;
    held_whole_ = delay - floor_div(delay, kPositionModulus) * kPositionModulus;
    held_frac_ = uint32_t(position_.frac >> 24);
}

void Carrier::enter_acquire(uint64_t span) {
    mode_ = Mode::kAcquire;
    bound_ = gy::search_bound(span, reacq_rate_);
    acq_offsets_ = search_offsets(bound_);
    acq_step_ = 0;
    drop_correlator();
    acq_request_ = true;
}

void Carrier::enter_converge() {
    mode_ = Mode::kConverge;
    const C32 g{int32_t(int16_t(regs_.gain_init & 0xFFFF)) * 64, int32_t(int16_t(regs_.gain_init >> 16)) * 64};
    tracker_ = TrackerState{};
    tracker_.gain_state.fill(g);
    theta_ = 0;
    valid_windows_ = 0;
    converge_symbols_ = 0;
    drop_correlator();
}

void Carrier::drop_correlator() {
    acq_request_ = false;
    acq_granted_ = false;
    acq_capture_ = false;
    acq_result_ready_ = false;
    correlator_released_ = true;
}

void Carrier::enter_fault(int64_t n) {
    if (mode_ != Mode::kPassThrough || running_) {
        mode_ = Mode::kPassThrough;
        drop_correlator();
        clear_stream();
    }
    if (fault_start_ < 0) {
        fault_start_ = n;
        fault_end_ = n;
    }
}

// A carrier that is not running at the return starts only from a record
// stamped after it.
void Carrier::index_loss(int64_t n) {
    index_lost_ = true;
    needs_new_records_ = true;
    has_record_ = false;
    awaiting_return_record_ = false;
    enter_fault(n);
}

void Carrier::index_return(int64_t n) {
    index_lost_ = false;
    index_return_ = n;
    awaiting_return_record_ = true;
    expected_symbol_ = -1;
    fault_end_ = std::max(fault_end_, n);
}

void Carrier::frontend_loss(int64_t n) {
    frontend_lost_ = true;
    if (running_ && anchor_on_)
        anchor_pending_ = true;
    enter_fault(n);
}

void Carrier::frontend_relock(int64_t n) {
    frontend_lost_ = false;
    fault_end_ = std::max(fault_end_, n);
}

// Applied in the sample after the record that set it, after that sample's
// boundary, as the design loads it with that sample's advance. No carrier
// re-enters acquire mode while a rebase is pending.
void Carrier::rebase() {
    rebase_pending_ = false;
    if (!running_)
        return;
    position_.whole += rebase_step_ * kSymbol;
    next_symbol_ += rebase_step_;
    window_symbol_ += rebase_step_;
}

// ---- Doppler rate ------------------------------------------------------------------------
// The rate never moves f beyond the limit, and never pulls back a frequency
// that the loop has placed beyond it.
void Carrier::add_rate() {
    const int64_t r = rnd(nu_, 8);
    if (r >= 0)
        freq_ = std::min(freq_ + r, std::max(freq_, kFreqLimit));
    else
        freq_ = std::max(freq_ + r, std::min(freq_, -kFreqLimit));
}

// Integer part from CAR_FREQ_INIT with a zero fraction, and rate_init
void Carrier::load_rate() {
    freq_ = int64_t(int32_t(regs_.freq_init)) * (int64_t(1) << kFreqFracBits);
    nu_ = regs_.rate_init() * 256;
}

// ---- boundary ---------------------------------------------------------------------------
void Carrier::boundary(int64_t n, int64_t symbol) {
    if (boundary_trace_)
        boundary_trace_(SymbolStamp{symbol, n});

    // loop steps from window symbol - 2
    while (!pending_.empty() && pending_.front().symbol < symbol)
        pending_.pop_front();
    bool enter_cancel = false, leave_cancel = false;
    if (!pending_.empty() && pending_.front().symbol == symbol) {
        const Pending& p = pending_.front();
        position_.advance(p.dP);
        theta_ += uint32_t(p.dtheta);
        rho_ = int32_t(sat(int64_t(rho_) + p.drho, 32));
        if (regs_.rate_on() && p.rate_step)
            nu_ = int32_t(sat(int64_t(nu_) + p.dnu, 24));
        const int64_t whole = sat((freq_ >> kFreqFracBits) + p.df, 32);
        freq_ = whole * (int64_t(1) << kFreqFracBits) + (freq_ & ((int64_t(1) << kFreqFracBits) - 1));
        enter_cancel = p.enter_cancel;
        leave_cancel = p.leave_cancel;
        pending_.pop_front();
    }
    if (regs_.rate_on())
        add_rate();

    // watchdog restart, then the register writes that came with it
    const bool restart = restart_pending_;
    restart_pending_ = false;
    if (restart) {
        ++restarts_;
        ++watchdog_restarts_;
    }
    if (write_pending_ || restart) {
        if (write_pending_) {
            regs_ = shadow_;
            write_pending_ = false;
            apply_registers();
        }
        if (restart || !regs_.enable()) {
            mode_ = Mode::kPassThrough;
            running_ = false;
            anchor_pending_ = false;
            drop_correlator();
            clear_stream();
            fault_start_ = -1;
            return;
        }
    }

    // a window is only taken for a symbol whose boundary it follows
    if (!window_.active && window_symbol_ < symbol)
        window_symbol_ = symbol;
    const Built* now = built(symbol);

    // mode changes
    switch (mode_) {
    case Mode::kPassThrough:
        if (fault_start_ >= 0 && !index_lost_ && !frontend_lost_ && !rebase_pending_) {
            // The anchor boundary builds nothing and is no re-entry
            if (anchor_pending_) {
                if (has_record_)
                    anchor(n);
                break;
            }
            const StoredRecord* rec = record_for(symbol);
            if (!needs_new_records_ || (rec && rec->stamp >= index_return_)) {
                needs_new_records_ = false;
                const uint64_t outage = uint64_t(fault_end_ - fault_start_);
                fault_start_ = -1;
                ++restarts_;
                enter_acquire(outage);
            }
        }
        break;
    case Mode::kAcquire:
        if (acq_result_ready_ && n >= acq_done_) {
            const CorrelationResult res = acq_result_;
            const int64_t lag = acq_offset_ + res.lag();
            acq_result_ready_ = false;
            if (correlation_trace_)
                correlation_trace_(CorrelationTrace{index_, n, acq_capture_at_, acq_done_, acq_offset_, res});
            if (res.detected) {
                position_.whole += lag;
                record_lag_ = uint16_t(record_lag_ + symbol_before_ - floor_div(position_.whole, kSymbol));
                restart_stream();
                enter_converge();
                acquired_lag_ = lag;
                return;
            }
            acq_step_ = (acq_step_ + 1) % int(acq_offsets_.size());
            drop_correlator();
            acq_request_ = true;
        }
        break;
    case Mode::kConverge:
        if (enter_cancel) {
            mode_ = Mode::kCancel;
        } else if (loop_.n_timeout != 0 && ++converge_symbols_ >= 4 * int64_t(loop_.n_timeout)) {
            rho_ = int32_t(regs_.rho_init);
            load_rate();
            enter_acquire(0);
        }
        break;
    case Mode::kCancel:
        if (leave_cancel || !now || !now->valid) {
            mode_ = Mode::kConverge;
            converge_symbols_ = 0;
        }
        break;
    }

    // acquisition capture starts on a built symbol
    if (mode_ == Mode::kAcquire && acq_granted_ && !acq_capture_ && !acq_result_ready_ && now && now->valid) {
        acq_offset_ = acq_offsets_[size_t(acq_step_)];
        acq_capture_at_ = n;
        acq_ref_start_ = n + std::max<int64_t>(0, acq_offset_ + kLags / 2 - 1);
        acq_rx_start_ = acq_ref_start_ - acq_offset_ - (kLags / 2 - 1);
        acq_ref_.assign(kRefLength, 0);
        acq_rx_.assign(kRxLength, 0);
        acq_capture_ = true;
    }

    // replica of the next symbol
    if (mode_ != Mode::kPassThrough) {
        if (window_.active && window_.symbol == symbol - 1) {
            deferred_build_ = true;
            deferred_symbol_ = symbol + 1;
            deferred_mode_ = mode_;
            deferred_boundary_ = n;
        } else {
            build(symbol + 1, mode_, n);
        }
    }
}

// ---- window -------------------------------------------------------------------------------
void Carrier::window_sample(int64_t n, C32 res, bool clean) {
    if (!window_.active) {
        if (position_.whole < window_symbol_ * kSymbol + w_)
            return;
        window_.active = true;
        window_.symbol = window_symbol_;
        window_.start = n;
        window_.count = 0;
        window_.clean = true;
        window_.mode_start = mode_;
    }
    window_.samples[size_t(window_.count)] = C32{res.re, res.im};
    window_.clean = window_.clean && clean;
    if (window_.count == kFftSize / 2) {
        const int64_t raw = position_.raw_offset(window_.symbol * kSymbol + kPrefix + kFftSize / 2);
        window_.A = int32_t(sat(raw >> 24, 24));
        window_.theta_c = theta_ >> 8;
    }
    if (++window_.count == kFftSize)
        finish_window();
}

void Carrier::finish_window() {
    window_.active = false;
    const int64_t m = window_.symbol;
    window_symbol_ = m + 1;

    const Built* b = built(m);
    const bool tracking = mode_ == Mode::kConverge || mode_ == Mode::kCancel;
    const bool valid = tracking && window_.clean && b && b->valid && b->mode != Mode::kAcquire &&
                       window_.mode_start == mode_;

    WindowTrace tr;
    tr.carrier = index_;
    tr.symbol = m;
    tr.start = window_.start;
    tr.valid = valid;
    tr.mode = mode_;
    tr.apply_symbol = m + 2;

    if (valid) {
        const Spectrum bins = fft(window_.samples, false);
        TrackerInput in;
        for (int p = 0; p < kPilots; ++p)
            in.R[p] = bins[size_t(bin_slot(pilot_bin(p)))];
        in.index = b->pilot_index;
        in.G = b->G;
        in.A = window_.A;
        in.theta_c = window_.theta_c;
        if (mode_ == Mode::kCancel || valid_windows_ >= loop_.n_fll + loop_.n_gear)
            in.phase = TrackPhase::kTrack;
        else if (valid_windows_ >= loop_.n_fll)
            in.phase = TrackPhase::kConverge;
        else
            in.phase = TrackPhase::kFll;

        TrackerOutput out = tracker_update(tracker_, in, loop_);
        tracker_ = out.next;
        ++valid_windows_;

        Pending p;
        p.symbol = m + 2;
        p.dtheta = out.dtheta;
        p.df = out.df;
        p.dP = out.dP;
        p.drho = out.drho;
        p.dnu = out.dnu;
        p.rate_step = out.rate_step;
        // A diverged loop can still fit every pilot, so the residual meter must
        // also read less than half the input meter.
        const bool meters_ok = 2 * power_res_avg_ < power_in_avg_;
        if (in.phase != TrackPhase::kFll) {
            p.enter_cancel = mode_ == Mode::kConverge && meters_ok && estimate_passes_entry(tracker_, loop_.t_enter);
            p.leave_cancel = mode_ == Mode::kCancel && (!meters_ok || estimate_fails_exit(tracker_, loop_.t_exit));
        }
        pending_.push_back(p);
        tr.in = in;
        tr.out = out;
    } else {
        tracker_.last_valid = false;
    }
    if (trace_)
        trace_(tr);

    if (deferred_build_ && deferred_symbol_ == m + 2) {
        deferred_build_ = false;
        build(deferred_symbol_, deferred_mode_, deferred_boundary_);
    }
}

// ---- meters -------------------------------------------------------------------------------
void Carrier::meter(C32 rx, C32 res) {
    power_in_sum_ += int64_t(rx.re) * rx.re + int64_t(rx.im) * rx.im;
    power_res_sum_ += int64_t(res.re) * res.re + int64_t(res.im) * res.im;
    if (++meter_count_ == kSymbol) {
        power_in_avg_ += rnd(power_in_sum_ - power_in_avg_, 6);
        power_res_avg_ += rnd(power_res_sum_ - power_res_avg_, 6);
        power_in_sum_ = power_res_sum_ = 0;
        meter_count_ = 0;
    }
}

// ---- one sample ------------------------------------------------------------------------------
void Carrier::step(int64_t n, C32 rx, bool rx_present) {
    correlator_released_ = false;
    if (!rx_present)
        rx = C32{};

    // start from the records
    if (!running_ && regs_.enable() && !index_lost_ && !frontend_lost_ && has_record_)
        start_from_records(n);

    // A restart that no boundary has taken within kRestartWait samples of
    // its set is taken at this sample, as a disable for this sample alone.
    if (running_ && restart_pending_ && n - restart_from_ >= kRestartWait) {
        restart_pending_ = false;
        ++restarts_;
        ++watchdog_restarts_;
        if (write_pending_) {
            regs_ = shadow_;
            write_pending_ = false;
            apply_registers();
        }
        mode_ = Mode::kPassThrough;
        running_ = false;
        anchor_pending_ = false;
        drop_correlator();
        clear_stream();
        fault_start_ = -1;
    }

    // position and phase, then the boundary
    symbol_before_ = floor_div(position_.whole, kSymbol);
    if (running_) {
        if (just_loaded_) {
            just_loaded_ = false;
        } else {
            position_.advance(kOne + rho_);
            theta_ += uint32_t(freq_ >> kFreqFracBits);
            if (position_.whole >= boundary_target()) {
                const int64_t symbol = next_symbol_++;
                boundary(n, symbol);
            }
        }
    }
    if (rebase_pending_ && !std::exchange(rebase_wait_, false))
        rebase();
    hold_delay(n);

    // replica, residual and output
    replica_ = C32{};
    if (running_ && mode_ != Mode::kPassThrough) {
        const int64_t t0 = position_.whole;
        C32 taps[kTaps];
        for (int j = 0; j < kTaps; ++j)
            taps[j] = stream(t0 - 5 + j);
        const C32 y = interpolate(taps, position_.phase());
        uint32_t theta = theta_;
        if (impairment_)
            theta += impairment_(index_, floor_div(t0, kSymbol));
        replica_ = rotate(y, theta);
    }
    const bool subtract = mode_ == Mode::kConverge || mode_ == Mode::kCancel;
    residual_ = subtract ? residual(rx, replica_) : rx;
    output_ = !rx_present ? C32{} : (mode_ == Mode::kCancel ? residual_ : rx);

    // residual window
    if (running_ && mode_ != Mode::kPassThrough)
        window_sample(n, residual_, rx_present);

    // correlator capture
    if (acq_capture_) {
        if (n >= acq_ref_start_ && n < acq_ref_start_ + kRefLength)
            acq_ref_[size_t(n - acq_ref_start_)] = complex_sign(replica_);
        if (n >= acq_rx_start_ && n < acq_rx_start_ + kRxLength)
            acq_rx_[size_t(n - acq_rx_start_)] = complex_sign(rx);
        const int64_t end = std::max(acq_ref_start_ + kRefLength, acq_rx_start_ + kRxLength);
        if (n + 1 == end) {
            acq_result_ = correlate(acq_rx_.data(), acq_ref_.data());
            acq_result_ready_ = true;
            acq_done_ = end + kCorrelatorLatency;
            acq_capture_ = false;
        }
    }

    meter(rx, residual_);
}

void Carrier::skip(int64_t n, int64_t samples) {
    // The rate's step at every boundary of the span, the only work that a
    // boundary of a carrier in a fault does, with the phase advanced at the
    // frequency of each piece
    int64_t rest = samples;
    while (running_ && regs_.rate_on() && rest > 0) {
        const __int128 need = (__int128(boundary_target()) - position_.whole) * kOne - __int128(position_.frac);
        const int64_t step = kOne + rho_;
        const __int128 count = need <= 0 ? 1 : (need + step - 1) / step;
        if (count > rest)
            break;
        const unsigned __int128 total = (unsigned __int128)count * uint64_t(step) + position_.frac;
        position_.whole += int64_t(total >> kFracBits);
        position_.frac = uint64_t(total) & uint64_t(kOne - 1);
        theta_ += uint32_t(uint64_t(count) * uint32_t(freq_ >> kFreqFracBits));
        ++next_symbol_;
        add_rate();
        rest -= int64_t(count);
    }
    if (running_) {
        // 128 bits, because a long outage overflows 64
        const unsigned __int128 total = (unsigned __int128)rest * uint64_t(kOne + rho_) + position_.frac;
        position_.whole += int64_t(total >> kFracBits);
        position_.frac = uint64_t(total) & uint64_t(kOne - 1);
        theta_ += uint32_t(uint64_t(rest) * uint32_t(freq_ >> kFreqFracBits));
        next_symbol_ = floor_div(position_.whole, kSymbol) + 1;
        window_symbol_ = next_symbol_;
    }
    if (rebase_pending_ && !std::exchange(rebase_wait_, false))
        rebase();
    hold_delay(n + samples - 1);

    // meters: whole blocks of zeros at once
    int64_t left = samples;
    while (left > 0 && meter_count_ != 0) {
        meter(C32{}, C32{});
        --left;
    }
    for (int64_t blocks = left / kSymbol; blocks > 0; --blocks) {
        power_in_avg_ += rnd(-power_in_avg_, 6);
        power_res_avg_ += rnd(-power_res_avg_, 6);
        if (power_in_avg_ == 0 && power_res_avg_ == 0)
            break;
    }
    for (left %= kSymbol; left > 0; --left)
        meter(C32{}, C32{});
}

// ---- canceller ---------------------------------------------------------------------------------
Canceller::Canceller() {
    for (int c = 0; c < kCarriers; ++c)
        carriers_[size_t(c)] = std::make_unique<Carrier>(c);
}

void Canceller::add_record(const Record& rec) { records_.emplace(rec.stamp, rec); }

void Canceller::add_event(int carrier, const Event& ev) { events_.emplace(ev.stamp, std::make_pair(carrier, ev)); }

void Canceller::set_window_trace(std::function<void(const WindowTrace&)> f) {
    for (auto& c : carriers_)
        c->trace_ = f;
}

void Canceller::set_boundary_trace(std::function<void(int, const SymbolStamp&)> f) {
    for (auto& c : carriers_) {
        const int index = c->index();
        c->boundary_trace_ = f ? [f, index](const SymbolStamp& s) { f(index, s); }
                               : std::function<void(const SymbolStamp&)>();
    }
}

void Canceller::set_correlation_trace(std::function<void(const CorrelationTrace&)> f) {
    for (auto& c : carriers_)
        c->correlation_trace_ = f;
}

void Canceller::set_phase_impairment(PhaseImpairment f) {
    for (auto& c : carriers_)
        c->impairment_ = f;
}

void Canceller::set_record_rebase(bool on) {
    for (auto& c : carriers_)
        c->rebase_on_ = on;
}

void Canceller::set_frontend_anchor(bool on) {
    for (auto& c : carriers_)
        c->anchor_on_ = on;
}

void Canceller::apply_event(int carrier, const Event& ev) {
    switch (ev.type) {
    case EventType::kRegWrite:
        if (ev.address == kRegReacqRate) {
            reacq_rate_ = ev.value;
        } else if (ev.address >= 0x0100 && ev.address < 0x0100 * (kCarriers + 1)) {
            carriers_[(ev.address >> 8) - 1]->register_write(ev.address & 0xFF, ev.value, ev.stamp);
        } else if (carrier >= 0 && carrier < kCarriers) {
            carriers_[size_t(carrier)]->register_write(ev.address & 0xFF, ev.value, ev.stamp);
        }
        break;
    case EventType::kIndexLoss:
        index_lost_ = true;
        for (auto& c : carriers_)
            c->index_loss(n_);
        break;
    case EventType::kIndexReturn:
        index_lost_ = false;
        for (auto& c : carriers_)
            c->index_return(n_);
        break;
    case EventType::kFrontEndLoss:
        frontend_lost_ = true;
        for (auto& c : carriers_)
            c->frontend_loss(n_);
        break;
    case EventType::kFrontEndRelock:
        frontend_lost_ = false;
        for (auto& c : carriers_)
            c->frontend_relock(n_);
        break;
    case EventType::kRestart:
        if (carrier >= 0 && carrier < kCarriers)
            carriers_[size_t(carrier)]->watchdog_restart(n_);
        break;
    case EventType::kProcReset:
        for (auto& c : carriers_)
            c->reset();
        reacq_rate_ = kReacqRateReset;
        index_lost_ = false;
        frontend_lost_ = false;
        correlator_owner_ = -1;
        correlator_next_ = 0;
        correlator_last_ = 0;
        break;
    }
}

void Canceller::arbitrate() {
    if (correlator_owner_ >= 0) {
        Carrier& owner = *carriers_[size_t(correlator_owner_)];
        if (!owner.acq_granted_ || owner.correlator_released_) {
            owner.acq_granted_ = false;
            correlator_next_ = (correlator_owner_ + 1) % kCarriers;
            correlator_owner_ = -1;
        }
    }
    if (correlator_owner_ >= 0)
        return;
    for (int k = 0; k < kCarriers; ++k) {
        const int c = (correlator_next_ + k) % kCarriers;
        Carrier& car = *carriers_[size_t(c)];
        if (car.acq_request_ && car.mode_ == Mode::kAcquire) {
            car.acq_request_ = false;
            car.acq_granted_ = true;
            correlator_owner_ = c;
            correlator_last_ = c;
            return;
        }
    }
}

// Events and records that take effect at this sample
void Canceller::take_inputs() {
    while (!events_.empty() && events_.begin()->first <= n_) {
        const auto e = events_.begin()->second;
        events_.erase(events_.begin());
        apply_event(e.first, e.second);
    }
    while (!records_.empty() && records_.begin()->first <= n_) {
        const Record rec = records_.begin()->second;
        records_.erase(records_.begin());
        if (rec.carrier >= 0 && rec.carrier < kCarriers && !index_lost_) {
            Carrier& c = *carriers_[size_t(rec.carrier)];
            c.add_record(rec);
        }
    }
}

void Canceller::step(const std::array<C32, kCarriers>& rx, SampleOut* out) {
    take_inputs();
    arbitrate();

    for (int c = 0; c < kCarriers; ++c) {
        Carrier& car = *carriers_[size_t(c)];
        car.reacq_rate_ = reacq_rate_;
        car.step(n_, rx[size_t(c)], !frontend_lost_);
        if (out) {
            out->output[size_t(c)] = car.last_output();
            out->replica[size_t(c)] = car.last_replica();
            out->residual[size_t(c)] = car.last_residual();
            out->mode[size_t(c)] = car.mode();
        }
    }
    ++n_;
}

// The span is cut at every stamp inside it, and a pending rebase takes a
// sample of its own, so that every input meets the state it would meet in
// step().
void Canceller::skip(int64_t samples, SampleOut* out) {
    const int64_t end = n_ + samples;
    while (n_ < end) {
        take_inputs();
        int64_t next = end;
        if (!events_.empty())
            next = std::min(next, std::max(n_ + 1, events_.begin()->first));
        if (!records_.empty())
            next = std::min(next, std::max(n_ + 1, records_.begin()->first));
        for (auto& c : carriers_)
            if (c->rebase_pending_)
                next = n_ + 1;
        for (auto& c : carriers_)
            c->skip(n_, next - n_);
        n_ = next;
    }
    if (out)
        *out = SampleOut{};
}

}  // namespace gy
