#!/usr/bin/env python3
"""Judges the steps of make signoff from their exit statuses and the levels' verdicts, and writes their table."""
import argparse
import json
import pathlib
import re
import sys

# one failed part of a script, as MODE CORNER PART, as scripts/flat_sta.py prints it
FAILED_PART = re.compile(r"^failed part: (\S+ \S+ \S.*)$")


def pending_keys(path):
    keys = set()
    for line in pathlib.Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def exit_status(folder, name):
    """The step's exit status, or None when it left none (it did not run or did not end)."""
    path = folder / f"{name}.rc"
    if not path.is_file():
        return None
    text = path.read_text().strip()
    return int(text) if text.lstrip("-").isdigit() else None


def verdict(run):
    """The verdict of a sign-off run, or None when it wrote no readable report."""
    try:
        return json.loads((pathlib.Path(run) / "report.json").read_text())["verdict"]
    except (OSError, ValueError, KeyError, TypeError):
        return None


def failed_parts(log):
    """Every part that a script's log names as failed, each with its mode and corner, or None without a log."""
    try:
        lines = pathlib.Path(log).read_text().splitlines()
    except OSError:
        return None
    parts = set()
    for line in lines:
        found = FAILED_PART.match(line)
        if found:
            parts.add(found.group(1).strip())
    return parts


def judge(status, listed, level_run, keys, log):
    """(result, detail) of one step. Only pass, open and listed may stand."""
    if status is None:
        return "not run", "no exit status"
    if level_run is not None:
        level_verdict = verdict(level_run)
        if level_verdict is None:
            return "fail", f"exit {status}, no report.json in {level_run}"
        if status == 0 and level_verdict == "PASS":
            return "pass", f"SIGNOFF PASS, {level_run}"
        if status == 0 and level_verdict == "OPEN":
            return "open", f"SIGNOFF OPEN, its misses in signoff/pending, {level_run}"
        return "fail", f"SIGNOFF {level_verdict}, exit {status}, {level_run}"
    if status == 0:
        return "pass", "exit 0"
    # Exit 1 is a miss that the script judged; any other status means that
    # it could not judge, which no pending row excuses. Each failed part
    # must match the pattern of a row that signoff/pending holds.
    if status != 1 or not listed:
        return "fail", f"exit {status}"
    parts = failed_parts(log)
    if not parts:
        return "fail", "exit 1, with no failed part named in its log"
    rows = set()
    for part in sorted(parts):
        matches = [key for key, pattern in listed if key in keys and re.search(pattern, part)]
        if not matches:
            return "fail", f"exit 1, '{part}' is not listed in signoff/pending"
        rows.update(matches)
    return "listed", f"exit 1, {'; '.join(sorted(parts))}: listed in signoff/pending as {', '.join(sorted(rows))}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--steps", required=True, help="folder of the steps' NAME.rc files")
    parser.add_argument("--pending", required=True, help="signoff/pending")
    parser.add_argument("--step", action="append", required=True,
                        help="NAME; NAME:KEY=PATTERN[;KEY=PATTERN...] for a script whose failed parts may stand "
                             "where each matches the PATTERN of a pending row KEY; or NAME=RUN for a sign-off run's folder")
    parser.add_argument("--out", required=True, help="table of step, result and detail")
    args = parser.parse_args()

    folder = pathlib.Path(args.steps)
    keys = pending_keys(args.pending)
    rows = []
    for entry in args.step:
        name, _, rules = entry.partition(":")
        name, _, run = name.partition("=")
        listed = [tuple(rule.split("=", 1)) for rule in rules.split(";") if rule]
        if any(len(rule) != 2 for rule in listed):
            parser.error(f"--step {entry}: each rule is KEY=PATTERN")
        status = exit_status(folder, name)
        result, detail = judge(status, listed, run or None, keys, folder / f"{name}.log")
        rows.append((name, result, detail))

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("step\tresult\tdetail\n" + "".join(f"{name}\t{result}\t{detail}\n" for name, result, detail in rows))
    width = max(len(name) for name, _, _ in rows)
    for name, result, detail in rows:
        print(f"{name:<{width}}  {result:<8} {detail}")
    failed = [name for name, result, _ in rows if result in ("fail", "not run")]
    if failed:
        print(f"make signoff: FAIL ({', '.join(failed)})")
        return 1
    print("make signoff: every step passed or is listed in signoff/pending")
    return 0


if __name__ == "__main__":
    sys.exit(main())
