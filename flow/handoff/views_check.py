#!/usr/bin/env python3
# ============================================================================
# views_check.py : corner and pins of the hand-off views
# ============================================================================
# usage: views_check.py HANDOFF_DIR
import re
import sys
from pathlib import Path

LEVELS = ("vlsu_slice", "vlsu_center", "vlsu")

# ASAP7 corner supply and temperature
CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}

# One registered output per level, whose clock-to-output must shrink from
# SS to TT to FF
ARC_PINS = {"vlsu_slice": "lane_valid", "vlsu_center": "route_last[0]", "vlsu": "rsp_valid"}

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def liberty_pins(text):
    pins = {}
    for name, direction in re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text):
        if name not in ("VDD", "VSS"):
            pins[name] = direction.lower()
    return pins


def lef_pins(text):
    pins = {}
    for name, direction in re.findall(r"^\s*PIN (\S+)\s*\n\s*DIRECTION (\w+) ;", text, re.M):
        if name not in ("VDD", "VSS"):
            pins[name] = direction.lower()
    return pins


def verilog_pins(text, module):
    body = re.search(rf"^module {re.escape(module)}\b.*?^endmodule", text, re.M | re.S)
    if body is None:
        return None
    pins = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;", body.group(0), re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                pins[f"{name}[{bit}]"] = direction
        else:
            pins[name] = direction
    return pins


def clock_to_output(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        return None
    end = text.find("pin(", start + 4)
    match = re.search(r'related_pin : "clk";\s*timing_type : rising_edge;\s*cell_rise\([^)]*\)\s*\{'
                      r'\s*index_1\([^)]*\);\s*values\("([-0-9.]+)',
                      text[start:end if end > 0 else len(text)])
    return float(match.group(1)) if match else None


def clock_tree_path(text, side):
    start = text.find('pin("clk")')
    end = text.find("pin(", start + 4)
    match = re.search(rf"timing_type : {side}_clock_tree_path;\s*cell_rise\(scalar\)\s*\{{\s*values\(\"([-0-9.]+)",
                      text[start:end if end > 0 else len(text)]) if start >= 0 else None
    return f"{float(match.group(1)):.1f}" if match else "-"


def compare(level, what, first, second, names):
    if first == second:
        return
    only_first = sorted(set(first) - set(second))[:3]
    only_second = sorted(set(second) - set(first))[:3]
    turned = sorted(name for name in set(first) & set(second) if first[name] != second[name])[:3]
    fail(f"{level} {what}: {names[0]} alone {only_first}, {names[1]} alone {only_second}, "
         f"direction differs {turned}")


def main():
    folder = Path(sys.argv[1])
    print(f"{'view':<22} {'library':<22} {'volts':>6} {'deg C':>6} {'pin':<14} {'clk to out':>10} "
          f"{'clk tree min':>12} {'clk tree max':>12}")
    for level in LEVELS:
        lef = folder / level / f"{level}.lef"
        netlist = folder / level / f"{level}.v"
        for path in (lef, netlist):
            if not path.is_file():
                fail(f"{level}: missing {path}")
        pins_lef = lef_pins(lef.read_text()) if lef.is_file() else {}
        pins_netlist = verilog_pins(netlist.read_text(), level) if netlist.is_file() else {}
        if pins_netlist is None:
            fail(f"{level}: no module {level} in {netlist}")
            pins_netlist = {}
        if not pins_lef:
            fail(f"{level}: no signal pin in {lef}")
        compare(level, "LEF and netlist pins", pins_lef, pins_netlist, ("LEF", "netlist"))

        arcs = {}
        for corner, (volts, degrees) in CORNERS.items():
            path = folder / level / f"{level}_{corner}.lib"
            if not path.is_file():
                fail(f"{level}: missing {path}")
                continue
            text = path.read_text()
            name = re.search(r"^\s*library\s*\(\s*(\S+?)\s*\)", text, re.M)
            voltage = re.search(r"nom_voltage\s*:\s*([-0-9.]+)", text)
            temperature = re.search(r"nom_temperature\s*:\s*([-0-9.]+)", text)
            arc = clock_to_output(text, ARC_PINS[level])
            if not (name and voltage and temperature) or arc is None:
                fail(f"{path}: no library name, nominal corner or clk to {ARC_PINS[level]} arc")
                continue
            print(f"{path.name:<22} {name.group(1):<22} {float(voltage.group(1)):>6.2f} "
                  f"{float(temperature.group(1)):>6.1f} {ARC_PINS[level]:<14} {arc:>10.1f} "
                  f"{clock_tree_path(text, 'min'):>12} {clock_tree_path(text, 'max'):>12}")
            if name.group(1) != f"{level}_{corner}":
                fail(f"{path}: library {name.group(1)}, expected {level}_{corner}")
            if abs(float(voltage.group(1)) - volts) > 1e-6 or abs(float(temperature.group(1)) - degrees) > 1e-6:
                fail(f"{path}: nominal {voltage.group(1)} V {temperature.group(1)} C, "
                     f"expected {volts} V {degrees} C for {corner}")
            compare(level, f"{corner} Liberty and LEF pins", liberty_pins(text), pins_lef, ("Liberty", "LEF"))
            arcs[corner] = arc
        if len(arcs) == 3 and not arcs["SS"] > arcs["TT"] > arcs["FF"]:
            fail(f"{level}: clk to {ARC_PINS[level]} is {arcs['SS']:.1f}, {arcs['TT']:.1f} and "
                 f"{arcs['FF']:.1f} ps at SS, TT and FF; a view holds another corner's delays")

    print(f"views_check: {'FAILED (%d)' % len(failures) if failures else 'passed'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
