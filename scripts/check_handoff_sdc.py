#!/usr/bin/env python3
# Check of a hand-off SDC: it stands alone, and a fresh timer session reads it cleanly
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

STARTED = time.time()

# words that tie an SDC to the sign-off helper or to the session that wrote it
FORBIDDEN = [
    (re.compile(r"^\s*source\b", re.M), "sources a file"),
    (re.compile(r"at_mean_arrival|mean_clock_arrival"), "calls the mean-arrival helper"),
    (re.compile(r"-reference_pin\b"), "has a -reference_pin"),
    (re.compile(r"/opt/signoff"), "names the sign-off installation"),
    (re.compile(r"clock_tree_built|SIGNOFF_MODE|\$::env|\$env\("), "reads a variable of the writing session"),
]
DELAY = re.compile(r"^set_(input|output)_delay (\S+) .*-clock \[get_clocks \{[^{}]+\}\]", re.M)

# cells without a timing view, which the netlist holds for the layout only
PHYSICAL_ONLY = re.compile(r"module (FILLER\w*|DECAP\w*|TAPCELL\w*) not found")


def say(text):
    print("handoff sdc [%4.0f s]: %s" % (time.time() - STARTED, text), flush=True)


def fail(text):
    say("FAIL " + text)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--corner", choices=["slow", "fast"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-view", required=True, help="the lane's Liberty view of the corner, for the top")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in OpenSTA")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    inputs = [args.sdc, args.netlist] + ([args.lane_view] if args.level == "top" else [])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail("missing input %s" % ", ".join(missing))

    # the file alone: no helper, no reference pin, every port delay a number with its clock
    with open(args.sdc) as handle:
        text = handle.read()
    faults = []
    for pattern, reason in FORBIDDEN:
        found = pattern.search(text)
        if found:
            line = text.count("\n", 0, found.start()) + 1
            faults.append("%s (line %d)" % (reason, line))
    delays = DELAY.findall(text)
    commands = len(re.findall(r"^set_(?:input|output)_delay ", text, re.M))
    if commands != len(delays):
        faults.append("%d of %d port delays lack a clock or a leading value" % (commands - len(delays), commands))
    bad_values = [value for _, value in delays if not re.fullmatch(r"-?\d+(\.\d+)?", value)]
    if bad_values:
        faults.append("%d port delays are not plain numbers, such as %s" % (len(bad_values), bad_values[0]))
    inputs_count = sum(1 for direction, _ in delays if direction == "input")
    outputs_count = len(delays) - inputs_count
    if not inputs_count or not outputs_count:
        faults.append("%d input and %d output delays" % (inputs_count, outputs_count))
    if faults:
        fail("%s: %s" % (args.sdc, "; ".join(faults)))
    say("%s stands alone: %d input and %d output delays, each a number with its clock" %
        (args.sdc, inputs_count, outputs_count))

    # a fresh timer session with the Liberty views and the netlist
    environment = dict(os.environ, READBACK_LEVEL=args.level, READBACK_CORNER=args.corner, READBACK_SDC=args.sdc,
                       READBACK_NETLIST=args.netlist, READBACK_LANE_VIEW=args.lane_view)
    say("reading it back with %s (log %s)" % (args.netlist, args.log))
    with open(args.log, "w") as handle:
        try:
            result = subprocess.run(shlex.split(args.timer) + ["scripts/handoff_sdc_read.tcl"], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail("time-out after %d s: see %s" % (args.timeout, args.log))
    with open(args.log) as handle:
        log = handle.read()
    if result.returncode != 0:
        print(log[-2000:])
        fail("timer exit %d: see %s" % (result.returncode, args.log))
    if not re.search(r"^readback: done$", log, re.M):
        fail("the read-back did not finish: see %s" % args.log)

    # after the libraries: no warning or error, but cells that have no timing view
    after = log[log.index("readback: libraries read"):]
    remarks = [line for line in after.splitlines() if re.match(r"(Warning|Error)\b", line)]
    unexpected = [line for line in remarks if not PHYSICAL_ONLY.search(line)]
    if unexpected:
        for line in unexpected[:10]:
            print("  " + line)
        fail("%d warnings or errors while reading the netlist and the SDC: see %s" % (len(unexpected), args.log))
    clocks = re.search(r"^readback: constraints read, (\d+) clocks$", log, re.M)
    if not clocks or int(clocks.group(1)) == 0:
        fail("no clock read from %s" % args.sdc)
    say("pass: %s clocks, no warning from the SDC or from check_setup; %d kinds of cell without a timing view "
        "left as black boxes" % (clocks.group(1), len(remarks)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
