#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs/ltm_top.json"
CONFIG = ROOT / "signoff/ltm_top.toml"
BAR = 90.0
RUN_SECONDS = 900

# EXCLUSIONS
# Each entry names a file, a fragment of the source line and the point kind, with the reason why no input
# can reach it. An entry that matches no point fails the run, so that it cannot outlive its code.
EXCLUSIONS = [
    ("rtl/lane/ltm_lane_compress.sv", "function automatic int rows_after", "line",
     "constant function, called only to size the adder layers at elaboration"),
    ("rtl/lane/ltm_lane_compress.sv", "for (int step = 0; step < layer; step++)", "line",
     "loop of the same constant function"),
    ("rtl/lane/ltm_lane_compress.sv", "function automatic int layer_count", "line",
     "constant function, called only to size the adder layers at elaboration"),
    ("rtl/lane/ltm_lane_compress.sv", "while (rows_after(layer) > 2)", "line",
     "loop of the same constant function"),
]

CLOCK_GATE_MODEL = ROOT / "sim/ICGx1_ASAP7_75t_L.v"

COVERAGE_CONFIG = """\
`verilator_config
coverage_off -file "*/tb/*"
coverage_off -file "*/sim/*"
"""


class CoverageError(Exception):
    pass


def expand(patterns):
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(str(ROOT / pattern)))
        if not matches:
            raise CoverageError(f"{pattern} matches no file")
        files += matches
    return files


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9_=.-]+", ",", plusargs.replace("+", " ").strip())


# BUILD
def build(design, out, jobs, log):
    (out / "coverage.vlt").write_text(COVERAGE_CONFIG)

    macro_models = []
    with open(CONFIG, "rb") as handle:
        for macro in tomllib.load(handle).get("macro", []):
            macro_models += expand(macro.get("model", []))

    bench = design["bench"]
    sources = macro_models + [str(CLOCK_GATE_MODEL)]
    sources += expand(design["files"]) + expand(bench["files"])
    includes = [f"-I{ROOT / path}" for path in design.get("inc", []) + bench.get("inc", [])]
    includes += sorted({f"-I{pathlib.Path(path).parent}" for path in sources})
    objects = out / "obj"
    shutil.rmtree(objects, ignore_errors=True)

    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "--coverage-line", "--threads", "1",
               "-j", str(jobs), "--output-groups", str(jobs), "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_GLOBAL=-O1", "--Mdir", str(objects),
               "--top-module", bench["top"], "-o", "bench", *includes, str(out / "coverage.vlt"), *sources]
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    executable = objects / "bench"
    if result.returncode != 0 or not executable.exists():
        raise CoverageError(f"bench build failed, see {log}")
    return executable


# RUNS
def run_one(executable, plusargs, period, data, log):
    command = [str(executable), "+verilator+seed+1", *shlex.split(plusargs), f"+period_ns={period}",
               f"+verilator+coverage+file+{data}"]
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS)
        code = result.returncode
    except subprocess.TimeoutExpired:
        return f"timed out after {RUN_SECONDS} s"
    if code != 0:
        return f"exit code {code} after {time.monotonic() - start:.1f} s"
    return judge(log)


def judge(log):
    if not log.exists():
        return "no log"
    lines = log.read_text(errors="replace").splitlines()
    if any("BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in lines):
        return "bench reported a failure"
    if "BENCH PASS" not in lines:
        return "no BENCH PASS line"
    return None


def run_all(executable, design, out, jobs, reuse):
    period = design["clocks"][0]["period_ns"]
    runs = out / "runs"
    runs.mkdir(parents=True, exist_ok=True)
    names = [run_name(plusargs) for plusargs in design["bench"]["plusargs"]]
    if len(set(names)) != len(names):
        raise CoverageError("two plusargs sets give the same run name")
    data = {name: runs / f"{name}.dat" for name in names}
    if reuse:
        problems = [f"run {name}: {judge(runs / f'{name}.log')}" for name in names if judge(runs / f"{name}.log")]
        if problems:
            raise CoverageError("; ".join(problems))
        return data

    for path in data.values():
        path.unlink(missing_ok=True)
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {}
        for name, plusargs in zip(names, design["bench"]["plusargs"]):
            log = runs / f"{name}.log"
            futures[pool.submit(run_one, executable, plusargs, period, data[name], log)] = (name, log)
        for future in concurrent.futures.as_completed(futures):
            name, log = futures[future]
            problem = future.result()
            print(f"run {name}: {problem or 'pass'}")
            if problem:
                failures.append(f"run {name}: {problem}, see {log}")
    if failures:
        raise CoverageError("; ".join(failures))
    return data


# MERGE AND COUNT
POINT = re.compile(r"^C '(.*)' (\d+)$")


def read_points(path):
    points = []
    lines = path.read_text(errors="replace").splitlines()
    if not lines or not lines[0].startswith("# SystemC::Coverage"):
        raise CoverageError(f"{path} is not a coverage file")
    for number, line in enumerate(lines[1:], 2):
        match = POINT.match(line)
        if not match:
            raise CoverageError(f"{path}:{number}: unparsed line")
        fields = {}
        for item in match.group(1).split("\x01"):
            if not item:
                continue
            key, separator, value = item.partition("\x02")
            if not separator:
                raise CoverageError(f"{path}:{number}: unparsed field {item!r}")
            fields[key] = value
        for key in ("f", "l", "n", "t", "o"):
            if key not in fields:
                raise CoverageError(f"{path}:{number}: no field {key}")
        points.append((fields, int(match.group(2))))
    return points


def merge(data, out):
    for name, path in data.items():
        if not path.exists() or path.stat().st_size == 0:
            raise CoverageError(f"no coverage data from run {name} ({path})")
    merged = out / "merged.dat"
    merged.unlink(missing_ok=True)
    command = ["verilator_coverage", "--write", str(merged), *map(str, data.values())]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not merged.exists():
        raise CoverageError(f"verilator_coverage merge failed: {result.stderr.strip()}")

    annotated = out / "annotated"
    shutil.rmtree(annotated, ignore_errors=True)
    command = ["verilator_coverage", "--annotate", str(annotated), "--annotate-min", "1", str(merged)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise CoverageError(f"verilator_coverage annotate failed: {result.stderr.strip()}")
    return merged


def relative(path):
    resolved = pathlib.Path(path)
    if not resolved.is_absolute():
        resolved = ROOT / resolved
    try:
        return resolved.resolve().relative_to(ROOT).as_posix()
    except ValueError:
        return str(path)


def count(merged):
    # Instances of one module count as one: a point is reached when any instance reaches it.
    reached = {}
    for fields, hits in read_points(merged):
        source = relative(fields["f"])
        if not source.startswith("rtl/"):
            continue
        kind = fields["t"]
        if kind not in ("line", "branch"):
            raise CoverageError(f"unknown point type {kind} at {source}:{fields['l']}")
        key = (source, int(fields["l"]), int(fields["n"]), kind, fields["o"])
        reached[key] = reached.get(key, 0) + hits
    if not reached:
        raise CoverageError("no coverage point in rtl/")

    texts = {}
    used = [0] * len(EXCLUSIONS)
    excluded = []
    for key in list(reached):
        source, line, _, kind, _ = key
        if source not in texts:
            texts[source] = (ROOT / source).read_text().splitlines()
        text = texts[source][line - 1] if line <= len(texts[source]) else ""
        for index, (file, fragment, exclusion_kind, _) in enumerate(EXCLUSIONS):
            if source == file and fragment in text and kind == exclusion_kind:
                used[index] += 1
                excluded.append((key, reached.pop(key)))
                break
    unused = [f"{file}: {fragment!r}" for (file, fragment, _, _), hits in zip(EXCLUSIONS, used) if hits == 0]
    if unused:
        raise CoverageError("exclusions that match no point: " + ", ".join(unused))
    return reached, excluded, texts


# REPORT
def percent(hit, total):
    return 100.0 * hit / total if total else 100.0


def report(reached, excluded, texts, bar):
    table = {}
    for (source, _, _, kind, _), hits in reached.items():
        entry = table.setdefault(source, {"line": [0, 0], "branch": [0, 0]})
        entry[kind][1] += 1
        entry[kind][0] += hits > 0

    width = max(len(source) for source in table)
    lines = [f"{'file':<{width}}  {'lines':>13}  {'%':>6}  {'branches':>13}  {'%':>6}"]
    totals = {"line": [0, 0], "branch": [0, 0]}
    for source in sorted(table):
        entry = table[source]
        for kind in totals:
            totals[kind][0] += entry[kind][0]
            totals[kind][1] += entry[kind][1]
        lines.append(f"{source:<{width}}  {entry['line'][0]:>6} / {entry['line'][1]:<4}  "
                     f"{percent(*entry['line']):>6.1f}  {entry['branch'][0]:>6} / {entry['branch'][1]:<4}  "
                     f"{percent(*entry['branch']):>6.1f}")
    line_figure = percent(*totals["line"])
    branch_figure = percent(*totals["branch"])
    lines.append(f"{'total':<{width}}  {totals['line'][0]:>6} / {totals['line'][1]:<4}  {line_figure:>6.1f}  "
                 f"{totals['branch'][0]:>6} / {totals['branch'][1]:<4}  {branch_figure:>6.1f}")
    lines.append("")
    lines.append(f"FIGURE coverage_line_pct {line_figure:.2f}")
    lines.append(f"FIGURE coverage_branch_pct {branch_figure:.2f}")
    lines.append(f"bar {bar:.1f}% for both")

    missed = sorted(key for key, hits in reached.items() if hits == 0)
    if missed:
        lines += ["", "Not reached:"]
        for source, line, _, kind, comment in missed:
            lines.append(f"  {source}:{line}  {kind} {comment}  {texts[source][line - 1].strip()}")
    if excluded:
        lines += ["", "Excluded:"]
        for (source, line, _, kind, comment), hits in sorted(excluded):
            reason = next(reason for file, fragment, exclusion_kind, reason in EXCLUSIONS
                          if file == source and fragment in texts[source][line - 1] and exclusion_kind == kind)
            lines.append(f"  {source}:{line}  {kind} {comment}  reached {hits}  ({reason})")
    return lines, line_figure, branch_figure


def main():
    parser = argparse.ArgumentParser(description="Line and branch coverage of rtl/ from every run of the top bench.")
    parser.add_argument("--out", default="build/coverage", help="output folder, relative to the repository")
    parser.add_argument("--jobs", type=int, default=4, help="parallel build jobs and runs")
    parser.add_argument("--bar", type=float, default=BAR, help="least line and branch coverage in percent")
    parser.add_argument("--reuse", action="store_true", help="count the .dat files of an earlier run again")
    args = parser.parse_args()

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    summary = out / "summary.txt"
    summary.unlink(missing_ok=True)
    try:
        for tool in ("verilator", "verilator_coverage"):
            if shutil.which(tool) is None:
                raise CoverageError(f"missing tool: {tool}")
        design = json.loads(DESIGN.read_text())
        if not design.get("bench", {}).get("plusargs"):
            raise CoverageError(f"{DESIGN.relative_to(ROOT)} lists no bench runs")

        executable = out / "obj/bench"
        if not args.reuse:
            start = time.monotonic()
            executable = build(design, out, args.jobs, out / "build.log")
            print(f"bench built in {time.monotonic() - start:.0f} s")
        start = time.monotonic()
        data = run_all(executable, design, out, args.jobs, args.reuse)
        if not args.reuse:
            print(f"{len(data)} runs in {time.monotonic() - start:.0f} s")
        merged = merge(data, out)
        reached, excluded, texts = count(merged)
        lines, line_figure, branch_figure = report(reached, excluded, texts, args.bar)
    except (CoverageError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError, KeyError) as error:
        print(f"COVERAGE ERROR: {error}")
        return 1

    lines.insert(0, f"runs: {', '.join(data)}")
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"details in {summary.relative_to(ROOT)}, annotated sources in {(out / 'annotated').relative_to(ROOT)}")
    if line_figure < args.bar or branch_figure < args.bar:
        print(f"COVERAGE FAIL: line {line_figure:.2f}%, branch {branch_figure:.2f}%, bar {args.bar:.1f}%")
        return 1
    print(f"COVERAGE PASS: line {line_figure:.2f}%, branch {branch_figure:.2f}%, bar {args.bar:.1f}%")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
