#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys

ORDERS = ["together", "apb_late", "clk_late"]
BENCH = "scripts/reset_xcheck.sv"
BUILD_SECONDS = 120
RUN_SECONDS = 120


def fail(message):
    print(f"FAIL reset_xcheck: {message}")
    sys.exit(1)


def sources(root):
    with open(os.path.join(root, "designs/ltm_top.json")) as handle:
        design = json.load(handle)
    files = sorted(glob.glob(os.path.join(root, "sim/*.sv"))) + sorted(glob.glob(os.path.join(root, "sim/*.v")))
    for pattern in design["files"]:
        matches = sorted(glob.glob(os.path.join(root, pattern)))
        if not matches:
            fail(f"no file matches {pattern}")
        files += matches
    return files


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of ltm_top in Icarus Verilog")
    parser.add_argument("--root", default=".", help="repository to take the RTL from")
    parser.add_argument("--bench", default=BENCH)
    parser.add_argument("--out", default="build/simchecks/reset")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # ELABORATION
    image = os.path.join(arguments.out, "reset_xcheck.vvp")
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-o", image, "-s", "reset_xcheck_tb"] + sources(arguments.root) + [arguments.bench]
    log = os.path.join(arguments.out, "iverilog.log")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_SECONDS)
    except FileNotFoundError:
        fail("iverilog not found")
    except subprocess.TimeoutExpired:
        fail(f"iverilog past {BUILD_SECONDS} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)

    # Icarus repeats an error once per instance, so the report counts each distinct line.
    if result.returncode != 0 or not os.path.exists(image):
        lines = (result.stdout + result.stderr).splitlines()
        prefix = arguments.root.rstrip("/") + "/"
        errors = collections.Counter(line[len(prefix):] if line.startswith(prefix) else line
                                     for line in lines if re.search(r": error:|: syntax error|Preprocessor failed", line))
        for line, count in errors.most_common(12):
            print(f"{count:>5} x {line}")
        files = sorted({line.split(":")[0] for line in errors})
        fail(f"Icarus cannot elaborate the RTL, {sum(errors.values())} errors in {', '.join(files) or 'no file'} "
             f"(see {log})")

    # RUNS
    unknown = collections.defaultdict(list)
    summaries = []
    other_failures = []
    for order in ORDERS:
        output = os.path.join(arguments.out, f"{order}.log")
        try:
            run = subprocess.run(["vvp", "-n", image, f"+order={order}"], capture_output=True, text=True,
                                 timeout=RUN_SECONDS)
        except FileNotFoundError:
            fail("vvp not found")
        except subprocess.TimeoutExpired:
            fail(f"release order {order} past {RUN_SECONDS} s")
        text = run.stdout + run.stderr
        with open(output, "w") as handle:
            handle.write(text)
        lines = text.splitlines()
        results = [line for line in lines if line.startswith("RESULT ")]
        if run.returncode != 0 or len(results) != 1 or any(re.search(r"error", line, re.IGNORECASE) for line in lines):
            fail(f"release order {order} did not run to its result, see {output}")
        for line in lines:
            found = re.match(r"output (\S+) unknown in (\d+) samples", line)
            if found:
                unknown[found.group(1)].append(order)
                print(f"{order}: {line}")
        print(f"{order}: {results[0]}")
        if results[0].startswith("RESULT PASS"):
            summaries.append(results[0][len("RESULT PASS "):])
        elif not any(order in orders for orders in unknown.values()):
            other_failures.append(f"{order}: {results[0]}")

    if unknown:
        names = ", ".join(f"{name} ({' '.join(orders)})" for name, orders in sorted(unknown.items()))
        fail(f"unknown once the resets had been held for their minimum lengths: {names}")
    if other_failures:
        fail("; ".join(other_failures))
    print(f"PASS reset_xcheck: no watched output unknown from the end of each reset's minimum length, "
          f"{len(ORDERS)} release orders; {summaries[0]}")


if __name__ == "__main__":
    main()
