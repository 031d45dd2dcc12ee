#!/usr/bin/env python3
"""Verdict of the flat timing sessions that scripts/flat_timing.sh ran.

Each session (one mode and corner) leaves in the output folder its exit status, its log, a report that ends
with a RESULT line, and a figures file; a func session that measured the clock tree leaves an insertion
report and figures of its own. A report's failures are lines 'FAIL ITEM: message', with the items

    MODE_CORNER_inputs, MODE_CORNER_setup, MODE_CORNER_hold        (check timing)
    CORNER_insertion, CORNER_skew, CORNER_sinks                    (check insertion)

and this script adds MODE_CORNER_session and MODE_CORNER_log (check timing) for a session that ended before
its result or wrote unexpected messages, and CORNER_session (check insertion) for a clock report without
its result.

A setup, hold, insertion or skew failure whose item a row of signoff/pending lists, keyed flat.CHECK.ITEM
(ITEM may hold *), is a listed miss: it is printed as OPEN with its figure and the row's reason. Any other
failure is a FAIL: a session that can't run or can't be read is never listed. The verdict
is the last line, FLAT TIMING PASS, OPEN or FAIL, and the exit status is 1 on FAIL only. A listed row under
which nothing failed is named, so that it can be taken out. The key has no colon, since sign-off reads
NAME:CHECK:ITEM as its own, and a row keyed flat: is a failure; rows with other keys are sign-off's.
"""
import argparse
import fnmatch
import pathlib
import re
import sys

CHECKS = ("timing", "insertion")
LISTABLE = re.compile(r"_(setup|hold|insertion|skew)$")
TIMING_ITEMS = ("inputs", "setup", "hold", "session", "log")
INSERTION_ITEMS = ("insertion", "skew", "sinks", "session")
# Errors stop a session. Warnings fail it too, except the black boxes of taps, decaps and fillers, which
# the session counts itself.
MESSAGE = re.compile(r"^(Error|Warning)")
EXPECTED = re.compile(r"^Warning 198: .*module (TAPCELL|DECAPx[0-9]+|FILLER|FILLERxp5)_ASAP7_75t_[A-Z]+ not found")
FAIL_LINE = re.compile(r"^FAIL (\S+): (.+)$")
RESULT_LINE = re.compile(r"^RESULT (PASS|FAIL)$")


class Failure:
    def __init__(self, check, item, message):
        self.check = check
        self.item = item
        self.message = message
        self.row = None


def read_pending(path):
    # (check, pattern, reason) of every flat.CHECK.ITEM row; a row that can't be read is a failure.
    rows = []
    problems = []
    if not path.exists():
        return rows, problems
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 1)
        if fields[0].startswith("flat:"):
            problems.append(f"{path}:{number}: {fields[0]} is keyed with colons, which sign-off reads as its own; "
                            "flat.CHECK.ITEM wanted")
            continue
        if not fields[0].startswith("flat."):
            continue
        parts = fields[0].split(".", 2)
        if len(parts) != 3 or parts[1] not in CHECKS or not parts[2] or len(fields) < 2:
            problems.append(f"{path}:{number}: unparsed row '{line.strip()}', flat.CHECK.ITEM and a reason wanted")
            continue
        if "*" not in parts[2] and not LISTABLE.search(parts[2]):
            problems.append(f"{path}:{number}: {fields[0]} is not a setup, hold, insertion or skew item")
            continue
        rows.append((parts[1], parts[2], fields[1].strip(), f"{path}:{number}"))
    return rows, problems


def last_line(path):
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    return lines[-1] if lines else ""


def report_failures(path, check, prefix, items, failures):
    # The FAIL lines of a report whose last line is its RESULT. Returns the result, or None for a report
    # without one, and adds a failure for each FAIL line and each line that breaks the format.
    result = RESULT_LINE.match(last_line(path)) if path.exists() else None
    if not result:
        return None
    found = 0
    for line in path.read_text().splitlines():
        if not line.startswith("FAIL"):
            continue
        match = FAIL_LINE.match(line)
        if not match or match.group(1) not in [f"{prefix}_{item}" for item in items]:
            failures.append(Failure(check, f"{prefix}_session", f"{path}: unparsed line '{line}'"))
            continue
        failures.append(Failure(check, match.group(1), match.group(2)))
        found += 1
    if (result.group(1) == "FAIL") != (found > 0):
        failures.append(Failure(check, f"{prefix}_session",
                                f"{path}: RESULT {result.group(1)} with {found} FAIL lines"))
    return result.group(1)


def figures(path, count, first):
    # The numbers of a figures file whose first fields are 'first', or None
    if not path.exists():
        return None
    fields = path.read_text().split()
    if len(fields) != len(first) + count or fields[:len(first)] != first:
        return None
    try:
        return [float(field) for field in fields[len(first):]]
    except ValueError:
        return None


def session(out, mode, corner, checks, failures):
    name = f"{mode}_{corner}"
    status_file = out / f"flat_{name}.status"
    status = status_file.read_text().strip() if status_file.exists() else "missing"
    log = out / f"flat_{name}.log"
    errors = []
    if log.exists():
        messages = [line for line in log.read_text(errors="replace").splitlines() if MESSAGE.match(line)]
        unexpected = [line for line in messages if not EXPECTED.match(line)]
        errors = [line for line in messages if line.startswith("Error")]
        if unexpected:
            failures.append(Failure("timing", f"{name}_log",
                                    f"{log}: {len(unexpected)} unexpected messages, first '{unexpected[0]}'"))
    else:
        failures.append(Failure("timing", f"{name}_log", f"{log} missing"))

    report = out / f"flat_{name}.rpt"
    result = report_failures(report, "timing", name, TIMING_ITEMS[:3], failures)
    if result is None:
        detail = f"; {errors[-1]}" if errors else ""
        failures.append(Failure("timing", f"{name}_session",
                                f"{log}: session ended with status {status} before its result{detail}"))
        return None, None
    failed = result == "FAIL"

    timing = None
    if "timing" in checks:
        timing = figures(out / f"flat_{name}.figures", 4, [mode, corner])
        if timing is None:
            failures.append(Failure("timing", f"{name}_session", f"{report}: no setup and hold figures"))

    insertion = None
    if "insertion" in checks and mode == "func":
        insertion_report = out / f"insertion_{corner}.rpt"
        clock_result = report_failures(insertion_report, "insertion", corner, INSERTION_ITEMS[:3], failures)
        if clock_result is None:
            failures.append(Failure("insertion", f"{corner}_session", f"{insertion_report}: no RESULT line"))
        else:
            failed = failed or clock_result == "FAIL"
            insertion = figures(out / f"insertion_{corner}.figures", 3, [corner])
            if insertion is None:
                failures.append(Failure("insertion", f"{corner}_session",
                                        f"{insertion_report}: no insertion figures"))

    if status != ("1" if failed else "0"):
        failures.append(Failure("timing", f"{name}_session",
                                f"{log}: status {status} where the reports' results want {1 if failed else 0}"))
    return timing, insertion


def verdict(own):
    if any(failure.row is None for failure in own):
        return "FAIL"
    return "OPEN" if own else "PASS"


def main():
    parser = argparse.ArgumentParser(description="verdict of the flat timing sessions")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="the sessions' folder")
    parser.add_argument("--modes", required=True, help="func, shift or func,shift")
    parser.add_argument("--corners", required=True, help="SS, FF or SS,FF")
    parser.add_argument("--checks", default="timing,insertion", help="timing, insertion or both")
    parser.add_argument("--label", default="final")
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    args = parser.parse_args()
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    checks = [check for check in args.checks.split(",") if check]
    if not set(modes) <= {"func", "shift"} or not set(corners) <= {"SS", "FF"} or not set(checks) <= set(CHECKS) \
            or not checks:
        parser.error("unknown mode, corner or check")

    failures = []
    timing = {}
    insertion = {}
    measured = set()
    for mode in modes:
        for corner in corners:
            if mode != "func" and "timing" not in checks:
                continue
            timing[(mode, corner)], clock = session(args.out, mode, corner, checks, failures)
            measured.update(("timing", f"{mode}_{corner}_{item}") for item in TIMING_ITEMS)
            if "insertion" in checks and mode == "func":
                insertion[corner] = clock
                measured.update(("insertion", f"{corner}_{item}") for item in INSERTION_ITEMS)

    rows, problems = read_pending(args.pending)
    for problem in problems:
        failures.append(Failure("timing", "pending", problem))
    for failure in failures:
        if not LISTABLE.search(failure.item):
            continue
        for row in rows:
            if row[0] == failure.check and fnmatch.fnmatchcase(failure.item, row[1]):
                failure.row = row
                break

    lines = [f"Flat timing of ltm_top with the partitions' netlists and parasitics ({args.label})", ""]
    if "timing" in checks:
        lines += ["| mode  | corner | setup WNS ps | setup TNS ps | hold WNS ps | hold TNS ps | result |",
                  "|-------|--------|--------------|--------------|-------------|-------------|--------|"]
        for (mode, corner), values in timing.items():
            own = [f for f in failures if f.check == "timing" and f.item.startswith(f"{mode}_{corner}_")]
            shown = [f"{value:.1f}" for value in values] if values else ["-"] * 4
            lines.append("| {:<5} | {:<6} | {:>12} | {:>12} | {:>11} | {:>11} | {:<6} |".format(
                mode, corner, *shown, verdict(own)))
    if insertion:
        lines += ["", "| corner | insertion ps | earliest ps | skew ps | limits ps | result |",
                  "|--------|--------------|-------------|---------|-----------|--------|"]
        for corner, values in insertion.items():
            own = [f for f in failures if f.check == "insertion" and f.item.startswith(f"{corner}_")]
            shown = [f"{value:.1f}" for value in values] if values else ["-"] * 3
            lines.append("| {:<6} | {:>12} | {:>11} | {:>7} | {:>9} | {:<6} |".format(
                corner, *shown, "595, 100", verdict(own)))
    lines.append("")
    for failure in failures:
        if failure.row:
            lines.append(f"OPEN {failure.item}: {failure.message} (listed miss, {failure.row[3]}: {failure.row[2]})")
    for failure in failures:
        if not failure.row:
            lines.append(f"FAIL {failure.item}: {failure.message}")
    for check, pattern, reason, where in rows:
        if any(failure.row and failure.row[3] == where for failure in failures):
            continue
        if any(check == kind and fnmatch.fnmatchcase(item, pattern) and LISTABLE.search(item)
               for kind, item in measured):
            lines.append(f"NOTE {where}: flat.{check}.{pattern} is listed but nothing under it failed; "
                         "the row is to be taken out")
        else:
            lines.append(f"NOTE {where}: flat.{check}.{pattern} was not measured in this run")
    final = verdict(failures)
    lines.append(f"FLAT TIMING {final}")
    text = "\n".join(lines) + "\n"
    (args.out / "summary.rpt").write_text(text)
    sys.stdout.write(text)
    return 1 if final == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
