#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py : scan shift simulation of every chain
# ===========================================================================

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

PART_FINAL = "build/flow/eq_part/results/asap7/eq_part/base/6_final.v"
TOP_FINAL = "build/flow/slough_eq/results/asap7/slough_eq/base/6_final.v"

# A chain is its scan input and output port bits and the partitions that it
# passes, west to east. Every clock port takes the shift clock, the held
# ports are 1, and every other input is 0.
PARTITION = "eq_part"
PARTITIONS = [f"u_part{index}" for index in range(8)]

LEVELS = {
    "eq_part": {
        "clocks": ["clk_core"],
        "held": ["rst_n", "test_mode", "scan_en"],
        "chains": [(("scan_in", k), ("scan_out", k), []) for k in range(8)],
    },
    "slough_eq": {
        "clocks": ["clk_core", "clk_apb"],
        "held": ["rst_core_n", "rst_apb_n", "test_mode", "scan_en"],
        "chains": [(("scan_in", k), ("scan_out", k), PARTITIONS) for k in range(8)]
                  + [(("scan_apb_in", None), ("scan_apb_out", None), [])],
    },
}

MACRO_MODELS = ["fakeram7_128x64", "fakeregfile_128x64", "fakeregfile_32x46"]

BUILD_TIMEOUT_S = 2400
RUN_TIMEOUT_S = 1200
TOOL_TIMEOUT_S = 600

START_SEEDS = [1, 2]
MIN_WINDOW = 64


class ScanError(Exception):
    pass


def bit_name(key):
    name, index = key
    return name if index is None else f"{name}[{index}]"


def run_tool(command, log, cwd, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except FileNotFoundError:
        raise ScanError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise ScanError(f"{command[0]} still running after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join("    " + line for line in tail))
        raise ScanError(f"{command[0]} exited with {result.returncode}, see {log}")


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

GROUP_RE = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTR_RE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")
QUOTED_RE = re.compile(r'"[^"]*"')


def read_liberty(path):
    """Cells of one file with their pins, flop state and clock-gate roles."""
    opener = gzip.open if path.suffix == ".gz" else open
    cells = {}
    stack = []
    cell = pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            group = GROUP_RE.match(line)
            if group:
                kind, argument = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "ff": None, "icg": False}
                    cells[argument] = cell
                elif kind == "pin" and cell is not None and len(stack) == 3:
                    pin = {"direction": None, "function": None, "role": None}
                    cell["pins"][argument] = pin
                elif kind == "ff" and cell is not None and len(stack) == 3:
                    cell["ff"] = {"state": [name.strip() for name in argument.split(",")]}
            else:
                attribute = ATTR_RE.match(line)
                if attribute and cell is not None:
                    name, value = attribute.group(1), attribute.group(2).strip('"')
                    if len(stack) == 2 and name == "clock_gating_integrated_cell":
                        cell["icg"] = True
                    elif len(stack) == 3 and stack[-1] == "pin":
                        if name in ("direction", "function"):
                            pin[name] = value
                        elif name.startswith("clock_gate_") and value == "true":
                            pin["role"] = name
                    elif len(stack) == 3 and stack[-1] == "ff":
                        cell["ff"][name] = value
            bare = QUOTED_RE.sub("", line)
            for _ in range(bare.count("}")):
                if stack:
                    kind = stack.pop()
                    if kind == "cell":
                        cell = None
                    elif kind == "pin":
                        pin = None
    return cells


def evaluate(expression, values):
    """Value of a Liberty function for the given pin values."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = 1 - primary()
        elif token == "(":
            value = either()
            if take() != ")":
                raise ScanError(f"unbalanced Liberty function {expression!r}")
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    result = either()
    if position != len(tokens):
        raise ScanError(f"cannot read Liberty function {expression!r}")
    return result


class Library:
    """Cell kinds by function: buffers, inverters, scan flops, clock gates."""

    def __init__(self, lib_dir):
        files = sorted(lib_dir.glob("*_TT_*.lib*"))
        if not files:
            raise ScanError(f"no TT Liberty files in {lib_dir}")
        self.files = files
        self.cells = {}
        for path in files:
            try:
                self.cells.update(read_liberty(path))
            except (OSError, EOFError) as error:
                raise ScanError(f"cannot read {path}: {error}")
        self.kind = {name: self.classify(name, cell) for name, cell in self.cells.items()}

    def classify(self, name, cell):
        pins = cell["pins"]
        inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
        outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]
        if cell["icg"]:
            roles = {data["role"]: pin for pin, data in pins.items()}
            needed = ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                      "clock_gate_out_pin")
            if all(role in roles for role in needed):
                return ("icg",) + tuple(roles[role] for role in needed)
            return ("other",)
        if len(inputs) == 1 and len(outputs) == 1 and pins[outputs[0]]["function"]:
            function = pins[outputs[0]]["function"]
            try:
                low, high = (evaluate(function, {inputs[0]: value}) for value in (0, 1))
            except (KeyError, ScanError, IndexError):
                return ("other",)
            if (low, high) == (0, 1):
                return ("buffer", inputs[0], outputs[0])
            if (low, high) == (1, 0):
                return ("inverter", inputs[0], outputs[0])
        flop = cell["ff"]
        if flop and {"SI", "SE"} <= set(pins) and len(outputs) == 1 and len(flop["state"]) == 2:
            return self.scan_flop(name, cell, inputs, outputs[0])
        return ("other",)

    def scan_flop(self, name, cell, inputs, output):
        """Scan flop with the polarity from SI to its output in shift."""
        flop = cell["ff"]
        clock = flop.get("clocked_on", "")
        clock_pins = [pin for pin in inputs if re.search(rf"\b{pin}\b", clock)]
        if len(clock_pins) != 1 or "clear" in flop or "preset" in flop:
            return ("other",)
        outputs = []
        for scan_in in (0, 1):
            values = {pin: 0 for pin in inputs}
            values.update(SE=1, SI=scan_in)
            state = evaluate(flop["next_state"], values)
            values.update({flop["state"][0]: state, flop["state"][1]: 1 - state})
            outputs.append(evaluate(cell["pins"][output]["function"], values))
        if outputs not in ([0, 1], [1, 0]):
            raise ScanError(f"{name}: {output} does not follow SI in shift")
        rising = evaluate(clock, {clock_pins[0]: 1}) == 1
        return ("scan_flop", clock_pins[0], output, outputs == [1, 0], rising)

    def pins(self, name):
        return {pin: (data["direction"], None) for pin, data in self.cells[name]["pins"].items()}


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

def cell_models(library, out):
    """Verilog of every kit cell by Yosys, plus a shell per clock gate."""
    out.mkdir(parents=True, exist_ok=True)
    script = out / "cells.ys"
    models = out / "cells.v"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in library.files]
    lines.append(f"write_verilog -noattr {models}")
    script.write_text("\n".join(lines) + "\n")
    run_tool(["yosys", "-q", "-l", str(out / "cells.log"), str(script)], out / "yosys.out",
             out, TOOL_TIMEOUT_S)
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", models.read_text(), re.M))

    shells = []
    for name, kind in sorted(library.kind.items()):
        if kind[0] != "icg" or name in defined:
            continue
        clock, enable, test, gated = kind[1:]
        shells.append(f"module {name} (input {clock}, input {enable}, input {test}, output {gated});\n"
                      f"  scan_icg u_icg (.CLK({clock}), .ENA({enable}), .SE({test}), .GCLK({gated}));\n"
                      f"endmodule\n")
        defined.add(name)
    shell_file = out / "icg_shells.v"
    shell_file.write_text("\n".join(shells))
    return [models, shell_file, ROOT / "tests" / "scan" / "scan_icg.v"], defined


def macro_ports(models_dir):
    """Port directions and ranges of the macro models."""
    ports = {}
    files = []
    for name in MACRO_MODELS:
        path = models_dir / f"{name}.v"
        if not path.is_file():
            raise ScanError(f"no model {path}")
        files.append(path)
        text = path.read_text()
        found = {}
        for direction, msb, lsb, pin in re.findall(
                r"\b(input|output)\s+(?:wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", text):
            found[pin] = (direction, (int(msb), int(lsb)) if msb else None)
        if not found:
            raise ScanError(f"no ports read from {path}")
        ports[name] = found
    return ports, files


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+"
                      r"|//[^\n]*|/\*.*?\*/|\S", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.span = None


class Netlist:
    """Structural Verilog as written by OpenROAD, one or more modules."""

    def __init__(self, path):
        self.path = path
        try:
            self.text = path.read_text()
        except OSError as error:
            raise ScanError(f"cannot read {path}: {error}")
        self.tokens = []
        self.starts = []
        for match in TOKEN_RE.finditer(self.text):
            token = match.group(0)
            if token.startswith("//") or token.startswith("/*"):
                continue
            self.tokens.append(token)
            self.starts.append(match.start())
        self.position = 0
        self.modules = {}
        while self.position < len(self.tokens):
            module = self.module()
            self.modules[module.name] = module
        if not self.modules:
            raise ScanError(f"no module in {path}")

    def error(self, message):
        line = self.text.count("\n", 0, self.starts[min(self.position, len(self.starts) - 1)]) + 1
        raise ScanError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            self.error(f"expected {expected or 'more text'}, found {token!r}")
        self.position += 1
        return token

    def identifier(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def end_of(self, index):
        """Character offset just past token index."""
        return self.starts[index] + len(self.tokens[index])

    def module(self):
        first = self.position
        self.take("module")
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            if self.peek() is None:
                self.error(f"module {module.name} has no endmodule")
            self.item(module)
        self.take("endmodule")
        module.span = (self.starts[first], self.end_of(self.position - 1))
        return module

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def item(self, module):
        token = self.peek()
        if token in DECLARATIONS:
            kind = self.take()
            if self.peek() in ("wire", "reg"):
                self.take()
            declared = self.range()
            while True:
                name = self.identifier()
                if declared:
                    module.ranges[name] = declared
                if kind in ("input", "output", "inout"):
                    module.directions[name] = kind
                if self.take() == ";":
                    break
        elif token == "assign":
            self.take()
            while True:
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                if len(left) != len(right):
                    self.error("assign with sides of different widths")
                module.assigns.extend(zip(left, right))
                if self.take() == ";":
                    break
        else:
            self.instance(module)

    def instance(self, module):
        first = self.position
        master = self.identifier()
        if self.peek() == "#":
            self.error(f"parameterized instance of {master}")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            begin = self.position
            bits = [] if self.peek() == ")" else self.expression(module)
            span = (self.starts[begin], self.starts[self.position])
            self.take(")")
            pins[pin] = (bits, span)
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            self.error(f"instance {name} twice in {module.name}")
        module.instances[name] = (master, pins, (self.starts[first], self.end_of(self.position - 1)))

    def expression(self, module):
        """Bits of a connection, most significant first: ('net', key) or ('const', value)."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", token)
        if constant:
            self.take()
            digits = constant.group(2).replace("_", "").lower()
            width = int(constant.group(1))
            digits = digits.rjust(width, "0")[-width:]
            return [("const", digit) for digit in digits]
        if re.fullmatch(r"\d.*", token):
            self.error(f"constant {token!r} that the trace cannot read")
        name = self.identifier()
        selected = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            selected = (msb, lsb)
        declared = module.ranges.get(name)
        if selected is None and declared is None:
            return [("net", (name, None))]
        msb, lsb = selected or declared
        step = -1 if msb >= lsb else 1
        return [("net", (name, index)) for index in range(msb, lsb + step, step)]


def pin_bits(bits, pin_range):
    """(bit index or None, connection) pairs of one pin."""
    if pin_range is None:
        return [(None, bits[0])] if len(bits) == 1 else None
    msb, lsb = pin_range
    step = -1 if msb >= lsb else 1
    indices = list(range(msb, lsb + step, step))
    return list(zip(indices, bits)) if len(indices) == len(bits) else None


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------

class Design:
    """Drivers of every net bit of one module."""

    def __init__(self, module, masters):
        self.module = module
        self.drivers = {}
        self.pins = {}
        unknown = set()

        for port in module.ports:
            if module.directions.get(port) == "input":
                for index in self.indices(port):
                    self.drive((port, index), ("port", (port, index)))

        for name, (master, pins, _) in module.instances.items():
            if master not in masters:
                if pins:
                    unknown.add(master)
                continue
            ports = masters[master]
            connected = {}
            for pin, (bits, _) in pins.items():
                if pin not in ports:
                    raise ScanError(f"{module.name}: {name} ({master}) has no pin {pin}")
                direction, pin_range = ports[pin]
                pairs = pin_bits(bits, pin_range) if bits else []
                if pairs is None:
                    raise ScanError(f"{module.name}: {name}.{pin} has {len(bits)} bits")
                for index, (kind, value) in pairs:
                    connected[(pin, index)] = (kind, value)
                    if direction == "output" and kind == "net":
                        self.drive(value, ("pin", name, pin, index))
            self.pins[name] = connected
        if unknown:
            raise ScanError(f"{module.name}: no model for {', '.join(sorted(unknown))}")

        for left, right in module.assigns:
            if left[0] != "net":
                raise ScanError(f"{module.name}: assign to a constant")
            self.drive(left[1], ("alias", right))

    def indices(self, name):
        declared = self.module.ranges.get(name)
        if declared is None:
            return [None]
        msb, lsb = declared
        return list(range(min(msb, lsb), max(msb, lsb) + 1))

    def drive(self, key, driver):
        if key in self.drivers:
            raise ScanError(f"{self.module.name}: {bit_name(key)} has two drivers")
        self.drivers[key] = driver

    def input_of(self, instance, pin, index=None):
        return self.pins[instance].get((pin, index))

    def master(self, instance):
        return self.module.instances[instance][0]


# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------

class Chain:
    def __init__(self, source, sink):
        self.source = source
        self.sink = sink
        self.length = 0
        self.inversions = 0
        self.flops = []
        self.partitions = []
        self.clocks = set()
        self.error = None


def trace_clock(design, library, connection, cache):
    """Clock port and edge (True for rising) that reach a clock pin."""
    seen = []
    inverted = False
    while True:
        kind, value = connection
        if kind == "const":
            raise ScanError(f"clock tied to {value}")
        if value in cache:
            port, edge = cache[value]
            result = (port, edge != inverted)
            break
        seen.append((value, inverted))
        driver = design.drivers.get(value)
        if driver is None:
            raise ScanError(f"clock net {bit_name(value)} has no driver")
        if driver[0] == "port":
            result = (bit_name(value), not inverted)
            break
        if driver[0] == "alias":
            connection = driver[1]
            continue
        _, instance, pin, _ = driver
        master = design.master(instance)
        cell = library.kind.get(master, ("other",))
        if cell[0] in ("buffer", "inverter") and pin == cell[2]:
            inverted ^= cell[0] == "inverter"
            connection = design.input_of(instance, cell[1])
        elif cell[0] == "icg" and pin == cell[4]:
            connection = design.input_of(instance, cell[1])
        else:
            raise ScanError(f"clock net {bit_name(value)} comes from {instance} ({master}) {pin}")
        if connection is None:
            raise ScanError(f"{instance} ({master}) has an open input")
    port, edge = result
    for key, flipped in seen:
        cache[key] = (port, edge != flipped)
    return result


def trace_chain(design, library, source, sink, passes, segments, clock_cache):
    """Walks from the scan output back to the scan input through buffers,
    inverters, scan flops (SI to output) and partition chains."""
    chain = Chain(source, sink)
    connection = ("net", sink)
    visited = set()
    try:
        while True:
            kind, value = connection
            if kind == "const":
                raise ScanError(f"link tied to {value!r} after {len(chain.flops)} flops from the output")
            if value in visited:
                raise ScanError(f"loop at {bit_name(value)}")
            visited.add(value)
            driver = design.drivers.get(value)
            if driver is None:
                raise ScanError(f"{bit_name(value)} has no driver")
            if driver[0] == "port":
                if value != source:
                    raise ScanError(f"reaches input {bit_name(value)}, not {bit_name(source)}")
                break
            if driver[0] == "alias":
                connection = driver[1]
                continue
            _, instance, pin, index = driver
            master = design.master(instance)
            cell = library.kind.get(master, ("other",))

            if cell[0] in ("buffer", "inverter") and pin == cell[2]:
                chain.inversions += cell[0] == "inverter"
                connection = design.input_of(instance, cell[1])
            elif cell[0] == "scan_flop" and pin == cell[2]:
                _, clock_pin, _, inverting, rising = cell
                port, edge = trace_clock(design, library, design.input_of(instance, clock_pin),
                                         clock_cache)
                if edge != rising:
                    raise ScanError(f"{instance} captures on the falling edge of {port}")
                chain.clocks.add(port)
                chain.flops.append(instance)
                chain.length += 1
                chain.inversions += inverting
                connection = design.input_of(instance, "SI")
            elif master == PARTITION and pin == "scan_out" and index in segments:
                segment = segments[index]
                if index != sink[1]:
                    raise ScanError(f"enters {instance} at scan_out[{index}]")
                if segment.error:
                    raise ScanError(f"{instance} chain {index} is broken inside")
                port, edge = trace_clock(design, library, design.input_of(instance, "clk_core"),
                                         clock_cache)
                if not edge:
                    raise ScanError(f"{instance} takes an inverted clock")
                chain.clocks.add(port)
                chain.flops.append(f"{instance}[{index}]")
                chain.partitions.append(instance)
                chain.length += segment.length
                chain.inversions += segment.inversions
                connection = design.input_of(instance, "scan_in", index)
            else:
                raise ScanError(f"{bit_name(value)} comes from {instance} ({master}) {pin}")
            if connection is None:
                raise ScanError(f"{instance} ({master}) has an open input")
    except ScanError as error:
        chain.error = str(error)
    chain.flops.reverse()
    chain.partitions.reverse()
    if not chain.error and len(chain.clocks) > 1:
        chain.error = f"flops of {' and '.join(sorted(chain.clocks))} on one chain"
    if not chain.error and chain.partitions != passes:
        chain.error = f"passes {' '.join(chain.partitions) or 'no partition'}"
    return chain


def scan_flops(design, library):
    return [name for name, (master, pins, _) in design.module.instances.items()
            if library.kind.get(master, ("other",))[0] == "scan_flop"]


# ---------------------------------------------------------------------------
# Netlist copies
# ---------------------------------------------------------------------------

def netlist_source(path, out, stem):
    """A Verilog netlist; an OpenROAD database is written out first."""
    if not path.is_file():
        raise ScanError(f"cannot read {path}")
    if path.suffix != ".odb":
        return path
    if shutil.which("openroad") is None:
        raise ScanError(f"openroad not found, needed to read {path}")
    written = out / f"{stem}.from_odb.v"
    script = out / f"{stem}.write_verilog.tcl"
    log = out / f"{stem}.write_verilog.log"

    # OpenSTA writes an input port as the net of the same name, so a port
    # whose net has another name comes out open, and an internal net that
    # carries a port's name is shorted onto the port. Both are renamed in
    # this session only, so the Verilog keeps the database's connections.
    script.write_text(
        f"read_db {path}\n"
        "set block [ord::get_db_block]\n"
        "foreach term [$block getBTerms] {\n"
        "    set name [$term getName]\n"
        "    set net [$term getNet]\n"
        "    if {$net eq \"NULL\" || [$net getName] eq $name} {\n"
        "        continue\n"
        "    }\n"
        "    set clash [$block findNet $name]\n"
        "    if {$clash ne \"NULL\"} {\n"
        "        $clash rename \"${name}_internal\"\n"
        "        puts \"renamed nets at port $name\"\n"
        "    }\n"
        "    if {[$term getIoType] eq \"INPUT\"} {\n"
        "        $net rename $name\n"
        "        puts \"renamed nets at port $name\"\n"
        "    }\n"
        "}\n"
        f"write_verilog {written}\n")
    if written.exists():
        written.unlink()
    run_tool(["openroad", "-no_init", "-no_splash", "-exit", str(script)], log, out, TOOL_TIMEOUT_S)
    if not written.is_file():
        raise ScanError(f"openroad wrote no netlist from {path}")
    renamed = sorted(set(re.findall(r"^renamed nets at port (\S+)", log.read_text(), re.M)))
    if renamed:
        print(f"{stem:<10} nets renamed at {len(renamed)} ports to write the Verilog: {', '.join(renamed)}")
    return written


def write_copy(netlist, module, out, break_target):
    """The module without physical-only cells, and with one input pin tied
    low when asked (INSTANCE or INSTANCE:PIN, SI by default). Returns the
    path and whether it tied one."""
    edits = []
    broken = False
    for name, (master, pins, span) in module.instances.items():
        if not pins:
            edits.append((span, ""))
    if break_target:
        name, pin = break_target, "SI"
        if ":" in break_target:
            name, pin = break_target.rsplit(":", 1)
        if name in module.instances:
            pins = module.instances[name][1]
            if pin not in pins or not pins[pin][0]:
                raise ScanError(f"--break {break_target}: {name} has no connected pin {pin}")
            edits.append((pins[pin][1], "1'b0"))
            broken = True
    begin, end = module.span
    text = netlist.text
    pieces = []
    cursor = begin
    for (start, stop), replacement in sorted(edits):
        pieces.append(text[cursor:start])
        pieces.append(replacement)
        cursor = stop
    pieces.append(text[cursor:end])
    path = out / f"{module.name}.v"
    path.write_text("".join(pieces) + "\n")
    return path, broken


# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------

def write_testbench(design, setting, chains, cycles, out):
    module = design.module
    for port in setting["clocks"] + setting["held"]:
        if port not in module.directions:
            raise ScanError(f"{module.name} has no port {port}")
    bit_in = {chain.source: index for index, chain in enumerate(chains)}
    bit_out = {chain.sink: index for index, chain in enumerate(chains)}

    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        indices = list(reversed(design.indices(port)))
        if direction == "input":
            if port in setting["clocks"]:
                value = "shift_clock"
            elif port in setting["held"]:
                value = "1'b1"
            elif any((port, index) in bit_in for index in indices):
                value = "{" + ", ".join(f"chain_in[{bit_in[(port, index)]}]" for index in indices) + "}"
            else:
                value = "'0"
        elif direction == "output":
            if any((port, index) in bit_out for index in indices):
                value = "{" + ", ".join(f"chain_out[{bit_out[(port, index)]}]" for index in indices) + "}"
            else:
                value = ""
        else:
            raise ScanError(f"{module.name}: port {port} has no direction")
        connections.append(f"    .{port}({value})")

    (out / "scan_params.svh").write_text(
        f"localparam int Chains = {len(chains)};\nlocalparam int Cycles = {cycles};\n")
    (out / "scan_dut.svh").write_text(
        f"{module.name} dut (\n" + ",\n".join(connections) + "\n);\n")


def write_stimulus(chains, cycles, seed, out):
    generator = random.Random(seed)
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in chains]
    lines = ["".join(str(streams[index][cycle]) for index in reversed(range(len(chains))))
             for cycle in range(cycles)]
    path = out / "stimulus.mem"
    path.write_text("\n".join(lines) + "\n")
    return streams, path


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def build_verilator(level, sources, out):
    objects = out / "obj"
    if objects.exists():
        shutil.rmtree(objects)

    # Scoped DFG optimization took most of the build on the whole top
    # (290 of 480 s), and the C++ of a flat netlist builds five times
    # faster at -O0. Both cost little in a run of a few thousand cycles.
    command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "scan_tb",
               "--x-initial", "unique", "--x-assign", "unique", "-fno-dfg-scoped",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--Mdir", str(objects), f"+incdir+{out}"] + [str(path) for path in sources]
    run_tool(command, out / "verilator_build.log", out, BUILD_TIMEOUT_S)
    binary = objects / "Vscan_tb"
    if not binary.is_file():
        raise ScanError(f"{level}: Verilator built no {binary}")
    return [str(binary)]


def build_icarus(level, sources, out):
    image = out / "scan_tb.vvp"
    if image.exists():
        image.unlink()
    command = ["iverilog", "-g2012", "-s", "scan_tb", "-I", str(out), "-o", str(image)]
    run_tool(command + [str(path) for path in sources], out / "icarus_build.log", out, BUILD_TIMEOUT_S)
    if not image.is_file():
        raise ScanError(f"{level}: Icarus built no {image}")
    return ["vvp", "-n", str(image)]


def simulate(command, name, stimulus, chains, cycles, out):
    """Scan output streams of one run, one list of '0', '1', 'x' a chain."""
    log = out / f"run_{name}.log"
    run_tool(command + [f"+stimulus={stimulus}"], log, out, RUN_TIMEOUT_S)
    samples = {}
    done = False
    for line in log.read_text().splitlines():
        match = re.fullmatch(r"cycle (\d+) ([01xzXZ]+)", line.strip())
        if match:
            samples[int(match.group(1))] = match.group(2).lower().replace("z", "x")
        elif line.startswith("scan_tb done"):
            done = True
    if not done or len(samples) != cycles:
        raise ScanError(f"testbench ended after {len(samples)} of {cycles} cycles, see {log}")
    width = len(chains)
    if any(len(value) != width for value in samples.values()):
        raise ScanError(f"scan outputs of the wrong width in {log}")
    return [[samples[cycle][width - 1 - index] for cycle in range(cycles)]
            for index in range(width)]


def measure(stream_in, stream_out, cycles):
    """Shortest delay and polarity at which the output repeats the input."""
    for delay in range(1, cycles - MIN_WINDOW + 1):
        for flip in (0, 1):
            if all(stream_out[cycle] == str(stream_in[cycle - delay] ^ flip)
                   for cycle in range(delay, cycles)):
                return delay, flip
    return None, None


def compare(chain, stream_in, stream_out, cycles):
    """Problems of one chain in one run, from the first cycle after loading."""
    if chain.error:
        return []
    flip = chain.inversions % 2
    unknown = [cycle for cycle in range(chain.length, cycles) if stream_out[cycle] not in "01"]
    wrong = [cycle for cycle in range(chain.length, cycles)
             if stream_out[cycle] in "01" and stream_out[cycle] != str(stream_in[cycle - chain.length] ^ flip)]
    problems = []
    if unknown:
        problems.append(f"{len(unknown)} unknown bits from cycle {unknown[0]}")
    if wrong:
        problems.append(f"{len(wrong)} of {cycles - chain.length} bits wrong from cycle {wrong[0]}")
    return problems


# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

def prepare(level, path, out, break_instance):
    """The simulated copy of a level's netlist, parsed again, so that the
    chains are traced from exactly what is simulated."""
    out.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(netlist_source(path, out, level))
    if level not in netlist.modules:
        raise ScanError(f"no module {level} in {netlist.path}")
    if level != PARTITION and PARTITION in netlist.modules:
        raise ScanError(f"{netlist.path} defines {PARTITION} as well")
    copy, broken = write_copy(netlist, netlist.modules[level], out, break_instance)
    return Netlist(copy).modules[level], copy, broken


def run_level(level, design, library, segments, sources, args, out):
    """Traces, simulates and judges every chain of one level, printing one
    line a chain. Returns whether the level passed."""
    setting = LEVELS[level]
    clock_cache = {}
    chains = [trace_chain(design, library, source, sink, passes, segments, clock_cache)
              for source, sink, passes in setting["chains"]]
    passed = True

    # Chain listing
    with open(out / "chains.txt", "w") as handle:
        for chain in chains:
            handle.write(f"{bit_name(chain.source)} -> {bit_name(chain.sink)}: length {chain.length}, "
                         f"{chain.inversions} inversions, {chain.error or 'complete'}\n")
            for flop in chain.flops:
                handle.write(f"    {flop}\n")

    # Flops past a broken link are reported with their chain instead.
    on_chains = {flop for chain in chains for flop in chain.flops}
    missing = [flop for flop in scan_flops(design, library) if flop not in on_chains]
    if missing and all(not chain.error for chain in chains):
        print(f"{level:<10} {len(missing)} scan flops on no chain, first {missing[0]}")
        passed = False

    # All chains shift together. Each holds a whole pattern after the longest
    # length and unloads it while a second pattern loads, and the margin
    # lets a chain longer than traced still show its length.
    longest = max([chain.length for chain in chains] + [1])
    cycles = 2 * longest + MIN_WINDOW
    write_testbench(design, setting, chains, cycles, out)
    streams, stimulus = write_stimulus(chains, cycles, args.seed, out)
    sources = sources + [ROOT / "tests" / "scan" / "scan_tb.sv"]
    started = time.monotonic()
    binary = build_verilator(level, sources, out)
    runs = [(f"start {seed}", simulate(binary + ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                                       f"verilator_seed{seed}", stimulus, chains, cycles, out))
            for seed in START_SEEDS]

    # Verilator has two states, so the runs start from different random
    # states and the outputs before loading must differ somewhere.
    if all(runs[0][1][index][:chain.length] == runs[1][1][index][:chain.length]
           for index, chain in enumerate(chains)):
        print(f"{level:<10} both start states gave the same outputs before loading")
        passed = False

    # Icarus starts every flop at X, which must be gone from each output
    # once its chain is loaded.
    if level in args.four_state:
        image = build_icarus(level, sources, out)
        runs.append(("four-state", simulate(image, "icarus", stimulus, chains, cycles, out)))
        if not any("x" in stream[:chain.length] for stream, chain in zip(runs[-1][1], chains)):
            print(f"{level:<10} no unknown output before loading in the four-state run")
            passed = False
    elapsed = time.monotonic() - started

    for index, chain in enumerate(chains):
        faults = []
        if chain.error:
            faults.append(f"trace: {chain.error}")
        for label, outputs in runs:
            faults += [f"{label}: {fault}"
                       for fault in compare(chain, streams[index], outputs[index], cycles)]
        delay, flip = measure(streams[index], runs[0][1][index], cycles)
        shifted = "none" if delay is None else f"{delay}{' inv' if flip else ''}"
        if not chain.error and (delay != chain.length or flip != chain.inversions % 2):
            faults.append(f"shifting shows {shifted}")
        clock = ",".join(sorted(chain.clocks)) or "-"
        verdict = "FAIL" if faults else "PASS"
        passed = passed and not faults
        print(f"{level:<10} {bit_name(chain.sink):<13} length {chain.length:>5}  "
              f"shift {shifted:<9} {clock:<9} {verdict}"
              + (f"  ({'; '.join(faults)})" if faults else ""))
    print(f"{level:<10} {len(chains)} chains, {cycles} cycles, {len(runs)} runs "
          f"({', '.join(label for label, _ in runs)}), {elapsed:.0f} s")
    return passed


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def arguments():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain.")
    parser.add_argument("--part", type=Path,
                        default=Path(os.environ.get("SCAN_PART_NETLIST", ROOT / PART_FINAL)),
                        help="eq_part netlist (.v) or database (.odb)")
    parser.add_argument("--top", type=Path,
                        default=Path(os.environ.get("SCAN_TOP_NETLIST", ROOT / TOP_FINAL)),
                        help="slough_eq netlist (.v) or database (.odb)")
    parser.add_argument("--lib-dir", type=Path,
                        default=Path(os.environ.get("SCAN_LIB_DIR", ROOT / "build/kit/asap7/lib/NLDM")))
    parser.add_argument("--models", type=Path, default=ROOT / "models")
    parser.add_argument("--out", type=Path, default=Path(os.environ.get("SCAN_OUT", ROOT / "build/scan")))
    parser.add_argument("--levels", default="eq_part,slough_eq")
    parser.add_argument("--seed", type=int, default=1, help="seed of the shifted patterns")
    parser.add_argument("--four-state", default="eq_part",
                        help="levels also run in Icarus (the top takes over an hour there)")
    parser.add_argument("--break", dest="break_instance", metavar="INSTANCE[:PIN]",
                        help="tie one input (SI by default) low in the simulated copy")
    return parser.parse_args()


def check(args, levels):
    """Every level asked for, in order; True when all passed."""
    unknown = [level for level in levels if level not in LEVELS]
    if unknown or not levels:
        raise ScanError(f"unknown level {unknown or args.levels!r}")
    args.four_state = [level.strip() for level in args.four_state.split(",") if level.strip()]
    tools = ["yosys", "verilator"] + (["iverilog", "vvp"] if set(args.four_state) & set(levels) else [])
    for tool in tools:
        if shutil.which(tool) is None:
            raise ScanError(f"{tool} not found")

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    library = Library(args.lib_dir.resolve())
    models, defined = cell_models(library, out / "cells")
    macros, macro_files = macro_ports(args.models.resolve())
    masters = {name: library.pins(name) for name in library.cells if name in defined}
    masters.update(macros)
    shared = models + macro_files

    # The partition comes first, because the top's chains run through its
    # chains.
    part_module, part_copy, broken = prepare(PARTITION, args.part.resolve(), out / PARTITION,
                                             args.break_instance)
    part_design = Design(part_module, masters)
    cache = {}
    segments = {chain.source[1]: chain
                for chain in (trace_chain(part_design, library, source, sink, passes, {}, cache)
                              for source, sink, passes in LEVELS[PARTITION]["chains"])}

    top_design = None
    if "slough_eq" in levels:
        top_module, top_copy, top_broken = prepare("slough_eq", args.top.resolve(), out / "slough_eq",
                                                   args.break_instance)
        broken = broken or top_broken
        partition_ports = {port: (part_module.directions[port], part_module.ranges.get(port))
                           for port in part_module.ports}
        top_design = Design(top_module, dict(masters, **{PARTITION: partition_ports}))
    if args.break_instance:
        if not broken:
            raise ScanError(f"--break {args.break_instance}: no such instance")
        print(f"{args.break_instance}{'' if ':' in args.break_instance else ':SI'} tied low on purpose")

    passed = True
    if PARTITION in levels:
        passed = run_level(PARTITION, part_design, library, {}, shared + [part_copy],
                           args, out / PARTITION) and passed
    if top_design is not None:
        passed = run_level("slough_eq", top_design, library, segments,
                           shared + [part_copy, top_copy], args, out / "slough_eq") and passed
    return passed


def main():
    args = arguments()
    started = time.monotonic()
    levels = [level.strip() for level in args.levels.split(",") if level.strip()]
    try:
        passed = check(args, levels)
    except (ScanError, OSError) as error:
        print(f"error: {error}")
        passed = False
    print(f"runtime {time.monotonic() - started:.0f} s")
    print("SCAN PASS" if passed else "SCAN FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
