#!/usr/bin/env python3
# Flat timing of the top with its lanes, against the top on the lane's views
import argparse
import os
import re
import sys
import time

from inputs import describe, corner_file
from timer_session import run_session

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
BARE_NETS_MAX = 1000
STARTED = time.time()


def say(text):
    print("flat [%5.0f s]: %s" % (time.time() - STARTED, text), flush=True)


def fail(text):
    say("FAIL " + text)
    sys.exit(1)


# one timer session: a view, a mode and a corner
def session(args, view, mode, corner):
    log = os.path.join(args.out, "%s_%s_%s.log" % (view, mode, corner))
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_VIEW=view,
                       FLAT_TOP_NETLIST=args.top_netlist, FLAT_TOP_SPEF=corner_file(args.top_spef, corner),
                       FLAT_LANE_NETLIST=args.lane_netlist, FLAT_LANE_SPEF=corner_file(args.lane_spef, corner),
                       FLAT_LANE_LIB=args.lane_view % corner, FLAT_CLOCKS=args.clocks, FLAT_OUT=args.out)
    say("%s timing, %s mode, %s corner (log %s)" % (view, mode, corner, log))
    text = run_session(args.timer, "scripts/flat_timing.tcl", environment, log, args.timeout, fail)

    # the summary line and the boundary paths
    summary = re.search(r"^FLAT view=\S+ mode=\S+ corner=\S+ setup_wns=(\S+) setup_tns=(\S+) hold_wns=(\S+) hold_tns=(\S+)$",
                        text, re.M)
    if not summary:
        fail("no slack line in %s" % log)
    figures = [float(value) for value in summary.groups()]
    paths = {}
    for line in re.findall(r"^FLAT_PATH .*$", text, re.M):
        fields = dict(re.findall(r"(\w+)=(\S+)", line))
        key = (fields["direction"], fields["check"])
        if "slack" not in fields:
            paths.setdefault(key, [])
            continue
        paths.setdefault(key, []).append((float(fields["slack"]), fields["from"], fields["to"]))
    if len([key for key in paths if key[0] != "worst"]) != 4:
        fail("boundary paths missing in %s" % log)
    warnings = re.findall(r"^\[WARNING (STA-\d+|ORD-\d+|ODB-\d+)\] (.*)$", text, re.M)

    # parasitics must cover the design, bar unloaded nets
    bare = [int(count) for count in re.findall(r"(\d+) nets have no parasitics", text)]
    if sum(bare) > BARE_NETS_MAX:
        fail("%d nets without parasitics in %s" % (sum(bare), log))
    for line in re.findall(r"^FLAT_WORST .*$", text, re.M):
        fields = dict(re.findall(r"(\w+)=(\S+)", line))
        paths[("worst", fields["check"])] = [(float(fields["slack"]), fields["from"], fields["to"])]
    return figures, paths, warnings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="build/top/final.v")
    parser.add_argument("--lane-netlist", default="build/lane/final.v")
    parser.add_argument("--top-spef", default="build/top/final_%s.spef", help="%%s takes the corner")
    parser.add_argument("--lane-spef", default="build/lane/final_%s.spef", help="%%s takes the corner")
    parser.add_argument("--lane-view", default="build/lane/views/rsp_lane_%s.lib", help="%%s takes the corner")
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # every input must exist
    inputs = [args.top_netlist, args.lane_netlist]
    for corner in CORNERS:
        inputs += [corner_file(args.top_spef, corner), corner_file(args.lane_spef, corner), args.lane_view % corner]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail("missing input %s" % ", ".join(missing))
    os.makedirs(args.out, exist_ok=True)
    sources = ["clocks %s" % args.clocks] + [describe(path) for path in inputs]
    for line in sources:
        say("input " + line)

    results = {}
    for mode in MODES:
        for corner in CORNERS:
            for view in ("flat", "views"):
                results[(view, mode, corner)] = session(args, view, mode, corner)
                figures = results[(view, mode, corner)][0]
                say("%s %s %s: setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps" % (view, mode, corner, *figures))

    # slack table, flat against the lane's views
    lines = ["inputs:"] + ["  " + line for line in sources] + [""]
    lines.append("%-6s %-5s %-6s %10s %12s %10s %12s" % ("mode", "corner", "timing", "setup WNS", "setup TNS", "hold WNS", "hold TNS"))
    for mode in MODES:
        for corner in CORNERS:
            for view in ("flat", "views"):
                figures = results[(view, mode, corner)][0]
                lines.append("%-6s %-5s %-6s %10.1f %12.1f %10.1f %12.1f" % (mode, corner, view, *figures))

    # worst paths of the whole design
    lines.append("")
    lines.append("worst paths (ps)")
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                for view in ("flat", "views"):
                    found = results[(view, mode, corner)][1].get(("worst", check))
                    if not found:
                        fail("no worst %s path in the %s %s %s session" % (check, view, mode, corner))
                    lines.append("%-5s %-4s %-5s %-5s %.1f %s -> %s" % (mode, corner, check, view, *found[0]))

    # worst paths across the lane boundary
    lines.append("")
    lines.append("worst paths across the lane boundary (ps)")
    for mode in MODES:
        for corner in CORNERS:
            for direction in ("inbound", "outbound"):
                for check in ("setup", "hold"):
                    flat = results[("flat", mode, corner)][1][(direction, check)]
                    views = results[("views", mode, corner)][1][(direction, check)]
                    flat_text = "%.1f %s -> %s" % flat[0] if flat else "none"
                    views_text = "%.1f" % views[0][0] if views else "none"
                    lines.append("%-5s %-4s %-8s %-5s flat %s; on views %s" % (mode, corner, direction, check, flat_text, views_text))
    warnings = sorted({"%s %s" % item for result in results.values() for item in result[2]})
    lines.append("")
    lines.append("timer warnings: %d kinds" % len(warnings))
    lines.extend("  " + warning[:160] for warning in warnings[:20])
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    say("summary in %s" % os.path.join(args.out, "summary.txt"))

    # the flat run must meet setup at the slow corner and hold at both
    failures = []
    for mode in MODES:
        if results[("flat", mode, "slow")][0][0] < 0:
            failures.append("setup in %s at the slow corner" % mode)
        for corner in CORNERS:
            if results[("flat", mode, corner)][0][2] < 0:
                failures.append("hold in %s at the %s corner" % (mode, corner))
    if failures:
        say("FAIL flat timing misses " + ", ".join(failures))
        return 1
    say("pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
