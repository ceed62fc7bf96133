#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ioreg_check.py : SDRAM and index-bus registers packed into IOLOGIC
# ----------------------------------------------------------------------------
import argparse
import copy
import json
import re
import sys

# ---- expected cells -----------------------------------------------------------
# Each port class lists the IOLOGIC mode, the IOLOGIC settings and the pad
# settings that nextpnr writes when the register sits in the I/O cell. The
# SDRAM read data is taken on the rising edge and the index bus on the falling
# edge, through the cell's clock inversion.
CLASSES = {
    "output": ("IREG_OREG", {"OUTREG.OUTREGMODE": "FF"}, {"DATAMUX_OREG": "IOLDO"}),
    "data":   ("IREG_OREG", {"OUTREG.OUTREGMODE": "FF", "TSREG.OUTREGMODE": "FF", "FF.INREGMODE": "FF",
                             "CLKIMUX": "CLK"},
               {"DATAMUX_OREG": "IOLDO", "TRIMUX_TSREG": "IOLTO"}),
    "clock":  ("IDDRX1_ODDRX1", {}, {"DATAMUX_ODDR": "IOLDO"}),
    "input":  ("IREG_OREG", {"FF.INREGMODE": "FF", "CLKIMUX": "INV"}, {}),
}


# The index-bus pins pass no input delay, so no delay line sits between the
# pad and the register and the delay value is left at zero
DELAY_PORTS = ("INDD", "DI")


def delay_taps(value):
    try:
        return int(value, 2) if isinstance(value, str) else int(value)
    except (TypeError, ValueError):
        return None


def expected_ports():
    ports = {"sdram_clk": ("clock", "clk_mem")}
    for name in ["sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"]:
        ports[name] = ("output", "clk_mem")
    for name, width in [("sdram_ba", 2), ("sdram_a", 13), ("sdram_dqm", 2)]:
        for i in range(width):
            ports[f"{name}[{i}]"] = ("output", "clk_mem")
    for i in range(16):
        ports[f"sdram_dq[{i}]"] = ("data", "clk_mem")
    for i in range(8):
        ports[f"idx_data[{i}]"] = ("input", "idx_clk")
    for name in ["idx_valid", "idx_sor", "idx_carrier[0]", "idx_carrier[1]"]:
        ports[name] = ("input", "idx_clk")
    return ports


# ---- netlist ------------------------------------------------------------------
def top_module(netlist):
    modules = netlist["modules"]
    for name, module in modules.items():
        if module.get("attributes", {}).get("top"):
            return module
    if len(modules) != 1:
        sys.exit("ioreg_check: no top module in the packed netlist")
    return next(iter(modules.values()))


def check(module, ports):
    bit_port = {}
    for name, port in module["ports"].items():
        bits = port["bits"]
        for i, bit in enumerate(bits):
            bit_port[bit] = name if len(bits) == 1 else f"{name}[{i}]"
    bit_net = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in bit_net or name.startswith("$glbnet$")):
                bit_net[bit] = name

    cells = module["cells"]
    users = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    users.setdefault(bit, []).append((name, port))
    pads = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            bits = cell["connections"].get("B", [])
            if len(bits) == 1 and bits[0] in bit_port:
                pads[bit_port[bits[0]]] = name

    results = []
    for port, (kind, clock) in sorted(ports.items()):
        mode, logic_params, pad_params = CLASSES[kind]
        faults = []
        pad = pads.get(port)
        logic = cells.get(f"{pad}$IOL") if pad else None
        if pad is None:
            faults.append("no pad")
        elif logic is None or logic["type"] not in ("SIOLOGIC", "IOLOGIC"):
            faults.append("no IOLOGIC at the pad")
        else:
            parameters = logic.get("parameters", {})
            if parameters.get("MODE") != mode:
                faults.append(f"mode {parameters.get('MODE')}, {mode} expected")
            for key, value in logic_params.items():
                if parameters.get(key) != value:
                    faults.append(f"{key} {parameters.get(key)}")
            for key, value in pad_params.items():
                if cells[pad].get("parameters", {}).get(key) != value:
                    faults.append(f"pad {key} {cells[pad].get('parameters', {}).get(key)}")
            clock_bits = logic["connections"].get("CLK", [])
            clock_net = bit_net.get(clock_bits[0], "") if clock_bits else ""
            if not re.search(rf"(^|[.$]){clock}($|\$)", clock_net):
                faults.append(f"clocked by '{clock_net}', {clock} expected")
            if kind == "input":
                taps = delay_taps(parameters.get("DELAY.DEL_VALUE", "0"))
                if taps != 0:
                    faults.append(f"input delay of {taps} taps, none expected")
                for name in DELAY_PORTS:
                    if logic["connections"].get(name):
                        faults.append(f"{name} connected, so the pad passes the delay line")
                faults += transfer_faults(cells, users, logic, clock_bits)
        results.append((port, kind, faults))
    return results


# The falling-edge register must drive exactly one fabric flip-flop of its own
# clock on the rising edge, so that the half cycle between them is a route
# alone, which the sign-off bounds.
def transfer_faults(cells, users, logic, clock_bits):
    output = logic["connections"].get("INFF", [])
    if len(output) != 1:
        return ["no register output (INFF)"]
    loads = [(name, port) for name, port in users.get(output[0], ()) if cells[name] is not logic]
    if len(loads) != 1:
        return [f"INFF drives {len(loads)} cell inputs, one fabric flip-flop expected"]
    name, port = loads[0]
    cell = cells[name]
    faults = []
    if cell["type"] != "TRELLIS_FF" or port not in ("DI", "M"):
        faults.append(f"INFF drives {cell['type']} {name}.{port}, not a flip-flop's data input")
    elif cell.get("parameters", {}).get("CLKMUX", "CLK").strip() != "CLK":
        faults.append(f"INFF drives {name}, which is clocked on the falling edge")
    elif cell["connections"].get("CLK", [])[:1] != clock_bits[:1]:
        faults.append(f"INFF drives {name}, which is on another clock")
    return faults


# ---- planted faults -----------------------------------------------------------
def plant(module, fault):
    module = copy.deepcopy(module)
    cells = module["cells"]
    logic = {name: cell for name, cell in cells.items() if name.endswith("$IOL")}

    def find(port_text):
        for name in logic:
            if port_text in name:
                return name
        sys.exit(f"ioreg_check: no IOLOGIC for {port_text} to plant a fault in")

    if fault == "missing":
        del cells[find("sdram_a[4]")]
    elif fault == "tristate":
        cells[find(".dq[7].")]["parameters"].pop("TSREG.OUTREGMODE", None)
    elif fault == "input":
        cells[find("idx_sor")]["parameters"].pop("FF.INREGMODE", None)
    elif fault == "rising":
        cells[find("idx_valid")]["parameters"]["CLKIMUX"] = "CLK"
    elif fault == "delay":
        cells[find("idx_data[2]")]["parameters"]["DELAY.DEL_VALUE"] = format(59, "07b")
    elif fault == "fanout":
        output = cells[find("idx_carrier[1]")]["connections"]["INFF"]
        lut = next(name for name, cell in cells.items() if cell["type"] == "TRELLIS_COMB")
        cells[lut]["connections"]["A"] = list(output)
    elif fault == "clock":
        other = next(name for name in module["netnames"] if "clk_proc" in name)
        cells[find("sdram_we_n")]["connections"]["CLK"] = module["netnames"][other]["bits"][:1]
    return module


FAULTS = ["missing", "tristate", "input", "rising", "delay", "fanout", "clock"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("packed", help="netlist written by nextpnr --pack-only --write")
    parser.add_argument("--break", dest="planted", action="store_true",
                        help="plant each fault in a copy and require the check to fail on it")
    args = parser.parse_args()

    with open(args.packed) as handle:
        module = top_module(json.load(handle))
    ports = expected_ports()

    if args.planted:
        passed = failed = 0
        for fault in FAULTS:
            missed = [port for port, _, faults in check(plant(module, fault), ports) if faults]
            if missed:
                passed += 1
                print(f"ok    planted {fault}: caught at {', '.join(missed)}")
            else:
                failed += 1
                print(f"FAIL  planted {fault}: every pin still passes")
        print(f"{passed} passed, {failed} failed")
        return 1 if failed else 0

    passed = failed = 0
    for port, kind, faults in check(module, ports):
        if faults:
            failed += 1
            print(f"FAIL  {port:16} {kind:6} {'; '.join(faults)}")
        else:
            passed += 1
            print(f"ok    {port:16} {kind}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
