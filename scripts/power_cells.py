#!/usr/bin/env python3
# Cell models from Liberty for gate-level simulation
import argparse
import gzip
import re
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# split a Liberty file into nested groups of attributes
def parse_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.finditer(r'\{|\}|;|"[^"]*"|[^{};"]+', text)
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    pending = ""
    for match in tokens:
        token = match.group(0)
        if token in ("{", ";", "}"):
            lines = [line for line in pending.split("\n") if line.strip()]
            for line in lines[:-1]:
                attribute = re.match(r"\s*([A-Za-z_][\w]*)\s*:\s*(.*)$", line)
                if attribute:
                    stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip().strip('"')
            pending = lines[-1] if lines else ""
        if token == "{":
            head = re.match(r"\s*([A-Za-z_][\w]*)\s*\((.*)\)\s*$", pending, re.S)
            if not head:
                raise SystemExit("cells: cannot read group head %r" % pending.strip()[:80])
            group = {"kind": head.group(1), "name": head.group(2).strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            pending = ""
        elif token == "}":
            stack.pop()
            pending = ""
        elif token == ";":
            attribute = re.match(r"\s*([A-Za-z_][\w]*)\s*:\s*(.*)$", pending, re.S)
            if attribute:
                stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip().strip('"')
            pending = ""
        else:
            pending += token
    return root


class Unsupported(Exception):
    pass


# turn a Liberty boolean function into a Verilog expression
def expression(function):
    if "'" in function:
        raise SystemExit("cells: postfix negation in %r is not supported" % function)
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*&+|^()]", function)
    words = []
    for token in tokens:
        ends = words and (words[-1] == ")" or re.match(r"[A-Za-z_01]", words[-1]))
        starts = token in ("(", "!") or re.match(r"[A-Za-z_01]", token)
        if ends and starts:
            words.append("&")
        words.append(token)
    text = {"*": "&", "+": "|", "!": "~", "0": "1'b0", "1": "1'b1"}
    return " ".join(text.get(word, word) for word in words)


def cell_model(cell):
    pins = [group for group in cell["groups"] if group["kind"] == "pin"]
    name = cell["name"]
    inputs = [pin["name"] for pin in pins if pin["attributes"].get("direction") == "input"]
    outputs = [pin for pin in pins if pin["attributes"].get("direction") == "output"]
    if not outputs and not inputs:
        return "module %s;\nendmodule" % name
    if not outputs:
        return None
    lines = ["module %s (%s);" % (name, ", ".join([pin["name"] for pin in outputs] + inputs))]
    for pin in inputs:
        lines.append("  input %s;" % pin)
    for pin in outputs:
        lines.append("  output %s;" % pin["name"])

    # clock gate: enable latched while the clock is low
    gating = cell["attributes"].get("clock_gating_integrated_cell", "")
    if gating:
        if gating != "latch_posedge_precontrol":
            raise Unsupported("%s has clock gating %s" % (name, gating))
        clock = [pin["name"] for pin in pins if pin["attributes"].get("clock_gate_clock_pin") == "true"][0]
        enables = [pin["name"] for pin in pins if pin["attributes"].get("clock_gate_enable_pin") == "true"
                   or pin["attributes"].get("clock_gate_test_pin") == "true"]
        output = [pin["name"] for pin in pins if pin["attributes"].get("clock_gate_out_pin") == "true"][0]
        lines.append("  reg enable_latch;")
        lines.append("  always_latch if (!%s) enable_latch = %s;" % (clock, " | ".join(enables)))
        lines.append("  assign %s = %s & enable_latch;" % (output, clock))
        lines.append("endmodule")
        return "\n".join(lines)

    # flip-flops and latches
    for group in cell["groups"]:
        if group["kind"] not in ("ff", "latch"):
            continue
        state, inverse = [word.strip() for word in group["name"].split(",")]
        attributes = group["attributes"]
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (inverse, state))
        if "clear" in attributes or "preset" in attributes:
            raise Unsupported("%s has an asynchronous clear or preset" % name)
        if group["kind"] == "ff":
            clock = attributes["clocked_on"]
            edge = "negedge" if clock.startswith("!") else "posedge"
            lines.append("  always @(%s %s) %s <= %s;" % (edge, clock.lstrip("!"), state, expression(attributes["next_state"])))
        else:
            enable = expression(attributes["enable"])
            lines.append("  always_latch if (%s) %s = %s;" % (enable, state, expression(attributes["data_in"])))

    # outputs
    for pin in outputs:
        function = pin["attributes"].get("function")
        if function is None:
            raise Unsupported("%s/%s has no function" % (name, pin["name"]))
        lines.append("  assign %s = %s;" % (pin["name"], expression(function)))
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", help="file that lists the cell names needed, one a line")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    needed = None
    if args.cells:
        with open(args.cells) as handle:
            needed = {line.strip() for line in handle if line.strip()}
    models = {}
    unsupported = {}
    for path in args.libs:
        print("cells: reading %s" % path, flush=True)
        with open_text(path) as handle:
            root = parse_groups(handle.read())
        for library in root["groups"]:
            for cell in library["groups"]:
                if cell["kind"] != "cell" or cell["name"] in models:
                    continue
                if needed is not None and cell["name"] not in needed:
                    continue
                try:
                    model = cell_model(cell)
                except Unsupported as reason:
                    unsupported[cell["name"]] = str(reason)
                    continue
                if model:
                    models[cell["name"]] = model

    # physical cells without Liberty get empty models
    if needed is not None:
        for name in sorted(needed - set(models)):
            if re.match(r"(TAPCELL|FILLER|FILLCELL|DECAP)", name):
                models[name] = "module %s;\nendmodule" % name

    # every needed cell must have a model
    if needed is not None:
        missing = sorted(needed - set(models))
        if missing:
            print("cells: no model for %d cells: %s" % (len(missing), " ".join(missing[:10])))
            for name in missing[:10]:
                print("cells: %s" % unsupported.get(name, "%s is in no library given" % name))
            return 1
    with open(args.out, "w") as handle:
        handle.write("// Cell models generated by scripts/power_cells.py from the kit's Liberty\n")
        handle.write("/* verilator tracing_off */\n")
        for name in sorted(models):
            handle.write(models[name] + "\n\n")
    print("cells: wrote %d models to %s" % (len(models), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
