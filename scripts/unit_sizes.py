#!/usr/bin/env python3
# Registers and cells by unit
import argparse
import os
import re
import sys

from inputs import describe

# unit instances of each level, in pipeline order
LANE_UNITS = [
    ("rsp_lane_inbound", ["u_inbound"]),
    ("rsp_lane_cursor", ["u_cursor"]),
    ("rsp_lane_segment", ["u_segment"]),
    ("rsp_lane_refill", ["u_refill"]),
    ("rsp_lane_address", ["u_address"]),
    ("rsp_lane_lines", ["u_lines"]),
    ("rsp_lane_align", ["u_align"]),
    ("rsp_lane_residue", ["u_residue"]),
    ("rsp_lane_writer", ["u_writer"]),
]
TOP_UNITS = [
    ("rsp_ingress", ["g_stream[%d].u_ingress" % stream for stream in range(4)]),
    ("rsp_directory", ["u_directory"]),
    ("rsp_slot_alloc", ["u_slot_alloc"]),
    ("rsp_xbar", ["u_xbar"]),
    ("rsp_refill", ["u_refill"]),
    ("rsp_write_arb", ["u_write_arb0", "u_write_arb1"]),
    ("rsp_apb_regs", ["u_apb_regs"]),
    ("rsp_clock_ctrl", ["u_clock_ctrl"]),
    ("rsp_reset_sync", ["u_reset_sync"]),
]
LEVELS = [("rsp_lane", LANE_UNITS), ("rsp_top", TOP_UNITS)]
OWN = "(own)"

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
PARTITION = "rsp_lane"

TOKEN = re.compile(r"\s*(?:(/\*.*?\*/)|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{}:;,.=]))",
                   re.S)
COUNT_LINE = re.compile(r"^(cells|registers) (\d+)$")
SECTION = re.compile(r"^=== (\S+) ===$")
REPORT_ROW = re.compile(r"^\s+(\d+)\s+(-|\d+\.\d+)\s+(\S.*?)\s*$")
BEGIN = ".. begin unit sizes"
END = ".. end unit sizes"


class BadInput(Exception):
    pass


def progress(text):
    print("unit sizes: %s" % text, file=sys.stderr, flush=True)


def read(path):
    if not os.path.isfile(path):
        raise BadInput("missing input %s" % path)
    progress("reading %s" % describe(path))
    with open(path) as handle:
        return handle.read()


# split a structural netlist into tokens with their lines, failing on any character it does not expect
def tokens(path, text):
    position = 0
    line = 1
    found = []
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:]
            if rest.strip():
                start = position + len(rest) - len(rest.lstrip())
                raise BadInput("%s:%d: cannot parse %r" % (path, text.count("\n", 0, start) + 1,
                                                           rest.lstrip().split("\n")[0][:60]))
            return found
        start = match.start(match.lastindex)
        line += text.count("\n", position, start)
        if match.lastindex != 1:
            found.append((match.group(match.lastindex), line))
        line += text.count("\n", start, match.end())
        position = match.end()


# cells of a flat netlist as (type, instance name), with strict statement shapes
def netlist_cells(path):
    words = tokens(path, read(path))
    cells = []
    index = 0
    modules = 0

    def expect(value):
        nonlocal index
        if index >= len(words) or words[index][0] != value:
            where = words[index][1] if index < len(words) else "end"
            raise BadInput("%s:%s: expected %r" % (path, where, value))
        index += 1

    def skip_statement():
        nonlocal index
        while index < len(words) and words[index][0] != ";":
            index += 1
        expect(";")

    while index < len(words):
        word, line = words[index]
        if word == "module":
            modules += 1
            skip_statement()
        elif word in ("input", "output", "inout", "wire", "assign"):
            skip_statement()
        elif word == "endmodule":
            index += 1
        elif re.match(r"^[A-Za-z_]", word) and index + 2 < len(words) and words[index + 2][0] == "(":
            name = words[index + 1][0]
            if not re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", name):
                raise BadInput("%s:%d: cannot parse the instance name %r" % (path, line, name))
            index += 3
            depth = 1
            while depth:
                if index >= len(words):
                    raise BadInput("%s:%d: instance %s is not closed" % (path, line, name))
                depth += {"(": 1, ")": -1}.get(words[index][0], 0)
                index += 1
            expect(";")
            cells.append((word, name.lstrip("\\")))
        else:
            raise BadInput("%s:%d: cannot parse a statement that begins with %r" % (path, line, word))
    if modules != 1:
        raise BadInput("%s: %d modules, where a flat netlist has one" % (path, modules))
    if words[-1][0] != "endmodule":
        raise BadInput("%s: the netlist ends without endmodule" % path)
    if not cells:
        raise BadInput("%s: no cell" % path)
    return cells


# the figures that synthesis prints for the whole level
def log_counts(path, text):
    counts = {}
    for line in text.splitlines():
        if re.match(r"^(cells|registers)\b", line):
            match = COUNT_LINE.match(line)
            if not match:
                raise BadInput("%s: cannot parse %r" % (path, line))
            if match.group(1) in counts:
                raise BadInput("%s: %s given twice" % (path, match.group(1)))
            counts[match.group(1)] = int(match.group(2))
    for name in ("cells", "registers"):
        if name not in counts:
            raise BadInput("%s: no line '%s N'" % (path, name))
    return counts


# the per-module cell report: own cells, registers and submodule instances of each module
def module_report(path, text):
    modules = {}
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        section = SECTION.match(line)
        if section:
            current = section.group(1)
            if current in modules:
                raise BadInput("%s:%d: module %s reported twice" % (path, number, current))
            modules[current] = {"cells": None, "registers": 0, "submodules": {}, "listed": 0}
            continue
        if current is None or not line.strip():
            continue
        if line.lstrip().startswith(("Chip area for", "of which used for")):
            if line.lstrip().startswith("of which"):
                current = None
            continue
        row = REPORT_ROW.match(line)
        if not row:
            raise BadInput("%s:%d: cannot parse %r" % (path, number, line.strip()))
        amount, area, what = int(row.group(1)), row.group(2), row.group(3)
        entry = modules[current]
        if what in ("ports", "port bits", "submodules"):
            continue
        if what == "cells":
            entry["cells"] = amount
        elif area == "-":
            entry["submodules"][what] = entry["submodules"].get(what, 0) + amount
        else:
            entry["listed"] += amount
            if REGISTER.match(what):
                entry["registers"] += amount
    for name, entry in modules.items():
        if entry["cells"] is None:
            raise BadInput("%s: module %s has no cell count" % (path, name))
        if entry["listed"] != entry["cells"]:
            raise BadInput("%s: module %s lists %d cells against its count of %d"
                           % (path, name, entry["listed"], entry["cells"]))
    return modules


# cells and registers of a module with everything below it
def rolled_up(modules, name, path):
    if name not in modules:
        raise BadInput("%s: no report of module %s" % (path, name))
    entry = modules[name]
    cells, registers = entry["cells"], entry["registers"]
    for sub, amount in entry["submodules"].items():
        sub_cells, sub_registers = rolled_up(modules, sub, path)
        cells += amount * sub_cells
        registers += amount * sub_registers
    return cells, registers


def module_base(name):
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", name)


# registers, cells and SRAMs of each unit instance, of the level's own logic and of the lanes under it
def attribute(path, cells, units):
    instances = {prefix: unit for unit, prefixes in units for prefix in prefixes}
    figures = {}
    for kind, name in cells:
        owner = OWN
        if "." in name:
            owner = next((prefix for prefix in instances if name.startswith(prefix + ".")), None)
            if owner is None:
                raise BadInput("%s: cell %s lies in no known unit" % (path, name))
        entry = figures.setdefault(owner, {"registers": 0, "cells": 0, "srams": 0, "lanes": 0})
        if kind == PARTITION:
            entry["lanes"] += 1
        elif MACRO.match(kind):
            entry["srams"] += 1
        elif STANDARD.search(kind):
            entry["cells"] += 1
            if REGISTER.match(kind):
                entry["registers"] += 1
        else:
            raise BadInput("%s: cell %s is of an unknown type %s" % (path, name, kind))
    for prefix in instances:
        if prefix not in figures:
            raise BadInput("%s: no cell of unit instance %s" % (path, prefix))
    return figures


def total(figures, key):
    return sum(entry[key] for entry in figures.values())


# one level: per-unit figures from the unit run, totals from the flat netlist, and the checks that tie them
def level_figures(level, units, flat_path, units_path):
    flat_log_path = os.path.join(os.path.dirname(flat_path), "synth.log")
    units_log_path = os.path.join(os.path.dirname(units_path), "synth.log")
    flat = attribute(flat_path, netlist_cells(flat_path), units)
    flat_log = log_counts(flat_log_path, read(flat_log_path))
    split = attribute(units_path, netlist_cells(units_path), units)
    units_text = read(units_log_path)
    units_log = log_counts(units_log_path, units_text)
    report = module_report(units_log_path, units_text)

    # each netlist against the figures that its own run printed
    for name, figures, log in (("flat", flat, flat_log), ("unit", split, units_log)):
        cells = total(figures, "cells") + total(figures, "srams") + total(figures, "lanes")
        if cells != log["cells"] or total(figures, "registers") != log["registers"]:
            raise BadInput("%s: the %s netlist has %d cells and %d registers, its log %d and %d"
                           % (level, name, cells, total(figures, "registers"), log["cells"], log["registers"]))

    # each unit of the unit run against synthesis's own per-module report
    for unit, prefixes in units:
        bases = [name for name in report if module_base(name) == unit]
        reported = [rolled_up(report, name, units_log_path) for name in bases]
        counted = [split[prefix] for prefix in prefixes]
        if len(bases) != len(prefixes):
            raise BadInput("%s: %d reported modules of %s for %d instances"
                           % (units_log_path, len(bases), unit, len(prefixes)))
        cells = sum(entry["cells"] + entry["srams"] for entry in counted)
        registers = sum(entry["registers"] for entry in counted)
        if (sum(c for c, r in reported), sum(r for c, r in reported)) != (cells, registers):
            raise BadInput("%s: %s has %d cells and %d registers in the netlist, %d and %d in the report"
                           % (level, unit, cells, registers, sum(c for c, r in reported), sum(r for c, r in reported)))

    # the same registers in each unit of both runs
    for owner in set(flat) | set(split):
        flat_registers = flat.get(owner, {}).get("registers", 0)
        split_registers = split.get(owner, {}).get("registers", 0)
        if flat_registers != split_registers:
            raise BadInput("%s: %s has %d registers in the flat netlist and %d in the unit run"
                           % (level, owner, flat_registers, split_registers))
    progress("%s: %d cells flat, %d in the unit run, registers equal unit by unit"
             % (level, total(flat, "cells"), total(split, "cells")))
    return flat, split


def number(value):
    return "{:,}".format(value)


def signed(value):
    return "0" if value == 0 else "{:+,}".format(value)


# the table as reStructuredText
def table(results):
    rows = []
    for level, units in LEVELS:
        flat, split = results[level]
        rows.append((level, None, None, None, None))
        for unit, prefixes in units:
            entries = [split[prefix] for prefix in prefixes]
            name = "``%s``" % unit
            each = ""
            if len(entries) > 1:
                name += " x%d" % len(entries)
                each = "%s to %s" % (number(min(entry["cells"] for entry in entries)),
                                     number(max(entry["cells"] for entry in entries)))
            srams = sum(entry["srams"] for entry in entries)
            rows.append((name, number(sum(entry["registers"] for entry in entries)),
                         number(sum(entry["cells"] for entry in entries)), each, str(srams) if srams else ""))
        own = split.get(OWN, {"registers": 0, "cells": 0})
        rows.append(("``%s`` outside its units" % level, number(own["registers"]), number(own["cells"]), "", ""))
        rows.append(("``%s``, unit run" % level, number(total(split, "registers")), number(total(split, "cells")), "",
                     str(total(split, "srams"))))
        rows.append(("``%s``, flat netlist" % level, number(total(flat, "registers")), number(total(flat, "cells")), "",
                     str(total(flat, "srams"))))
        rows.append(("``%s``, unit run less flat" % level, signed(total(split, "registers") - total(flat, "registers")),
                     signed(total(split, "cells") - total(flat, "cells")), "", ""))
    lane_flat, top_flat = results["rsp_lane"][0], results["rsp_top"][0]
    lanes = total(top_flat, "lanes")
    rows.append(("top and %d lanes, flat netlists" % lanes,
                 number(total(top_flat, "registers") + lanes * total(lane_flat, "registers")),
                 number(total(top_flat, "cells") + lanes * total(lane_flat, "cells")), "",
                 str(total(top_flat, "srams") + lanes * total(lane_flat, "srams"))))

    heads = ("Unit", "Registers", "Cells", "Cells each", "SRAMs")
    widths = [max(len(heads[column]), *(len(row[column] or "") for row in rows)) for column in range(5)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    for row in rows:
        if row[1] is None:
            lines.append(("**%s**" % row[0]).ljust(widths[0]).rstrip())
            continue
        cells = [row[0].ljust(widths[0])] + [(row[column] or "").rjust(widths[column]) if column < 3 else
                                             (row[column] or "").ljust(widths[column]) for column in range(1, 5)]
        lines.append(" ".join(cells).rstrip())
    lines.append(rule)
    return lines


# put the table between its markers in a document
def write_doc(path, lines, runs):
    text = read(path).split("\n")
    begins = [index for index, line in enumerate(text) if line.startswith(BEGIN)]
    ends = [index for index, line in enumerate(text) if line == END]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        raise BadInput("%s: needs one line '%s ...' and one line '%s' after it" % (path, BEGIN, END))
    block = ["%s, written by scripts/unit_sizes.py (make unit-sizes) from runs %s" % (BEGIN, runs), ""] + lines + [""]
    text[begins[0]:ends[0]] = block
    with open(path, "w") as handle:
        handle.write("\n".join(text))
    progress("wrote the table into %s" % path)


def main():
    parser = argparse.ArgumentParser(description="Registers and cells of each unit of both levels")
    parser.add_argument("--lane-flat", required=True, help="the lane's synthesized netlist, its log beside it")
    parser.add_argument("--lane-units", required=True, help="the lane's netlist from the run that keeps its units")
    parser.add_argument("--top-flat", required=True, help="the top's synthesized netlist, its log beside it")
    parser.add_argument("--top-units", required=True, help="the top's netlist from the run that keeps its units")
    parser.add_argument("--runs", help="names of the runs behind the netlists, for the document")
    parser.add_argument("--doc", help="document to write the table into, between its markers")
    args = parser.parse_args()
    try:
        results = {
            "rsp_lane": level_figures("rsp_lane", LANE_UNITS, args.lane_flat, args.lane_units),
            "rsp_top": level_figures("rsp_top", TOP_UNITS, args.top_flat, args.top_units),
        }
        lines = table(results)
        if args.doc:
            if not args.runs:
                raise BadInput("--doc needs --runs, the runs that the table names")
            write_doc(args.doc, lines, args.runs)
        else:
            print("\n".join(lines))
    except BadInput as fault:
        print("unit sizes: FAIL: %s" % fault, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
