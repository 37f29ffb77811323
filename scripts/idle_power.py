#!/usr/bin/env python3
"""Idle-power report: standard-cell power idle against full load, and the share of flops behind clock gates."""
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "power"
PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"

# limits
IDLE_RATIO_MAX_PCT = 15.0
GATED_SHARE_MIN_PCT = 90.0
ANNOTATED_MIN_PCT = 95.0

# typical corner, as the sign-off power check uses
STDCELL_LIB = PLATFORM / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_LIB = PDK / "sg13g2_sram" / "lib" / f"{SRAM}_typ_1p20V_25C.lib"
CELL_MODELS = [PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
               PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
               PDK / "sg13g2_sram" / "verilog" / f"{SRAM}.v",
               PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
CLOCK_GATE = re.compile(r"^sg13g2_(slgcp_1|lgcp_\d+)$")
# The replay gives each flop and latch of the kit's models this delay (ns, the
# models' time unit) from its clock to its output. With none, a flop whose
# clock passes more zero-delay buffers than its driver's samples the value
# that the driver took at the same edge, a race that the layout's clock tree
# makes and that timing sign-off rules out in silicon.
CLOCK_TO_OUTPUT = "0.01"
SEQUENTIAL_PRIMITIVE = re.compile(r"^(\s*)(ihp_(?:dff|latch)\w*)\s*\(", re.MULTILINE)
DESIGN = ROOT / "designs" / "hze_top.json"
BENCH = ROOT / "tb" / "hze_tb.sv"
BENCH_TOP = "hze_tb"
WORKLOAD = "workload"
CAPTURE_TOP = "power_capture"
REPLAY_TOP = "power_replay"
SCOPE = f"{REPLAY_TOP}/dut"

# window lengths in clk_tdc cycles
WARMUP_CYCLES = 64
FULL_CYCLES = 1024
SETTLE_CYCLES = 64

# A clock net that feeds more flops than this directly has not been through
# clock tree synthesis. The routed levels stay under 10.
TREE_FANOUT_MAX = 32


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

BRACE = re.compile(r"[{}]")


def liberty_cells(path):
    """Flops with their clock pin, clock gates, latches, and each cell's pins and functions."""
    text = pathlib.Path(path).read_text()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = BRACE.search(text, position)
            if brace is None:
                raise ReportError(f"{path}: cell {name} is not closed")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[start:position]
        pins = {}
        for pin in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
            tail = body[pin.end():pin.end() + 4000]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", tail)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', tail.split("pin (")[0].split("pin(")[0])
            pins[pin.group(1)] = {"direction": direction.group(1) if direction else "",
                                  "function": function.group(1).strip() if function else None}
        clock_pin = None
        flop = re.search(r"\bff\s*\([^)]*\)\s*\{(.*?)\}", body, re.S)
        if flop:
            clocked = re.search(r'clocked_on\s*:\s*"([^"]*)"', flop.group(1))
            if clocked:
                clock_pin = re.sub(r"[^\w]", "", clocked.group(1))
        cells[name] = {"pins": pins,
                       "flop": flop is not None,
                       "clock_pin": clock_pin,
                       "latch": re.search(r"\blatch\s*\(", body) is not None and flop is None,
                       "clock_gate": "clock_gating_integrated_cell" in body}
    if not cells:
        raise ReportError(f"{path}: no cells found")
    return cells


def pass_through_input(cell):
    """The input of a buffer or inverter, or None for any other cell."""
    inputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]
    outputs = [info for info in cell["pins"].values() if info["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0]["function"] is None:
        return None
    function = outputs[0]["function"].replace(" ", "").strip("()")
    if function in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
        return inputs[0]
    return None


# ----------------------------------------------------------------------
# structural Verilog
# ----------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.X)


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    result = []
    for match in TOKEN.finditer(text):
        if match.group("escaped"):
            name = match.group("escaped")[1:]
            result.append(("name", name))
        elif match.group("number"):
            result.append(("number", match.group("number")))
        elif match.group("name"):
            result.append(("name", match.group("name")))
        else:
            result.append(("symbol", match.group("symbol")))
    return result


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    width, rest = literal.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    width = int(width) if width else 32
    if re.search(r"[xXzZ?]", digits):
        return ["x"] * width
    value = int(digits, base)
    return [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        if self.position + offset < len(self.tokens):
            return self.tokens[self.position + offset]
        return ("end", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise ReportError(f"netlist: expected '{value}' but found '{token[1]}'")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    low = int(self.take()[1])
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{index}]" for index in range(high, low + step, step)]
                self.take("]")
                return [f"{value}[{high}]"]
            return module.bits(value)
        if value == ")":
            return []
        raise ReportError(f"netlist: unexpected '{value}' in module {module.name}")

    def skip_statement(self):
        while self.peek()[1] not in (";", ""):
            self.take()
        self.take()

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_parenthesized()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "name" and value not in ("input", "output", "inout", "wire", "logic"):
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            kind, value = self.peek()
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.take()
                while self.peek()[1] in ("wire", "reg", "logic", "signed"):
                    self.take()
                span = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()[1]
                    if span:
                        module.ranges[name] = span
                    if value in ("input", "output", "inout"):
                        module.direction[name] = value
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    break
                self.skip_statement()
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif value in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                raise ReportError(f"netlist: module {module.name} is not structural ('{value}')")
            elif kind == "name":
                self.instance(module)
            elif value == "":
                raise ReportError(f"netlist: module {module.name} has no endmodule")
            else:
                self.take()
        self.take("endmodule")
        return module

    def skip_parenthesized(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_parenthesized()
        name = self.take()[1]
        connections = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take(",")
                continue
            if self.peek()[1] != ".":
                raise ReportError(f"netlist: instance {name} in {module.name} connects by position")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            connections[pin] = self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))


def read_netlists(paths):
    modules = {}
    for path in paths:
        parser = Parser(tokens_of(pathlib.Path(path).read_text()))
        while parser.peek()[0] != "end":
            if parser.peek()[1] == "module":
                module = parser.module()
                modules[module.name] = module
            else:
                parser.take()
    return modules


# ----------------------------------------------------------------------
# clock gating count
# ----------------------------------------------------------------------

class Design:
    """A hierarchical netlist bound to its cell library, with a driver for every net bit."""

    def __init__(self, modules, cells, top):
        if top not in modules:
            raise ReportError(f"top module {top} is not in the netlists")
        self.modules = modules
        self.cells = cells
        self.top = top
        self.drivers = {name: self.find_drivers(module) for name, module in modules.items()}
        self.instances = {name: {instance: (cell, connections) for cell, instance, connections in module.instances}
                          for name, module in modules.items()}

    def find_drivers(self, module):
        drivers = {}
        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in module.bits(port):
                    drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            for target, source in zip(left, right):
                drivers[target] = ("alias", source)
        for cell, name, connections in module.instances:
            if cell in self.cells:
                for pin, bits in connections.items():
                    if self.cells[cell]["pins"].get(pin, {}).get("direction") == "output":
                        for bit in bits:
                            drivers[bit] = ("cell", name, pin)
            elif cell in self.modules:
                child = self.modules[cell]
                for pin, bits in connections.items():
                    if child.direction.get(pin) == "output":
                        for bit, child_bit in zip(bits, child.bits(pin)):
                            drivers[bit] = ("child", name, child_bit)
            else:
                raise ReportError(f"instance {name} in {module.name} is of cell {cell}, which no netlist or library defines")
        return drivers

    def instance_map(self, module):
        return self.instances[module.name]

    def leaf_driver(self, stack, bit):
        """The leaf cell that drives bit, through assigns and the hierarchy, as ("cell", stack, instance, cell),
        or else ("constant", bit), ("port", bit) at the top or ("undriven", path).

        stack is the list of (module, instance name) from the top down to the module that holds bit.
        """
        for _ in range(10000):
            module = self.modules[stack[-1][0]]
            if bit in ("0", "1", "x"):
                return ("constant", bit)
            driver = self.drivers[module.name].get(bit)
            if driver is None:
                return ("undriven", self.path(stack, bit))
            if driver[0] == "alias":
                bit = driver[1]
            elif driver[0] == "port":
                if len(stack) == 1:
                    return ("port", bit)
                parent = self.modules[stack[-2][0]]
                _, connections = self.instance_map(parent)[stack[-1][1]]
                port, _ = split_bit(bit)
                parent_bits = connections.get(port, [])
                child_bits = module.bits(port)
                if bit not in child_bits or len(parent_bits) != len(child_bits):
                    return ("undriven", self.path(stack, bit))
                bit = parent_bits[child_bits.index(bit)]
                stack = stack[:-1]
            elif driver[0] == "child":
                cell, _ = self.instance_map(module)[driver[1]]
                stack = stack + [(cell, driver[1])]
                bit = driver[2]
            else:
                return ("cell", stack, driver[1], self.instance_map(module)[driver[1]][0])
        raise ReportError(f"clock trace from {bit} does not end")

    def is_clock_gate(self, cell):
        return bool(self.cells[cell]["clock_gate"] or CLOCK_GATE.match(cell))

    def clock_input(self, stack, name):
        """The connected input that a clock gate, buffer or inverter passes on, or None for any other cell."""
        cell, connections = self.instance_map(self.modules[stack[-1][0]])[name]
        if self.is_clock_gate(cell):
            through = "CLK"
        else:
            through = pass_through_input(self.cells[cell])
        if through is None or not connections.get(through):
            return None
        return connections[through][0]

    def trace_clock(self, stack, bit):
        """Follows a clock net back to its source: a clock gate, another cell, a port or a constant."""
        for _ in range(10000):
            source = self.leaf_driver(stack, bit)
            if source[0] != "cell":
                return source
            _, stack, name, cell = source
            if self.is_clock_gate(cell):
                return ("gate", self.path(stack, name), cell)
            bit = self.clock_input(stack, name)
            if bit is None:
                return ("cell", self.path(stack, name), cell)
        raise ReportError(f"clock trace from {bit} does not end")

    @staticmethod
    def path(stack, name):
        return "/".join([instance for _, instance in stack[1:]] + [name])

    def flops(self):
        """Every flop as (level, path, cell, clock source), the level being the top or a child instance of it."""
        result = []
        latches = 0
        self.clock_pins = []

        def walk(stack):
            nonlocal latches
            module = self.modules[stack[-1][0]]
            for cell, name, connections in module.instances:
                if cell in self.modules:
                    walk(stack + [(cell, name)])
                    continue
                info = self.cells[cell]
                if info["latch"] and not info["clock_gate"]:
                    latches += 1
                if not info["flop"]:
                    continue
                clock_bits = connections.get(info["clock_pin"], [])
                if not clock_bits:
                    source = ("undriven", self.path(stack, name))
                else:
                    source = self.trace_clock(stack, clock_bits[0])
                    self.clock_pins.append((stack, clock_bits[0]))
                level = stack[1][1] if len(stack) > 1 else self.top
                result.append((level, self.path(stack, name), cell, source))

        walk([(self.top, self.top)])
        return result, latches


    def clock_network(self):
        """Buffers and inverters on the clock paths of the flops, by level, through every clock gate up to the
        source, and the number of flop clock pins that each driver feeds directly."""
        buffers = {}
        fanout = {}
        seen = set()
        for stack, bit in self.clock_pins:
            first = True
            for _ in range(10000):
                source = self.leaf_driver(stack, bit)
                if source[0] != "cell":
                    break
                _, stack, name, cell = source
                key = self.path(stack, name)
                if first:
                    fanout[key] = fanout.get(key, 0) + 1
                    first = False
                if key in seen:
                    break
                seen.add(key)
                bit = self.clock_input(stack, name)
                if bit is None:
                    break
                if not self.is_clock_gate(cell):
                    owner = stack[1][1] if len(stack) > 1 else self.top
                    buffers[owner] = buffers.get(owner, 0) + 1
        return buffers, fanout


def split_bit(bit):
    match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    if match:
        return match.group(1), int(match.group(2))
    return bit, None


def gating_count(netlists, top, cells):
    design = Design(read_netlists(netlists), cells, top)
    flops, latches = design.flops()
    if not flops:
        raise ReportError("the netlists hold no flops")
    undriven = [path for _, path, _, source in flops if source[0] == "undriven"]
    if undriven:
        raise ReportError(f"{len(undriven)} flops have a clock pin with no driver, first {undriven[0]}")
    levels = {}
    ungated_sources = {}
    for level, path, cell, source in flops:
        count = levels.setdefault(level, [0, 0])
        count[0] += 1
        if source[0] == "gate":
            count[1] += 1
        else:
            key = (level, source[0], source[1])
            ungated_sources[key] = ungated_sources.get(key, 0) + 1
    buffers, fanout = design.clock_network()
    return levels, ungated_sources, latches, buffers, fanout


# ----------------------------------------------------------------------
# activity from a gate-level simulation
# ----------------------------------------------------------------------

def run(command, log, cpus):
    if cpus:
        command = ["taskset", "-c", cpus] + command
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=log.parent)
    return result.returncode


def port_list(module, names):
    return "{" + ", ".join(f"bench.{name}" if module else name for name in names) + "}"


def width(top, names):
    total = 0
    for name in names:
        total += len(top.bits(name))
    return total


def port_groups(top):
    """Inputs, outputs compared on clk_tdc, outputs compared on clk_ring."""
    inputs = [port for port in top.ports if top.direction.get(port) == "input"]
    outputs = [port for port in top.ports if top.direction.get(port) == "output"]
    ring = [port for port in outputs if port.startswith("ring_out")]
    # scan_out follows the last flop of each chain, whatever its clock, so
    # it is left out of the comparison; functional mode never reads it.
    tdc = [port for port in outputs if port not in ring and not port.startswith("scan_out")]
    return inputs, tdc, ring


def capture_source(top, stimulus, warmup, full_cycles, settle):
    inputs, tdc, ring = port_groups(top)
    return f"""`timescale 1ns/1ps
module {CAPTURE_TOP};
  {BENCH_TOP} bench ();

  integer stimulus = 0;
  integer state = 0;
  integer count = 0;
  wire [{width(top, inputs) - 1}:0] inputs = {port_list(True, inputs)};
  wire [{width(top, tdc) - 1}:0] tdc_outputs = {port_list(True, tdc)};
  wire [{width(top, ring) - 1}:0] ring_outputs = {port_list(True, ring)};

  function automatic longint picoseconds();
    return longint'($realtime * 1000.0);
  endfunction

  initial begin
    stimulus = $fopen("{stimulus}", "w");
    $fwrite(stimulus, "I %0d %h\\n", picoseconds(), inputs);
  end

  always @(inputs)
    if (stimulus != 0)
      $fwrite(stimulus, "I %0d %h\\n", picoseconds(), inputs);

  always @(negedge bench.clk_tdc)
    if (bench.run_started)
      $fwrite(stimulus, "T %0d %h\\n", picoseconds(), tdc_outputs);

  always @(negedge bench.clk_ring)
    if (bench.run_started)
      $fwrite(stimulus, "R %0d %h\\n", picoseconds(), ring_outputs);

  // full load inside the coarse pass, idle from the end of the frame to the end of the run
  always @(posedge bench.clk_tdc) begin
    case (state)
      0: if (bench.array_state.name() == "ARRAY_COARSE") begin
        state = 1;
        count = 0;
      end
      1: begin
        count++;
        if (count == {warmup}) begin
          $display("WINDOW_START full %0d", picoseconds());
          state = 2;
          count = 0;
        end
      end
      2: begin
        count++;
        if (bench.array_state.name() != "ARRAY_COARSE") begin
          $display("WINDOW_ERROR the coarse pass ended inside the full-load window");
          state = 6;
        end else if (count == {full_cycles}) begin
          $display("WINDOW_END full %0d", picoseconds());
          state = 3;
        end
      end
      3: if (bench.frames_done > 0) begin
        state = 4;
        count = 0;
      end
      4: begin
        count++;
        if (count == {settle}) begin
          $display("WINDOW_START idle %0d", picoseconds());
          state = 5;
        end
      end
      5: if (bench.run_finished) begin
        $display("WINDOW_END idle %0d", picoseconds());
        state = 6;
      end
      default: ;
    endcase
  end

  final
    $fclose(stimulus);
endmodule
"""


def replay_source(top):
    inputs, tdc, ring = port_groups(top)
    declarations = []
    for port in inputs + tdc + ring + [port for port in top.ports if port.startswith("scan_out")]:
        kind = "reg" if top.direction[port] == "input" else "wire"
        span = f" [{top.ranges[port][0]}:{top.ranges[port][1]}]" if port in top.ranges else ""
        declarations.append(f"  {kind}{span} {port};")
    connections = ",\n".join(f"    .{port}({port})" for port in top.ports)
    widest = max(width(top, inputs), width(top, tdc), width(top, ring))
    if ring != ["ring_out_valid", "ring_out_data"]:
        raise ReportError(f"ring outputs {ring}, not ring_out_valid and ring_out_data")
    data_width = width(top, ["ring_out_data"])
    valid_bit = data_width
    data_bits = f"{data_width - 1}:0"
    return f"""`timescale 1ps/1ps
module {REPLAY_TOP};
{chr(10).join(declarations)}

  {top.name} dut (
{connections}
  );

  reg [7:0] kind;
  reg [63:0] at;
  reg [{widest - 1}:0] value;
  reg [8 * 1024 - 1:0] path;
  integer stimulus;
  integer compared;
  integer mismatches;
  integer unknowns;
  integer index;
  reg wrong;
  reg unknown;

  // A netlist bit that is unknown where the RTL has a value is counted
  // apart from one with the other value.
  task compare(input [{widest - 1}:0] seen, input [{widest - 1}:0] expected, input [8 * 8 - 1:0] group);
    begin
      compared = compared + 1;
      wrong = 0;
      unknown = 0;
      for (index = 0; index < {widest}; index = index + 1)
        if (seen[index] !== expected[index]) begin
          if (seen[index] === 1'b0 || seen[index] === 1'b1)
            wrong = 1;
          else
            unknown = 1;
        end
      if (wrong) begin
        mismatches = mismatches + 1;
        if (mismatches <= 5)
          $display("MISMATCH %0s at %0d ps: netlist %b, bench %b", group, $time, seen, expected);
      end else if (unknown) begin
        unknowns = unknowns + 1;
        if (unknowns <= 5)
          $display("UNKNOWN %0s at %0d ps: netlist %b, bench %b", group, $time, seen, expected);
      end
    end
  endtask

  initial begin
    compared = 0;
    mismatches = 0;
    unknowns = 0;
    if (!$value$plusargs("stimulus=%s", path))
      $fatal(1, "no +stimulus");
    stimulus = $fopen(path, "r");
    while ($fscanf(stimulus, " %c %d %h", kind, at, value) == 3) begin
      if (at > $time)
        #(at - $time);
      if (kind == "I")
        {port_list(False, inputs)} = value;
      else if (kind == "T")
        compare({port_list(False, tdc)}, value, "clk_tdc");
      else if (kind == "R") begin
        // The ring crosses to clk_tdc and back through synchronizers, so
        // a response can leave a clk_ring cycle apart in the two
        // simulators. Its bytes are compared in order instead.
        if (ring_out_valid !== 1'b0)
          $display("RING netlist %b %b", ring_out_valid, ring_out_data);
        if (value[{valid_bit}] === 1'b1)
          $display("RING bench 1 %b", value[{data_bits}]);
      end
    end
    $display("REPLAY %0d compared %0d mismatches %0d unknown", compared, mismatches, unknowns);
    $finish;
  end

  // activity windows
  initial begin : windows
    reg [63:0] full_start;
    reg [63:0] full_end;
    reg [63:0] idle_start;
    reg [63:0] idle_end;
    reg [8 * 1024 - 1:0] vcd;
    if (!$value$plusargs("vcd=%s", vcd) || !$value$plusargs("full_start=%d", full_start)
        || !$value$plusargs("full_end=%d", full_end) || !$value$plusargs("idle_start=%d", idle_start)
        || !$value$plusargs("idle_end=%d", idle_end))
      $fatal(1, "window plusargs missing");
    $dumpfile(vcd);
    #(full_start);
    $dumpvars(0, dut);
    #(full_end - full_start);
    $dumpoff;
    $display("WINDOW full %0.3f %0.3f", full_start / 1000.0, full_end / 1000.0);
    #(idle_start - full_end);
    $dumpon;
    #(idle_end - idle_start);
    $dumpoff;
    $display("WINDOW idle %0.3f %0.3f", idle_start / 1000.0, idle_end / 1000.0);
  end
endmodule
"""


def phase_load(stimulus, top, before):
    """The capture time and reset edge of the first div_sync pulse that loads the hub's phase counter.

    The hub loads its counter from a pulse captured at a clk_tdc edge only when rst_n was also low at the edge
    before, since it reads rst_n through a two-stage synchronizer. Without a load the counter keeps its power-up
    state, which a 2-state simulation of the RTL hides and a 4-state one of the netlists leaves unknown.
    """
    inputs, _, _ = port_groups(top)
    names = [bit for port in inputs for bit in top.bits(port)]
    wanted = {name: names.index(name) for name in ("clk_tdc", "rst_n", "div_sync")}
    samples = []
    with open(stimulus) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] != ["I"]:
                continue
            at = int(fields[1])
            digits = "".join(format(int(digit, 16), "04b") if digit in "0123456789abcdefABCDEF" else "xxxx"
                             for digit in fields[2])
            digits = digits[-len(names):].rjust(len(names), "0")
            values = {name: digits[index] for name, index in wanted.items()}
            if samples and samples[-1][0] == at:
                samples[-1] = (at, values)
            else:
                samples.append((at, values))

    # rst_n and div_sync as they stood before each rising clk_tdc
    edges = [(at, earlier["rst_n"], earlier["div_sync"])
             for (_, earlier), (at, later) in zip(samples, samples[1:])
             if earlier["clk_tdc"] == "0" and later["clk_tdc"] == "1"]
    reset_start = None
    first_pulse = None
    for index, (at, rst_n, div_sync) in enumerate(edges):
        if at >= before:
            break
        if rst_n != "0":
            reset_start = None
            continue
        if reset_start is None:
            reset_start = index
        if div_sync == "1":
            if index > reset_start:
                return at, index - reset_start + 1
            if first_pulse is None:
                first_pulse = (at, index - reset_start + 1)
    if first_pulse:
        raise ReportError(f"the stimulus's div_sync pulse at {first_pulse[0] / 1000.0:.1f} ns is captured on clk_tdc "
                          f"edge {first_pulse[1]} of the rst_n assertion, before the hub's reset synchronizer shows "
                          "the reset, and no later pulse loads the phase counter, so the netlists' divided clocks "
                          "would stay unknown")
    raise ReportError("no div_sync pulse in an rst_n assertion loads the phase counter before the full-load window")


def replay_models(out):
    """The kit's cell models with a clock-to-output delay on every flop and latch, written to out, for the replay."""
    source = CELL_MODELS[0]
    text = source.read_text()
    adapted, count = SEQUENTIAL_PRIMITIVE.subn(rf"\1\2 #{CLOCK_TO_OUTPUT} (", text)
    if not count:
        raise ReportError(f"{source} has no flop or latch primitive to delay")
    copy = out / "sg13g2_stdcell_replay.v"
    copy.write_text(f"// Generated by scripts/idle_power.py from {source}: its {count} flop and latch primitives\n"
                    f"// delayed by {CLOCK_TO_OUTPUT} ns from clock to output, for the gate-level replay.\n" + adapted)
    return [copy] + CELL_MODELS[1:]


def simulate(netlists, top, out, full_cycles, cpus):
    """Activity of the bench's sustained workload on the gate-level netlists.

    The bench runs on the RTL in Verilator, since Icarus cannot read it, and
    its stimulus at the ports is recorded. Icarus then plays that stimulus
    into the netlists and checks their outputs against the RTL's."""
    design = json.loads(DESIGN.read_text())
    rtl = [ROOT / name for name in design["files"]]
    missing = [str(path) for path in rtl + [BENCH] + CELL_MODELS + [pathlib.Path(name) for name in netlists]
               if not pathlib.Path(path).exists()]
    if missing:
        raise ReportError(f"simulation input missing: {missing[0]}")
    stimulus = out / "stimulus.txt"
    capture = out / "capture.sv"
    capture.write_text(capture_source(top, stimulus, WARMUP_CYCLES, full_cycles, SETTLE_CYCLES))

    # workload on the RTL
    objects = out / "capture"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-Wno-SPECIFYIGN", "--top-module", CAPTURE_TOP, "--Mdir", str(objects), "-o", "capture", "-j", "1",
               str(capture)] + [str(path) for path in rtl] + [str(BENCH)] + [str(path) for path in CELL_MODELS]
    if run(command, out / "capture_build.log", cpus) != 0:
        raise ReportError(f"the workload capture does not build, see {out / 'capture_build.log'}")
    log = out / "capture.log"
    run([str(objects / "capture"), f"+test={WORKLOAD}", "+period_ns=7.5"], log, cpus)
    lines = log.read_text().splitlines()
    if "BENCH PASS" not in lines:
        failures = [line for line in lines if "ERROR" in line or "FAIL" in line]
        raise ReportError(f"the bench's {WORKLOAD} run failed: {failures[:3] or lines[-3:]}, see {log}")
    errors = [line.split(None, 1)[1] for line in lines if line.startswith("WINDOW_ERROR")]
    if errors:
        raise ReportError(errors[0])
    bounds = {}
    figures = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] in ("WINDOW_START", "WINDOW_END"):
            bounds.setdefault(fields[1], [None, None])[fields[0] == "WINDOW_END"] = int(fields[2])
        if len(fields) == 3 and fields[0] == "FIGURE":
            figures[fields[1]] = fields[2]
    if set(bounds) != {"full", "idle"} or None in bounds["full"] + bounds["idle"]:
        raise ReportError(f"the {WORKLOAD} run gave windows {bounds}, not a full-load and an idle one")

    loaded_at, load_edge = phase_load(stimulus, top, bounds["full"][0])
    figures["phase_load"] = f"div_sync pulse captured at {loaded_at / 1000.0:.1f} ns, on clk_tdc edge {load_edge} of the rst_n assertion"

    # the same stimulus into the netlists
    replay = out / "replay.sv"
    replay.write_text(replay_source(top))
    image = out / "replay.vvp"
    vcd = out / "gate.vcd"
    # Icarus can't take the specify blocks of the kit's models, so they are
    # left out. The simulation is zero-delay but for the flops' and latches'
    # clock-to-output delay (replay_models).
    sources = [str(replay)] + [str(path) for path in netlists] + [str(path) for path in replay_models(out)]
    if run(["iverilog", "-g2012", "-gno-specify", "-s", REPLAY_TOP, "-o", str(image)] + sources,
           out / "replay_compile.log", cpus) != 0:
        raise ReportError(f"the gate-level replay does not compile, see {out / 'replay_compile.log'}")
    log = out / "replay.log"
    run(["vvp", "-n", str(image), f"+stimulus={stimulus}", f"+vcd={vcd}",
         f"+full_start={bounds['full'][0]}", f"+full_end={bounds['full'][1]}",
         f"+idle_start={bounds['idle'][0]}", f"+idle_end={bounds['idle'][1]}"], log, cpus)
    lines = log.read_text().splitlines()
    summary = [line.split() for line in lines if line.startswith("REPLAY ")]
    if not summary:
        raise ReportError(f"the gate-level replay did not finish, see {log}")
    compared, mismatches, unknowns = int(summary[0][1]), int(summary[0][3]), int(summary[0][5])
    if mismatches or not compared:
        first = [line for line in lines if line.startswith("MISMATCH")][:1]
        raise ReportError(f"the netlists' outputs differ from the RTL's in {mismatches} of {compared} samples "
                          f"({first[0] if first else 'none compared'}), see {log}")
    streams = {"netlist": [], "bench": []}
    for line in lines:
        fields = line.split()
        if fields[:1] == ["RING"]:
            streams[fields[1]].append(fields[2] + " " + fields[3])
    wrong = [index for index, (seen, expected) in enumerate(zip(streams["netlist"], streams["bench"]))
             if any(bit in "01" and bit != other for bit, other in zip(seen, expected))]
    if len(streams["netlist"]) != len(streams["bench"]) or wrong:
        first = wrong[0] if wrong else min(len(streams["netlist"]), len(streams["bench"]))
        raise ReportError(f"the netlists sent {len(streams['netlist'])} ring bytes and the RTL {len(streams['bench'])}, "
                          f"first different at byte {first}, see {log}")
    ring_unknown = sum(1 for seen in streams["netlist"] if any(bit not in "01 " for bit in seen))
    unknown_ports = set()
    inputs, tdc, ring = port_groups(top)
    for line in lines:
        fields = line.split()
        if fields[:1] == ["UNKNOWN"]:
            names = [bit for port in (tdc if fields[1] == "clk_tdc" else ring) for bit in top.bits(port)]
            seen = fields[6].rstrip(",")[-len(names):]
            unknown_ports.update(split_bit(name)[0] for name, value in zip(names, seen) if value in "xz")
    windows = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "WINDOW":
            windows[fields[1]] = (float(fields[2]), float(fields[3]))
    if set(windows) != {"full", "idle"}:
        raise ReportError(f"the replay gave windows {sorted(windows)}, not full and idle")
    figures["ring_bytes"] = str(len(streams["bench"]))
    figures["ring_unknown"] = str(ring_unknown)
    figures["compared_samples"] = str(compared)
    figures["unknown_samples"] = str(unknowns)
    figures["unknown_ports"] = " ".join(sorted(unknown_ports)) or "none"
    return vcd, windows, figures


def split_vcd(vcd, windows, out):
    """Cuts one VCD into a file for each window, each starting at time 0 with all values.

    Only nets and registers are kept. The SRAM models' parameters and real
    variables go: the timer's VCD reader stops on a real value
    ("Error: stoll"), and power reads only the pins' activity."""
    scale = None
    header = []
    dropped = set()
    with open(vcd) as source:
        for line in source:
            fields = line.split()
            if fields[:1] == ["$var"] and fields[1] not in ("wire", "reg"):
                dropped.add(fields[3])
                continue
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        text = "".join(header)
        unit = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", text)
        if not unit:
            raise ReportError(f"{vcd}: no timescale")
        scale = int(unit.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[unit.group(2)]

        bounds = {name: (round(start / scale), round(end / scale)) for name, (start, end) in windows.items()}
        outputs = {name: open(out / f"{name}.vcd", "w") for name in windows}
        for handle in outputs.values():
            handle.write("".join(header))
        active = None
        now = 0
        skipping = False
        for line in source:
            if line.startswith("#"):
                now = int(line[1:])
                active = None
                for name, (start, end) in bounds.items():
                    if start <= now < end:
                        active = name
                if active:
                    outputs[active].write(f"#{now - bounds[active][0]}\n")
                continue
            if line.startswith("$dumpoff"):
                skipping = True
                continue
            if skipping:
                if line.startswith("$end"):
                    skipping = False
                continue
            if active is None:
                continue
            if dropped and line[:1] in "bBrR01xzXZ":
                code = line.split()[-1] if line[:1] in "bBrR" else line[1:].strip()
                if code in dropped:
                    continue
            if line.startswith("$dumpon") or line.startswith("$dumpvars"):
                outputs[active].write("$dumpvars\n")
                continue
            outputs[active].write(line)
        for name, handle in outputs.items():
            handle.write(f"#{bounds[name][1] - bounds[name][0]}\n")
            handle.close()
    return {name: out / f"{name}.vcd" for name in windows}


# ----------------------------------------------------------------------
# power with OpenSTA
# ----------------------------------------------------------------------

def power_script(args, vcd):
    lines = [f"read_liberty {STDCELL_LIB}", f"read_liberty {SRAM_LIB}"]
    for netlist in reversed(args.netlists):
        lines.append(f"read_verilog {netlist}")
    lines.append(f"link_design {args.top}")
    lines.append(f"read_sdc {args.sdc}")
    # The routed levels keep slashes in their flat names, and their SPEF
    # names its own divider, which the timer's reader takes from the file.
    for spef in args.spef:
        instance, _, path = spef.rpartition("=")
        if instance:
            lines.append(f"read_spef -path {{{instance}}} {path}")
        else:
            lines.append(f"read_spef {path}")
    lines.append(f"read_vcd -scope {args.scope} {vcd}")
    lines.append("report_activity_annotation")
    lines.append("puts \"POWER TOTAL\"")
    lines.append("report_power -digits 6")
    lines.append("set levels [get_cells -quiet {" + " ".join(args.levels) + "}]")
    lines.append("puts \"POWER LEVELS\"")
    lines.append("if {[llength $levels]} { report_power -instances $levels -digits 6 }")
    lines.append(f"set macros [get_cells -quiet -hierarchical -filter \"ref_name == {SRAM}\"]")
    lines.append("puts \"POWER MACROS [llength $macros]\"")
    lines.append("if {[llength $macros]} { report_power -instances $macros -digits 6 }")
    return "\n".join(lines) + "\n"


def watts(text):
    return float(text)


def parse_power(text):
    """Totals, groups, per-instance rows and the annotation of one report_power run."""
    result = {"groups": {}, "instances": {}, "macros": {}}
    section = None
    for line in text.splitlines():
        if line.startswith("POWER TOTAL"):
            section = "total"
            continue
        if line.startswith("POWER LEVELS"):
            section = "levels"
            continue
        if line.startswith("POWER MACROS"):
            section = "macros"
            result["macro_count"] = int(line.split()[2])
            continue
        fields = line.split()
        annotated = re.match(r"\s*Annotated\s+(\d+)\s+pin activities", line)
        if annotated:
            result["vcd_pins"] = int(annotated.group(1))
        coverage = re.match(r"^(vcd|unannotated|constant|clock|user|propagated|input|default|unknown)\s+(\d+)\s*$", line.strip())
        if coverage:
            result.setdefault("annotation", {})[coverage.group(1)] = int(coverage.group(2))
        if section == "total" and len(fields) >= 6 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            try:
                result["groups"][fields[0]] = [watts(value) for value in fields[1:5]]
            except ValueError:
                pass
        if section in ("levels", "macros") and len(fields) == 5:
            try:
                values = [watts(value) for value in fields[:4]]
            except ValueError:
                continue
            result["instances" if section == "levels" else "macros"][fields[4]] = values
    return result


def window_power(args, name, vcd, out):
    script = out / f"power_{name}.tcl"
    script.write_text(power_script(args, vcd))
    log = out / f"power_{name}.log"
    if run(["sta", "-no_splash", "-exit", str(script)], log, args.cpus) != 0:
        raise ReportError(f"OpenSTA failed on the {name} window, see {log}")
    text = log.read_text()
    for bad in re.findall(r"^Error.*$", text, re.M):
        raise ReportError(f"OpenSTA on the {name} window: {bad}")
    power = parse_power(text)
    if "Total" not in power["groups"]:
        raise ReportError(f"no power total in {log}")
    total = power["groups"]["Total"][3]
    macros = sum(values[3] for values in power["macros"].values())
    if len(power["macros"]) != power.get("macro_count", 0):
        raise ReportError(f"{name} window: {power.get('macro_count')} SRAMs found but {len(power['macros'])} reported")
    power["standard_cells"] = total - macros
    power["macro_total"] = macros
    return power


def annotation_share(power):
    counts = power.get("annotation", {})
    total = sum(counts.values())
    if not total:
        return None
    return 100.0 * counts.get("vcd", 0) / total


# ----------------------------------------------------------------------
# report
# ----------------------------------------------------------------------

def level_power(power, level):
    """Standard-cell power of one child instance, its SRAMs taken off."""
    values = power["instances"].get(level)
    if values is None:
        raise ReportError(f"no power reported for {level}")
    prefix = level + "/"
    macros = sum(row[3] for name, row in power["macros"].items() if name.replace("\\", "").startswith(prefix))
    return values[3] - macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="final netlists with their clock trees, the top's first")
    parser.add_argument("--top", default="hze_top")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "hze_top.func.sdc"),
                        help="functional-mode constraints, for clocks, drivers and loads")
    parser.add_argument("--spef", action="append", default=[],
                        help="parasitics, as FILE for the top or INSTANCE=FILE for a child")
    parser.add_argument("--full-vcd", help="activity of the full-load window, instead of simulating")
    parser.add_argument("--idle-vcd", help="activity of the idle window, instead of simulating")
    parser.add_argument("--scope", default=SCOPE, help="instance path of the top in the VCD")
    parser.add_argument("--full-cycles", type=int, default=FULL_CYCLES)
    parser.add_argument("--gating-only", action="store_true", help="count gated flops and stop")
    parser.add_argument("--out", default=str(BUILD))
    parser.add_argument("--cpus", default=os.environ.get("POWER_CPUS", ""), help="CPU list for taskset")
    args = parser.parse_args()
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    args.netlists = [str(pathlib.Path(path).resolve()) for path in args.netlists]
    args.sdc = str(pathlib.Path(args.sdc).resolve())
    spefs = []
    for spef in args.spef:
        instance, _, path = spef.rpartition("=")
        spefs.append((instance + "=" if instance else "") + str(pathlib.Path(path).resolve()))
    args.spef = spefs
    started = time.time()
    failures = []
    report = []

    def say(line=""):
        print(line, flush=True)
        report.append(line)

    try:
        say("Inputs")
        for netlist in args.netlists:
            say(f"  netlist {netlist}")
        say(f"  constraints {args.sdc}")
        for spef in args.spef:
            say(f"  parasitics {spef}")
        say(f"  libraries {STDCELL_LIB.name}, {SRAM_LIB.name} (typical corner, 1.20 V, 25 C)")
        missing = [path for path in args.netlists + [args.sdc] + [spef.rpartition("=")[2] for spef in args.spef]
                   if not pathlib.Path(path).is_file()]
        if missing:
            raise ReportError(f"input missing: {missing[0]}")
        cells = liberty_cells(STDCELL_LIB)
        cells.update(liberty_cells(SRAM_LIB))

        # flops behind clock gates
        levels, ungated, latches, buffers, fanout = gating_count(args.netlists, args.top, cells)
        args.levels = sorted(level for level in levels if level != args.top)
        say("Flops behind a clock gate (sg13g2_slgcp_1 or sg13g2_lgcp_*)")
        say(f"  {'level':<12}{'flops':>8}{'gated':>8}{'share':>9}{'clock buffers':>15}")
        flops_total = 0
        gated_total = 0
        for level in [args.top] + args.levels:
            flops, gated = levels.get(level, [0, 0])
            flops_total += flops
            gated_total += gated
            share = 100.0 * gated / flops if flops else 0.0
            say(f"  {level:<12}{flops:>8}{gated:>8}{share:>8.1f}%{buffers.get(level, 0):>15}")
        gated_share = 100.0 * gated_total / flops_total
        say(f"  {'overall':<12}{flops_total:>8}{gated_total:>8}{gated_share:>8.1f}%")
        for (level, kind, source), count in sorted(ungated.items(), key=lambda item: -item[1])[:8]:
            say(f"  ungated: {count} flops of {level} clocked from {kind} {source}")
        if latches:
            say(f"  {latches} latches outside the clock gates are not counted")
        if gated_share < GATED_SHARE_MIN_PCT:
            failures.append(f"{gated_share:.1f}% of flops are behind a clock gate, below {GATED_SHARE_MIN_PCT:.0f}%")

        # A netlist from before clock tree synthesis would leave the trees'
        # power out of both windows.
        driver, widest = max(fanout.items(), key=lambda item: item[1], default=("none", 0))
        say(f"  most flops on one clock driver: {widest} ({driver})")
        if widest > TREE_FANOUT_MAX:
            raise ReportError(f"{driver} clocks {widest} flops directly, more than {TREE_FANOUT_MAX}, so the "
                              "netlists are from before clock tree synthesis")

        if not args.gating_only:
            # activity
            if args.full_vcd or args.idle_vcd:
                if not (args.full_vcd and args.idle_vcd):
                    raise ReportError("give both --full-vcd and --idle-vcd, or neither")
                vcds = {"full": pathlib.Path(args.full_vcd).resolve(), "idle": pathlib.Path(args.idle_vcd).resolve()}
                say(f"Activity from {vcds['full']} and {vcds['idle']}")
            else:
                top = read_netlists(args.netlists[:1]).get(args.top)
                if top is None:
                    raise ReportError(f"the first netlist does not hold {args.top}")
                vcd, windows, figures = simulate(args.netlists, top, out, args.full_cycles, args.cpus)
                say(f"Activity of the bench's {WORKLOAD} run ({BENCH.relative_to(ROOT)}), recorded at the ports "
                    f"on the RTL in Verilator and played into the netlists in Icarus, zero delay")
                compared = figures.pop("compared_samples")
                unknowns = int(figures.pop("unknown_samples"))
                unknown_ports = figures.pop("unknown_ports")
                ring_bytes = figures.pop("ring_bytes")
                ring_unknown = int(figures.pop("ring_unknown"))
                say(f"  phase counter loaded from the {figures.pop('phase_load')}")
                say(f"  outputs of the netlists equal the RTL's in {int(compared) - unknowns} of {compared} clk_tdc "
                    f"samples and are unknown in {unknowns} (ports: {unknown_ports})")
                say(f"  the netlists send the RTL's {ring_bytes} ring bytes in order, {ring_unknown} of them with "
                    f"unknown bits")
                if unknowns or ring_unknown:
                    failures.append(f"the netlists' outputs are unknown in {unknowns} of {compared} samples "
                                    f"({unknown_ports}) and in {ring_unknown} ring bytes, so part of the activity "
                                    "is unknown")
                for name, value in figures.items():
                    say(f"  bench {name} {value}")
                for name, label in (("full", "full load, coarse pass after a 64-cycle warm-up"),
                                    ("idle", "laser off, from 64 cycles after the frame's last result word "
                                             "to the end of the run, with the bench's status and counter reads")):
                    start, end = windows[name]
                    say(f"  {name} window: {start:.1f} to {end:.1f} ns, {(end - start) / 7.5:.0f} clk_tdc cycles, "
                        f"{label}")
                vcds = split_vcd(vcd, windows, out)
                vcd.unlink()

            # standard-cell power of each window
            power = {}
            for name in ("full", "idle"):
                power[name] = window_power(args, name, vcds[name], out)
                share = annotation_share(power[name])
                if share is None:
                    raise ReportError(f"no annotation report for the {name} window")
                say(f"  {name} window: {share:.1f}% of pins annotated from the VCD")
                if share < ANNOTATED_MIN_PCT:
                    failures.append(f"only {share:.1f}% of pins have activity from the {name} window")
            if not args.spef:
                say("Parasitics: none, pin loads only")
            say("Power at the typical corner (mW); SRAMs are listed apart and not counted")
            say(f"  {'window':<8}{'internal':>10}{'switching':>11}{'leakage':>10}{'cells':>10}{'SRAMs':>10}")
            for name in ("full", "idle"):
                internal, switching, leakage, total = power[name]["groups"]["Total"]
                say(f"  {name:<8}{internal * 1e3:>10.3f}{switching * 1e3:>11.3f}{leakage * 1e3:>10.4f}"
                    f"{power[name]['standard_cells'] * 1e3:>10.3f}{power[name]['macro_total'] * 1e3:>10.3f}")
            say(f"  {'level':<12}{'full':>10}{'idle':>10}{'idle/full':>11}")
            children = {name: 0.0 for name in power}
            for level in args.levels:
                full = level_power(power["full"], level)
                idle = level_power(power["idle"], level)
                children["full"] += full
                children["idle"] += idle
                say(f"  {level:<12}{full * 1e3:>10.3f}{idle * 1e3:>10.3f}{100.0 * idle / full if full else 0.0:>10.1f}%")
            own_full = power["full"]["standard_cells"] - children["full"]
            own_idle = power["idle"]["standard_cells"] - children["idle"]
            say(f"  {args.top:<12}{own_full * 1e3:>10.3f}{own_idle * 1e3:>10.3f}"
                f"{100.0 * own_idle / own_full if own_full else 0.0:>10.1f}%")
            if power["full"]["standard_cells"] <= 0.0:
                raise ReportError("full-load power is zero")
            ratio = 100.0 * power["idle"]["standard_cells"] / power["full"]["standard_cells"]
            say(f"FIGURE idle_power_mw {power['idle']['standard_cells'] * 1e3:.3f}")
            say(f"FIGURE full_power_mw {power['full']['standard_cells'] * 1e3:.3f}")
            say(f"FIGURE idle_power_pct {ratio:.2f}")
            if ratio > IDLE_RATIO_MAX_PCT:
                failures.append(f"idle standard-cell power is {ratio:.2f}% of full load, above {IDLE_RATIO_MAX_PCT:.0f}%")
        say(f"FIGURE gated_flops_pct {gated_share:.1f}")
    except ReportError as error:
        failures.append(f"can't compute: {error}")

    say(f"runtime {time.time() - started:.0f} s")
    for failure in failures:
        say(f"FAIL {failure}")
    say("idle power: " + ("FAIL" if failures else "PASS"))
    (out / "idle_power.rpt").write_text("\n".join(report) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
