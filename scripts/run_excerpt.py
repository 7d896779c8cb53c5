#!/usr/bin/env python3
"""Excerpt of a ``make signoff`` run for runs/: each step's verdict and result lines.

Reads the step logs and status files that ``make signoff`` leaves in build/signoff/steps and
prints, for each step in the order in which the steps ended, a line ``=== STEP: STATUS`` and the
lines of its log that give a verdict: signoff's check lines and the indented details right under them, its
SIGNOFF line, and the own checks' result lines (``NAME PASS``, ``NAME FAIL``, ``NAME ERROR``,
``PASS name:``, ``... as it must``). Command lines, notes and tool output are left out. A step
without a status file is printed as ``no status``, one without a log as ``no log``.

Usage: run_excerpt.py STEP_FOLDER HEADER_LINE... >runs/release_X.txt
"""
import pathlib
import re
import sys

VERDICT = re.compile(
    r"^(PASS|FAIL|N/A|ERROR|SIGNOFF)\b"          # signoff's check lines, own checks' PASS name:
    r"|^[A-Z][A-Z_]* (PASS|FAIL|ERROR)\b"        # SCAN PASS, FLAT ERROR, POWER ERROR ...
    r"|^[A-Z][A-Z_]* [a-z_-]+: "                 # POWER latency_monitor-base: ...
    r"|as it must"
    r"|^[a-z_ ]+: (PASS|FAIL|pass|fail)\b"       # compare_revisions: PASS, clock report: pass
    r"|^failed steps:|^\d+ passed, \d+ failed")
CHECK = re.compile(r"^(PASS|FAIL|N/A)  \S")        # a check line of signoff
DETAIL = re.compile(r"^ {8}\S")                      # signoff's details under its check line
COMMAND = re.compile(r"^\S+=\S+ |python3? /|openroad |^(make|sta|yosys|klayout)\b")


def excerpt(folder):
    steps = sorted(folder.glob("*.status"), key=lambda path: (path.stat().st_mtime, path.name))
    logs = {path.stem for path in folder.glob("*.log")}
    out = []
    for status in steps:
        step = status.stem
        out.append(f"=== {step}: {status.read_text().strip() or 'empty status'}")
        if step not in logs:
            out.append("no log")
            continue
        under_check = False
        for line in (folder / f"{step}.log").read_text(errors="replace").splitlines():
            if DETAIL.match(line):
                if under_check:
                    out.append(line.rstrip())
                continue
            under_check = bool(CHECK.match(line))
            if VERDICT.search(line) and not COMMAND.search(line):
                out.append(line.rstrip())
    for step in sorted(logs - {path.stem for path in steps}):
        out.append(f"=== {step}: no status")
    return out


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    folder = pathlib.Path(sys.argv[1])
    if not folder.is_dir() or not any(folder.glob("*.status")):
        sys.exit(f"run_excerpt: no step status files in {folder}")
    print("\n".join(sys.argv[2:] + excerpt(folder)))


if __name__ == "__main__":
    main()
