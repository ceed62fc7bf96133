#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# io_budget.py : interface timing margins against the documents
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Device figures, ns (Trellis timing database, speed grade 8, least and most)
OREG_CO = 1.018
ODDRX1F_CO = (0.739, 0.743)
TSREG_CO = 0.763
LVCMOS33_OUT = (1.819, 2.193)
LVCMOS33_ENABLE = (2.113, 2.542)
LVCMOS33_IN = (0.921, 0.970)
IREG_SETUP, IREG_HOLD = 0.317, 0.258

# Device figures from the data sheet, quoted in the I/O technical note
GDDRX2_RX_SETUP = GDDRX2_RX_HOLD = 0.320
GDDRX2_TX_SKEW = 0.160

# Assumed figures (specification section 16)
FRONT_END_SKEW = 0.200
DEMODULATOR_WINDOW = 0.250
LVDS_BOARD_SKEW = 0.050
ASIC_CHANGE = (1.000, 4.000)
INDEX_DUTY = (0.45, 0.55)
INDEX_BOARD_SKEW = 0.200
GLOBAL_DELAY = (1.500, 3.000)
REGISTER_SKEW = 0.300
DUTY_ERROR, JITTER = 0.500, 0.200
FLIGHT, FLIGHT_MISMATCH = 0.600, 0.100
SDRAM_SETUP, SDRAM_HOLD, SDRAM_TAC, SDRAM_TOH, SDRAM_THZ = 1.500, 0.800, 5.400, 3.000, 5.400
HOST_CHANGE, HOST_SETUP, HOST_HOLD, SPI_BOARD = 5.000, 10.000, 5.000, 2.000
FLASH_VALID, FLASH_BOARD, CONFIG_SETUP, CONFIG_MHZ = 8.000, 2.000, 5.000, 2.4

# Routed figures, 66b90fb seed 1
SCK_ROUTE = 4.653
MEM_TO_BALL_ROUTE = 5.128
MEM_CLOCK_TO_Q = 0.395

# Bitstream sizes, bytes (runs/pnr-main and runs/golden)
FIELD_BYTES, GOLDEN_BYTES = 1717572, 1930295


def lvds():
    half = 1e3 / 480 / 2
    return {
        "interface 2.1": [("half bit", half),
                          ("input margin", half - FRONT_END_SKEW - LVDS_BOARD_SKEW - GDDRX2_RX_SETUP)],
        "interface 2.2": [("output margin", half - GDDRX2_TX_SKEW - LVDS_BOARD_SKEW - DEMODULATOR_WINDOW)],
    }


# Figures taken from the sources themselves, so that a changed model figure
# fails the check until the budget follows it
SOURCES = {
    "model tAC": ("tb/models/sdram_model.sv", r"parameter real T_AC_NS\s*=\s*([\d.]+)"),
    "model tOH": ("tb/models/sdram_model.sv", r"parameter real T_OH_NS\s*=\s*([\d.]+)"),
}

# The index-bus budget holds for pins taken on the falling edge with no input
# delay, so the capture must show exactly one such register and no delay cell
CAPTURE = "rtl/mem/gy_idx_capture.sv"
CAPTURE_EDGE = re.compile(r"always_ff @\((\w+) clk\)\s+pins_falling <= pins;")
CAPTURE_DELAY = re.compile(r"\bDELAY[FG]\b")


def read_sources(root):
    found = {}
    for name, (path, pattern) in SOURCES.items():
        full = os.path.join(root, path)
        values = set(re.findall(pattern, open(full).read())) if os.path.exists(full) else set()
        if len(values) != 1:
            print(f"FAIL  {name}: {len(values)} distinct values in {path}")
            return None
        found[name] = float(values.pop())

    full = os.path.join(root, CAPTURE)
    text = open(full).read() if os.path.exists(full) else ""
    edges = CAPTURE_EDGE.findall(text)
    if edges != ["negedge"]:
        print(f"FAIL  index capture: pin register edges {edges or 'not found'} in {CAPTURE}, one negedge expected")
        return None
    if CAPTURE_DELAY.search(text):
        print(f"FAIL  index capture: input delay cell in {CAPTURE}")
        return None
    return found


def index_bus():
    period = 12.5
    early = ASIC_CHANGE[0] - INDEX_BOARD_SKEW + LVCMOS33_IN[0] - (LVCMOS33_IN[1] + GLOBAL_DELAY[1])
    late = ASIC_CHANGE[1] + INDEX_BOARD_SKEW + LVCMOS33_IN[1] - (LVCMOS33_IN[0] + GLOBAL_DELAY[0])
    falling = (period * INDEX_DUTY[0], period * INDEX_DUTY[1])
    setup = falling[0] - late - IREG_SETUP
    hold = period + early - falling[1] - IREG_HOLD
    return {"interface 3.5": [
        ("earliest change", early), ("latest change", late),
        ("falling edge earliest", falling[0]), ("falling edge latest", falling[1]),
        ("falling setup", setup), ("falling hold", hold),
        ("setup at no global delay", setup - GLOBAL_DELAY[0]),
        ("global delay for hold", GLOBAL_DELAY[1] + hold),
        ("transfer time", period - falling[1] - REGISTER_SKEW)]}


def sdram(source):
    period = 10.0
    clock_min = period / 2 - DUTY_ERROR - JITTER + ODDRX1F_CO[0] + LVCMOS33_OUT[0] + FLIGHT
    clock_max = period / 2 + DUTY_ERROR + JITTER + ODDRX1F_CO[1] + LVCMOS33_OUT[1] + FLIGHT
    data_max = OREG_CO + LVCMOS33_OUT[1] + FLIGHT + FLIGHT_MISMATCH + REGISTER_SKEW
    data_next = period + OREG_CO + LVCMOS33_OUT[0] + FLIGHT - FLIGHT_MISMATCH - REGISTER_SKEW
    valid_from = clock_max + SDRAM_TAC + FLIGHT + FLIGHT_MISMATCH + LVCMOS33_IN[1]
    valid_to = clock_min + period + SDRAM_TOH + FLIGHT - FLIGHT_MISMATCH + LVCMOS33_IN[0]
    capture, edge = 2 * period, REGISTER_SKEW + JITTER
    trip_min = ODDRX1F_CO[0] + LVCMOS33_OUT[0] + 2 * FLIGHT - FLIGHT_MISMATCH + LVCMOS33_IN[0]
    trip_max = ODDRX1F_CO[1] + LVCMOS33_OUT[1] + 2 * FLIGHT + FLIGHT_MISMATCH + LVCMOS33_IN[1]
    accept_min = period / 2 + DUTY_ERROR + JITTER - SDRAM_TOH + edge + IREG_HOLD
    accept_max = 1.5 * period - DUTY_ERROR - JITTER - SDRAM_TAC - edge - IREG_SETUP
    release = clock_max + period + SDRAM_THZ + FLIGHT
    drive = capture + TSREG_CO + LVCMOS33_ENABLE[0] + FLIGHT - edge
    return {"interface 4.3": [
        ("part clock earliest", clock_min), ("part clock latest", clock_max),
        ("inputs latest", data_max), ("next inputs earliest", data_next),
        ("part setup", clock_min - data_max - SDRAM_SETUP),
        ("part hold", data_next - clock_max - SDRAM_HOLD),
        ("read valid from", valid_from), ("read valid to", valid_to),
        ("read setup", capture - edge - valid_from - IREG_SETUP),
        ("read hold", valid_to - capture - edge - IREG_HOLD),
        ("round trip least", trip_min), ("round trip most", trip_max),
        ("round trip accepted from", accept_min), ("round trip accepted to", accept_max),
        ("model window from", period / 2 - source["model tOH"]),
        ("model window to", 1.5 * period - source["model tAC"]),
        ("read hold at the model's tOH", valid_to - (SDRAM_TOH - source["model tOH"]) - capture - edge - IREG_HOLD),
        ("bus released", release), ("enable an edge later", drive + period - release),
        ("enable on the same edge, overlap", release - drive)]}


def spi():
    skew = SCK_ROUTE + LVCMOS33_IN[1] - LVCMOS33_IN[0]
    stable = 50.0 - HOST_CHANGE
    latest = LVCMOS33_IN[1] + SCK_ROUTE + 20 + 20 + MEM_CLOCK_TO_Q + MEM_TO_BALL_ROUTE + LVCMOS33_OUT[1]
    earliest = LVCMOS33_IN[0] + 20 + MEM_CLOCK_TO_Q + LVCMOS33_OUT[0]
    return {"interface 5.1": [
        ("sck to mosi skew", skew), ("mosi taken latest", 20 + skew),
        ("mosi before", stable - skew), ("mosi after", stable - 20 - skew),
        ("miso earliest", earliest), ("miso latest", latest),
        ("host setup", 100.0 - latest - SPI_BOARD - HOST_SETUP),
        ("host hold", earliest - HOST_HOLD)]}


def flash():
    half = 1e3 / CONFIG_MHZ / 2
    return {"hand-off 7": [
        ("half period", half), ("flash setup", half - FLASH_VALID - FLASH_BOARD - CONFIG_SETUP),
        ("field load s", FIELD_BYTES * 8 / (CONFIG_MHZ * 1e6)),
        ("golden load s", GOLDEN_BYTES * 8 / (CONFIG_MHZ * 1e6))]}


# Where each group of figures is written
SECTIONS = {
    "interface 2.1": ("doc/interface.rst", "2.1 Input timing"),
    "interface 2.2": ("doc/interface.rst", "2.2 Output timing"),
    "interface 3.5": ("doc/interface.rst", "3.5 Timing"),
    "interface 4.3": ("doc/interface.rst", "4.3 Timing"),
    "interface 5.1": ("doc/interface.rst", "5.1 Timing"),
    "hand-off 6": ("doc/handoff.rst", "6 Interface timing"),
    "hand-off 7": ("doc/handoff.rst", "7 Configuration flash"),
}

# Margins repeated in the summary of the hand-off document, with the row and
# column of the summary table that holds each
SUMMARY = [
    ("interface 2.1", "input margin", "Front-end LVDS input", 2),
    ("interface 2.2", "output margin", "Demodulator LVDS output", 2),
    ("interface 3.5", "falling setup", "Index bus", 2),
    ("interface 3.5", "falling hold", "Index bus", 3),
    ("interface 4.3", "part setup", "SDRAM, inputs of the part", 2),
    ("interface 4.3", "part hold", "SDRAM, inputs of the part", 3),
    ("interface 4.3", "read setup", "SDRAM, read data", 2),
    ("interface 4.3", "read hold", "SDRAM, read data", 3),
    ("interface 5.1", "host setup", "SPI, spi_miso at the host", 2),
    ("interface 5.1", "host hold", "SPI, spi_miso at the host", 3),
    ("hand-off 7", "flash setup", "Configuration flash", 2),
]

# Figures that must stand in the value column of a table row with this label
ROWS = {
    ("interface 3.5", "falling setup"): "Setup margin",
    ("interface 3.5", "falling hold"): "Hold margin",
    ("interface 3.5", "transfer time"): "Time for clock-to-output",
    ("interface 4.3", "part setup"): "Setup margin",
    ("interface 4.3", "part hold"): "Hold margin",
    ("interface 4.3", "read setup"): "Setup margin",
    ("interface 4.3", "read hold"): "Hold margin",
    ("interface 4.3", "round trip least"): "R, least",
    ("interface 4.3", "round trip most"): "R, most",
    ("interface 4.3", "round trip accepted from"): "Least R accepted",
    ("interface 4.3", "round trip accepted to"): "Most R accepted",
}

DIGITS = {"field load s": 2, "golden load s": 2, "model window from": 1, "model window to": 1}
HEADING = re.compile(r"^\d+(\.\d+)* \S.*\n[-=~]{3,}$", re.M)


def section_text(path, title):
    if not os.path.exists(path):
        return None
    text = open(path).read()
    start = text.find(title + "\n")
    if start < 0:
        return None
    following = HEADING.search(text, start + len(title) + 1)
    return text[start:following.start() if following else len(text)]


# Without a row, a figure counts as written when its rounded value stands
# alone somewhere in its section. With a row, it must fill the given column
# of a table row that starts with the label, so only two rows of one label
# swapped between them still pass.
def written(value, text, digits, row=None):
    shown = f"{value:.{digits}f}"
    if row is None:
        return re.search(rf"(?<![\d.-]){re.escape(shown)}(?![\d])", text) is not None, shown
    label, column = row
    for line in text.splitlines():
        fields = re.split(r"\s{2,}", line.strip())
        if line.startswith(label) and len(fields) > abs(column) and fields[column] == shown:
            return True, shown
    return False, shown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=ROOT, help="checkout whose documents and sources are read")
    args = parser.parse_args()

    source = read_sources(args.root)
    if source is None:
        print("0 passed, 1 failed")
        return 1

    results = {}
    for group in (lvds(), index_bus(), sdram(source), spi(), flash()):
        results.update(group)
    rows = {key: (label, -1) for key, label in ROWS.items()}
    results["hand-off 6"] = []
    for key, name, label, column in SUMMARY:
        value = dict(results[key])[name]
        results["hand-off 6"].append((f"{key}, {name}", value))
        rows[("hand-off 6", f"{key}, {name}")] = (label, column)

    passed = failed = 0
    for key, figures in results.items():
        path, title = SECTIONS[key]
        text = section_text(os.path.join(args.root, path), title)
        if text is None:
            print(f"FAIL  {key}: section '{title}' not found in {path}")
            failed += len(figures)
            continue
        for name, value in figures:
            found, shown = written(value, text, DIGITS.get(name, 3), rows.get((key, name)))
            print(f"{'PASS' if found else 'FAIL'}  {key}, {name}: {shown}")
            passed += found
            failed += not found
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
