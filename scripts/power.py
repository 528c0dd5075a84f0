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
        with open(path) as source, open(copy, "w") as target:
            for line in source:
                if PHYSICAL.match(line.strip()) and line.rstrip().endswith("();"):
                    dropped += 1
                    continue
                target.write(line)
        say("%s netlist: %d physical cells left out of %s" % (level, dropped, copy))
        setattr(args, "%s_sim" % level, copy)
    args.sources = ["clocks %s" % args.clocks] + [describe(path) for path in inputs + BENCH + SRAM_MODELS]
    for line in args.sources:
        say("input " + line)
    binary = build_bench(args, args.out)

    results = {}
    for load in args.loads.split(","):
        folder = os.path.join(args.out, load)
        os.makedirs(folder, exist_ok=True)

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

        # power in the layout tool's timer
        say("%s: power analysis" % load)
        environment = {
            "POWER_LOAD": load, "POWER_TOP_NETLIST": args.top_sim, "POWER_LANE_NETLIST": args.lane_sim,
            "POWER_TOP_SPEF": args.top_spef, "POWER_LANE_SPEF": args.lane_spef, "POWER_VCD": vcd,
            "POWER_BEGIN_PS": str(begin_ps), "POWER_END_PS": str(end_ps), "POWER_CLOCKS": args.clocks, "POWER_OUT": folder,
        }
        run(shlex.split(args.timer) + ["scripts/power.tcl"], os.path.join(folder, "power.log"), args.timer_timeout, environment)
        with open(os.path.join(folder, "power.log")) as handle:
            bare = sum(int(count) for count in re.findall(r"(\d+) nets have no parasitics", handle.read()))
        if args.top_spef != "none" and bare > BARE_NETS_MAX:
            fail("%s: %d nets without parasitics" % (load, bare))
        results[load] = summarize(folder, counts, start, end)
        os.remove(vcd)

    return judge(results, args)


# power of one window by level and kind
def summarize(folder, counts, start, end):
    try:
        with open(os.path.join(folder, "instances.json")) as handle:
            instances = json.load(handle)
        with open(os.path.join(folder, "design.json")) as handle:
            design = json.load(handle)
        with open(os.path.join(folder, "annotation.txt")) as handle:
            annotation = handle.read()
    except (OSError, ValueError) as error:
        fail("unreadable power report in %s: %s" % (folder, error))
    registers = {}
    srams = set()
    with open(os.path.join(folder, "registers.txt")) as handle:
        for line in handle:
            words = line.split()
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
    for item in instances:
        name = item["name"]
        level = name.split("/")[0] if name.startswith("u_lane") else "top"
        kind = "sram" if name in srams else "cells"
        power[(level, kind)] = power.get((level, kind), 0.0) + item["total"]
        if name in registers:
            gate = registers[name].split(">")[0]
            unit = re.sub(r"\\?\[\d+\\?\]", "[*]", gate).replace(".u_icg", "")
            key = (unit, gate.startswith("u_clock_ctrl"))
            entry = gates.setdefault(key, [0, 0.0])
            entry[0] += 1
            entry[1] += item["total"]
    sram_enabled = {key: value for key, value in counts.items() if key[1] in SRAM_ENABLES}
    sram_clocks = {key: value for key, value in counts.items() if key[1] in SRAM_CLOCKS}
    return {"power": power, "design": design, "gates": gates, "annotation": annotation.strip(), "share": share,
            "sram_enabled": sram_enabled, "sram_clocks": sram_clocks, "window": (start, end)}


def judge(results, args):
    failures = []

    def total(load, kinds=("cells", "sram"), levels=None):
        power = results[load]["power"]
        return sum(value for (level, kind), value in power.items() if kind in kinds and (levels is None or level in levels))

    # figures by load and level
    print()
    print("%-10s %-18s %12s %12s %12s" % ("load", "window (ns)", "level", "cells (mW)", "SRAMs (mW)"))
    for load, result in results.items():
        window = "%g-%g" % result["window"]
        for level in ["top"] + LANES:
            print("%-10s %-18s %12s %12.3f %12.3f" % (load, window, level, 1e3 * total(load, ("cells",), [level]),
                                                     1e3 * total(load, ("sram",), [level])))
        print("%-10s %-18s %12s %12.3f %12.3f   total %.3f mW" % (load, window, "all", 1e3 * total(load, ("cells",)),
                                                                  1e3 * total(load, ("sram",)), 1e3 * total(load)))
        groups = result["design"]
        print("%-10s groups (mW): %s" % (load, ", ".join("%s %.3f" % (name, 1e3 * groups[name]["total"])
                                                           for name in ("Sequential", "Combinational", "Clock", "Macro"))))
        print("%-10s activity: %s" % (load, result["annotation"].replace("\n", "; ")[:200]))
        if result["share"] is None:
            failures.append("%s: activity annotation not parsed" % load)
        elif result["share"] < ANNOTATION_MIN:
            failures.append("%s: activity on %.1f%% of pins, under %.0f%%" % (load, 100 * result["share"], 100 * ANNOTATION_MIN))

    # SRAM enables at idle
    if "idle" in results:
        print()
        enabled = {key: value for key, value in results["idle"]["sram_enabled"].items() if value["rises"] or value["high_ps"]}
        edges = sum(value["rises"] for value in results["idle"]["sram_clocks"].values())
        print("idle SRAM enables: %d of %d enable pins rise or stay high in the window (%d rises); SRAM clock edges %d" % (
            len(enabled), len(results["idle"]["sram_enabled"]), sum(value["rises"] for value in enabled.values()), edges))
        for (path, name), value in sorted(enabled.items())[:10]:
            print("  enabled at idle: %s.%s, %d rises, high %d ps" % (path, name, value["rises"], value["high_ps"]))
        if enabled:
            failures.append("%d SRAM enables active at idle" % len(enabled))

    # idle against full load
    if "idle" in results and "workload" in results:
        ratio = total("idle", ("cells",)) / total("workload", ("cells",))
        verdict = ratio <= IDLE_LIMIT
        print()
        print("idle standard-cell power %.3f mW is %.1f%% of full load's %.3f mW (limit %.0f%%): %s" % (
            1e3 * total("idle", ("cells",)), 100 * ratio, 1e3 * total("workload", ("cells",)), 100 * IDLE_LIMIT,
            "pass" if verdict else "FAIL"))
        print("idle standard-cell power is %.1f%% of full load's total %.3f mW" % (
            100 * total("idle", ("cells",)) / total("workload"), 1e3 * total("workload")))
        if not verdict:
            failures.append("idle power %.1f%% of full load" % (100 * ratio))
        # registers outside the root gates, the ingress among them
        print()
        print("registers by outermost clock gate, with idle and full-load power")
        print("%-44s %6s %9s %14s %14s" % ("outermost gate", "root", "registers", "idle (uW)", "full (uW)"))
        for key in sorted(results["idle"]["gates"], key=lambda key: (key[1], key[0])):
            count, idle = results["idle"]["gates"][key]
            full = results["workload"]["gates"].get(key, [0, 0.0])[1]
            print("%-44s %6s %9d %14.1f %14.1f" % (key[0], "yes" if key[1] else "no", count, 1e6 * idle, 1e6 * full))
        outside = [value for key, value in results["idle"]["gates"].items() if not key[1]]
        print("registers outside the root gates: %d, %.1f uW at idle" % (sum(item[0] for item in outside),
                                                                        1e6 * sum(item[1] for item in outside)))

    # one lane busy against full load
    if "one_lane" in results and "workload" in results:
        ratio = total("one_lane") / total("workload")
        verdict = ratio <= PARTIAL_LIMIT
        print("one-lane total power %.3f mW is %.1f%% of full load's %.3f mW (limit %.0f%%): %s" % (
            1e3 * total("one_lane"), 100 * ratio, 1e3 * total("workload"), 100 * PARTIAL_LIMIT, "pass" if verdict else "FAIL"))
        if not verdict:
            failures.append("one-lane power %.1f%% of full load" % (100 * ratio))

    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump({"inputs": args.sources, "loads": {load: {"window_ns": result["window"],
                          "mw": {"%s/%s" % key: 1e3 * value for key, value in result["power"].items()}}
                   for load, result in results.items()}}, handle, indent=1)
    if failures:
        for failure in failures:
            say("FAIL " + failure)
        return 1
    say("pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
