#!/usr/bin/env python3
"""Scan shift simulation through every chain of a gate-level netlist."""
import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MODELS = [
    PDK_ROOT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    PDK_ROOT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    PDK_ROOT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    PDK_ROOT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
SCAN_PERIOD_NS = 40.0

# Shift stream per chain: a run of ones, then 0011 0101, then a one that walks
# across the chains so that each chain's stream is its own, then zeros.
LEAD_ONES = 16
PATTERN = [0, 0, 1, 1, 0, 1, 0, 1]


def fail(message):
    print(f"scan_flush: FAIL {message}")
    sys.exit(1)


def parse_netlists(paths):
    """Ports and cell counts of every module in the netlists."""
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, flags=re.S):
            name, body = match.group(1), match.group(2)
            ports = []
            for declaration in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*?)\s*[;)]", body):
                width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 1
                for port in declaration.group(5).split(","):
                    port = port.strip()
                    if re.fullmatch(r"\\?[\w$.\[\]]+", port):
                        ports.append((declaration.group(1), port, width))
            cells = {}
            for instance in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, flags=re.M):
                master = instance.group(1)
                if master in ("module", "input", "output", "inout", "wire", "reg", "assign", "logic"):
                    continue
                cells[master] = cells.get(master, 0) + 1
            modules[name] = {"ports": ports, "cells": cells}
    return modules


def count_flops(modules, name, memo=None):
    """Scan and plain flops below a module, through its netlist submodules."""
    memo = {} if memo is None else memo
    if name in memo:
        return memo[name]
    scan = 0
    plain = 0
    for master, count in modules[name]["cells"].items():
        if master in modules:
            below = count_flops(modules, master, memo)
            scan += count * below[0]
            plain += count * below[1]
        elif SCAN_FLOP.match(master):
            scan += count
        elif PLAIN_FLOP.match(master):
            plain += count
    memo[name] = (scan, plain)
    return memo[name]


def stimulus(chains, flops):
    """Per shift cycle, the scan_in value of every chain, and its length."""
    streams = []
    for chain in range(chains):
        walking = [1 if step == chain else 0 for step in range(chains)]
        streams.append([1] * LEAD_ONES + PATTERN + walking)
    cycles = len(streams[0]) + flops + 2
    for stream in streams:
        stream += [0] * (cycles - len(stream))
    return streams, cycles


def write_bench(path, top, ports, clock, chains, cycles, stimulus_file, response_file):
    names = {port for _, port, _ in ports}
    for needed in ("scan_in", "scan_out", "scan_en", "test_mode", clock):
        if needed not in names:
            fail(f"{top} has no port {needed}")
    lines = ["`timescale 1ns/1ps", "module hze_scan_flush_tb;", ""]
    for direction, port, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'logic' if direction == 'input' else 'wire '} {vector}{port};")
    lines.append(f"  logic [{chains - 1}:0] stream [{cycles}];")
    lines.append("  integer response;")
    lines.append("")
    connections = [f"    .{port}({port})" for _, port, _ in ports]
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # Every other input is held at 0, and every reset is held released, so
    # only the shift path moves.
    lines.append("  initial begin")
    for direction, port, width in ports:
        if direction != "input":
            continue
        value = "'0"
        if port in ("test_mode", "scan_en") or re.match(r"rst", port):
            value = "'1"
        lines.append(f"    {port} = {value};")
    lines.append(f"    $readmemb(\"{stimulus_file}\", stream);")
    lines.append(f"    response = $fopen(\"{response_file}\", \"w\");")
    lines.append(f"    #{SCAN_PERIOD_NS / 2};")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      scan_in = stream[cycle];")
    lines.append(f"      #{SCAN_PERIOD_NS / 2} {clock} = 1'b1;")
    lines.append(f"      #{SCAN_PERIOD_NS / 2} {clock} = 1'b0;")
    lines.append("      $fwrite(response, \"%b\\n\", scan_out);")
    lines.append("    end")
    lines.append("    $fclose(response);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_cell_models(path):
    """The PDK's cell models with a clock-to-output delay on every flop and latch."""
    # The models switch Q in zero time. A flop behind a few clock buffers then
    # samples its neighbour's new Q, and a bit skips a stage. 100 ps on Q lets
    # every clock edge settle through the zero-delay tree first.
    def delay_outputs(match):
        body = match.group(0)
        if re.search(r"\bihp_(dff|latch)\w*\s*\(", body) and "GCLK" not in body:
            body = re.sub(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", r"buf #0.1 (\1,", body)
        return body

    text = MODELS[1].read_text()
    path.write_text(re.sub(r"\bmodule\s.*?\bendmodule\b", delay_outputs, text, flags=re.S))


def simulate(build, netlists):
    # Icarus, because Verilator drops the cells' specify blocks and with them
    # the $setuphold statements that drive each flop's delayed_CLK and data.
    cells = build / "sg13g2_stdcell_q_delay.v"
    write_cell_models(cells)
    sources = [str(MODELS[0]), str(cells)] + [str(model) for model in MODELS[2:]]
    sources += [str(netlist) for netlist in netlists] + [str(build / "hze_scan_flush_tb.sv")]
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "hze_scan_flush_tb", "-o", str(build / "flush.vvp")] + sources
    run_command = ["vvp", "-n", str(build / "flush.vvp")]
    for command, log in ((compile_command, "compile.log"), (run_command, "run.log")):
        with open(build / log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=build)
        if result.returncode != 0:
            fail(f"{command[0]} exited with {result.returncode}, see {build / log}")


def follows(seen, expected, length):
    """True when scan_out shows the scan_in stream delayed by length shifts."""
    return seen[length - 1:] == expected[:len(seen) - length + 1]


def candidates(seen, expected, chains):
    """Shift counts at which the stream's distinctive part comes out."""
    start = LEAD_ONES
    key = expected[start:start + len(PATTERN) + chains]
    found = []
    index = seen.find(key)
    while index >= 0:
        found.append(index - start + 1)
        index = seen.find(key, index + 1)
    return [length for length in found if length >= 1]


def measure(responses, streams, chains):
    """Finds the shift count after which each scan_out follows its scan_in."""
    lengths = []
    problems = []
    expected = ["".join(str(bit) for bit in stream) for stream in streams]
    for chain in range(chains):
        # scan_out prints with chain 0 as its last character
        seen = "".join(response[chains - 1 - chain] for response in responses)
        matches = [length for length in candidates(seen, expected[chain], chains) if follows(seen, expected[chain], length)]
        if len(matches) == 1:
            lengths.append(matches[0])
            continue
        lengths.append(None)
        unknown = sum(1 for bit in seen if bit not in "01")
        others = [other for other in range(chains) if other != chain and any(
            follows(seen, expected[other], length) for length in candidates(seen, expected[other], chains))]
        if matches:
            problems.append(f"chain {chain}: the stream comes out after each of {matches[:4]} shifts")
        elif others:
            problems.append(f"chain {chain}: scan_out[{chain}] carries the stream of scan_in{others}")
        elif unknown == len(seen):
            problems.append(f"chain {chain}: scan_out[{chain}] stays unknown")
        elif len(set(seen)) == 1:
            problems.append(f"chain {chain}: scan_out[{chain}] stays at {seen[0]}")
        else:
            problems.append(f"chain {chain}: scan_out[{chain}] never shows its stream ({unknown} unknown bits)")
    return lengths, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="module at the top of the netlists, such as hze_quadrant or hze_top")
    parser.add_argument("netlists", nargs="+", type=pathlib.Path)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "scan" / "flush")
    parser.add_argument("--clock", help="shift clock port (scan_clk when the top has one, else clk)")
    parser.add_argument("--chains", type=int, default=8)
    arguments = parser.parse_args()
    started = time.time()

    for path in MODELS + arguments.netlists:
        if not path.is_file():
            fail(f"missing {path}")
    modules = parse_netlists(arguments.netlists)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {[str(path) for path in arguments.netlists]}")
    ports = modules[arguments.top]["ports"]
    clock = arguments.clock or ("scan_clk" if any(port == "scan_clk" for _, port, _ in ports) else "clk")
    scan_flops, plain_flops = count_flops(modules, arguments.top)
    if scan_flops == 0:
        fail(f"{arguments.top} has no scan flops")

    # stimulus and bench
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    streams, cycles = stimulus(arguments.chains, scan_flops)
    stimulus_file = build / "stimulus.txt"
    response_file = build / "response.txt"
    stimulus_file.write_text("".join(
        "".join(str(streams[chain][cycle]) for chain in reversed(range(arguments.chains))) + "\n" for cycle in range(cycles)))
    if response_file.exists():
        response_file.unlink()
    write_bench(build / "hze_scan_flush_tb.sv", arguments.top, ports, clock, arguments.chains, cycles,
                stimulus_file, response_file)

    simulate(build, [path.resolve() for path in arguments.netlists])
    if not response_file.exists():
        fail("the simulation wrote no response")
    responses = response_file.read_text().split()
    if len(responses) != cycles:
        fail(f"the simulation stopped after {len(responses)} of {cycles} shifts")

    # lengths and checks
    lengths, problems = measure(responses, streams, arguments.chains)
    chained = sum(length for length in lengths if length)
    if not problems and chained != scan_flops:
        problems.append(f"the chains hold {chained} of {scan_flops} scan flops")
    if plain_flops:
        problems.append(f"{plain_flops} flops without scan")
    for problem in problems:
        print(problem)

    seconds = time.time() - started
    shown = " ".join(str(length) if length else "-" for length in lengths)
    summary = f"{arguments.top}, chains of {shown} flops ({scan_flops} scan flops), {cycles} shifts, {seconds:.0f} s"
    if problems:
        fail(f"{summary}, {len(problems)} problems")
    print(f"scan_flush: PASS {summary}")

if __name__ == "__main__":
    main()
