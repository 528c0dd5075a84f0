#!/usr/bin/env python3
"""Check a level's hand-off LEF abstract and Liberty views against its final netlist and DEF.

Usage:
  check_views.py --level rsp_lane --netlist final.v --def final.def --lef rsp_lane.lef
                 --lib slow=rsp_lane_slow.lib --lib typical=... --lib fast=... [--case FILE]

Checks, each printed as PASS or FAIL with its figures:
  ports     the netlist's ports, bit by bit, stand in the LEF and in each Liberty view with the same
            direction, and neither view has a pin that the netlist lacks
  outline   the LEF's SIZE equals the final DEF's die area, and every signal pin has a shape on the
            outline's edge
  arcs      in each view, every input but the clocks has a setup and a hold arc to a clock pin, every output
            a clock-to-output arc, and each clock pin its insertion delay (min and max clock tree path);
            a port named by --no-arc (held constant in the views' mode) or listed under the sign-off
            configuration's [[allow]] as a constant output or unread input must have no arc at all, and
            one named by --max-only, timed by a maximum delay alone, a setup arc and no hold arc
  corners   for every delay table that all three views hold (clock-to-output, early and late, and the clock
            insertion), the fast view's least value lies below the typical view's and that below the slow
            view's: a view written with another corner's delays loaded fails here
A case file (TOML) changes the inputs as read, to see the check fail: [use] fast = "slow" reads the slow
view's file as the fast view, [[lef_drop]] name = PIN removes a pin from the LEF, [lef_size] scale = X
scales the LEF's SIZE, [[lib_direction]] corner, pin, direction changes a pin's direction in one view,
[[lib_drop_arcs]] corner, pin removes a pin's timing arcs from one view.
Exit 0 only when every check passes; a missing file or an unparsed line fails.
"""
import argparse
import re
import sys
import tomllib

CORNERS = ("fast", "typical", "slow")


def fail_exit(msg):
    print(f"FAIL {msg}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as f:
            return f.read()
    except OSError as e:
        fail_exit(f"cannot read {path}: {e}")


def expand(name, width, msb, lsb):
    if width is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def netlist_ports(path, level):
    text = read(path)
    m = re.search(r"^module\s+" + re.escape(level) + r"\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not m:
        fail_exit(f"netlist {path}: no module {level}")
    ports = {}
    for line in m.group(1).splitlines():
        d = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;\s*$", line)
        if d:
            direction, msb, lsb, name = d.groups()
            bits = expand(name, msb, int(msb), int(lsb)) if msb is not None else [name]
            for b in bits:
                ports[b] = direction
        elif re.match(r"\s*(input|output|inout)\b", line):
            fail_exit(f"netlist {path}: unparsed port line: {line.strip()}")
    if not ports:
        fail_exit(f"netlist {path}: module {level} has no ports")
    return ports


def def_die(path):
    text = read(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not units or not die:
        fail_exit(f"DEF {path}: no UNITS or two-point DIEAREA")
    u = int(units.group(1))
    x0, y0, x1, y1 = (int(v) for v in die.groups())
    return (x1 - x0) / u, (y1 - y0) / u


def lef_macro(path, level):
    text = read(path)
    m = re.search(r"^MACRO\s+" + re.escape(level) + r"\s*$(.*?)^END\s+" + re.escape(level) + r"\s*$", text, re.S | re.M)
    if not m:
        fail_exit(f"LEF {path}: no MACRO {level}")
    body = m.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail_exit(f"LEF {path}: MACRO {level} has no SIZE")
    pins = {}
    for p in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pbody = p.groups()
        d = re.search(r"DIRECTION\s+(\w+)\s*;", pbody)
        use = re.search(r"USE\s+(\w+)\s*;", pbody)
        rects = [tuple(float(v) for v in r.groups())
                 for r in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", pbody)]
        pins[name] = {"direction": d.group(1).lower() if d else None,
                      "use": use.group(1).upper() if use else "SIGNAL", "rects": rects}
    npins = len(re.findall(r"^\s*PIN\s", body, re.M))
    if npins != len(pins):
        fail_exit(f"LEF {path}: {npins} PIN lines but {len(pins)} pins parsed")
    return (float(size.group(1)), float(size.group(2))), pins


# Liberty: a small reader of groups, simple and complex attributes
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def lib_tokens(text, path):
    pos = 0
    out = []
    for m in TOKEN.finditer(text):
        if m.start() != pos:
            fail_exit(f"Liberty {path}: unparsed text at offset {pos}")
        pos = m.end()
        t = m.group(0)
        if t.isspace() or t.startswith("/*") or t == "\\\n":
            continue
        out.append(t)
    if pos != len(text):
        fail_exit(f"Liberty {path}: unparsed text at offset {pos}")
    return out


def lib_parse(path):
    toks = lib_tokens(read(path), path)
    i = 0

    def group(kind, args):
        nonlocal i
        g = {"kind": kind, "args": args, "attrs": {}, "groups": []}
        while True:
            if i >= len(toks):
                fail_exit(f"Liberty {path}: group {kind} not closed")
            if toks[i] == "}":
                i += 1
                return g
            name = toks[i]
            i += 1
            if toks[i] == ":":
                i += 1
                value = []
                while toks[i] != ";":
                    value.append(toks[i])
                    i += 1
                    if toks[i] == "}" or i >= len(toks) - 1:
                        fail_exit(f"Liberty {path}: attribute {name} not ended")
                i += 1
                g["attrs"][name] = " ".join(value).strip('"')
            elif toks[i] == "(":
                i += 1
                args = []
                while toks[i] != ")":
                    if toks[i] != ",":
                        args.append(toks[i].strip('"'))
                    i += 1
                i += 1
                if toks[i] == "{":
                    i += 1
                    g["groups"].append(group(name, args))
                elif toks[i] == ";":
                    i += 1
                    g["attrs"].setdefault(name, args)
                else:
                    fail_exit(f"Liberty {path}: unexpected '{toks[i]}' after {name}(...)")
            else:
                fail_exit(f"Liberty {path}: unexpected '{toks[i]}' after {name}")

    if len(toks) < 4 or toks[0] != "library" or toks[1] != "(":
        fail_exit(f"Liberty {path}: no library group")
    j = toks.index(")")
    args = [t.strip('"') for t in toks[2:j] if t != ","]
    i = j + 2
    lib = group("library", args)
    if i != len(toks):
        fail_exit(f"Liberty {path}: text after the library group")
    return lib


def table_values(g):
    vals = []
    for v in g["attrs"].get("values", []):
        for x in v.split(","):
            x = x.strip()
            if x:
                vals.append(float(x))
    return vals


def lib_view(path, level):
    lib = lib_parse(path)
    types = {}
    for t in lib["groups"]:
        if t["kind"] == "type":
            types[t["args"][0]] = (int(t["attrs"]["bit_from"]), int(t["attrs"]["bit_to"]))
    cells = [g for g in lib["groups"] if g["kind"] == "cell"]
    if [c["args"][0] for c in cells] != [level]:
        fail_exit(f"Liberty {path}: cells {[c['args'][0] for c in cells]}, not one cell {level}")
    pins = {}

    def add_pin(p, direction):
        name = p["args"][0]
        arcs = []
        for t in p["groups"]:
            if t["kind"] != "timing":
                continue
            kind = t["attrs"].get("timing_type", "combinational")
            if kind == "rising_edge" or kind == "falling_edge":
                kind += ":early" if "sdf_cond" in t["attrs"] else ":late"
            tables = {tb["kind"]: table_values(tb) for tb in t["groups"]}
            arcs.append((t["attrs"].get("related_pin", ""), kind, tables))
        pins[name] = {"direction": p["attrs"].get("direction", direction), "arcs": arcs,
                      "clock": p["attrs"].get("clock") == "true"}

    for g in cells[0]["groups"]:
        if g["kind"] == "pin":
            add_pin(g, None)
        elif g["kind"] == "bus":
            members = [p for p in g["groups"] if p["kind"] == "pin"]
            bus_type = g["attrs"].get("bus_type")
            if bus_type not in types:
                fail_exit(f"Liberty {path}: bus {g['args'][0]} of unknown type {bus_type}")
            lo, hi = sorted(types[bus_type])
            if len(members) != hi - lo + 1:
                fail_exit(f"Liberty {path}: bus {g['args'][0]} has {len(members)} pins for {hi - lo + 1} bits")
            for p in members:
                add_pin(p, g["attrs"].get("direction"))
    return lib["args"][0], pins


def apply_case(case, lef_size, lef_pins, libs, lib_paths):
    for name in [d["name"] for d in case.get("lef_drop", [])]:
        if name not in lef_pins:
            fail_exit(f"case: LEF has no pin {name} to drop")
        del lef_pins[name]
    if "lef_size" in case:
        s = float(case["lef_size"]["scale"])
        lef_size = (lef_size[0] * s, lef_size[1] * s)
    for d in case.get("lib_direction", []):
        pins = libs[d["corner"]][1]
        if d["pin"] not in pins or pins[d["pin"]]["direction"] == d["direction"]:
            fail_exit(f"case: {d['corner']} view's pin {d['pin']} missing or already {d['direction']}")
        pins[d["pin"]]["direction"] = d["direction"]
    for d in case.get("lib_drop_arcs", []):
        pins = libs[d["corner"]][1]
        if d["pin"] not in pins or not pins[d["pin"]]["arcs"]:
            fail_exit(f"case: {d['corner']} view's pin {d['pin']} missing or without arcs")
        pins[d["pin"]]["arcs"] = []
    return lef_size


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--level", required=True)
    ap.add_argument("--netlist", required=True)
    ap.add_argument("--def", dest="def_file", required=True)
    ap.add_argument("--lef", required=True)
    ap.add_argument("--lib", action="append", default=[], help="CORNER=FILE, for fast, typical and slow")
    ap.add_argument("--max-only", action="append", default=[],
                    help="an input timed by a maximum delay alone, which has a setup arc and no hold arc")
    ap.add_argument("--no-arc", action="append", default=[],
                    help="an input held constant in the views' mode, which must then have no arc at all")
    ap.add_argument("--allow", help="the level's sign-off configuration: ports that its [[allow]] entries list as "
                    "constant outputs or unread inputs must have no arc")
    ap.add_argument("--all", action="store_true", help="list every miss, one a line")
    ap.add_argument("--case", help="TOML case that changes the inputs as read")
    a = ap.parse_args()

    lib_paths = dict(x.split("=", 1) for x in a.lib)
    if sorted(lib_paths) != sorted(CORNERS):
        fail_exit(f"views given for {sorted(lib_paths)}, need {list(CORNERS)}")
    case = {}
    if a.case:
        with open(a.case, "rb") as f:
            case = tomllib.load(f)
        for corner, other in case.get("use", {}).items():
            lib_paths[corner] = lib_paths[other]
        print(f"case {a.case}")

    ports = netlist_ports(a.netlist, a.level)
    if a.allow:
        with open(a.allow, "rb") as f:
            config = tomllib.load(f)
        listed = [n for e in config.get("allow", []) if e.get("what") in ("constant_output", "unread_input")
                  for n in e.get("names", [])]
        if not listed:
            fail_exit(f"{a.allow}: no constant outputs or unread inputs listed")
        for n in listed:
            bits = [p for p in ports if p == n or re.fullmatch(re.escape(n) + r"\[\d+\]", p)]
            if not bits:
                fail_exit(f"{a.allow}: listed port {n} is not in the netlist")
            a.no_arc += [b for b in bits if b not in a.no_arc]
    die = def_die(a.def_file)
    lef_size, lef_pins = lef_macro(a.lef, a.level)
    libs = {c: lib_view(lib_paths[c], a.level) for c in CORNERS}
    lef_size = apply_case(case, lef_size, lef_pins, libs, lib_paths)
    ok = True

    def report(name, misses, figure):
        nonlocal ok
        if misses:
            ok = False
            print(f"FAIL {name}: {figure}; {len(misses)} misses: " + "; ".join(misses[:8])
                  + (" ..." if len(misses) > 8 else ""))
            if a.all:
                for m in misses:
                    print(f"  miss {name}: {m}")
        else:
            print(f"PASS {name}: {figure}")

    # ports
    misses = []
    signal_lef = {n: p for n, p in lef_pins.items() if p["use"] not in ("POWER", "GROUND")}
    for view, pins in [("LEF", {n: p["direction"] for n, p in signal_lef.items()})] + \
            [(f"{c} view", {n: p["direction"] for n, p in libs[c][1].items()}) for c in CORNERS]:
        for n, d in ports.items():
            if n not in pins:
                misses.append(f"{n} missing from the {view}")
            elif pins[n] != d:
                misses.append(f"{n} is {pins[n]} in the {view}, {d} in the netlist")
        misses += [f"{n} in the {view} is no netlist port" for n in pins if n not in ports]
    report("ports", misses, f"{len(ports)} port bits of the netlist against the LEF and three views")

    # outline
    misses = []
    if abs(lef_size[0] - die[0]) > 0.001 or abs(lef_size[1] - die[1]) > 0.001:
        misses.append(f"LEF SIZE {lef_size[0]:.3f} x {lef_size[1]:.3f} um, DEF die {die[0]:.3f} x {die[1]:.3f} um")
    w, h = lef_size
    eps = 0.001
    for n, p in signal_lef.items():
        if not p["rects"]:
            misses.append(f"{n} has no shape")
        elif not any(r[0] <= eps or r[1] <= eps or r[2] >= w - eps or r[3] >= h - eps for r in p["rects"]):
            misses.append(f"{n} has no shape on the outline's edge")
    report("outline", misses, f"SIZE {lef_size[0]:.3f} x {lef_size[1]:.3f} um, {len(signal_lef)} signal pins")

    # arcs
    misses = []
    count = 0
    for c in CORNERS:
        pins = libs[c][1]
        clocks = {n for n, p in pins.items() if p["clock"]}
        if not clocks:
            misses.append(f"{c} view: no clock pin")
        for n, p in pins.items():
            kinds = {k for rel, k, _ in p["arcs"] if rel in clocks or n in clocks}
            if n in a.no_arc:
                if p["arcs"]:
                    misses.append(f"{c} view: {n} is listed as held constant or unread but has {len(p['arcs'])} arcs")
                continue
            if n in clocks:
                need = {"min_clock_tree_path", "max_clock_tree_path"}
            elif n in a.max_only:
                need = {"setup_rising"}
                if "hold_rising" in kinds:
                    misses.append(f"{c} view: {n}, listed as timed by a maximum delay alone, has a hold arc")
            elif p["direction"] == "input":
                need = {"setup_rising", "hold_rising"}
            else:
                need = {"rising_edge:early", "rising_edge:late"}
            lack = need - kinds
            count += len(need & kinds)
            if lack:
                misses.append(f"{c} view: {n} has no {', '.join(sorted(lack))} arc")
    misses += [f"{n}, listed, is no port" for n in a.no_arc + a.max_only if n not in ports]
    report("arcs", misses, f"{count} arcs to the clock pins found in three views"
           + (f", none on {len(a.no_arc)} ports held constant or unread" if a.no_arc else "")
           + (f", no hold arc on {', '.join(a.max_only)} (maximum delay alone)" if a.max_only else ""))

    # corners
    misses = []
    compared = 0
    for n in libs["slow"][1]:
        arcs = {}
        for c in CORNERS:
            p = libs[c][1].get(n)
            if p is None:
                break
            for rel, k, tables in p["arcs"]:
                if k.startswith("rising_edge") or k.endswith("clock_tree_path"):
                    for t, vals in tables.items():
                        if t.startswith("cell_") and vals:
                            arcs.setdefault((rel, k, t), {})[c] = min(vals)
        for (rel, k, t), v in arcs.items():
            if len(v) != 3:
                continue
            compared += 1
            if not v["fast"] < v["typical"] < v["slow"]:
                misses.append(f"{n} {k} {t}: fast {v['fast']:.1f}, typical {v['typical']:.1f}, slow {v['slow']:.1f} ps")
    if compared == 0:
        misses.append("no delay table stands in all three views")
    report("corners", misses, f"{compared} delay tables compared (least value, fast < typical < slow)")

    print(f"{'PASS' if ok else 'FAIL'} views of {a.level}")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
