#!/usr/bin/env python3
"""Four-state reset simulation of hze_top in Icarus: no output may be unknown after reset."""
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
DESIGN = ROOT / "designs" / "hze_top.json"
BENCH = ROOT / "tb" / "hze_four_state_tb.sv"
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_LIBERTY = FLOW_HOME / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIBERTY = PDK_ROOT / "libs.ref" / "sg13g2_sram" / "lib" / "RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
MODELS = [
    PDK_ROOT / "libs.ref" / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    PDK_ROOT / "libs.ref" / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    PDK_ROOT / "libs.ref" / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    PDK_ROOT / "libs.ref" / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


def fail(message):
    print(f"four_state: FAIL {message}")
    sys.exit(1)


def run(command, log, cwd):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "scan" / "four_state")
    parser.add_argument("--substitute", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    parser.add_argument("--plusarg", action="append", default=[], help="passed to the bench, such as no_reset")
    arguments = parser.parse_args()
    started = time.time()

    files = [ROOT / name for name in json.loads(DESIGN.read_text())["files"]]
    for substitution in arguments.substitute:
        original, copy = substitution.split("=", 1)
        if ROOT / original not in files:
            fail(f"{original} is not a design file")
        files[files.index(ROOT / original)] = pathlib.Path(copy).resolve()
    for path in files + MODELS + [BENCH, CELL_LIBERTY, SRAM_LIBERTY]:
        if not path.is_file():
            fail(f"missing {path}")
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    # Icarus cannot read this RTL itself (variable selects into packed
    # arrays, enum assignments without casts), so yosys elaborates it first.
    # Only proc runs, which keeps every register and its reset as written.
    # Its multiplexers pass X from an unknown select, where an if statement
    # would take the else branch, so the check is if anything pessimistic.
    netlist = build / "hze_top_rtl.v"
    script = build / "elaborate.ys"
    script.write_text("\n".join([
        f"read_liberty -lib {CELL_LIBERTY}",
        f"read_liberty -lib {SRAM_LIBERTY}",
        "read_slang --ignore-assertions --top hze_top " + " ".join(str(path) for path in files),
        "hierarchy -top hze_top",
        "proc",
        "bwmuxmap",
        "opt_clean -purge",
        f"write_verilog -noattr {netlist}",
    ]) + "\n")
    run(["yosys", "-q", "-s", str(script)], build / "elaborate.log", build)

    # simulation
    image = build / "four_state.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "hze_four_state_tb", "-o", str(image)]
        + [str(path) for path in MODELS] + [str(netlist), str(BENCH)], build / "compile.log", build)
    run(["vvp", "-n", str(image)] + [f"+{plusarg}" for plusarg in arguments.plusarg], build / "run.log", build)
    report = [line for line in (build / "run.log").read_text().splitlines() if line.startswith("FOUR_STATE")]

    seconds = time.time() - started
    passed = [line for line in report if line.startswith("FOUR_STATE PASS")]
    problems = [line for line in report if re.match(r"FOUR_STATE (unknown|too few)", line)]
    edges = [line[len("FOUR_STATE edges after release: "):] for line in report if line.startswith("FOUR_STATE edges")]
    if not passed or problems:
        for line in report:
            print(line)
        fail(f"hze_top, {len(problems)} problems after reset, {seconds:.0f} s")
    print(f"four_state: PASS hze_top, {passed[0][len('FOUR_STATE PASS '):]}, edges {edges[0]}, {seconds:.0f} s")

if __name__ == "__main__":
    main()
