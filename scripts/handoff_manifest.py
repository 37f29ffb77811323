#!/usr/bin/env python3
"""Collects the hand-off files and writes their manifest: size, SHA-256 and the run that made each."""
import argparse
import hashlib
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
MANIFEST = "manifest.tsv"
RESULTS = ("pass", "open", "listed", "fail", "not run")


class HandoffError(Exception):
    pass


def read_list(path):
    """Entries of the list as (destination, source, run), one a line, separated by tabs."""
    entries = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not all(field.strip() for field in fields):
            raise HandoffError(f"{path}:{number}: expected destination, source and run, found '{line}'")
        destination, source, run = (field.strip() for field in fields)
        if pathlib.PurePath(destination).is_absolute() or ".." in pathlib.PurePath(destination).parts:
            raise HandoffError(f"{path}:{number}: destination {destination} is not inside the hand-off folder")
        entries.append((destination, pathlib.Path(source), run))
    if not entries:
        raise HandoffError(f"{path} lists no files")
    destinations = [destination for destination, _, _ in entries]
    doubled = sorted({name for name in destinations if destinations.count(name) > 1})
    if doubled:
        raise HandoffError(f"{path} lists {doubled[0]} more than once")
    return entries


def read_results(path):
    """Rows of make signoff's results as (step, result, detail), after their header line."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise HandoffError(f"no results of make signoff: {error}")
    if not lines or lines[0] != "step\tresult\tdetail":
        raise HandoffError(f"{path}: expected the header step, result and detail")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in RESULTS:
            raise HandoffError(f"{path}:{number}: expected a step, one of {', '.join(RESULTS)} and a detail, found '{line}'")
        rows.append(tuple(fields))
    if not rows:
        raise HandoffError(f"{path} lists no steps")
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git_state(root):
    """Commit of the checkout and the tracked files that differ from it."""
    try:
        commit = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"no git commit for {root}: {error}")
    return commit, [line[3:] for line in changes]


def collect(entries, out):
    # Every input is checked before anything is copied, so that one run
    # names all that is missing.
    missing = []
    for destination, source, run in entries:
        if not source.is_file():
            missing.append(f"missing {source} for {destination} (made by {run})")
        elif source.stat().st_size == 0:
            missing.append(f"empty {source} for {destination} (made by {run})")
    if missing:
        raise HandoffError("\n".join(missing))

    for destination, source, _ in entries:
        target = out / destination
        if target.exists() and target.resolve() == source.resolve():
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)

    levels = {pathlib.PurePath(destination).parts[0] for destination, _, _ in entries}
    listed = {destination for destination, _, _ in entries}
    stray = sorted(str(path.relative_to(out)) for level in levels for path in (out / level).rglob("*")
                   if path.is_file() and str(path.relative_to(out)) not in listed)
    if stray:
        raise HandoffError(f"{len(stray)} files in the hand-off are not in the list, first {stray[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="destination, source and run of every file, tab-separated")
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--root", default=str(ROOT), help="checkout whose commit is recorded")
    parser.add_argument("--results", required=True, help="step, result and detail of each step of make signoff")
    args = parser.parse_args()
    out = pathlib.Path(args.out).resolve()
    try:
        entries = read_list(args.list)
        results = read_results(args.results)
        commit, changes = git_state(pathlib.Path(args.root))
        collect(entries, out)
        rows = []
        for destination, _, run in entries:
            target = out / destination
            rows.append(f"{destination}\t{target.stat().st_size}\t{sha256(target)}\t{run}")
    except HandoffError as error:
        for line in str(error).splitlines():
            print(f"handoff: {line}")
        print("handoff: FAIL")
        return 1

    state = f"dirty, {len(changes)} tracked files changed" if changes else "clean"
    lines = [f"# commit {commit} ({state})"]
    lines += [f"# changed {name}" for name in changes]
    failed = [step for step, result, _ in results if result in ("fail", "not run")]
    lines.append(f"# make signoff: {'FAIL (' + ', '.join(failed) + ')' if failed else 'every step passed or is listed in signoff/pending'}")
    lines += [f"# step {step}: {result}, {detail}" for step, result, detail in results]
    lines += ["path\tbytes\tsha256\trun"] + rows
    (out / MANIFEST).write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(rows)} files in {out}, commit {commit[:12]} ({state}), "
          f"{len(failed)} of {len(results)} steps of make signoff failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
