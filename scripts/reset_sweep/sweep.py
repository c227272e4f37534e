"""Reset sweep: the bench's reset_sweep test over many seeds, in the plain and the coverage build.

    sweep.py run --design D.json --build BUILD --out DIR [--seeds 1-30] [--jobs N]
    sweep.py bad --design D.json --build BUILD --out DIR --case NAME --runs plain:12,coverage:20
                 (--rtl-sed FILE | --model-patch FILE) --expect REGEX [--jobs N]

The bench is the design file's bench on the design file's RTL, built twice with Verilator: once
plain and once with line coverage, the way sign-off's bench and coverage checks build it (the same
options, without sign-off's own probe files). Every agent of the bench draws from one random
stream, so one seed runs other stimuli in the two builds; the sweep therefore runs each seed in
both. A run passes only if its last line of its own is BENCH PASS. A run that ends otherwise, that
times out, or whose build fails, fails the sweep.

'bad' builds the same two benches on a broken input and runs the named runs there: an RTL copy
changed by a sed file, or a bench copy whose model is changed by a patch. Each named run must fail
with a line that matches the expected message; a sed file or patch that changes nothing, a build
that fails, a run that passes or fails with another message all fail the case.

Paths in a design file that start with build/ are taken under --build. The record is written to
DIR/record.txt, and each run's log beside it.
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

VERILATOR = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
             "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", "rbit_tb", "-o", "bench",
             "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000"]
BUILDS = {"plain": [], "coverage": ["--coverage-line"]}
RUN_SECONDS = 600


def fail(message):
    print(f"reset_sweep: FAIL, {message}")
    sys.exit(1)


def seeds_of(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            seeds += list(range(int(low), int(high) + 1))
        else:
            seeds.append(int(part))
    return seeds


def resolve(name, build):
    return os.path.join(build, name[len("build/"):]) if name.startswith("build/") else name


def read_design(path, build):
    design = json.load(open(path))
    files = [resolve(name, build) for name in design["files"]]
    bench = [resolve(name, build) for name in design["bench"]["files"]]
    period = design["clocks"][0]["period_ns"]
    if design["clocks"][0]["port"] != "bus_clk":
        fail(f"{path} does not give bus_clk first")
    for name in files + bench:
        if not os.path.isfile(name):
            fail(f"{name}, named by {path}, does not exist (make eco-rtl eco-tb writes the changed design's copies)")
    return design["top"], files, bench, period


def build_bench(folder, files, kind, log):
    """Verilate and compile one bench; returns the binary or None."""
    obj = os.path.join(folder, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    os.makedirs(obj)
    includes = sorted({os.path.dirname(os.path.abspath(name)) for name in files})
    command = VERILATOR + BUILDS[kind] + ["--Mdir", obj] + [f"-I{name}" for name in includes] + files
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        if subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode != 0:
            return None
        command = ["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j", "4", "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
        out.write(" ".join(command) + "\n")
        out.flush()
        if subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode != 0:
            return None
    return os.path.join(obj, "bench")


def last_own_line(text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("-")
             and not line.startswith("SIGNOFF")]
    return lines[-1] if lines else ""


def run_one(binary, kind, seed, period, folder):
    log = os.path.join(folder, f"{kind}.seed{seed}.log")
    command = [binary, "+verilator+seed+1", "+test=reset_sweep", f"+seed={seed}", f"+period_ns={period}"]
    if kind == "coverage":
        command.append(f"+verilator+coverage+file+{os.path.join(folder, f'coverage.seed{seed}.dat')}")
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=RUN_SECONDS,
                                text=True, errors="replace")
        text = result.stdout
        timed_out = False
    except subprocess.TimeoutExpired as error:
        text = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        timed_out = True
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n" + text)
    seconds = time.time() - start
    last = last_own_line(text)
    first_error = next((line for line in text.splitlines() if line.startswith("ERROR")), "")
    if timed_out:
        verdict = "TIMEOUT"
    elif last == "BENCH PASS":
        verdict = "PASS"
    elif last.startswith("BENCH FAIL"):
        verdict = "FAIL"
    else:
        verdict = "NO END"
    return {"kind": kind, "seed": seed, "verdict": verdict, "seconds": seconds, "last": last,
            "error": first_error, "text": text, "log": log}


def prepare(args, out):
    """Design files, with the RTL or the model replaced by a broken copy for 'bad'."""
    top, files, bench, period = read_design(args.design, args.build)
    if args.command == "bad":
        copy = os.path.join(out, "input")
        shutil.rmtree(copy, ignore_errors=True)
        os.makedirs(copy)
        if args.rtl_sed:
            target = next((name for name in files if os.path.basename(name) == "rancagua_bit.sv"), None)
            if target is None:
                fail(f"{args.design} names no rancagua_bit.sv")
            changed = os.path.join(copy, "rancagua_bit.sv")
            with open(changed, "w") as output:
                subprocess.run(["sed", "-f", args.rtl_sed, target], stdout=output, check=True)
            if open(changed).read() == open(target).read():
                fail(f"{args.case}: {args.rtl_sed} changed nothing in {target}")
            files = [changed if name == target else name for name in files]
        else:
            target = next((name for name in bench if os.path.basename(name) == "rbit_model.sv"), None)
            if target is None:
                fail(f"{args.design} names no rbit_model.sv")
            changed = os.path.join(copy, "rbit_model.sv")
            shutil.copy(target, changed)
            result = subprocess.run(["patch", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                     "--reject-file=-", changed, "-i", os.path.abspath(args.model_patch)],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            print("\n".join(f"{args.case}: patch: {line}" for line in result.stdout.splitlines()))
            if result.returncode != 0 or "fuzz" in result.stdout.lower():
                fail(f"{args.case}: {args.model_patch} does not apply to {target}")
            if open(changed).read() == open(target).read():
                fail(f"{args.case}: {args.model_patch} changed nothing in {target}")
            bench = [changed if name == target else name for name in bench]
    return top, files + bench, period


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["run", "bad"])
    parser.add_argument("--design", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", default="1-30")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--case", default="")
    parser.add_argument("--runs", default="")
    parser.add_argument("--rtl-sed")
    parser.add_argument("--model-patch")
    parser.add_argument("--expect", default="")
    args = parser.parse_args()
    if args.command == "bad" and (not args.case or not args.runs or not args.expect
                                  or bool(args.rtl_sed) == bool(args.model_patch)):
        fail("'bad' needs --case, --runs, --expect and one of --rtl-sed and --model-patch")

    out = args.out
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    start = time.time()
    top, files, period = prepare(args, out)
    if args.command == "run":
        plan = [(kind, seed) for kind in BUILDS for seed in seeds_of(args.seeds)]
    else:
        plan = []
        for item in args.runs.split(","):
            kind, seed = item.split(":")
            if kind not in BUILDS:
                fail(f"unknown build {kind} in --runs")
            plan.append((kind, int(seed)))
    kinds = sorted({kind for kind, _ in plan})

    binaries = {}
    with ThreadPoolExecutor(max_workers=len(kinds)) as pool:
        jobs = {kind: pool.submit(build_bench, os.path.join(out, kind), files, kind, os.path.join(out, f"{kind}.build.log"))
                for kind in kinds}
        for kind in kinds:
            binaries[kind] = jobs[kind].result()
    for kind in kinds:
        if binaries[kind] is None:
            os.system(f"tail -20 {os.path.join(out, kind + '.build.log')}")
            fail(f"{args.case or 'the sweep'}: the {kind} bench did not build, see {out}/{kind}.build.log")

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: run_one(binaries[item[0]], item[0], item[1], period, out), plan))

    name = args.case if args.command == "bad" else "reset_sweep"
    lines = [f"{name}: {top} from {args.design}, bus_clk {period} ns, test reset_sweep, {len(plan)} runs"]
    if args.command == "bad":
        lines.append(f"{name}: input " + (args.rtl_sed or args.model_patch) + f", expected message /{args.expect}/")
    bad = []
    for result in results:
        detail = result["error"] or result["last"]
        if args.command == "run":
            good = result["verdict"] == "PASS"
        else:
            match = next((line for line in result["text"].splitlines() if re.search(args.expect, line)), "")
            good = result["verdict"] == "FAIL" and bool(match)
            detail = match or detail
        if not good:
            bad.append(result)
        lines.append(f"{name}: {result['kind']:8s} seed {result['seed']:2d} {result['verdict']:7s} "
                     f"{result['seconds']:6.1f} s  {detail}")
    passed = sum(result["verdict"] == "PASS" for result in results)
    if args.command == "run":
        lines.append(f"reset_sweep: {passed} of {len(results)} runs passed, {len(results) - passed} failed "
                     f"({', '.join(f'{kind} ' + str(sum(r['verdict'] == 'PASS' for r in results if r['kind'] == kind)) + ' of ' + str(sum(r['kind'] == kind for r in results)) for kind in kinds)}), "
                     f"{time.time() - start:.0f} s")
    else:
        lines.append(f"{name}: {len(results) - len(bad)} of {len(results)} named runs failed with the expected message, "
                     f"{time.time() - start:.0f} s")
    verdict = "PASS" if not bad else "FAIL"
    lines.append(f"{name}: {verdict}")
    with open(os.path.join(out, "record.txt"), "w") as record:
        record.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not bad else 1


if __name__ == "__main__":
    sys.exit(main())
