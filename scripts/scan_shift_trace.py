#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import gzip
import re
import sys
from collections import deque

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-F_xXzZ]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.behavioural = False


def tokens_of(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return TOKEN.findall(text)


def bits_of(name, widths):
    if name in widths and widths[name] is not None:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


class Parser:
    def __init__(self, tokens, source, strict):
        self.tokens = tokens
        self.position = 0
        self.source = source
        self.strict = strict

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.source}: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, stop):
        depth = 0
        while True:
            token = self.take()
            if token == stop and depth == 0:
                return
            if token in ("(", "[", "{"):
                depth += 1
            elif token in (")", "]", "}"):
                depth -= 1

    def range_of(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def modules(self):
        result = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                result[module.name] = module
        return result

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.take("(")
            self.skip_to(")")
        if self.peek() == ";":
            self.take(";")
            return self.body(module)
        self.take("(")
        direction = None
        width = None
        while self.peek() != ")":
            token = self.take()
            if token in ("input", "output", "inout"):
                direction = token
                width = None
                continue
            if token in ("wire", "reg", "logic", "signed"):
                continue
            if token == "[":
                self.position -= 1
                width = self.range_of()
                continue
            if token == ",":
                continue
            module.port_order.append(token)
            if direction is not None:
                module.ports[token] = direction
                module.widths[token] = width
        self.take(")")
        self.take(";")
        return self.body(module)

    def body(self, module):
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "logic", "tri"):
                self.declaration(module, token)
            elif token == "assign":
                self.assign(module)
            elif token in ("always", "initial", "function", "task", "specify", "generate", "primitive", "table"):
                module.behavioural = True
                self.skip_block(token)
            elif token in ("integer", "real", "time", "genvar", "parameter", "localparam", "defparam"):
                self.skip_to(";")
            elif token == ";":
                continue
            elif re.match(r"[A-Za-z_\\]", token):
                self.instance(module, token)
            else:
                raise NetlistError(f"{self.source}: unexpected '{token}' in module {module.name}")

    def skip_block(self, keyword):
        ends = {"function": "endfunction", "task": "endtask", "specify": "endspecify", "generate": "endgenerate",
                "primitive": "endprimitive", "table": "endtable"}
        if keyword in ends:
            while self.take() != ends[keyword]:
                pass
            return
        # skip the event control and one statement of an always or initial block
        if self.peek() == "@":
            self.take()
            if self.peek() == "(":
                self.take()
                self.skip_to(")")
            else:
                self.take()
        self.statement()

    def statement(self):
        token = self.take()
        if token == "begin":
            while self.peek() != "end":
                self.statement()
            self.take("end")
        elif token in ("if", "for", "while", "case", "casez", "casex"):
            self.take("(")
            self.skip_to(")")
            if token.startswith("case"):
                while self.take() != "endcase":
                    pass
                return
            self.statement()
            if token == "if" and self.peek() == "else":
                self.take()
                self.statement()
        elif token == "@":
            if self.take() == "(":
                self.skip_to(")")
            self.statement()
        elif token != ";":
            self.skip_to(";")

    def declaration(self, module, kind):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        width = self.range_of()
        while True:
            name = self.take()
            if name == "=":
                self.skip_to(";")
                return
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if width is not None or name not in module.widths:
                module.widths[name] = width
            if self.peek() == "[":
                self.take("[")
                self.skip_to("]")
            token = self.take()
            if token == ";":
                return
            if token == "=":
                self.skip_to(";")
                return

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"{self.source}: bad concatenation in {module.name}")
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                text = digits.rjust(int(size), "0")
            else:
                text = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:].rjust(int(size), "0")
            return [f"1'b{bit}" for bit in text[-int(size):]]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return bits_of(token, module.widths)

    def assign(self, module):
        start = self.position
        try:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
        except NetlistError:
            if self.strict:
                raise
            self.position = start
            self.skip_to(";")
            return
        if len(left) != len(right):
            raise NetlistError(f"{self.source}: assign of {len(right)} bits to {len(left)} in {module.name}")
        module.assigns.extend(zip(left, right))

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.take("(")
            self.skip_to(")")
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            token = self.take()
            if token == ",":
                continue
            if token != ".":
                raise NetlistError(f"{self.source}: positional connection on {name} in {module.name}")
            pin = self.take()
            self.take("(")
            if self.peek() == ")":
                bits = []
            else:
                bits = self.expression(module)
            self.take(")")
            connections[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))


def read_modules(paths, strict):
    modules = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = handle.read()
        for name, module in Parser(tokens_of(text), path, strict).modules().items():
            modules[name] = module
    return modules


def pin_bits(cell, pin, count):
    """Names of a cell pin's bits, most significant first, as the connection lists them."""
    width = cell.widths.get(pin) if cell is not None else None
    if width is None:
        return [pin] if count == 1 else [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]


def simple_function(cell):
    """Inversion of a one-input, one-output cell model built only of assigns, else None."""
    inputs = [port for port, direction in cell.ports.items() if direction == "input"]
    outputs = [port for port, direction in cell.ports.items() if direction == "output"]
    if cell.behavioural or len(inputs) != 1 or len(outputs) != 1 or cell.instances:
        return None
    drivers = {}
    for left, right in cell.assigns:
        drivers[left] = right
    return inputs[0], outputs[0], drivers


class Level:
    """One module of the design with its connectivity, its cells' pin directions and its blocks."""

    def __init__(self, module, library, design):
        self.module = module
        self.library = library
        self.design = design
        self.loads = {}
        self.drivers = {}
        self.instances = {}
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", left))
            self.drivers[left] = ("assign", right)
        for port, direction in module.ports.items():
            for bit in bits_of(port, module.widths):
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        missing = set()
        for cell_name, name, connections in module.instances:
            cell = library.get(cell_name) or design.get(cell_name)
            if cell is None:
                missing.add(cell_name)
                continue
            pins = {}
            for pin, bits in connections.items():
                for pin_bit, net in zip(pin_bits(cell, pin, len(bits)), bits):
                    pins[pin_bit] = net
                    base = pin_bit.split("[")[0]
                    direction = cell.ports.get(base)
                    if direction is None:
                        raise NetlistError(f"{module.name}: {name} ({cell_name}) has no pin {base}")
                    if direction == "input":
                        self.loads.setdefault(net, []).append(("pin", name, pin_bit))
                    else:
                        self.drivers[net] = ("pin", name, pin_bit)
            self.instances[name] = (cell_name, pins)
        if missing:
            raise NetlistError(f"{module.name}: no model or module for cells {', '.join(sorted(missing))}")

    def kind(self, cell_name):
        if cell_name in self.design:
            return "block"
        cell = self.library[cell_name]
        if "SI" in cell.ports and "CLK" in cell.ports:
            return "scan"
        if cell.ports.get("GCLK") == "output":
            return "gate"
        return "cell"

    def follow(self, start, parity, scan_outputs):
        """Termini of a scan path from a net: scan inputs of flops and blocks, and scan output ports."""
        seen = {(start, parity)}
        queue = deque([(start, parity)])
        termini = []
        while queue:
            net, polarity = queue.popleft()
            for load in self.loads.get(net, []):
                if load[0] == "port":
                    if load[1] in scan_outputs:
                        termini.append(("port", load[1], polarity))
                    continue
                if load[0] == "assign":
                    step = (load[1], polarity)
                    if step not in seen:
                        seen.add(step)
                        queue.append(step)
                    continue
                _, name, pin = load
                cell_name, pins = self.instances[name]
                kind = self.kind(cell_name)
                if kind == "scan" and pin == "SI":
                    termini.append(("flop", name, polarity))
                elif kind == "block" and pin.startswith("scan_in"):
                    termini.append(("block", name, pin, polarity))
                elif kind == "cell":
                    function = simple_function(self.library[cell_name])
                    if function is None:
                        continue
                    input_pin, output_pin, drivers = function
                    inversion = inversion_of(output_pin, input_pin, drivers)
                    if inversion is None or output_pin not in pins:
                        continue
                    step = (pins[output_pin], polarity ^ inversion)
                    if step not in seen:
                        seen.add(step)
                        queue.append(step)
        return termini

    def clock_source(self, net):
        """The port behind a clock net, through buffers, inverters and clock gates."""
        for _ in range(200):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell_name, pins = self.instances[driver[1]]
            kind = self.kind(cell_name)
            if kind == "gate":
                net = pins.get("CLK")
            elif kind == "cell" and simple_function(self.library[cell_name]) is not None:
                net = pins.get(simple_function(self.library[cell_name])[0])
            else:
                return None
        return None


def inversion_of(output_pin, input_pin, drivers):
    net = output_pin
    inversion = 0
    for _ in range(20):
        if net == input_pin:
            return inversion
        expression = drivers.get(net)
        if expression is None:
            return None
        if expression.startswith("~"):
            inversion ^= 1
            expression = expression[1:]
        net = expression
    return None


def cell_assigns(path):
    """Assigns of the cell models as text, for the buffer and inverter functions."""
    drivers = {}
    current = None
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
            if match:
                current = match.group(1)
                drivers[current] = []
                continue
            match = re.match(r"\s*assign\s+(\S+)\s*=\s*(~?\s*[A-Za-z_][A-Za-z0-9_]*)\s*;", line)
            if match and current is not None:
                drivers[current].append((match.group(1), match.group(2).replace(" ", "")))
    return drivers


def trace_chain(levels, level, start_net, scan_outputs, stack=()):
    """Flops, inversions and end port of the chain that starts on a net of a level."""
    flops = []
    parity = 0
    net = start_net
    visited = set()
    while True:
        termini = level.follow(net, parity, scan_outputs)
        if not termini:
            where = flops[-1][0] if flops else start_net
            raise NetlistError(f"chain broken in {level.module.name} after {where}: its output reaches no scan "
                               f"input and no scan output")
        if len({terminus[:-1] for terminus in termini}) > 1:
            names = ", ".join(str(terminus[1]) for terminus in termini[:4])
            raise NetlistError(f"chain forks in {level.module.name} at {net}: reaches {names}")
        if len({terminus[-1] for terminus in termini}) > 1:
            raise NetlistError(f"chain reaches {termini[0][1]} in both polarities")
        terminus = termini[0]
        if terminus[0] == "port":
            return flops, terminus[2], terminus[1]
        if terminus[0] == "flop":
            name = terminus[1]
            if name in visited:
                raise NetlistError(f"chain loops at {name} in {level.module.name}")
            visited.add(name)
            cell_name, pins = level.instances[name]
            clock = level.clock_source(pins.get("CLK"))
            flops.append((".".join(stack + (name,)), clock))
            if "QN" in pins:
                net = pins["QN"]
                parity = terminus[2] ^ 1
            elif "Q" in pins:
                net = pins["Q"]
                parity = terminus[2]
            else:
                raise NetlistError(f"scan flop {name} drives nothing")
            continue
        # trace a block's own chain and come back out of its scan output
        _, name, pin, polarity = terminus
        cell_name, pins = level.instances[name]
        inner = levels[cell_name]
        inner_flops, inner_parity, inner_end = trace_chain(
            levels, inner, pin, set(bits_of("scan_out", inner.module.widths)), stack + (name,))
        for flop_name, clock in inner_flops:
            outer = level.clock_source(pins[clock]) if clock in pins else None
            flops.append((flop_name, outer))
        if inner_end not in pins:
            raise NetlistError(f"block {name} leaves {inner_end} unconnected")
        net = pins[inner_end]
        parity = polarity ^ inner_parity


def wrapper_text(top, chains):
    """Package with the chains' lengths and polarities, and a wrapper that ties every other input."""
    module = top.module
    count = len(chains)
    lines = ["// Scan shift set-up written by scripts/scan_shift_trace.py", "",
             "package rsp_scan_setup;", f"  localparam int CHAINS = {count};",
             "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(c["flops"])) for c in chains) + "};",
             "  localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(c["parity"]) for c in chains) + "};",
             "endpackage", "",
             "module rsp_scan_dut (", "  input  logic clk,", "  input  logic pclk,", "  input  logic scan_en,",
             "  input  logic test_mode,", f"  input  logic [{count - 1}:0] scan_in,",
             f"  output logic [{count - 1}:0] scan_out", ");", "", f"  {module.name} u_dut ("]
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        width = module.widths.get(port)
        if port in ("clk", "pclk", "scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            size = 1 if width is None else abs(width[0] - width[1]) + 1
            connections.append(f"    .{port}({size}'d0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    return "\n".join(lines)


CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;

  // pass the enable while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
"""


def clock_gate_cells(names, liberty_files):
    """Models of the named clock gates, each checked against its Liberty cell, which the cell reader leaves out."""
    wanted = set(names)
    found = {}
    for path in liberty_files:
        if not wanted - set(found):
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        for name in sorted(wanted - set(found)):
            start = text.find(f"cell ({name})")
            if start < 0:
                continue
            end = text.find("\n  cell (", start + 1)
            block = text[start:end if end > 0 else len(text)]
            needed = [r"clock_gating_integrated_cell\s*:\s*\"?latch_posedge_precontrol",
                      r'state_function\s*:\s*"CLK & IQ"', r"pin \(CLK\)", r"pin \(ENA\)", r"pin \(SE\)",
                      r"pin \(GCLK\)", r"clock_gate_enable_pin\s*:\s*true", r"clock_gate_test_pin\s*:\s*true"]
            missing = [pattern for pattern in needed if not re.search(pattern, block)]
            if missing:
                raise NetlistError(f"{name} in {path} is not the clock gate that the model describes: "
                                   f"no {missing[0]}")
            found[name] = CLOCK_GATE_MODEL.format(name=name)
    return found


def write_cells(source, target, names, stubs, gates=None):
    """Copy the models of the named cells, and add empty ones."""
    with open(source, errors="replace") as handle:
        text = handle.read()
    with open(target, "w") as out:
        out.write("// Cell models from the Liberty, written by scripts/scan_shift_trace.py\n\n")
        for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\s*$", text, flags=re.S | re.M):
            if match.group(1) in names:
                out.write(match.group(0) + "\n\n")
        for name in stubs:
            out.write(f"module {name};\nendmodule\n\n")
        for text in (gates or {}).values():
            out.write(text + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--blocks", nargs="*", default=[], help="netlists of the blocks inside the level")
    parser.add_argument("--liberty-cells", required=True, help="cell models written from the Liberty")
    parser.add_argument("--models", nargs="*", default=[], help="models of clock gates and SRAMs")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files, for clock gates without a model")
    parser.add_argument("--cells-out", required=True, help="models of the cells that the design uses, to write")
    parser.add_argument("--setup", help="package and wrapper to write")
    parser.add_argument("--table", help="chain table to write")
    parser.add_argument("--cells-only", action="store_true", help="write the cell models and stop")
    arguments = parser.parse_args()

    # read the cell models and the design
    print(f"scan trace: reading the cell models and {len(arguments.models)} more models", flush=True)
    library = read_modules([arguments.liberty_cells] + arguments.models, False)
    for path in [arguments.liberty_cells] + arguments.models:
        for name, assigns in cell_assigns(path).items():
            if name in library:
                library[name].assigns = assigns
    print(f"scan trace: reading {arguments.netlist} and {len(arguments.blocks)} block netlists", flush=True)
    design = read_modules(arguments.blocks + [arguments.netlist], True)
    if arguments.top not in design:
        raise NetlistError(f"{arguments.netlist} holds no module {arguments.top}")

    # keep the used cells, with an empty model for cells that connect nothing (taps, fillers)
    used = {}
    for module in design.values():
        for cell_name, _, connections in module.instances:
            if cell_name not in design:
                used[cell_name] = used.get(cell_name, False) or any(connections.values())
    # write a model for each clock gate that the Liberty reader leaves out
    gate_names = [name for name, connected in used.items() if name not in library and connected
                  and name.startswith("ICG")]
    gates = clock_gate_cells(gate_names, arguments.liberty) if gate_names else {}
    for name, text in gates.items():
        library.update(Parser(tokens_of(text), name, False).modules())
    stubs = []
    for cell_name, connected in sorted(used.items()):
        if cell_name in library:
            continue
        if connected:
            raise NetlistError(f"no model for cell {cell_name}")
        library[cell_name] = Module(cell_name)
        stubs.append(cell_name)
    write_cells(arguments.liberty_cells, arguments.cells_out, set(used) - set(stubs), stubs, gates)
    if gates:
        print(f"scan trace: clock gate models written for {', '.join(sorted(gates))}", flush=True)
    print(f"scan trace: {len(used)} cell types used, {len(stubs)} of them without connections", flush=True)
    if arguments.cells_only:
        return
    if not arguments.setup or not arguments.table:
        raise NetlistError("--setup and --table are needed to trace the chains")

    levels = {}
    for name, module in design.items():
        levels[name] = Level(module, library, design)
    top = levels[arguments.top]

    # trace every chain from its scan input
    if "scan_in" not in top.module.ports or "scan_out" not in top.module.ports:
        raise NetlistError(f"{arguments.top} has no scan_in or scan_out port")
    scan_inputs = bits_of("scan_in", top.module.widths)[::-1]
    scan_outputs = set(bits_of("scan_out", top.module.widths))
    chains = []
    for index, scan_in in enumerate(scan_inputs):
        flops, parity, end = trace_chain(levels, top, scan_in, scan_outputs)
        expected_end = f"scan_out[{index}]"
        if end != expected_end:
            raise NetlistError(f"chain from {scan_in} ends on {end}, not on {expected_end}")
        clocks = sorted({str(clock) for _, clock in flops})
        chains.append({"index": index, "flops": flops, "parity": parity, "clocks": clocks})
        print(f"scan trace: chain {index}: {len(flops)} flops, output {'inverted' if parity else 'true'}, "
              f"clocks {' '.join(clocks)}", flush=True)
        if len(clocks) != 1 or clocks[0] == "None":
            raise NetlistError(f"chain {index} is clocked by {', '.join(clocks)}: a chain takes one clock port")

    # check that every scan flop of the design is in exactly one chain
    counted = sum(len(chain["flops"]) for chain in chains)
    total = 0
    for name, level in levels.items():
        count = sum(1 for cell_name, _ in level.instances.values() if level.kind(cell_name) == "scan")
        uses = 1 if name == arguments.top else sum(
            1 for cell_name, _ in top.instances.values() if cell_name == name)
        total += count * uses
    print(f"scan trace: {counted} flops in chains, {total} scan flops in the design", flush=True)
    if counted != total:
        raise NetlistError(f"{total - counted} scan flops are in no chain")

    # write the set-up and the table
    with open(arguments.setup, "w") as handle:
        handle.write(wrapper_text(top, chains))
    with open(arguments.table, "w") as handle:
        handle.write("chain flops inverted clock first_flop last_flop\n")
        for chain in chains:
            handle.write(f"{chain['index']} {len(chain['flops'])} {chain['parity']} {chain['clocks'][0]} "
                         f"{chain['flops'][0][0]} {chain['flops'][-1][0]}\n")
    print(f"scan trace: wrote {arguments.setup} and {arguments.table}", flush=True)


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError) as error:
        print(f"scan trace: FAIL {error}", flush=True)
        sys.exit(1)
