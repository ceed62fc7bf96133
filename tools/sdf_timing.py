#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sdf_timing.py : routed paths and clock arrival from an SDF
# ----------------------------------------------------------------------------
import re
import sys
from collections import defaultdict, deque

CELL_START = re.compile(r'\(CELL\s+\(CELLTYPE "([^"]+)"\)\s+\(INSTANCE ?([^)]*)\)')
IOPATH = re.compile(r'\(IOPATH (\(?(?:posedge |negedge )?[^ ()]+\)?) (\S+) \(([-\d.]+):[-\d.]+:([-\d.]+)\) '
                    r'\(([-\d.]+):[-\d.]+:([-\d.]+)\)\)')
SETUPHOLD = re.compile(r'\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) '
                       r'\(([-\d.]+):[-\d.]+:([-\d.]+)\) \(([-\d.]+):[-\d.]+:([-\d.]+)\)\)')
INTERCONNECT = re.compile(r'\(INTERCONNECT (\S+) (\S+) \(([-\d.]+):[-\d.]+:([-\d.]+)\) '
                          r'\(([-\d.]+):[-\d.]+:([-\d.]+)\)\)')
UNESCAPE = re.compile(r"\\(.)")

# Cells that pass a clock on: input pin to output pin. Those without an IOPATH
# in the SDF carry no delay in the tool's model and are listed as unmodelled.
CLOCK_CELLS = {
    "DCCA": {"CLKI": "CLKO"},
    "DCSC": {"CLK0": "DCSOUT", "CLK1": "DCSOUT"},
    "ECLKSYNCB": {"ECLKI": "ECLKO"},
    "TRELLIS_ECLKBUF": {"ECLKI": "ECLKO"},
    "ECLKBRIDGECS": {"CLK0": "ECSOUT", "CLK1": "ECSOUT"},
    "CLKDIVF": {"CLKI": "CDIVX"},
}


# Outputs of the I/O registers, clocked by the cell's CLK pin. nextpnr gives
# them a clock-to-output of its own choosing, so the least figure is set to
# zero, which can only shorten a path. INDD is the pad's data before the
# register and is timed by the interface budgets, not as a launch.
IO_CELLS = ("IOLOGIC", "SIOLOGIC")
IO_REGISTER_OUTPUTS = {"RXDATA0", "RXDATA1", "RXDATA2", "RXDATA3", "INFF"}
IO_PAD_OUTPUTS = {"INDD"}
IO_CLOCK_TO_OUT = 0.0

# Pins that an edge clock may load besides the ECLK pins of the I/O gearing
EDGE_LOADS = {
    "IOLOGIC": {"ECLK"},
    "SIOLOGIC": {"ECLK"},
    "CLKDIVF": {"CLKI"},
    "TRELLIS_ECLKBUF": {"ECLKI"},
    "ECLKBRIDGECS": {"CLK0", "CLK1"},
    "ECLKSYNCB": {"ECLKI"},
}


class TimingError(Exception):
    pass


def name(text):
    return UNESCAPE.sub(r"\1", text)


def split_pin(text):
    instance, _, pin = name(text).rpartition("/")
    return instance, pin


class Design:
    """Cells, arcs, checks and routed nets of one SDF, delays in ns."""

    def __init__(self, path):
        self.path = path
        self.cell_type = {}
        self.comb = defaultdict(list)       # (cell, input) -> [(output, min, max)]
        self.launch = defaultdict(list)     # (cell, clock pin) -> [(output, min, max)]
        self.checks = {}                    # (cell, data pin) -> (clock pin, edge, setup, hold)
        self.fanout = defaultdict(list)     # driver pin -> [(sink pin, min, max)]
        self.driver = {}                    # sink pin -> (driver pin, min, max)
        self.io_outputs = set()             # I/O register output pins
        self.pad_outputs = set()            # I/O cell outputs that bypass the register
        self.io_without_arc = set()         # I/O register outputs with no IOPATH in the SDF
        self.parse()

    def parse(self):
        try:
            text = open(self.path).read()
        except OSError as error:
            raise TimingError("cannot read {}: {}".format(self.path, error))
        if "(DELAYFILE" not in text[:200]:
            raise TimingError("{} is not an SDF".format(self.path))
        if text.count("(") != text.count(")") or not text.rstrip().endswith(")"):
            raise TimingError("{} is cut short".format(self.path))
        starts = [match for match in CELL_START.finditer(text)]
        if len(starts) < 2:
            raise TimingError("{} holds no cells".format(self.path))
        unparsed = 0
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            kind, instance = match.group(1), name(match.group(2).strip())
            self.cell_type[instance] = kind
            for line in body.split("\n"):
                line = line.strip()
                if line.startswith("(INTERCONNECT"):
                    found = INTERCONNECT.match(line)
                    if not found:
                        unparsed += 1
                        continue
                    source, sink = split_pin(found.group(1)), split_pin(found.group(2))
                    low = min(float(found.group(3)), float(found.group(5))) / 1000.0
                    high = max(float(found.group(4)), float(found.group(6))) / 1000.0
                    self.fanout[source].append((sink, low, high))
                    self.driver[sink] = (source, low, high)
                elif line.startswith("(IOPATH"):
                    found = IOPATH.match(line)
                    if not found:
                        unparsed += 1
                        continue
                    source = found.group(1).strip("()").split()[-1]
                    low = min(float(found.group(3)), float(found.group(5))) / 1000.0
                    high = max(float(found.group(4)), float(found.group(6))) / 1000.0
                    self.comb[(instance, source)].append((found.group(2), low, high))
                elif line.startswith("(SETUPHOLD"):
                    found = SETUPHOLD.match(line)
                    if not found:
                        unparsed += 1
                        continue
                    data, edge, clock = found.group(1), found.group(2), found.group(3)
                    setup = float(found.group(5)) / 1000.0
                    hold = float(found.group(7)) / 1000.0
                    key = (instance, data)
                    if key in self.checks:
                        old = self.checks[key]
                        setup, hold = max(setup, old[2]), max(hold, old[3])
                    self.checks[key] = (clock, edge, setup, hold)
                elif line.startswith("(") and not line.startswith(("(DELAY", "(ABSOLUTE", "(TIMINGCHECK",
                                                                   "(CELLTYPE", "(INSTANCE")):
                    unparsed += 1
        if unparsed:
            raise TimingError("{} lines of {} not parsed".format(unparsed, self.path))
        # an arc from a clock pin launches data; every other arc is combinational
        clocks = {(cell, check[0]) for (cell, _), check in self.checks.items()}
        for key in list(self.comb):
            cell, pin = key
            if key in clocks or pin in ("CLK", "CLKA", "CLKB", "WCK", "ECLK", "SCLK"):
                self.launch[key] = self.comb.pop(key)
        self.io_registers()

    def io_registers(self):
        """Launch arcs of the I/O registers, from their CLK pin at zero least delay."""
        cells = {cell for cell, kind in self.cell_type.items() if kind in IO_CELLS}
        latest = defaultdict(dict)
        for (cell, pin) in [key for key in self.launch if key[0] in cells]:
            for out, _, high in self.launch.pop((cell, pin)):
                latest[cell][out] = high
        driven = defaultdict(set)
        for (cell, pin) in self.fanout:
            if cell in cells:
                driven[cell].add(pin)
        for cell in sorted(cells):
            outputs = set(latest[cell]) | driven[cell]
            unknown = outputs - IO_REGISTER_OUTPUTS - IO_PAD_OUTPUTS - {"IOLDO", "IOLTO"}
            if unknown:
                raise TimingError("{} {} drives {}, neither a register output nor a pad path".format(
                    self.cell_type[cell], cell, ", ".join(sorted(unknown))))
            self.pad_outputs |= {(cell, out) for out in outputs & IO_PAD_OUTPUTS}
            registers = sorted(outputs & IO_REGISTER_OUTPUTS)
            if not registers:
                continue
            if (cell, "CLK") not in self.driver:
                raise TimingError("{} {} has register outputs but no routed CLK".format(self.cell_type[cell], cell))
            self.launch[(cell, "CLK")] = [(out, IO_CLOCK_TO_OUT, latest[cell].get(out, IO_CLOCK_TO_OUT))
                                          for out in registers]
            self.io_outputs |= {(cell, out) for out in registers}
            self.io_without_arc |= {(cell, out) for out in registers if out not in latest[cell]}

    # ---- clock network ------------------------------------------------------
    def clock_path(self, pin):
        """Hops from a clock pin back to its source pin or PLL output.

        Each hop is (driver pin, sink pin, min, max, input) where input is the
        pin of the driving cell that the clock came in on, or None at the source.
        """
        hops = []
        current = pin
        seen = set()
        while current in self.driver and current not in seen:
            seen.add(current)
            source, low, high = self.driver[current]
            cell, out = source
            kind = self.cell_type.get(cell)
            if kind in CLOCK_CELLS:
                # a multiplexer follows its first input, the one used in normal operation
                inputs = [pin_in for pin_in, pin_out in CLOCK_CELLS[kind].items() if pin_out == out]
            else:
                # a clock made in logic: follow its one input that is not a constant
                inputs = [pin_in for (name, pin_in), arcs in self.comb_into(cell, out)
                          if not self.constant((name, pin_in))]
                if len(inputs) != 1:
                    inputs = []
            hops.append((source, current, low, high, inputs[0] if inputs else None))
            if not inputs:
                break
            current = (cell, inputs[0])
        return hops

    def comb_into(self, cell, out):
        for pin_in in self.pins_of(cell):
            arcs = [arc for arc in self.comb.get((cell, pin_in), ()) if arc[0] == out]
            if arcs:
                yield (cell, pin_in), arcs

    def pins_of(self, cell):
        if not hasattr(self, "_pins"):
            self._pins = defaultdict(set)
            for (name, pin_in) in self.comb:
                self._pins[name].add(pin_in)
        return self._pins.get(cell, ())

    def constant(self, pin):
        source = self.driver.get(pin)
        return source is None or source[0][0].startswith(("$PACKER_GND", "$PACKER_VCC"))

def topological(design, pins):
    """Kahn order of the pins reachable from pins over nets and combinational arcs."""
    order = []
    indegree = defaultdict(int)
    reach = set()
    stack = list(pins)
    while stack:
        pin = stack.pop()
        if pin in reach:
            continue
        reach.add(pin)
        for target in successors(design, pin):
            indegree[target] += 1
            stack.append(target)
    queue = deque(pin for pin in reach if indegree[pin] == 0)
    while queue:
        pin = queue.popleft()
        order.append(pin)
        for target in successors(design, pin):
            indegree[target] -= 1
            if indegree[target] == 0:
                queue.append(target)
    if len(order) != len(reach):
        raise TimingError("combinational loop among {} pins".format(len(reach) - len(order)))
    return order


def successors(design, pin):
    for sink, _, _ in design.fanout.get(pin, ()):
        yield sink
    for output, _, _ in design.comb.get(pin, ()):
        yield (pin[0], output)


# Control pins of clock primitives end paths that nextpnr does not time; the
# reference is the clock input whose output they switch.
CONTROL_PINS = {
    "DCSC": ({"MODESEL", "SEL0", "SEL1"}, "CLK1"),
    "ECLKBRIDGECS": ({"SEL"}, "CLK0"),
    "ECLKSYNCB": ({"STOP"}, "ECLKI"),
    "CLKDIVF": ({"RST", "ALIGNWD"}, "CLKI"),
    "DCCA": ({"CE"}, "CLKI"),
}


class Clocks:
    """Clock domain and arrival of every clock pin, from the SDF's clock nets."""

    def __init__(self, design, domains, controls=()):
        self.design = design
        self.domains = domains              # [(regex on the driver pin, domain name)]
        self.controls = controls            # [(regex on the cell, regex on the pin, domain name)]
        self.unknown = set()
        self.unmodelled = set()
        self.cache = {}

    def domain(self, pin):
        source = self.design.driver.get(pin)
        if source is None:
            return None
        text = "{}/{}".format(*source[0])
        for pattern, label in self.domains:
            if re.search(pattern, text):
                return label
        self.unknown.add(text)
        return None

    def control(self, cell, pin):
        for cell_pattern, pin_pattern, label in self.controls:
            if re.search(cell_pattern, cell) and re.fullmatch(pin_pattern, pin):
                return label
        return None

    def segments(self, pin):
        """Delays from the clock's source pin to pin: [(hop, min, max)].

        A PLL output starts from the PLL's reference input less its feedback
        route, because the PLL aligns its feedback input with its reference.
        """
        if pin in self.cache:
            return self.cache[pin]
        design = self.design
        hops = design.clock_path(pin)
        parts = []
        for (cell, out), sink, low, high, pin_in in reversed(hops):
            kind = design.cell_type.get(cell)
            if pin_in is not None:
                delays = [arc for arc in design.comb.get((cell, pin_in), ()) if arc[0] == out]
                if delays:
                    parts.append(((cell, out), delays[0][1], delays[0][2]))
                else:
                    self.unmodelled.add(kind)
            parts.append(((cell, out, sink), low, high))
        root = hops[-1][0] if hops else pin
        cell = root[0]
        if design.cell_type.get(cell) == "EHXPLLL":
            feedback = design.driver.get((cell, "CLKFB"))
            if feedback is None:
                raise TimingError("PLL {} has no routed feedback".format(cell))
            parts = self.segments((cell, "CLKI")) + [((cell, "CLKFB"), -feedback[2], -feedback[1])] + parts
        self.cache[pin] = parts
        return parts

    def source(self, pin):
        hops = self.design.clock_path(pin)
        while hops and self.design.cell_type.get(hops[-1][0][0]) == "EHXPLLL":
            hops = self.design.clock_path((hops[-1][0][0], "CLKI"))
        return hops[-1][0][0] if hops else None

    def skew(self, launch, capture):
        """Least launch arrival less greatest capture arrival, shared hops removed."""
        if launch == capture:
            return 0.0, 0.0
        first, second = self.segments(launch), self.segments(capture)
        shared = 0
        while shared < min(len(first), len(second)) and first[shared][0] == second[shared][0]:
            shared += 1
        early = sum(part[1] for part in first[shared:]) - sum(part[2] for part in second[shared:])
        late = sum(part[2] for part in first[shared:]) - sum(part[1] for part in second[shared:])
        return early, late


def edge_network(design, pattern):
    """Driver pins and load pins of an edge clock whose network driver matches pattern.

    The network runs from the ECLKSYNCB output through the edge-clock buffers,
    so a load of any of them is a load of the edge clock.
    """
    drivers = {pin for pin in design.fanout if re.search(pattern, "{}/{}".format(*pin))}
    stack = list(drivers)
    while stack:
        cell, _ = stack.pop()
        if design.cell_type.get(cell) == "TRELLIS_ECLKBUF" and (cell, "ECLKI") in design.driver:
            source = design.driver[(cell, "ECLKI")][0]
            if source not in drivers:
                drivers.add(source)
                stack.append(source)
    loads = set()
    stack = list(drivers)
    while stack:
        for (cell, pin), _, _ in design.fanout.get(stack.pop(), ()):
            if design.cell_type.get(cell) != "TRELLIS_ECLKBUF":
                loads.add((cell, pin))
            elif (cell, "ECLKO") not in drivers:
                drivers.add((cell, "ECLKO"))
                stack.append((cell, "ECLKO"))
    return drivers, loads


def predecessors(design, reverse, pin):
    if pin in design.driver:
        source, low, high = design.driver[pin]
        yield source, low, high
    for item in reverse.get(pin, ()):
        yield item


def fan_in(design, pins):
    """Launch outputs, pads and combinational cells ahead of pins, back to the first register.

    Returns ({launch output pin: launching clock pin}, {cell: kind}, {pad cell}).
    A constant input ends the walk without a source.
    """
    if not hasattr(design, "_outputs"):
        design._outputs = {(cell, out): (cell, clock_pin)
                           for (cell, clock_pin), arcs in design.launch.items() for out, _, _ in arcs}
        design._reverse = defaultdict(list)
        for (cell, pin_in), arcs in design.comb.items():
            for pin_out, _, _ in arcs:
                design._reverse[(cell, pin_out)].append((cell, pin_in))
    launches, cells, pads = {}, {}, set()
    stack = list(pins)
    seen = set()
    while stack:
        pin = stack.pop()
        if pin in seen:
            continue
        seen.add(pin)
        if pin in design._outputs:
            launches[pin] = design._outputs[pin]
        elif pin in design.driver:
            if not design.constant(pin):
                stack.append(design.driver[pin][0])
        elif pin in design._reverse:
            kind = design.cell_type.get(pin[0])
            if kind == "TRELLIS_IO":
                pads.add(pin[0])
            else:
                cells[pin[0]] = kind
                stack.extend(design._reverse[pin])
        elif pin not in pins:
            pads.add(pin[0])
    return launches, cells, pads


def crossings(design, clocks):
    """Every path from a flop of one clock to a flop or clock control pin of another.

    Returns a list of dicts with the launch and capture cells and clocks, the
    data path delay (clock-to-out included) and the clock arrivals at both ends.
    """
    reverse = defaultdict(list)
    for (cell, pin_in), arcs in design.comb.items():
        for pin_out, low, high in arcs:
            reverse[(cell, pin_out)].append(((cell, pin_in), low, high))

    # launch points
    starts = {}
    for (cell, clock_pin), arcs in design.launch.items():
        label = clocks.domain((cell, clock_pin))
        if label is None:
            continue
        for out, low, high in arcs:
            starts[(cell, out)] = (label, clock_pin, low, high)
    order = topological(design, starts)
    seen = defaultdict(set)
    for pin in order:
        if pin in starts:
            seen[pin].add(starts[pin][0])
        labels = seen.get(pin)
        if not labels:
            continue
        for target in successors(design, pin):
            if (target[0], target[1]) in starts:
                continue
            seen[target] |= labels

    # capture points: register inputs, and control pins of clock primitives
    ends = {}
    for (cell, pin), (clock_pin, edge, setup, hold) in design.checks.items():
        label = clocks.control(cell, pin) or clocks.domain((cell, clock_pin))
        if label is not None:
            ends[(cell, pin)] = (label, (cell, clock_pin), hold)
    for cell, kind in design.cell_type.items():
        if kind in CONTROL_PINS:
            pins, reference = CONTROL_PINS[kind]
            for pin in pins:
                if (cell, pin) in design.driver and not design.constant((cell, pin)):
                    label = clocks.control(cell, pin) or "unlisted {} {}".format(kind, cell)
                    ends[(cell, pin)] = (label, (cell, reference), 0.0)

    found = []
    for end, (label, reference, hold) in ends.items():
        foreign = {item for item in seen.get(end, ()) if item != label}
        if not foreign:
            continue
        # the cone of pins that carry a foreign launch
        stack = [end]
        marks = set()
        while stack:
            pin = stack.pop()
            if pin in marks:
                continue
            marks.add(pin)
            if pin in starts:
                continue
            for source, _, _ in predecessors(design, reverse, pin):
                if seen.get(source, set()) & foreign:
                    stack.append(source)
        paths = cone_delays(design, reverse, end, marks, starts)
        for start, (low, high) in paths.items():
            launch_label, clock_pin, q_low, q_high = starts[start]
            if launch_label == label:
                continue
            found.append({
                "launch": start[0], "launch_clock": launch_label,
                "launch_pin": (start[0], clock_pin),
                "capture": end[0], "capture_pin": end[1], "capture_clock": label,
                "reference": reference, "hold": hold,
                "max": q_high + high, "min": q_low + low,
            })
    return found


def cone_delays(design, reverse, end, cone, starts):
    """(min, max) delay from each launch output in cone to end."""
    memo = {}

    def walk(pin):
        if pin in memo:
            return memo[pin]
        result = {}
        if pin in starts:
            result[pin] = (0.0, 0.0)
        if pin not in starts:
            for source, low, high in predecessors(design, reverse, pin):
                if source not in cone:
                    continue
                for start, (start_low, start_high) in walk(source).items():
                    value = (start_low + low, start_high + high)
                    if start in result:
                        old = result[start]
                        value = (min(old[0], value[0]), max(old[1], value[1]))
                    result[start] = value
        memo[pin] = result
        return result

    limit = sys.getrecursionlimit()
    sys.setrecursionlimit(max(limit, 100000))
    try:
        return walk(end)
    finally:
        sys.setrecursionlimit(limit)


def same_clock_hold(design, clocks, only=None):
    """Worst hold slack of every clock over its own paths: {clock: (slack, launch, end)}.

    Within one clock the shortest data arrival is taken per launching clock
    pin's driver, so clock skew enters only where a clock reaches its flops
    over routes of different length. With only, paths start at those launch
    pins alone.
    """
    starts = {}
    for (cell, clock_pin), arcs in design.launch.items():
        label = clocks.domain((cell, clock_pin))
        if label is None:
            continue
        for out, low, _ in arcs:
            if only is None or (cell, out) in only:
                starts[(cell, out)] = (label, low, (cell, clock_pin))
    order = topological(design, starts)
    early = defaultdict(dict)
    for pin, (label, arrival, clock_pin) in starts.items():
        early[pin][label] = (arrival, clock_pin)
    for pin in order:
        here = early.get(pin)
        if not here:
            continue
        arcs = [(sink, low) for sink, low, _ in design.fanout.get(pin, ())]
        arcs += [((pin[0], out), low) for out, low, _ in design.comb.get(pin, ())]
        for target, low in arcs:
            if target in starts:
                continue
            slot = early[target]
            for label, (arrival, clock_pin) in here.items():
                value = arrival + low
                if label not in slot or value < slot[label][0]:
                    slot[label] = (value, clock_pin)
    worst = {}
    checked = defaultdict(int)
    for (cell, pin), (clock_pin, edge, setup, hold) in design.checks.items():
        label = clocks.domain((cell, clock_pin))
        if label is None:
            continue
        arrival = early.get((cell, pin), {}).get(label)
        if arrival is None:
            continue
        skew, _ = clocks.skew(arrival[1], (cell, clock_pin))
        slack = arrival[0] + skew - hold
        checked[label] += 1
        if label not in worst or slack < worst[label][0]:
            worst[label] = (slack, arrival[1][0], "{}.{}".format(cell, pin))
    return worst, checked


def main():
    design = Design(sys.argv[1])
    print("{} cells, {} launch arcs, {} checks, {} nets".format(
        len(design.cell_type), len(design.launch), len(design.checks), len(design.fanout)))


if __name__ == "__main__":
    main()
