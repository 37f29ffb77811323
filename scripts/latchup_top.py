#!/usr/bin/env python3
"""Stand-in check for the kit's latch-up rules LU.c and LU.c1 on the top's own cells.

The sign-off tool runs the kit's extra DRC rules in parts. On the top's whole
die, the part that holds LU.c and LU.c1 did not finish within its time-out,
so the top's runs leave the extra rules out (signoff/pending, row
hze_top:drc). The quadrants pass every extra rule in their own runs. This
check runs the kit's own rule text for LU.c and LU.c1 on what the top adds:

1. It reads the top's GDS and deletes every instance of the partition cell
   (the quadrants, with their SRAMs), which leaves the top's own cells and
   wiring. It then measures how close the top's Activ comes to each
   quadrant's outline: the split holds only if no top Activ touches or
   crosses an outline, since the rules merge abutting Activ.
2. It cuts the kit's maximal deck, at run time and outside the repository,
   down to its header, the layer derivations that the two rules need
   (followed name by name), and the statements of LU.c and LU.c1 in its
   latch-up block, word for word.
3. It clips the top into windows along its long side, each read with a
   margin on either side, and runs KLayout flat on each window, several side
   by side. A marker counts in each window whose core it reaches.

It fails on any marker, on a missing rule in a log or a report, on a
KLayout error or time-out, or when the split does not hold.

    python3 scripts/latchup_top.py GDS --out DIR [--cell hze_quadrant] [--top hze_top]
        [--window 400] [--border 20] [--jobs 4] [--timeout 3600]
"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RULES = ("LU.c", "LU.c1")
DECK = "libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
ASSIGNMENT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*) = (.*)$")
WORD = re.compile(r"\b[A-Za-z_][A-Za-z0-9_]*\b")


def cut_deck(text):
    """The kit's maximal deck with only the latch-up block and the layers it needs."""
    lines = text.split("\n")
    first_rule = next(at for at, line in enumerate(lines) if line.startswith("-> "))
    start = next(at for at, line in enumerate(lines) if line.startswith("$start_time"))
    header = lines[:start + 1]
    assignments = {}
    for at in range(start + 1, first_rule):
        match = ASSIGNMENT.match(lines[at])
        if match:
            assignments[match[1]] = at
        elif lines[at].strip() and not lines[at].lstrip().startswith("#"):
            raise SystemExit(f"latchup: the kit's deck has a line that is not an assignment among its layers: {lines[at][:80]}")
    block_start = next(at for at, line in enumerate(lines) if line.strip() == "if $latchUpRules" and at > first_rule)
    depth, block_end = 0, None
    for at in range(block_start, len(lines)):
        stripped = lines[at].strip()
        if stripped.startswith("if ") or re.search(r"\bdo$", stripped):
            depth += 1
        if stripped == "end" or stripped.startswith("end."):
            depth -= 1
            if depth == 0:
                block_end = at
                break
    if block_end is None:
        raise SystemExit("latchup: the latch-up block of the kit's deck has no end")
    # the block's statements, each from its "-> ... do" to its "end.().output(RULE, ...)"
    statements, current = [], None
    for line in lines[block_start + 1:block_end]:
        if line.strip().startswith("-> "):
            current = [line]
        elif current is not None:
            current.append(line)
            if line.strip().startswith("end."):
                statements.append(current)
                current = None
        elif line.strip() and not line.lstrip().startswith("#"):
            raise SystemExit(f"latchup: a line of the kit's latch-up block lies outside its statements: {line[:80]}")
    chosen = {}
    for statement in statements:
        rule = re.search(r'output\("([^"]+)"', statement[-1])
        if rule and rule[1] in RULES:
            chosen[rule[1]] = statement
    for rule in RULES:
        if rule not in chosen:
            raise SystemExit(f"latchup: the kit's latch-up block has no rule {rule}")
    block = [lines[block_start]] + [line for rule in RULES for line in chosen[rule]] + [lines[block_end]]
    needed, queue = set(), set(WORD.findall("\n".join(block)))
    while queue:
        name = queue.pop()
        if name in assignments and name not in needed:
            needed.add(name)
            queue |= set(WORD.findall(ASSIGNMENT.match(lines[assignments[name]])[2]))
    kept = [lines[at] for at in sorted(assignments[name] for name in needed)]
    tail = [line for line in lines[block_end + 1:] if "drc_error_count" in line or "exec_end_time" in line
            or "run_time" in line]
    return "\n".join(header + ["# layers that LU.c and LU.c1 use, from the kit's deck"] + kept + block + tail) + "\n", sorted(needed)


def own_layout(gds, top, partition):
    """The top without the partition's instances: (layout, top cell, instances left out, top Activ shapes that
    touch a partition outline, nearest Activ gap to an outline in um, 20.0 for none within 20 um, None for no
    outline or no Activ)."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(gds))
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"latchup: {gds} has no cell {top}")
    index = layout.cell_by_name(partition) if layout.has_cell(partition) else None
    outlines = db.Region()
    if index is not None:
        for inst in list(cell.each_inst()):
            if inst.cell_index == index:
                outlines.insert(inst.bbox())
                inst.delete()
        layout.prune_cell(index, -1)
    activ = db.Region(cell.begin_shapes_rec(layout.layer(1, 0)))
    touching = activ.interacting(outlines) if not outlines.is_empty() else db.Region()
    gap = None
    if not outlines.is_empty() and not activ.is_empty():
        near = activ.interacting(outlines.sized(round(20 / layout.dbu)))
        if near.is_empty():
            gap = 20.0
        else:
            pairs = near.separation_check(outlines, round(20 / layout.dbu))
            gap = min((pair.distance() for pair in pairs.each()), default=round(20 / layout.dbu)) * layout.dbu
    return layout, cell, outlines.count(), touching.count(), gap


def windows(layout, cell, width, border, folder):
    """Clip the top into windows along its long side: [(gds, cell name, core (low, high) in um, horizontal)]."""
    import klayout.db as db
    box = cell.dbbox()
    horizontal = box.width() >= box.height()
    low, high = (box.left, box.right) if horizontal else (box.bottom, box.top)
    found, start, at = [], low, 0
    while start < high:
        end = min(start + width, high)
        if horizontal:
            clip = db.DBox(max(low, start - border), box.bottom, min(high, end + border), box.top)
        else:
            clip = db.DBox(box.left, max(low, start - border), box.right, min(high, end + border))
        index = layout.clip(cell.cell_index(), clip.to_itype(layout.dbu))
        name = f"{cell.name}_w{at}"
        layout.rename_cell(index, name)
        options = db.SaveLayoutOptions()
        options.add_cell(index)
        gds = folder / f"{name}.gds"
        layout.write(str(gds), options)
        found.append((gds, name, (start, end), horizontal))
        start, at = end, at + 1
    return found


def read_report(report):
    """A KLayout marker database: (its category names, [(rule, (x1, y1, x2, y2) in um or None)] of each marker)."""
    root = ElementTree.parse(report).getroot()
    categories = {item.findtext("name") for item in root.iter("category")}
    found = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'\"")
        numbers = [float(n) for value in item.iter("value") for n in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
        xs, ys = numbers[0::2], numbers[1::2]
        found.append((rule, (min(xs), min(ys), max(xs), max(ys)) if xs and ys else None))
    return categories, found


def run_window(deck, gds, name, folder, timeout):
    """KLayout on one window: (exit code or None on time-out, log text, report path, seconds)."""
    report, log = folder / f"{name}.lyrdb", folder / f"{name}.log"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={name}",
               "-rd", f"report={report}", "-rd", "threads=1", "-rd", "run_mode=flat", "-rd", "log=/dev/null",
               "-rd", "latchUpRules=true", "-rd", "fillerRules=false", "-rd", "no_recommended=true"]
    started = time.monotonic()
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as error:
        log.write_text(error.stdout.decode() if isinstance(error.stdout, bytes) else error.stdout or "")
        return None, "", report, time.monotonic() - started
    log.write_text(run.stdout)
    return run.returncode, run.stdout, report, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--top", default="hze_top")
    parser.add_argument("--cell", default="hze_quadrant", help="the partition whose instances are left out")
    parser.add_argument("--window", type=float, default=400.0, help="window length along the long side, um")
    parser.add_argument("--border", type=float, default=20.0, help="margin read on each side of a window, um")
    parser.add_argument("--jobs", type=int, default=4, help="windows checked side by side, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each window")
    args = parser.parse_args()
    args.out = args.out.resolve()
    if not args.gds.is_file():
        raise SystemExit(f"latchup: no GDS at {args.gds}")
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / DECK
    if not kit.is_file():
        raise SystemExit(f"latchup: the kit's deck is missing: {kit}")
    args.out.mkdir(parents=True, exist_ok=True)
    for old in list(args.out.glob("*.gds")) + list(args.out.glob("*.lyrdb")) + list(args.out.glob("*.log")):
        old.unlink()
    deck, layers = cut_deck(kit.read_text())
    (args.out / "latchup.drc").write_text(deck)
    layout, cell, quadrants, touching, gap = own_layout(args.gds, args.top, args.cell)
    parts = windows(layout, cell, args.window, args.border, args.out)
    lines = [f"input: {args.gds}",
             f"deck: {kit}, cut to {', '.join(RULES)} and {len(layers)} derived layers, flat, one thread a window",
             f"left out: {quadrants} instances of {args.cell}",
             f"windows: {len(parts)} of {args.window:g} um along the long side, each read with {args.border:g} um "
             f"on either side; a marker counts in the window whose core it reaches"]
    failed = []
    if touching:
        failed.append(f"{touching} Activ shapes of the top touch or cross a {args.cell} outline, so the split does not hold")
    lines.append("nearest top Activ to a partition outline: " + ("none within 20 um" if gap == 20.0 else
                 "no outline or no Activ" if gap is None else f"{gap:.3f} um"))
    deck_path = args.out / "latchup.drc"
    with ThreadPoolExecutor(max(1, args.jobs)) as pool:
        results = list(pool.map(lambda part: run_window(deck_path, part[0], part[1], args.out, args.timeout), parts))
    counted = {rule: 0 for rule in RULES}
    border_only = 0
    slowest = 0.0
    for (gds, name, (low, high), horizontal), (code, text, report, seconds) in zip(parts, results):
        slowest = max(slowest, seconds)
        if code is None:
            failed.append(f"{name}: klayout did not finish within {args.timeout} s")
            continue
        if code != 0:
            failed.append(f"{name}: klayout exited with {code}; see {args.out / (name + '.log')}")
        printed = dict((rule, int(count)) for rule, count in re.findall(r"^Rule (\S+): (\d+) error", text, re.M))
        for rule in RULES:
            if rule not in printed:
                failed.append(f"{name}: the log has no count for {rule}")
        if not report.is_file():
            failed.append(f"{name}: klayout wrote no report")
            continue
        categories, markers = read_report(report)
        for rule in RULES:
            if rule not in categories:
                failed.append(f"{name}: the report has no category {rule}")
        for rule, place in markers:
            if rule not in RULES:
                failed.append(f"{name}: a marker of an unexpected rule {rule}")
                continue
            if place is None:
                failed.append(f"{name}: a {rule} marker without a place")
                continue
            first, last = (place[0], place[2]) if horizontal else (place[1], place[3])
            if last >= low and first <= high:
                counted[rule] += 1
            else:
                border_only += 1
    lines.append(f"klayout: {len(parts)} windows, the slowest {slowest:.0f} s")
    for rule in RULES:
        lines.append(f"{rule}: {counted[rule]} markers in window cores")
        if counted[rule]:
            failed.append(f"{rule}: {counted[rule]} markers")
    if border_only:
        lines.append(f"{border_only} markers lay only in a window's margin, where its neighbour judges them")
    lines.append("latchup: " + ("FAIL: " + "; ".join(failed) if failed else "PASS"))
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
