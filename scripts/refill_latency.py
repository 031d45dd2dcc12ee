#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import subprocess
import sys

LIMIT_CYCLES = 6
GRANT_TO_RESPONSE = 4      # bank address, bank output, crossbar output and lane pin registers
LEFT_OPEN_CYCLES = 16      # a request this close to the end of the run may still be in flight
BUILD_SECONDS = 240
RUN_SECONDS = 120
MONITOR = "tb/ltm_tb_refill_monitor.sv"


def fail(message):
    print(f"FAIL refill_latency: {message}")
    sys.exit(1)


# BUILD AND RUN
def sources(root):
    with open(os.path.join(root, "designs/ltm_top.json")) as handle:
        design = json.load(handle)
    files = sorted(glob.glob(os.path.join(root, "sim/*.sv"))) + sorted(glob.glob(os.path.join(root, "sim/*.v")))
    for pattern in design["files"] + design["bench"]["files"]:
        matches = sorted(glob.glob(os.path.join(root, pattern)))
        if not matches:
            fail(f"no file matches {pattern}")
        files += matches
    files.append(os.path.join(root, MONITOR))
    return design["bench"]["top"], files


def build(root, folder):
    top, files = sources(root)
    objects = os.path.join(folder, "obj")
    bench = os.path.join(objects, "bench")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--threads", "1", "-j", "2",
               "--Mdir", objects, "--top-module", top, "-o", "bench", "-I" + os.path.join(root, "tb"),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + files

    # The C++ is compiled without optimization, which brings the build on two cores from about 140 s to 30 s.
    # The workload run then takes about 14 s.
    digest = hashlib.sha256(" ".join(command).encode())
    for name in files:
        with open(name, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(folder, "bench.stamp")
    if os.path.exists(bench) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        print("bench unchanged, kept")
        return bench
    if os.path.exists(stamp):
        os.remove(stamp)
    subprocess.run(["rm", "-rf", objects], check=True)
    log = os.path.join(folder, "build.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
        except FileNotFoundError:
            fail("verilator not found")
        except subprocess.TimeoutExpired:
            fail(f"Verilator build past {BUILD_SECONDS} s, see {log}")
    if result.returncode != 0 or not os.path.exists(bench):
        fail(f"Verilator build failed, see {log}")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return bench


def simulate(root, bench, folder, test):
    log = os.path.join(folder, "refill.log")
    if os.path.exists(log):
        os.remove(log)
    output = os.path.join(folder, f"{test}.log")
    with open(output, "w") as handle:
        try:
            result = subprocess.run([bench, f"+test={test}", f"+refill_log={os.path.abspath(log)}", "+period_ns=0.941"],
                                    cwd=root, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            fail(f"run +test={test} past {RUN_SECONDS} s, see {output}")
    lines = open(output).read().splitlines()
    if result.returncode != 0 or "BENCH PASS" not in lines:
        fail(f"run +test={test} did not pass, see {output}")
    return log


# LOG
def read_log(path):
    if not os.path.exists(path):
        fail(f"no monitor log {path}")
    records = []
    ended = False
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        if kind == "bins":
            if len(fields) != 4 or fields[2] != "lanes":
                fail(f"{path}:{number}: unreadable line: {line.strip()}")
            continue
        try:
            values = [int(field) for field in fields[1:]]
        except ValueError:
            fail(f"{path}:{number}: unreadable line: {line.strip()}")
        expected = {"req": 5, "rsp": 3, "grid_read": 1, "grid_read_rsp": 1, "grid_write": 1, "grid_write_free": 1,
                    "reset": 1, "release": 1, "end": 1}
        if kind not in expected or len(values) != expected[kind]:
            fail(f"{path}:{number}: unreadable line: {line.strip()}")
        if kind == "end":
            ended = True
        records.append((kind, values))
    if not ended:
        fail(f"{path} has no end record: the run did not finish")
    return records


# LATENCY AND CONTENTION
# A request meets the arbiter in the cycle after it leaves its requester. It is contended when another
# requester (a lane, the grid's read or its write) sent one in the same cycle, or when a contended request sent
# earlier still waits for its grant then. The wait of a contended request is taken from its response, a fixed
# number of registers after the grant. A request that nothing contends never takes its wait from the response,
# so a refill path that is late on its own is judged and not excused.
def analyse(records):
    open_requests = {}
    refills = []
    requests = []
    grid_reads = []
    grid_write = None
    end_cycle = None
    errors = []

    for kind, values in records:
        if kind == "req":
            cycle, lane, column, row, slot = values
            open_requests.setdefault(lane, []).append((cycle, column, row, slot))
        elif kind == "rsp":
            cycle, lane, slot = values
            queue = open_requests.get(lane, [])
            if not queue:
                errors.append(f"lane {lane} response at cycle {cycle} without a request")
                continue
            issued, column, row, expected_slot = queue.pop(0)
            if slot != expected_slot:
                errors.append(f"lane {lane} response at cycle {cycle} for slot {slot}, request of cycle {issued} "
                              f"was for slot {expected_slot}")
            refill = {"lane": lane, "issued": issued, "answered": cycle, "latency": cycle - issued,
                      "column": column, "row": row, "slot": slot}
            refills.append(refill)
            requests.append((issued, cycle - GRANT_TO_RESPONSE, refill))
        elif kind == "grid_read":
            grid_reads.append(values[0])
        elif kind == "grid_read_rsp":
            if not grid_reads:
                errors.append(f"grid read response at cycle {values[0]} without a read")
                continue
            issued = grid_reads.pop(0)
            requests.append((issued, values[0] - GRANT_TO_RESPONSE, None))
        elif kind == "grid_write":
            grid_write = values[0]
        elif kind == "grid_write_free":
            if grid_write is None:
                errors.append(f"grid write freed at cycle {values[0]} without a write")
                continue
            requests.append((grid_write, values[0] - 1, None))
            grid_write = None
        elif kind == "reset":
            # Requests in flight are lost with the reset.
            open_requests = {}
            grid_reads = []
            grid_write = None
        elif kind == "end":
            end_cycle = values[0]

    for lane, queue in sorted(open_requests.items()):
        for issued, column, row, slot in queue:
            if issued < end_cycle - LEFT_OPEN_CYCLES:
                errors.append(f"lane {lane} request of cycle {issued} (column {column}, row {row}, slot {slot}) "
                              f"never answered")

    requests.sort(key=lambda request: request[0])
    by_cycle = {}
    for request in requests:
        by_cycle.setdefault(request[0], []).append(request)
    waiting = []
    for cycle in sorted(by_cycle):
        arrival = cycle + 1
        waiting = [grant for grant in waiting if grant >= arrival]
        group = by_cycle[cycle]
        contended = len(group) > 1 or len(waiting) > 0
        for issued, grant, refill in group:
            if refill is not None:
                refill["contended"] = contended
            if contended:
                waiting.append(grant)
    return refills, errors


def report(refills, errors):
    lanes = sorted({refill["lane"] for refill in refills})
    print(f"{'lane':>4} {'refills':>8} {'max':>4} {'uncontended':>12} {'max':>4}")
    for lane in lanes:
        own = [refill for refill in refills if refill["lane"] == lane]
        free = [refill["latency"] for refill in own if not refill["contended"]]
        print(f"{lane:>4} {len(own):>8} {max(refill['latency'] for refill in own):>4} {len(free):>12} "
              f"{max(free) if free else '-':>4}")

    late = [refill for refill in refills if not refill["contended"] and refill["latency"] > LIMIT_CYCLES]
    for refill in late[:10]:
        errors.append(f"lane {refill['lane']} uncontended refill of cycle {refill['issued']} took "
                      f"{refill['latency']} cycles")
    for message in errors[:20]:
        print(f"error: {message}")

    if not refills:
        fail("no refill seen")
    free = [refill["latency"] for refill in refills if not refill["contended"]]
    summary = (f"{len(refills)} refills, {len(free)} uncontended, uncontended max "
               f"{max(free) if free else '-'} cycles (limit {LIMIT_CYCLES}), all refills max "
               f"{max(refill['latency'] for refill in refills)} cycles")
    if not free:
        fail(f"no uncontended refill seen; {summary}")
    if errors:
        fail(summary)
    print(f"PASS refill_latency: {summary}")


def main():
    parser = argparse.ArgumentParser(description="Refill latency of every refill in a run of the top testbench")
    parser.add_argument("--test", default="workload", help="testbench run, +test=NAME")
    parser.add_argument("--log", help="judge this monitor log instead of building and running the testbench")
    parser.add_argument("--root", default=".", help="repository to take the sources from")
    parser.add_argument("--out", default="build/simchecks/refill")
    arguments = parser.parse_args()

    if arguments.log:
        log = arguments.log
    else:
        os.makedirs(arguments.out, exist_ok=True)
        bench = build(arguments.root, arguments.out)
        log = simulate(arguments.root, os.path.abspath(bench), arguments.out, arguments.test)
        print(f"run +test={arguments.test}, monitor log {log}")
    refills, errors = analyse(read_log(log))
    report(refills, errors)


if __name__ == "__main__":
    main()
