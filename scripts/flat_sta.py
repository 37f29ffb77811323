#!/usr/bin/env python3
"""Flat timing and the clock report of a hierarchy, one sta session for each mode and corner."""
import argparse
import os
import re
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPTS = ROOT / "scripts"

PLATFORM_LIB = pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "ihp-sg13g2" / "lib"
SRAM_LIB = pathlib.Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
CORNERS = {
    "slow": [PLATFORM_LIB / "sg13g2_stdcell_slow_1p08V_125C.lib", SRAM_LIB / f"{SRAM}_slow_1p08V_125C.lib"],
    "fast": [PLATFORM_LIB / "sg13g2_stdcell_fast_1p32V_m40C.lib", SRAM_LIB / f"{SRAM}_fast_1p32V_m55C.lib"],
}
VERDICTS = {"timing": "flat timing", "clocks": "clock report"}
# a session's verdict line with the parts that failed, as scripts/flat_timing.tcl and scripts/clock_report.tcl print it
FAILED = re.compile(r"^(?:flat timing|clock report): FAIL \((.+)\)$")


def parse():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="top cell")
    parser.add_argument("--netlist", action="append", required=True, help="Verilog of one level")
    parser.add_argument("--spef", action="append", required=True,
                        help="[INSTANCES=]FILE, where {corner} (slow, fast) or {kit_corner} (slow_1p08V_125C) in FILE names the corner")
    parser.add_argument("--sdc", required=True, help="SDC, where {mode} names the mode")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--check", action="append", choices=list(VERDICTS), help="default: both")
    parser.add_argument("--out", default="build/clockrpt/flat")
    parser.add_argument("--threads", type=int, default=1)
    return parser.parse_args()


# the kit's names of the corners, as sign-off names its parasitics
KIT_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

def run_session(args, mode, corner, checks, out):
    netlists = [pathlib.Path(name).resolve() for name in args.netlist]
    spefs = []
    for entry in args.spef:
        instances, _, name = entry.rpartition("=")
        spefs.append((instances, pathlib.Path(name.format(corner=corner, kit_corner=KIT_CORNERS[corner])).resolve()))
    sdc = pathlib.Path(args.sdc.format(mode=mode)).resolve()
    files = CORNERS[corner] + netlists + [spef for _, spef in spefs] + [sdc]
    missing = [str(f) for f in files if not f.is_file()]
    if missing:
        return [f"missing file {name}" for name in missing], {check: False for check in checks}, False, []

    prefix = out.resolve() / f"{mode}_{corner}"
    pathlib.Path(f"{prefix}.timing.rpt").unlink(missing_ok=True)
    driver = pathlib.Path(f"{prefix}.tcl")
    sources = [SCRIPTS / "flat_timing.tcl"] + ([SCRIPTS / "clock_report.tcl"] if "clocks" in checks else [])
    driver.write_text("".join(f"source {source}\n" for source in sources))
    spef_words = [f"{instances}={spef}" if instances else str(spef) for instances, spef in spefs]
    environment = dict(os.environ, FLAT_DESIGN=args.design, FLAT_OUT=str(prefix),
                       FLAT_LIBERTY=" ".join(str(f) for f in CORNERS[corner]),
                       FLAT_NETLISTS=" ".join(str(f) for f in netlists), FLAT_SPEFS=" ".join(spef_words),
                       FLAT_SDC=str(sdc))
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(driver)],
                            cwd=ROOT, env=environment, capture_output=True, text=True)
    log = result.stdout + result.stderr
    pathlib.Path(f"{prefix}.log").write_text(log)

    # Every warning of the timer is taken as an input that was not read as meant.
    lines = log.splitlines()
    unread = [line for line in lines if line.startswith(("Warning", "Error"))]
    if result.returncode:
        unread.append(f"sta exited with {result.returncode}")
    passed = {check: not unread and f"{VERDICTS[check]}: PASS" in lines for check in checks}
    report = [line for line in lines if not line.startswith(("Warning", "Error"))] + unread[:10]
    if len(unread) > 10:
        report.append(f"... {len(unread) - 10} more in {prefix}.log")

    # A session judged in full read every input, annotated every loaded net
    # and gave each check a verdict.
    judged = all(f"{VERDICTS[check]}: PASS" in lines or
                 any(line.startswith(f"{VERDICTS[check]}: FAIL") for line in lines) for check in checks)
    complete = not unread and judged and "parasitics: 0 loaded nets not annotated" in lines
    # Each failed part, named with the session's mode and corner. A check
    # that failed without naming a part gets one that no pending row holds.
    parts = []
    for check in checks:
        named = [part.strip() for line in lines if line.startswith(f"{VERDICTS[check]}: FAIL")
                 for found in [FAILED.match(line)] if found for part in found.group(1).split(",")]
        if not passed[check] and not named:
            named = [f"{VERDICTS[check]} miss with no part named"]
        parts += [f"{mode} {corner} {part}" for part in named]
    return report, passed, complete, parts


def main():
    args = parse()
    checks = args.check or list(VERDICTS)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    results = {check: True for check in checks}
    incomplete = []
    failed = []
    for mode in args.modes:
        for corner in args.corners:
            start = time.monotonic()
            report, passed, complete, parts = run_session(args, mode, corner, checks, out)
            failed += parts
            print(f"== {args.design} {mode} {corner} ({time.monotonic() - start:.0f} s)")
            for line in report:
                print(f"  {line}")
            for check in checks:
                results[check] &= passed[check]
            if not complete:
                incomplete.append(f"{mode} {corner}")
    # One line for each failed part, as MODE CORNER PART, for make signoff's
    # results to match against the rows of signoff/pending.
    for part in failed:
        print(f"failed part: {part}")
    for check in checks:
        print(f"{VERDICTS[check]} {args.design}: {'PASS' if results[check] else 'FAIL'}")

    # Exit 1 is a miss on inputs read in full, and 2 a session that could
    # not judge them.
    if incomplete:
        print(f"not judged in full: {', '.join(incomplete)}")
        return 2
    return 0 if all(results.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
