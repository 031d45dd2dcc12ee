#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from pair import write_pair  # noqa: E402
from ungate import ungate  # noqa: E402
from wrapper import write_wrapper  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[2]
TOOLS = ("yosys", "sby", "yosys-smtbmc", "yices-smt2", "patch")
OUTCOMES = ("equivalent", "counterexample")


class Broken(Exception):
    pass


def run(command, log, cwd, limit):
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def declared_modules(text):
    return re.findall(r"^module\s+(\w+)", text, re.M)


def file_of(module, files):
    for path in files:
        if module in declared_modules((ROOT / path).read_text()):
            return path
    raise Broken(f"no file of the proof declares {module}")


def touched_files(diff):
    paths = re.findall(r"^\+\+\+ b/(\S+)", diff.read_text(), re.M)
    if not paths:
        raise Broken(f"{diff.name} changes no file")
    return paths


# MUTANT COPY
def mutant_copy(proof, work):
    diff = ROOT / "tests/cases/mutants" / proof["diff"]
    if not diff.is_file():
        raise Broken(f"missing diff {diff.relative_to(ROOT)}")
    shutil.copytree(ROOT / "rtl", work / "rtl")
    status = run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(work),
                  "-i", str(diff)], work / "patch.log", ROOT, 60)
    if status != 0:
        raise Broken(f"{diff.name} does not apply, see {work / 'patch.log'}")

    # Every module of the changed files and of the top's file gets the suffix _mutant, and so do its instances
    # in those files, so that both copies elaborate side by side.
    top_file = file_of(proof["top"], proof["files"])
    changed = touched_files(diff)
    outside = [path for path in changed if path not in proof["files"]]
    if outside:
        raise Broken(f"{diff.name} changes {', '.join(outside)}, which the proof does not read")
    mutant_files = sorted(set(changed) | {top_file})
    texts = {path: (work / path).read_text() for path in mutant_files}
    renamed = [module for text in texts.values() for module in declared_modules(text)]
    for path, text in texts.items():
        for module in renamed:
            text = re.sub(rf"^(\s*(?:module\s+)?){module}\b", rf"\g<1>{module}_mutant", text, flags=re.M)
        (work / path).write_text(text)
    return top_file, [work / path for path in mutant_files]


# NETLIST
def netlist(proof, work, limit):
    top_file, mutant_files = mutant_copy(proof, work)
    driver = None
    if proof.get("driver"):
        driver = (proof["driver"], (ROOT / file_of(proof["driver"], proof["files"])).read_text())
    constants = write_pair(proof["top"], (ROOT / top_file).read_text(), (work / top_file).read_text(),
                           work / "pair.sv", proof.get("pair_extra", ""), proof.get("ties"), driver)

    # Each macro is read as an empty box, so that its pins become ports of the pair.
    boxes = []
    for box in proof.get("boxes", []):
        text = (ROOT / "rtl/common" / f"{box}.sv").read_text()
        start = text.index(f"module {box}")
        boxes.append("(* blackbox *)\n" + text[start:text.index(");", start) + 2] + "\nendmodule\n")
    (work / "boxes.sv").write_text("\n".join(boxes))

    sources = ["rtl/common/ltm_pkg.sv", "rtl/common/ltm_clock_gate.sv", "sim/ICGx1_ASAP7_75t_L.v",
               str(work / "boxes.sv")] + proof["files"] + [str(path) for path in mutant_files] + [str(work / "pair.sv")]
    script = [f"read_slang {' '.join(sources)} --top pair", "hierarchy -top pair", "proc", "flatten"]
    script += [f"expose -evert t:{box}" for box in proof.get("boxes", [])]
    script += ["expose -dff", "opt_clean", f"write_rtlil {work / 'pair.il'}"]
    (work / "netlist.ys").write_text("\n".join(script) + "\n")
    if run(["yosys", "-q", "-s", str(work / "netlist.ys")], work / "netlist.log", ROOT, limit) != 0:
        raise Broken(f"netlist failed, see {work / 'netlist.log'}")
    ungate(work / "pair.il", work / "pair_ungated.il")
    write_wrapper(work / "pair.il", work / "wrapper.sv", proof, constants)


# PROOF
def prove(proof, out, limit):
    work = out / proof["name"]
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    netlist(proof, work, limit)
    (work / "proof.sby").write_text(
        f"[options]\nmode {proof['mode']}\ndepth {proof['depth']}\nmulticlock off\ntimeout {limit}\n\n"
        "[engines]\nsmtbmc yices\n\n"
        "[script]\nread_rtlil pair_ungated.il\nread_verilog -formal -sv wrapper.sv\nprep -top wrapper\n"
        "flatten\nopt -full\n\n"
        "[files]\npair_ungated.il\nwrapper.sv\n")
    status = run(["sby", "-f", "proof.sby"], work / "sby.log", work, limit + 60)
    log = (work / "sby.log").read_text()
    done = re.search(r"DONE \((\w+), rc=\d+\)", log)
    if status is None or (done and done.group(1) == "TIMEOUT"):
        return f"undecided (timed out after {limit} s)"
    if not done:
        return f"undecided (sby stopped without a result, see {work / 'sby.log'})"
    steps = [(int(step), int(line)) for line, step in
             re.findall(r"failed assertion \S+ at wrapper\.sv:(\d+)\.\S+ step (\d+)", log)]
    if done.group(1) == "FAIL" and steps:
        step, line = min(steps)
        assertion = (work / "wrapper.sv").read_text().split("\n")[line - 1]
        signal_name = re.search(r"assert \(\W*(\w+)", assertion).group(1)
        signal_name = re.sub(r"^o_(gold_|mutant_)?", "", signal_name)
        return f"counterexample at step {step} on {signal_name}"
    if done.group(1) == "PASS" and proof["mode"] == "prove":
        if "returned pass for basecase" in log and "returned pass for induction" in log:
            return "proved equivalent"
    if done.group(1) == "PASS" and proof["mode"] == "bmc":
        return f"undecided (no counterexample in {proof['depth']} steps)"
    if done.group(1) == "UNKNOWN":
        return f"undecided (induction step fails at depth {proof['depth']})"
    return f"undecided (sby {done.group(1)}, see {work / 'sby.log'})"


def judge(proof, out, limit):
    start = time.monotonic()
    try:
        outcome = prove(proof, out, limit)
    except Exception as error:
        outcome = f"not run ({error})"
    seconds = time.monotonic() - start
    wanted = "proved equivalent" if proof["expect"] == "equivalent" else "counterexample at step"
    met = outcome.startswith(wanted)
    line = f"{'PASS' if met else 'FAIL'} {proof['name']}: {outcome}"
    if not met:
        line += f", expected {'proved equivalent' if proof['expect'] == 'equivalent' else 'a counterexample'}"
    return met, f"{line}, {seconds:.0f} s"


# TABLE
def load(table):
    data = tomllib.loads(table.read_text())
    setups = data.get("setup", {})

    def resolve(name, seen=()):
        if name not in setups or name in seen:
            raise Broken(f"unknown or circular setup {name}")
        setup = dict(setups[name])
        base = setup.pop("base", None)
        return {**resolve(base, seen + (name,)), **setup} if base else setup

    proofs = []
    for entry in data.get("proof", []):
        proof = {**resolve(entry["setup"]), **entry}
        for key in ("name", "diff", "top", "files", "mode", "depth", "expect"):
            if key not in proof:
                raise Broken(f"proof {proof.get('name', '?')} has no {key}")
        if proof["mode"] not in ("prove", "bmc") or proof["expect"] not in OUTCOMES:
            raise Broken(f"proof {proof['name']}: mode or expect not understood")
        proofs.append(proof)
    return proofs


def main():
    parser = argparse.ArgumentParser(description="Equivalence proofs of mutant survivors against the RTL")
    parser.add_argument("names", nargs="*", help="proofs to run (all)")
    parser.add_argument("--table", type=pathlib.Path, default=ROOT / "scripts/formal/proofs.toml")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/formal")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each proof")
    parser.add_argument("--expect", action="append", default=[], metavar="NAME=OUTCOME",
                        help="replace a proof's expected outcome (equivalent or counterexample)")
    args = parser.parse_args()

    def fail(message):
        print(f"FAIL prove_mutants: {message}")
        sys.exit(1)

    missing = [tool for tool in TOOLS if not shutil.which(tool)]
    if missing:
        fail(f"missing tool: {', '.join(missing)}")
    try:
        proofs = load(args.table)
    except (Broken, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {args.table}: {error}")
    by_name = {proof["name"]: proof for proof in proofs}
    for change in args.expect:
        name, _, outcome = change.partition("=")
        if name not in by_name or outcome not in OUTCOMES:
            fail(f"--expect {change} not understood")
        by_name[name]["expect"] = outcome
    unknown = [name for name in args.names if name not in by_name]
    if unknown:
        fail(f"no proof named {', '.join(unknown)}")
    chosen = [by_name[name] for name in args.names] if args.names else proofs
    if not chosen:
        fail("no proofs in the table")
    args.out.mkdir(parents=True, exist_ok=True)

    # SCHEDULE
    # A prove run checks the base case and the induction step at once, so it takes two of the jobs.
    start = time.monotonic()
    pending = list(chosen)
    running = {}
    free = args.jobs
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        while pending or running:
            for proof in list(pending):
                weight = min(2 if proof["mode"] == "prove" else 1, args.jobs)
                if weight <= free:
                    pending.remove(proof)
                    free -= weight
                    running[pool.submit(judge, proof, args.out, args.timeout)] = weight
            done, _ = concurrent.futures.wait(running, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                free += running.pop(future)
                met, line = future.result()
                results.append(met)
                print(line, flush=True)

    seconds = time.monotonic() - start
    missed = results.count(False)
    if missed:
        fail(f"{missed} of {len(results)} proofs not as expected, {seconds:.0f} s")
    print(f"PASS prove_mutants: {len(results)} of {len(results)} proofs as expected, {seconds:.0f} s")


if __name__ == "__main__":
    main()
