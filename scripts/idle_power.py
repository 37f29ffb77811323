#!/usr/bin/env python3
"""Idle-power report: standard-cell power idle against full load, and the share of flops behind clock gates."""
import argparse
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
BENCH = ROOT / "tb" / "hze_power_tb.sv"
BENCH_TOP = "hze_power_tb"
SCOPE = "hze_power_tb/dut"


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

    def trace_clock(self, stack, bit):
        """Follows a clock net back to its source: a clock gate, another cell, a port or a constant.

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
                port_bit = bit
                parent = self.modules[stack[-2][0]]
                cell, connections = self.instance_map(parent)[stack[-1][1]]
                port, _ = split_bit(port_bit)
                parent_bits = connections.get(port, [])
                child_bits = module.bits(port)
                if port_bit not in child_bits or len(parent_bits) != len(child_bits):
                    return ("undriven", self.path(stack, bit))
                bit = parent_bits[child_bits.index(port_bit)]
                stack = stack[:-1]
            elif driver[0] == "child":
                cell, _ = self.instance_map(module)[driver[1]]
                stack = stack + [(cell, driver[1])]
                bit = driver[2]
            else:
                name = driver[1]
                cell, connections = self.instance_map(module)[name]
                info = self.cells[cell]
                if info["clock_gate"] or CLOCK_GATE.match(cell):
                    return ("gate", self.path(stack, name), cell)
                through = pass_through_input(info)
                if through is None or not connections.get(through):
                    return ("cell", self.path(stack, name), cell)
                bit = connections[through][0]
        raise ReportError(f"clock trace from {bit} does not end")

    @staticmethod
    def path(stack, name):
        return "/".join([instance for _, instance in stack[1:]] + [name])

    def flops(self):
        """Every flop as (level, path, cell, clock source), the level being the top or a child instance of it."""
        result = []
        latches = 0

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
                level = stack[1][1] if len(stack) > 1 else self.top
                result.append((level, self.path(stack, name), cell, source))

        walk([(self.top, self.top)])
        return result, latches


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
    return levels, ungated_sources, latches


# ----------------------------------------------------------------------
# activity from a gate-level simulation
# ----------------------------------------------------------------------

def run(command, log, cpus):
    if cpus:
        command = ["taskset", "-c", cpus] + command
    BUILD.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=BUILD)
    return result.returncode


def simulate(netlists, out, full_cycles, idle_cycles, cpus):
    image = out / "gate.vvp"
    vcd = out / "gate.vcd"
    sources = [str(BENCH)] + [str(path) for path in netlists] + [str(path) for path in CELL_MODELS]
    missing = [path for path in sources if not pathlib.Path(path).exists()]
    if missing:
        raise ReportError(f"simulation input missing: {missing[0]}")

    # Icarus can't take the specify blocks of the kit's models, so they are
    # left out. The simulation is zero-delay in any case.
    if run(["iverilog", "-g2012", "-gno-specify", "-s", BENCH_TOP, "-o", str(image)] + sources,
           out / "compile.log", cpus) != 0:
        raise ReportError(f"the gate-level bench does not compile, see {out / 'compile.log'}")

    log = out / "simulation.log"
    run(["vvp", "-n", str(image), f"+full_cycles={full_cycles}", f"+idle_cycles={idle_cycles}", f"+vcd={vcd}"],
        log, cpus)
    lines = log.read_text().splitlines()
    if "BENCH PASS" not in lines:
        failures = [line for line in lines if "ERROR" in line or "FAIL" in line]
        raise ReportError(f"the power bench failed: {failures[:3] or lines[-3:]}, see {log}")
    windows = {}
    figures = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "WINDOW":
            windows[fields[1]] = (float(fields[2]), float(fields[3]))
        if len(fields) == 3 and fields[0] == "FIGURE":
            figures[fields[1]] = fields[2]
    if set(windows) != {"full", "idle"}:
        raise ReportError(f"the bench gave windows {sorted(windows)}, not full and idle")
    return vcd, windows, figures


def split_vcd(vcd, windows, out):
    """Cuts one VCD into a file for each window, each starting at time 0 with all values."""
    scale = None
    header = []
    with open(vcd) as source:
        for line in source:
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


def database_views(database, out, cpus):
    """Netlist and placement-estimated parasitics of a placed database, written in one session so that they match."""
    netlist = out / f"{database.stem}.v"
    spef = out / f"{database.stem}.spef"
    script = out / f"{database.stem}_views.tcl"
    script.write_text("\n".join([
        f"read_db {database}",
        f"read_liberty {STDCELL_LIB}",
        f"read_liberty {SRAM_LIB}",
        f"write_verilog {netlist}",
        f"source {PLATFORM / 'setRC.tcl'}",
        f"estimate_parasitics -placement -spef_file {spef}"]) + "\n")
    log = out / f"{database.stem}_views.log"
    if run(["openroad", "-no_splash", "-threads", "1", "-exit", str(script)], log, cpus) != 0 \
            or not netlist.exists() or not spef.exists():
        raise ReportError(f"no netlist and parasitics from {database}, see {log}")
    return netlist, spef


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
    parser.add_argument("netlists", nargs="*", help="netlists, the top's first",
                        default=[str(ROOT / "build" / "hze_top" / "synth" / "hze_top.v")])
    parser.add_argument("--partition-db", help="placed or routed database of the partition, whose netlist "
                        "and placement-estimated parasitics are added for every instance of it")
    parser.add_argument("--top", default="hze_top")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "hze_top.func.sdc"),
                        help="functional-mode constraints, for clocks, drivers and loads")
    parser.add_argument("--spef", action="append", default=[],
                        help="parasitics, as FILE for the top or INSTANCE=FILE for a child")
    parser.add_argument("--full-vcd", help="activity of the full-load window, instead of simulating")
    parser.add_argument("--idle-vcd", help="activity of the idle window, instead of simulating")
    parser.add_argument("--scope", default=SCOPE, help="instance path of the top in the VCD")
    parser.add_argument("--full-cycles", type=int, default=800)
    parser.add_argument("--idle-cycles", type=int, default=1600)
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
        cells = liberty_cells(STDCELL_LIB)
        cells.update(liberty_cells(SRAM_LIB))
        estimated_spef = None
        if args.partition_db:
            netlist, estimated_spef = database_views(pathlib.Path(args.partition_db).resolve(), out, args.cpus)
            args.netlists.append(str(netlist))

        # flops behind clock gates
        levels, ungated, latches = gating_count(args.netlists, args.top, cells)
        args.levels = sorted(level for level in levels if level != args.top)
        if estimated_spef:
            args.spef += [f"{level}={estimated_spef}" for level in args.levels]
        say("Flops behind a clock gate (sg13g2_slgcp_1 or sg13g2_lgcp_*)")
        say(f"  {'level':<12}{'flops':>8}{'gated':>8}{'share':>9}")
        flops_total = 0
        gated_total = 0
        for level in [args.top] + args.levels:
            flops, gated = levels.get(level, [0, 0])
            flops_total += flops
            gated_total += gated
            share = 100.0 * gated / flops if flops else 0.0
            say(f"  {level:<12}{flops:>8}{gated:>8}{share:>8.1f}%")
        gated_share = 100.0 * gated_total / flops_total
        say(f"  {'overall':<12}{flops_total:>8}{gated_total:>8}{gated_share:>8.1f}%")
        for (level, kind, source), count in sorted(ungated.items(), key=lambda item: -item[1])[:8]:
            say(f"  ungated: {count} flops of {level} clocked from {kind} {source}")
        if latches:
            say(f"  {latches} latches outside the clock gates are not counted")
        if gated_share < GATED_SHARE_MIN_PCT:
            failures.append(f"{gated_share:.1f}% of flops are behind a clock gate, below {GATED_SHARE_MIN_PCT:.0f}%")

        if not args.gating_only:
            # activity
            if args.full_vcd or args.idle_vcd:
                if not (args.full_vcd and args.idle_vcd):
                    raise ReportError("give both --full-vcd and --idle-vcd, or neither")
                vcds = {"full": pathlib.Path(args.full_vcd).resolve(), "idle": pathlib.Path(args.idle_vcd).resolve()}
                say(f"Activity from {vcds['full']} and {vcds['idle']}")
            else:
                vcd, windows, figures = simulate(args.netlists, out, args.full_cycles, args.idle_cycles, args.cpus)
                say(f"Activity from a zero-delay gate-level simulation (Icarus), {args.full_cycles} cycles "
                    f"of full load and {args.idle_cycles} cycles of idle")
                for name, value in figures.items():
                    say(f"  bench {name} {value}")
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
            say("Parasitics: " + (", ".join(args.spef) if args.spef else "none, pin loads only"))
            if estimated_spef:
                say(f"  {estimated_spef.name} is estimated from placement (Steiner trees, no clock tree)")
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
