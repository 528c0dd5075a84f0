#!/usr/bin/env python3
# Power of the final netlists at full load, one lane busy and idle
import argparse
import glob
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

from inputs import describe

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LOADS = ["workload", "one_lane", "idle"]
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
PERIOD_NS = 0.909
IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.45
ANNOTATION_MIN = 0.95
BARE_NETS_MAX = 1000
SRAM_MODELS = ["models/fakeram7_256x34.v", "models/fakeram7_64x256.v", "models/fakeram_256x64.v", "models/fakeregfile_64x64.v"]
BENCH = ["tb/rsp_ref_model.sv", "tb/rsp_tb_bus.sv", "tb/rsp_tb.sv"]
SRAM_ENABLES = {"ce_in", "ren_in", "wen_in"}
SRAM_CLOCKS = {"clk", "rclk", "wclk"}
PHYSICAL = re.compile(r"(FILLER|FILLCELL|TAPCELL|DECAP)\w*_ASAP7")
DECAP = re.compile(r"DECAP\w*_ASAP7")
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Total"]
STRUCTURE_WORDS = {"port": 5, "root": 5, "trunk": 3, "ungated": 3, "hold": 3, "end": 3}
SECTIONS = ["root", "trunk", "ungated", "hold"]
INSTANCE_SUM_TOLERANCE = 1e-3
STATE_NAMES = {"workload": "full load", "one_lane": "one lane", "idle": "idle"}
ESTIMATE_BASES = {"T": "typical corner only (TT Liberty)",
                  "S": "the SRAMs' typical-only views",
                  "D": "DECAP cells without a Liberty view, not counted"}
STARTED = time.time()


def say(text):
    print("power [%5.0f s]: %s" % (time.time() - STARTED, text), flush=True)


def fail(text):
    say("FAIL " + text)
    sys.exit(1)


# run a command with a time limit, its output into a log
def run(command, log, timeout, env=None):
    say("running %s (log %s)" % (" ".join(command[:3]) + (" ..." if len(command) > 3 else ""), log))
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, **(env or {})))
        except subprocess.TimeoutExpired:
            fail("time-out after %d s: see %s" % (timeout, log))
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        print("".join(tail), end="")
        fail("exit %d: see %s" % (result.returncode, log))


def digest(paths, extra=""):
    value = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as handle:
            value.update(handle.read())
    return value.hexdigest()


# cell models and the gate-level bench
def build_bench(args, out):
    build = os.path.join(out, "bench")
    os.makedirs(build, exist_ok=True)
    netlists = [args.top_netlist, args.lane_netlist]
    cells = set()
    for path in netlists:
        with open(path) as handle:
            cells.update(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", handle.read(), re.M))
    if not cells:
        fail("no standard cell found in the netlists")
    cells = {name for name in cells if not PHYSICAL.match(name)}
    with open(os.path.join(build, "cells.txt"), "w") as handle:
        handle.write("\n".join(sorted(cells)) + "\n")
    sources = ["rtl/rsp_pkg.sv", args.top_sim, args.lane_sim] + SRAM_MODELS + \
        [os.path.join(build, "cells.v")] + BENCH + ["scripts/power_window.sv"]
    stamp = digest([args.top_sim, args.lane_sim] + SRAM_MODELS + BENCH + ["rtl/rsp_pkg.sv", "scripts/power_window.sv", "scripts/power_cells.py"], args.libs)
    binary = os.path.join(build, "obj", "Vrsp_tb")
    stamp_file = os.path.join(build, "stamp")
    if os.path.exists(binary) and os.path.exists(stamp_file) and open(stamp_file).read() == stamp:
        say("gate-level bench is up to date")
        return binary
    if os.path.exists(stamp_file):
        os.remove(stamp_file)
    say("generating %d cell models from Liberty" % len(cells))
    libs = sorted(args.libs.split())
    run([sys.executable, "scripts/power_cells.py", "--cells", os.path.join(build, "cells.txt"),
         "--out", os.path.join(build, "cells.v")] + libs, os.path.join(build, "cells.log"), 600)
    say("building the gate-level bench (netlists of both levels, zero delay)")
    # Files are compiled one by one without optimization: grouped, or at the default level, the netlists take hours.
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "rsp_tb", "-j", str(args.threads), "--verilate-jobs", str(args.threads), "--output-groups", "0",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0", "-Mdir", os.path.join(build, "obj")] + sources
    run(command, os.path.join(build, "build.log"), args.build_timeout)
    if not os.path.exists(binary):
        fail("the build left no binary %s" % binary)
    with open(stamp_file, "w") as handle:
        handle.write(stamp)
    return binary


# one bench run: verdict and the window it prints
def bench_run(binary, load, log, timeout, extra=()):
    run([binary, "+test=%s" % load] + list(extra) + ["+period_ns=%g" % PERIOD_NS], log, timeout)
    with open(log) as handle:
        text = handle.read()
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    if not verdicts or verdicts[-1] != "PASS" or "FAIL" in verdicts:
        fail("%s on the netlists did not end with BENCH PASS: see %s" % (load, log))
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", text, re.M))
    starts = [name for name in figures if name.endswith("_start_ns")]
    if len(starts) != 1 or starts[0].replace("_start_", "_end_") not in figures:
        fail("%s printed no single power window: %s" % (load, ", ".join(sorted(figures))))
    start = float(figures[starts[0]])
    end = float(figures[starts[0].replace("_start_", "_end_")])
    if not end > start:
        fail("%s window %g to %g ns is empty" % (load, start, end))
    return start, end, figures


# SRAM enables and clock edges in the window, read from the dump
def sram_activity(vcd, begin_ps, end_ps):
    ids = {}
    scope = []
    values = {}
    counts = {}
    with open(vcd) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                if words[4] in SRAM_ENABLES or words[4] in SRAM_CLOCKS:
                    ids.setdefault(words[3], []).append(("/".join(scope), words[4]))
            elif words[0] == "$enddefinitions":
                break

        # keep only the scopes of SRAM models, those with an enable
        sram_scopes = {path for entries in ids.values() for path, name in entries if name in SRAM_ENABLES}
        watched = {}
        for code, entries in ids.items():
            for path, name in entries:
                if path in sram_scopes:
                    watched.setdefault(code, []).append((path, name))
                    counts[(path, name)] = {"rises": 0, "high_ps": 0}
        if not watched:
            fail("no SRAM enable found in %s" % vcd)
        time_ps = 0
        since = {}
        for line in handle:
            if line[0] == "#":
                time_ps = int(line[1:])
                if time_ps > end_ps:
                    break
                continue
            if line[0] not in "01xz":
                continue
            code = line[1:].strip()
            if code not in watched:
                continue
            value = line[0]
            old = values.get(code)
            values[code] = value
            if time_ps <= begin_ps:
                continue
            for key in watched[code]:
                if value == "1" and old != "1":
                    counts[key]["rises"] += 1
                    since[key] = time_ps
                if old == "1" and value != "1":
                    counts[key]["high_ps"] += time_ps - since.get(key, begin_ps)
                    since.pop(key, None)

    # close the window, counting an enable held high since before it
    for code, keys in watched.items():
        for key in keys:
            if key in since:
                counts[key]["high_ps"] += end_ps - since[key]
            elif values.get(code) == "1" and counts[key]["rises"] == 0 and counts[key]["high_ps"] == 0:
                counts[key]["high_ps"] += end_ps - begin_ps
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="build/top/final.v")
    parser.add_argument("--lane-netlist", default="build/lane/final.v")
    parser.add_argument("--top-spef", default="build/top/final_slow.spef", help="'none' leaves wires out")
    parser.add_argument("--lane-spef", default="build/lane/final_slow.spef")
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--libs", default=" ".join(sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_*_*VT_TT_nldm_2*.lib*")))),
                        help="Liberty files whose functions give the cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--build-timeout", type=int, default=5400)
    parser.add_argument("--run-timeout", type=int, default=3600)
    parser.add_argument("--timer-timeout", type=int, default=3600)
    parser.add_argument("--loads", default=",".join(LOADS))
    parser.add_argument("--reuse", action="store_true",
                        help="judge the bench windows and timer reports already in --out, running neither again")
    args = parser.parse_args()

    # inputs must all exist
    inputs = [args.top_netlist, args.lane_netlist]
    if args.top_spef != "none":
        inputs += [args.top_spef, args.lane_spef]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail("missing input %s" % ", ".join(missing))
    os.makedirs(args.out, exist_ok=True)

    # copies of the netlists without physical cells, which have no pins, function or power
    for level, path in (("top", args.top_netlist), ("lane", args.lane_netlist)):
        copy = os.path.join(args.out, "%s.v" % level)
        dropped = 0
        decaps = 0
        with open(path) as source, open(copy, "w") as target:
            for line in source:
                if PHYSICAL.match(line.strip()) and line.rstrip().endswith("();"):
                    dropped += 1
                    decaps += bool(DECAP.match(line.strip()))
                    continue
                target.write(line)
        say("%s netlist: %d physical cells left out of %s, %d of them DECAP cells" % (level, dropped, copy, decaps))
        setattr(args, "%s_sim" % level, copy)
        setattr(args, "%s_decaps" % level, decaps)
    args.sources = ["clocks %s" % args.clocks] + [describe(path) for path in inputs + BENCH + SRAM_MODELS]
    args.netlists = [describe(path) for path in inputs]
    for line in args.sources:
        say("input " + line)
    if args.reuse:
        say("reusing the bench windows and timer reports in %s" % args.out)
    else:
        binary = build_bench(args, args.out)

    results = {}
    for load in args.loads.split(","):
        folder = os.path.join(args.out, load)
        os.makedirs(folder, exist_ok=True)
        if args.reuse:
            start, end, counts = read_activity(folder)
            say("%s: window %g to %g ns from %s" % (load, start, end, os.path.join(folder, "activity.json")))
            results[load] = summarize(folder, counts, start, end, args)
            continue

        # window from a plain run, then the dump from the window on
        say("%s: bench run on the netlists" % load)
        start, end, figures = bench_run(binary, load, os.path.join(folder, "bench.log"), args.run_timeout)
        say("%s: BENCH PASS, window %g to %g ns" % (load, start, end))
        vcd = os.path.join(folder, "activity.vcd")
        say("%s: bench run with the dump from %g ns" % (load, start))
        again = bench_run(binary, load, os.path.join(folder, "dump.log"), args.run_timeout,
                          ["+power_vcd=%s" % vcd, "+power_from_ns=%g" % start])
        if again[:2] != (start, end):
            fail("%s: the dumped run printed another window, %g to %g ns" % (load, again[0], again[1]))
        begin_ps = int(round(start * 1000))
        end_ps = int(round(end * 1000))

        # SRAM enables in the window
        say("%s: counting SRAM enables in the window" % load)
        counts = sram_activity(vcd, begin_ps, end_ps)
        write_activity(folder, start, end, counts)

        # power in the layout tool's timer
        say("%s: power analysis" % load)
        environment = {
            "POWER_LOAD": load, "POWER_TOP_NETLIST": args.top_sim, "POWER_LANE_NETLIST": args.lane_sim,
            "POWER_TOP_SPEF": args.top_spef, "POWER_LANE_SPEF": args.lane_spef, "POWER_VCD": vcd,
            "POWER_BEGIN_PS": str(begin_ps), "POWER_END_PS": str(end_ps), "POWER_CLOCKS": args.clocks, "POWER_OUT": folder,
        }
        run(shlex.split(args.timer) + ["scripts/power.tcl"], os.path.join(folder, "power.log"), args.timer_timeout, environment)
        results[load] = summarize(folder, counts, start, end, args)
        os.remove(vcd)

    return judge(results, args)


# power of one window by level and kind
def summarize(folder, counts, start, end, args):
    try:
        with open(os.path.join(folder, "power.log")) as handle:
            bare = sum(int(count) for count in re.findall(r"(\d+) nets have no parasitics", handle.read()))
        with open(os.path.join(folder, "instances.json")) as handle:
            instances = json.load(handle)
        with open(os.path.join(folder, "design.json")) as handle:
            design = json.load(handle)
        with open(os.path.join(folder, "annotation.txt")) as handle:
            annotation = handle.read()
    except (OSError, ValueError) as error:
        fail("unreadable power report in %s: %s" % (folder, error))
    if args.top_spef != "none" and bare > BARE_NETS_MAX:
        fail("%s: %d nets without parasitics" % (folder, bare))
    design = read_groups(design, os.path.join(folder, "design.json"))
    port, structure = read_structure(os.path.join(folder, "structure.txt"))
    registers = {}
    srams = set()
    try:
        with open(os.path.join(folder, "registers.txt")) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail("unreadable register report: %s" % error)
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or {"register": 3, "sram": 3, "other": 4}.get(words[0]) != len(words):
            fail("%s line %d not parsed: %r" % (os.path.join(folder, "registers.txt"), number, line[:120]))
        if words[0] == "register":
            registers[words[1]] = words[2]
        elif words[0] == "sram":
            srams.add(words[1])
    if not instances or not registers or len(srams) != 23:
        fail("%s: %d instances, %d registers and %d SRAMs read" % (folder, len(instances), len(registers), len(srams)))

    # activity coverage
    sources = {name: int(count) for name, count in re.findall(r"^\s*(\w+)\s+(\d+)\s*$", annotation, re.M)}
    share = None
    if "unannotated" in sources and sum(sources.values()):
        share = 1 - sources["unannotated"] / sum(sources.values())

    # sum by level and kind
    power = {}
    gates = {}
    cells = {}
    for item in instances:
        name = item["name"]
        cells[name] = item["total"]
        level = name.split("/")[0] if name.startswith("u_lane") else "top"
        kind = "sram" if name in srams else "cells"
        power[(level, kind)] = power.get((level, kind), 0.0) + item["total"]
        if name in registers:
            gate = registers[name].split(">")[0]
            unit = re.sub(r"\\?\[\d+\\?\]", "[*]", gate).replace(".u_icg", "")
            key = (unit, gate in structure["root"])
            entry = gates.setdefault(key, [0, 0.0])
            entry[0] += 1
            entry[1] += item["total"]

    # the cells' sum must be the design's total
    listed = sum(cells.values())
    if abs(listed - design["Total"]) > INSTANCE_SUM_TOLERANCE * design["Total"]:
        fail("%s: the cells' power sums to %.6f W, the design's total is %.6f W" % (folder, listed, design["Total"]))

    # clock ahead of the root gates, with the clk port's net
    def total_of(names, what):
        absent = sorted(name for name in names if name not in cells)
        if absent:
            fail("%s: %d %s not in the power report, %s among them" % (folder, len(absent), what, absent[0]))
        return sum(cells[name] for name in names)
    ahead = {"port": port["capacitance_f"] * port["voltage_v"] ** 2 / port["period_s"],
             "trunk": total_of(structure["trunk"], "cells ahead of the root gates"),
             "roots": total_of(structure["root"], "root gates"),
             "rest": total_of([name for name in structure["ungated"] if name not in structure["trunk"]], "ungated clock cells")}

    # the top's hold buffers by cell
    holds = {}
    for name, (master,) in structure["hold"].items():
        family = re.sub(r"_ASAP7_75t_\w+$", "", master)
        entry = holds.setdefault(family, [0, 0.0])
        entry[0] += 1
        entry[1] += total_of([name], "hold buffers")
    named = {name for name in structure["hold"] if name.startswith("hold")}
    delay = {name for name, (master,) in structure["hold"].items() if re.match(r"HB\d*xp67", master)}

    sram_enabled = {key: value for key, value in counts.items() if key[1] in SRAM_ENABLES}
    sram_clocks = {key: value for key, value in counts.items() if key[1] in SRAM_CLOCKS}
    return {"power": power, "design": design, "gates": gates, "annotation": annotation.strip(), "share": share,
            "sram_enabled": sram_enabled, "sram_clocks": sram_clocks, "window": (start, end),
            "port": port, "structure": structure, "ahead": ahead, "holds": holds,
            "hold_counts": {"named": len(named), "delay": len(delay), "both": len(named & delay)}}


# design power by group, each of which must be there
def read_groups(design, path):
    groups = {}
    for name in GROUPS:
        value = design.get(name, {}).get("total") if isinstance(design, dict) else None
        if not isinstance(value, (int, float)):
            fail("%s has no %s group with a total" % (path, name))
        groups[name] = float(value)
    return groups


# root gates, the clock cells ahead of them and the hold buffers, as the timer's query wrote them
def read_structure(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail("unreadable structure report: %s" % error)
    structure = {kind: {} for kind in SECTIONS}
    ends = {}
    port = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or STRUCTURE_WORDS.get(words[0]) != len(words):
            fail("%s line %d not parsed: %r" % (path, number, line[:120]))
        kind = words[0]
        if kind == "port":
            try:
                values = [float(word) for word in words[2:]]
            except ValueError:
                fail("%s line %d not parsed: %r" % (path, number, line[:120]))
            if port is not None or words[1] != "clk" or min(values) <= 0:
                fail("%s line %d: one clk port line with positive capacitance, voltage and period expected: %r" % (path, number, line[:120]))
            port = dict(zip(["capacitance_f", "voltage_v", "period_s"], values))
        elif kind == "end":
            if words[1] not in SECTIONS or words[1] in ends or not words[2].isdigit():
                fail("%s line %d not parsed: %r" % (path, number, line[:120]))
            ends[words[1]] = int(words[2])
        elif kind in ends:
            fail("%s line %d: a %s line after the end of its section" % (path, number, kind))
        else:
            structure[kind][words[1]] = words[2:]
    if port is None:
        fail("%s has no clk port line" % path)
    for kind in SECTIONS:
        if kind not in ends:
            fail("%s has no end of its %s section: the file is cut short" % (path, kind))
        if ends[kind] != len(structure[kind]):
            fail("%s: its %s section ends at %d lines, %d were read" % (path, kind, ends[kind], len(structure[kind])))
    if not structure["root"]:
        fail("%s: no root clock gate, a gate whose enable comes from a register of u_clock_ctrl, was found" % path)
    for name, (master, register, source) in structure["root"].items():
        if source != "port:clk":
            fail("%s: root gate %s takes its clock from %s, not from the clk port" % (path, name, source))
    stray = sorted(set(structure["trunk"]) - set(structure["ungated"]))
    if stray:
        fail("%s: %d cells ahead of the root gates are not on the ungated clock, %s among them" % (path, len(stray), stray[0]))
    return port, structure


# the bench window and SRAM counts of a load, kept for a later --reuse
def write_activity(folder, start, end, counts):
    with open(os.path.join(folder, "activity.json"), "w") as handle:
        json.dump({"window_ns": [start, end],
                   "counts": [[path, name, value["rises"], value["high_ps"]] for (path, name), value in sorted(counts.items())]},
                  handle, indent=1)


def read_activity(folder):
    path = os.path.join(folder, "activity.json")
    try:
        with open(path) as handle:
            data = json.load(handle)
        start, end = [float(value) for value in data["window_ns"]]
        counts = {(path_name, pin): {"rises": int(rises), "high_ps": int(high)} for path_name, pin, rises, high in data["counts"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail("unreadable bench window %s: %s" % (path, error))
    if not end > start or not counts:
        fail("%s holds an empty window or no SRAM pins" % path)
    return start, end, counts


def judge(results, args):
    failures = []
    lines = []

    def report(line=""):
        print(line)
        lines.append(line)

    def total(load, kinds=("cells", "sram"), levels=None):
        power = results[load]["power"]
        return sum(value for (level, kind), value in power.items() if kind in kinds and (levels is None or level in levels))

    # what a figure rests on: the typical corner always, the SRAM views, and cells of a level without Liberty
    decaps = {"top": args.top_decaps, "lane": args.lane_decaps}

    def marks(sram=False, levels=("top", "lane")):
        letters = ["T"] + (["S"] if sram else [])
        if any(decaps["top" if level == "top" else "lane"] for level in levels):
            letters.append("D")
        return " ".join(letters)

    def estimate(sram=False, levels=("top", "lane")):
        return "[estimate %s]" % marks(sram, levels)

    # the netlists the figures come from
    report()
    for line in args.netlists:
        report("figures from %s" % line)

    # figures by load and level
    report()
    report("%-10s %-18s %12s %12s %12s" % ("load", "window (ns)", "level", "cells (mW)", "SRAMs (mW)"))
    for load, result in results.items():
        window = "%g-%g" % result["window"]
        for level in ["top"] + LANES:
            report("%-10s %-18s %12s %12.3f %12.3f" % (load, window, level, 1e3 * total(load, ("cells",), [level]),
                                                     1e3 * total(load, ("sram",), [level])))
        report("%-10s %-18s %12s %12.3f %12.3f   total %.3f mW" % (load, window, "all", 1e3 * total(load, ("cells",)),
                                                                  1e3 * total(load, ("sram",)), 1e3 * total(load)))
        groups = result["design"]
        report("%-10s groups (mW): %s" % (load, ", ".join("%s %.3f" % (name, 1e3 * groups[name])
                                                           for name in ("Sequential", "Combinational", "Clock", "Macro"))))
        report("%-10s activity: %s" % (load, result["annotation"].replace("\n", "; ")[:200]))
        if result["share"] is None:
            failures.append("%s: activity annotation not parsed" % load)
        elif result["share"] < ANNOTATION_MIN:
            failures.append("%s: activity on %.1f%% of pins, under %.0f%%" % (load, 100 * result["share"], 100 * ANNOTATION_MIN))
    report("estimates: top cells %s, lane cells %s, SRAMs and the Macro group %s, totals %s, Combinational %s," % (
        marks(levels=("top",)), marks(levels=("lane",)), marks(True, ()), marks(True), marks()))
    report("Sequential and Clock %s" % marks(levels=()))

    # standard cells, SRAMs and clock network of each state, against full load
    report()
    report("power by state; the clock network is the timer's clock group (the buffers, inverters and gates of every clock")
    report("tree, with the wires that they drive), and its share is of the state's total")
    report("%-10s %11s %11s %11s %11s %8s %10s %10s" % ("state", "cells (mW)", "SRAMs (mW)", "total (mW)", "clock (mW)",
                                                      "share", "cells/full", "total/full"))
    states = {}
    for load, result in results.items():
        cells = total(load, ("cells",))
        srams = total(load, ("sram",))
        clock = result["design"]["Clock"]
        state = {"cells_w": cells, "sram_w": srams, "total_w": cells + srams, "clock_w": clock, "clock_share": clock / (cells + srams)}
        if "workload" in results:
            state["cells_vs_full"] = cells / total("workload", ("cells",))
            state["total_vs_full"] = (cells + srams) / total("workload")
        states[load] = state
        ratios = ["%.1f%%" % (100 * state[key]) if key in state else "no full" for key in ("cells_vs_full", "total_vs_full")]
        report("%-10s %11.3f %11.3f %11.3f %11.3f %7.1f%% %10s %10s" % (
            STATE_NAMES.get(load, load), 1e3 * cells, 1e3 * srams, 1e3 * (cells + srams), 1e3 * clock,
            100 * state["clock_share"], ratios[0], ratios[1]))
    report("estimates: cells and cells/full %s, SRAMs %s, clock %s, total, share and total/full %s" % (
        marks(), marks(True, ()), marks(levels=()), marks(True)))

    # SRAM enables at idle
    if "idle" in results:
        report()
        enabled = {key: value for key, value in results["idle"]["sram_enabled"].items() if value["rises"] or value["high_ps"]}
        edges = sum(value["rises"] for value in results["idle"]["sram_clocks"].values())
        report("idle SRAM enables: %d of %d enable pins rise or stay high in the window (%d rises); SRAM clock edges %d" % (
            len(enabled), len(results["idle"]["sram_enabled"]), sum(value["rises"] for value in enabled.values()), edges))
        for (path, name), value in sorted(enabled.items())[:10]:
            report("  enabled at idle: %s.%s, %d rises, high %d ps" % (path, name, value["rises"], value["high_ps"]))
        if enabled:
            failures.append("%d SRAM enables active at idle" % len(enabled))

    # idle against full load
    if "idle" in results and "workload" in results:
        ratio = total("idle", ("cells",)) / total("workload", ("cells",))
        verdict = ratio <= IDLE_LIMIT
        report()
        report("idle standard-cell power %.3f mW is %.1f%% of full load's %.3f mW (limit %.0f%%): %s %s" % (
            1e3 * total("idle", ("cells",)), 100 * ratio, 1e3 * total("workload", ("cells",)), 100 * IDLE_LIMIT,
            "pass" if verdict else "FAIL", estimate()))
        report("idle standard-cell power is %.1f%% of full load's total %.3f mW %s" % (
            100 * total("idle", ("cells",)) / total("workload"), 1e3 * total("workload"), estimate(True)))
        if not verdict:
            failures.append("idle power %.1f%% of full load" % (100 * ratio))
        # registers outside the root gates, the ingress among them
        report()
        report("registers by outermost clock gate, with idle and full-load power %s" % estimate(levels=()))
        report("%-44s %6s %9s %14s %14s" % ("outermost gate", "root", "registers", "idle (uW)", "full (uW)"))
        for key in sorted(results["idle"]["gates"], key=lambda key: (key[1], key[0])):
            count, idle = results["idle"]["gates"][key]
            full = results["workload"]["gates"].get(key, [0, 0.0])[1]
            report("%-44s %6s %9d %14.1f %14.1f" % (key[0], "yes" if key[1] else "no", count, 1e6 * idle, 1e6 * full))
        outside = [value for key, value in results["idle"]["gates"].items() if not key[1]]
        report("registers outside the root gates: %d, %.1f uW at idle" % (sum(item[0] for item in outside),
                                                                         1e6 * sum(item[1] for item in outside)))

    # one lane busy against full load
    if "one_lane" in results and "workload" in results:
        ratio = total("one_lane") / total("workload")
        verdict = ratio <= PARTIAL_LIMIT
        report("one-lane total power %.3f mW is %.1f%% of full load's %.3f mW (limit %.0f%%): %s %s" % (
            1e3 * total("one_lane"), 100 * ratio, 1e3 * total("workload"), 100 * PARTIAL_LIMIT, "pass" if verdict else "FAIL",
            estimate(True)))
        if not verdict:
            failures.append("one-lane power %.1f%% of full load" % (100 * ratio))

    # clock ahead of the root gates, the gates included
    first = next(iter(results.values()))
    roots = first["structure"]["root"]
    port = first["port"]
    trunk = first["structure"]["trunk"]
    rest = len(first["structure"]["ungated"]) - len(trunk)
    report()
    report("root clock gates, found as the clock gates whose enable comes from a register of u_clock_ctrl: %d" % len(roots))
    for name, (master, register, source) in sorted(roots.items()):
        report("  %s (%s), enable from %s" % (name, master, register))
    report("clock ahead of the root gates: the clk port's net (%.2f fF, no cell drives it, so it counts as C V^2 f at %.2f V"
           % (1e15 * port["capacitance_f"], port["voltage_v"]))
    report("and %.0f MHz), the %d buffers and inverters from clk to the gates' clock pins, and the %d gates whole;"
           % (1e-6 / port["period_s"], len(trunk), len(roots)))
    report("shares are of the state's power with the port's net added; the rest of the ungated clk tree has %d cells" % rest)
    report("%-10s %9s %12s %12s %12s %9s %9s %11s" % ("state", "port (uW)", "buffers (uW)", "gates (uW)", "ahead (uW)",
                                                     "of cells", "of total", "rest (uW)"))
    for load, result in results.items():
        ahead = result["ahead"]
        whole = ahead["port"] + ahead["trunk"] + ahead["roots"]
        states[load]["ahead"] = {"port_w": ahead["port"], "buffers_w": ahead["trunk"], "gates_w": ahead["roots"],
                                 "rest_w": ahead["rest"], "total_w": whole,
                                 "of_cells": whole / (states[load]["cells_w"] + ahead["port"]),
                                 "of_total": whole / (states[load]["total_w"] + ahead["port"])}
        report("%-10s %9.1f %12.1f %12.1f %12.1f %8.1f%% %8.1f%% %11.1f" % (
            STATE_NAMES.get(load, load), 1e6 * ahead["port"], 1e6 * ahead["trunk"], 1e6 * ahead["roots"], 1e6 * whole,
            100 * states[load]["ahead"]["of_cells"], 100 * states[load]["ahead"]["of_total"], 1e6 * ahead["rest"]))
    report("estimates: port, buffers, gates, ahead and rest %s, of cells %s, of total %s" % (
        marks(levels=()), marks(), marks(True)))

    # the top's hold buffers at full load
    hold_summary = None
    if "workload" in results:
        result = results["workload"]
        count = sum(entry[0] for entry in result["holds"].values())
        power = sum(entry[1] for entry in result["holds"].values())
        top_cells = total("workload", ("cells",), ["top"])
        hold_summary = dict(result["hold_counts"], cells=count, mw=1e3 * power, of_top_cells=power / top_cells,
                            of_total=power / total("workload"),
                            by_cell={family: [entry[0], 1e3 * entry[1]] for family, entry in result["holds"].items()})
        report()
        report("hold buffers of the top at full load: %d cells (%d named hold*, %d delay cells HB*xp67, %d both)" % (
            count, result["hold_counts"]["named"], result["hold_counts"]["delay"], result["hold_counts"]["both"]))
        report("  %.3f mW %s, %.1f%% of the top's standard-cell power of %.3f mW %s, %.1f%% of the full-load total of %.3f mW %s" % (
            1e3 * power, estimate(levels=()), 100 * power / top_cells, 1e3 * top_cells, estimate(levels=("top",)),
            100 * power / total("workload"), 1e3 * total("workload"), estimate(True)))
        for family, (number, value) in sorted(result["holds"].items(), key=lambda item: -item[1][1]):
            report("  %-10s %7d cells %10.1f uW" % (family, number, 1e6 * value))

    # what the estimates rest on
    report()
    report("estimates rest on: T %s; S %s; D %s (top %d, lane %d)" % (
        ESTIMATE_BASES["T"], ESTIMATE_BASES["S"], ESTIMATE_BASES["D"], decaps["top"], decaps["lane"]))

    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump({"inputs": args.sources, "netlists": args.netlists, "decap_cells": decaps,
                   "estimate_bases": ESTIMATE_BASES,
                   "root_gates": {name: register for name, (master, register, source) in sorted(roots.items())},
                   "hold_buffers_full_load": hold_summary,
                   "loads": {load: {"window_ns": result["window"],
                                    "mw": {"%s/%s" % key: 1e3 * value for key, value in result["power"].items()},
                                    "state": states[load]}
                             for load, result in results.items()}}, handle, indent=1)
    say("summary in %s and %s" % (os.path.join(args.out, "summary.txt"), os.path.join(args.out, "summary.json")))
    if failures:
        for failure in failures:
            say("FAIL " + failure)
        return 1
    say("pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
