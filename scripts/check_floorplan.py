#!/usr/bin/env python3
# Floorplan and scan check of a placed level
import argparse
import glob
import os
import re
import sys
import tomllib

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# targets of the floorplan by level
TARGETS = {
    "lane": {
        "utilization": (0.40, 0.57),
        "pin_edge": "bottom",
        "pin_layers": {"M3", "M5"},
        "top_layer": "M6",
        "orientations": {"N", "FN"},
        "channel_um": 6.0,
        "chains": 4,
        "die_um": None,
    },
    "top": {
        "utilization": (0.05, 0.80),
        "pin_edge": "bottom",
        "pin_layers": {"M3", "M5"},
        "top_layer": "M7",
        "orientations": {"N", "FN"},
        "channel_um": 6.0,
        "chains": None,
        "die_um": (720.0, 190.0),
    },
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
BUFFERS = re.compile(r"^(BUF|HB|INV)\w*_ASAP7")


# read the sizes of every cell and macro
def read_lef_sizes(paths):
    sizes = {}
    pin_sides = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "RECT" and macro and pin not in (None, "VDD", "VSS"):
                    pin_sides.setdefault(macro, []).append(float(words[1]))
                    pin = None
    return sizes, pin_sides


# split a DEF section into its statements
def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in re.split(r"^\s*-\s", match.group(1), flags=re.M) if item.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    design["rows"] = [tuple(int(value) for value in row) for row in rows]
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if placed:
            components[words[0]] = (words[1], int(placed.group(1)), int(placed.group(2)), placed.group(3))
        else:
            components[words[0]] = (words[1], None, None, None)
    design["components"] = components
    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[0]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \)", item)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        special = "+ SPECIAL" in item
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(placed.group(1)) + int(layer.group(2)), int(placed.group(2)) + int(layer.group(3))) if placed and layer else None,
            "special": special,
        }
    design["pins"] = pins
    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item)
    design["nets"] = nets
    special_layers = set(re.findall(r"\+ (?:ROUTED|NEW|FIXED) (M\d+)", "\n".join(statements(text, "SPECIALNETS"))))
    design["special_layers"] = special_layers
    return design


# read a Tcl setting
def setting(name):
    with open("flow/settings.tcl") as handle:
        text = handle.read()
    match = re.search(r"^set %s (\S+)" % re.escape(name), text, re.M)
    if not match:
        raise SystemExit("check: flow/settings.tcl has no setting %s" % name)
    return match.group(1)


# read a bad case of tests/cases/floorplan
def read_case(path, level):
    with open(path, "rb") as handle:
        case = tomllib.load(handle)
    unknown = set(case) - {"level", "pin", "macro", "core_height_scale", "signal_layers"}
    if unknown:
        raise SystemExit("check: case %s has unknown keys %s" % (path, " ".join(sorted(unknown))))
    if case.get("level") != level:
        raise SystemExit("check: case %s is for level %s, not %s" % (path, case.get("level"), level))
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--case", help="a bad case, applied to the design before the checks")
    args = parser.parse_args()
    target = TARGETS[args.level]
    case = read_case(args.case, args.level) if args.case else {}
    failures = []

    def check(condition, text):
        print("  %s %s" % ("pass" if condition else "FAIL", text))
        if not condition:
            failures.append(text)

    print("check: reading %s" % args.def_file)
    lefs = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += glob.glob(os.path.join(PLATFORM, "lef", "fake*.lef"))
    lefs += glob.glob(os.path.join(os.path.dirname(args.def_file), "..", "lane", "views", "rsp_lane.lef"))
    sizes, macro_pin_x = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    components = design["components"]
    pins = design["pins"]
    macros = {name: value for name, value in components.items() if value[0].startswith(("fake", "rsp_lane"))}

    # apply the bad case
    if args.case:
        print("check: case %s" % args.case)
    edges = {"north": lambda at: (at[0], y1), "south": lambda at: (at[0], y0),
             "east": lambda at: (x1, at[1]), "west": lambda at: (x0, at[1])}
    for move in case.get("pin", []):
        name = move["name"]
        if name not in pins or pins[name]["special"] or pins[name]["at"] is None:
            raise SystemExit("check: case names pin %s, which is not a placed signal pin" % name)
        moved = edges[move["edge"]](pins[name]["at"])
        if moved == pins[name]["at"]:
            raise SystemExit("check: case moves pin %s to the %s edge, where it already is" % (name, move["edge"]))
        pins[name]["at"] = moved
        print("check: case: pin %s moved to the %s edge" % (name, move["edge"]))
    for turn in case.get("macro", []):
        name = turn["name"]
        if name not in macros:
            raise SystemExit("check: case names macro %s, which the design does not have" % name)
        master, x, y, orient = macros[name]
        if orient == turn["orientation"]:
            raise SystemExit("check: case gives macro %s its own orientation %s" % (name, orient))
        macros[name] = (master, x, y, turn["orientation"])
        print("check: case: macro %s turned from %s to %s" % (name, orient, turn["orientation"]))
    if "core_height_scale" in case:
        print("check: case: core height times %s" % case["core_height_scale"])

    # utilization of cells, taps and macros over the core
    print("check: utilization")
    margin = int(float(setting("%s_core_margin" % args.level)) * units)
    core_x0, core_y0, core_x1, core_y1 = x0 + margin, y0 + margin, x1 - margin, y1 - margin
    if "core_height_scale" in case:
        core_y1 = core_y0 + int((core_y1 - core_y0) * case["core_height_scale"])
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / units / units
    used = 0.0
    for master, x, y, orient in components.values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = used / core_area
    low, high = target["utilization"]
    check(low <= utilization <= high, "utilization %.3f within %.2f to %.2f" % (utilization, low, high))
    cells = [master for master, x, y, orient in components.values()
             if "_ASAP7_75t_" in master and not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    check(slvt <= 0.35 * len(cells), "SLVT %d of %d cells (%.1f%%, at most 35%%)" % (slvt, len(cells), 100.0 * slvt / max(1, len(cells))))
    if target["die_um"]:
        width, height = (x1 - x0) / units, (y1 - y0) / units
        check(abs(width / target["die_um"][0] - 1) < 0.05 and abs(height / target["die_um"][1] - 1) < 0.05,
              "die %.1f x %.1f um within 5%% of %.0f x %.0f" % (width, height, *target["die_um"]))

    # pins on their edge and layers
    print("check: pins")
    signal_pins = {name: pin for name, pin in pins.items() if not pin["special"]}
    off_edge = [name for name, pin in signal_pins.items() if pin["at"] is None or pin["at"][1] != y0]
    check(not off_edge, "%d signal pins on the south edge%s" % (len(signal_pins) - len(off_edge),
                                                             ", not: " + " ".join(off_edge[:5]) if off_edge else ""))
    off_layer = [name for name, pin in signal_pins.items() if pin["layer"] not in target["pin_layers"]]
    check(not off_layer, "signal pins on %s%s" % ("/".join(sorted(target["pin_layers"])),
                                                  ", not: " + " ".join(off_layer[:5]) if off_layer else ""))

    # macros: orientation, inside the core, pin edge facing an open channel
    print("check: macros")
    boxes = {}
    for name, (master, x, y, orient) in macros.items():
        width, height = sizes[master]
        boxes[name] = (x / units, y / units, x / units + width, y / units + height)
    for name, (master, x, y, orient) in sorted(macros.items()):
        check(orient in target["orientations"], "%s orientation %s" % (name, orient))
        bx0, by0, bx1, by1 = boxes[name]
        inside = bx0 >= core_x0 / units - 1e-6 and by0 >= core_y0 / units - 1e-6 and bx1 <= core_x1 / units + 1e-6 and by1 <= core_y1 / units + 1e-6
        check(inside, "%s inside the core" % name)
        if master in macro_pin_x and master.startswith("fake"):
            pins_west = min(macro_pin_x[master]) < 0.1
            pin_edge_west = pins_west == (orient in ("N", "FS"))
            channel = (bx0 - target["channel_um"], by0, bx0, by1) if pin_edge_west else (bx1, by0, bx1 + target["channel_um"], by1)
            blocked = [other for other, box in boxes.items() if other != name and
                       box[0] < channel[2] and channel[0] < box[2] and box[1] < channel[3] and channel[1] < box[3]]
            check(not blocked, "%s pin edge faces %.0f um of channel%s" % (name, target["channel_um"],
                                                                         ", blocked by " + " ".join(blocked) if blocked else ""))

    # keep-outs: no standard cell over a macro or inside a channel between macros
    print("check: keep-outs")
    intruders = []
    for name, (master, x, y, orient) in components.items():
        if name in macros or x is None:
            continue
        width, height = sizes[master]
        cx, cy = x / units + width / 2, y / units + height / 2
        for box in boxes.values():
            if box[0] - 0.5 < cx < box[2] + 0.5 and box[1] - 0.5 < cy < box[3] + 0.5:
                intruders.append(name)
    check(not intruders, "no cell inside a macro's keep-out%s" % (", first: " + intruders[0] if intruders else ""))

    # routing layers from the settings and the grid
    print("check: routing layers")
    signal_layers = setting("signal_layers(%s)" % args.level)
    if "signal_layers" in case:
        signal_layers = case["signal_layers"]
        print("check: case: signal layers %s" % signal_layers)
    top = signal_layers.split("-")[1]
    check(LAYER_ORDER.index(top) <= LAYER_ORDER.index(target["top_layer"]), "signal layers %s end at or below %s" % (signal_layers, target["top_layer"]))
    if args.level == "lane":
        high_layers = [layer for layer in design["special_layers"] if LAYER_ORDER.index(layer) > LAYER_ORDER.index("M6")]
        check(not high_layers, "lane grid below M7%s" % (", uses " + " ".join(high_layers) if high_layers else ""))

    # scan chains traced through buffers, port to port
    if target["chains"]:
        print("check: scan chains")
        loads = {}
        drivers = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                loads.setdefault(net, []).append((inst, pin))
                if inst != "PIN" and pin in ("QN", "Y"):
                    drivers[(inst, pin)] = net

        # the scan inputs and ports reached from a net through buffers and inverters
        def reached(net, seen=None):
            found = []
            for inst, pin in loads.get(net, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, "SI"))
                elif pin == "A" and BUFFERS.match(components[inst][0]) and (inst, "Y") in drivers:
                    found += reached(drivers[(inst, "Y")])
            return found

        flops = {name for name, value in components.items() if value[0].startswith("SDFH")}
        visited = set()
        for index in range(target["chains"]):
            start = [net for net, connections in design["nets"].items() if ("PIN", "scan_in[%d]" % index) in connections]
            length = 0
            ends = False
            current = start[0] if start else None
            while current is not None:
                steps = [item for item in reached(current) if item[0] != "PIN" or item[1].startswith("scan_out")]
                flop_steps = [item for item in steps if item[0] != "PIN"]
                port_steps = [item for item in steps if item[0] == "PIN"]
                if port_steps and not flop_steps:
                    ends = port_steps[0][1] == "scan_out[%d]" % index
                    break
                if len(flop_steps) != 1 or flop_steps[0][0] in visited:
                    break
                visited.add(flop_steps[0][0])
                length += 1
                current = drivers.get((flop_steps[0][0], "QN"))
            check(ends and length > 0, "chain %d runs scan_in[%d] to scan_out[%d] through %d flops" % (index, index, index, length))
        check(visited == flops, "%d of %d scan flops on the chains" % (len(visited), len(flops)))

    if failures:
        print("check: %d failed" % len(failures))
        return 1
    print("check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
