// ============================================================================
// record_sequence.cpp : sequence check of the capture's records
// ============================================================================
#include "check.h"

using namespace gy;
using namespace gy_test;

namespace {

Options opt;

// One record as the capture hands it over: its number, its sequence byte,
// whether it took its slot in a locked schedule, and its length and checksum
struct Step {
    int64_t number;
    int byte;
    bool schedule_ok;
    bool checksum_ok = true;
    int length = kRecordBytes;
};

Record make_record(int carrier, const Step& s, int64_t stamp) {
    Record r;
    r.carrier = carrier;
    r.symbol = s.number;
    r.stamp = stamp;
    r.schedule_ok = s.schedule_ok;
    r.bytes.assign(size_t(kRecordBytes), 0x11);
    r.bytes[0] = uint8_t(s.byte);
    for (int p = 0; p < kPilots; ++p)
        r.bytes[size_t(1 + active_index(pilot_bin(p)))] = 0x00;
    uint8_t x = 0;
    for (int i = 0; i < kRecordBytes - 1; ++i)
        x ^= r.bytes[size_t(i)];
    r.bytes[kRecordBytes - 1] = s.checksum_ok ? x : uint8_t(~x);
    r.bytes.resize(size_t(s.length));
    return r;
}

// The flags of the earlier rule, which compared each sequence byte with the
// byte of the record before, for the planted fault
std::string earlier_rule(const std::vector<Step>& steps) {
    std::string flags;
    int last = -1;
    for (const Step& s : steps) {
        flags += (last < 0 || s.byte == ((last + 1) & 255)) ? 'T' : 'F';
        last = s.byte;
    }
    return flags;
}

// Sequence flags and valid marks of the model for every record, on a
// carrier of its own
void run_case(Tally& tally, const char* name, const std::vector<Step>& steps, const std::string& sequence,
              const std::string& valid) {
    Canceller model;
    std::string got_sequence, got_valid;
    int64_t stamp = 0;
    for (const Step& s : steps) {
        model.add_record(make_record(1, s, stamp));
        model.skip(10, nullptr);
        stamp += 10;
        const RecordCheck& chk = model.carrier(1).last_check();
        got_sequence += chk.sequence ? 'T' : 'F';
        got_valid += chk.valid() ? 'T' : 'F';
    }
    const std::string want = opt.broken ? earlier_rule(steps) : sequence;
    tally.check(got_sequence == want && got_valid == valid, name, "sequence %s valid %s, capture %s %s",
                got_sequence.c_str(), got_valid.c_str(), want.c_str(), valid.c_str());
}

}  // namespace

int main(int argc, char** argv) {
    opt = parse_options(argc, argv);
    Tally tally("record_sequence");

    // Locked: a wrong sequence byte with a good checksum fails alone
    run_case(tally, "wrong byte, locked",
             {{6, 6, true}, {7, 7, true}, {8, 3, true}, {9, 9, true}, {10, 10, true}, {11, 11, true}},
             "TTFTTT", "TTFTTT");

    // Locked: wrong byte, then a record cut by a gap, then a clean one
    run_case(tally, "wrong byte and a gap, locked",
             {{19, 19, true}, {20, 25, true}, {21, 21, true, false, 301}, {22, 22, true}},
             "TFTT", "TFFT");

    // Locked: an early misfit under its slot's number, then the slot's record
    run_case(tally, "early misfit, locked",
             {{30, 30, true}, {31, 77, false}, {31, 31, true}, {32, 32, true}},
             "TFTT", "TFTT");

    // Locked: a wrong idx_carrier in the slot's window takes the slot
    run_case(tally, "misfit in its window, locked",
             {{80, 80, true}, {81, 5, false}, {82, 82, true}},
             "TFT", "TFT");

    // Not locked: the number follows the byte forward from the reference,
    // which moves by one over a failed checksum
    run_case(tally, "forward numbering, not locked",
             {{50, 50, false}, {53, 53, false}, {54, 54, false, false}, {60, 60, false, false}, {56, 56, false}},
             "TFTFT", "FFFFF");

    return tally.finish();
}
