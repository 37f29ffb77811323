#!/usr/bin/env python3
"""Antenna check of a level's GDS that counts a driver or diode only from the metal that joins it.

The kit's antenna deck decides once per net whether a diode or a driver's
diffusion protects its gates, with every metal joined. A gate that a long
lower wire reaches before a higher metal joins its driver then passes,
though the wire charged it while the higher metal was not yet there. This
check writes a stricter copy of the kit's deck at run time, outside the
repository, in which each metal's ratio counts zero only where a diode or a
driver is joined through that metal and the ones below it, and runs it on
the whole GDS, the metal and gates inside the hardened blocks included. The
ratio limits are the kit's own.

It fails on any marker, on a deck whose text no longer matches the three
places that it changes, on a report without the cumulative metal and via
rules, and on a KLayout error or time-out.

    python3 scripts/antenna_gds.py GDS --top CELL --out DIR [--threads 4] [--timeout 7200]
"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
# every rule of the cumulative metal and via ratios, without and with a diode
RULES = tuple(f"Ant.{kind}_{layer}" for kind in "be" for layer in METALS) + \
    tuple(f"Ant.{kind}_{layer}" for kind in "df" for layer in VIAS)

# (what the kit's deck says, what the strict copy says), each found once
CHANGES = (
    # no flag for the whole net: each layer's step decides for itself
    ("area(d) > 0.16 ? 1 : 0", "0"),
    # each layer's step sees the diffusion joined so far
    ("{ var =>", '{ "d" => diode, var =>'),
    # and counts zero where diffusion is joined
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
)


def strict_deck(text, deck_dir):
    """The kit's antenna deck with the changes above, reading its rule values from DECK_DIR."""
    for old, new in CHANGES:
        if text.count(old) != 1:
            raise ValueError(f"the deck holds {text.count(old)} copies of {old!r}, not one")
        text = text.replace(old, new)
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{deck_dir}'", text, flags=re.M)
    if count != 1:
        raise ValueError(f"the deck sets script_dir {count} times, not once")
    return text


# the property that holds each rule's cumulative ratio
SUMS = dict(zip(METALS, ("m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2")))
SUMS.update(zip(VIAS, ("sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2")))


def read_report(report):
    """A KLayout marker database: (its category names, [(rule, x, y, ratio)] of each marker).

    X and Y are the gate's centre in um, and RATIO the rule's cumulative
    ratio; each is None where the marker does not give it.
    """
    root = ElementTree.parse(report).getroot()
    categories = {(item.findtext("name") or "").strip("'\"") for item in root.iter("category")}
    markers = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'\"")
        x = y = ratio = None
        wanted = SUMS.get(rule.split("_", 1)[-1])
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith(("polygon:", "box:")):
                numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text.split(":", 1)[1])]
                xs, ys = numbers[0::2], numbers[1::2]
                if xs and ys:
                    x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
            found = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if found and found.group(1) == wanted:
                ratio = float(found.group(2))
        markers.append((rule, x, y, ratio))
    return categories, markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    deck, report, log = args.out / "strict.drc", args.out / "antenna.lyrdb", args.out / "antenna.log"
    for old in (deck, report, log):
        old.unlink(missing_ok=True)

    failed = []
    if not args.gds.is_file():
        failed.append(f"no GDS at {args.gds}")
    else:
        try:
            deck.write_text(strict_deck((DECKS / "antenna.drc").read_text(), DECKS))
        except (OSError, ValueError) as error:
            failed.append(f"deck: {error}")
    if not failed:
        start = time.time()
        command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={args.gds.resolve()}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={report.resolve()}", "-rd", f"threads={args.threads}"]
        try:
            with open(log, "w") as output:
                result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
            if result.returncode != 0:
                failed.append(f"KLayout ended with status {result.returncode} (see {log})")
        except subprocess.TimeoutExpired:
            failed.append(f"KLayout had not finished after {args.timeout} s")
        print(f"antenna: KLayout {time.time() - start:.0f} s on {args.threads} threads")

    markers = []
    if not failed:
        try:
            categories, markers = read_report(report)
        except (OSError, ElementTree.ParseError) as error:
            failed.append(f"report: {error}")
        else:
            failed += [f"the report has no category {rule}" for rule in RULES if rule not in categories]

    # one line for each gate: every rule it fails, with its ratio
    gates = {}
    for rule, x, y, ratio in markers:
        gates.setdefault((x, y), []).append(f"{rule} {'?' if ratio is None else f'{ratio:.0f}'}")
    for (x, y), failures in sorted(gates.items(), key=lambda entry: (entry[0][0] is None, entry[0])):
        where = "no position" if x is None else f"({x:.3f}, {y:.3f}) um"
        print(f"antenna gate at {where}: {', '.join(failures)}")
    counts = {}
    for rule, _, _, _ in markers:
        counts[rule] = counts.get(rule, 0) + 1
    for rule, count in sorted(counts.items()):
        print(f"antenna: {rule} {count} markers")
    if markers:
        print(f"antenna: {len(gates)} gates")
    if markers:
        failed.append(f"{len(markers)} markers")
    for reason in failed:
        print(f"antenna: {reason}")
    verdict = "FAIL" if failed else "PASS"
    print(f"antenna: {verdict} {args.top}, {len(markers)} markers in {len(RULES)} cumulative metal and via rules")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
