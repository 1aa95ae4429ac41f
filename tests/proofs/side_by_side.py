#!/usr/bin/env python3
"""Bounded search for a port-level difference between the block and an altered copy.

Both copies are built from rtl/ into build/side_by_side/, the second with every module
renamed, and simulated side by side on the same random traffic, resets and register accesses
by tests/proofs/side_by_side_tb.sv, which compares every output on every falling clock edge.
A run without a difference proves nothing beyond its own traffic.
"""
import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl"
HERE = pathlib.Path(__file__).resolve().parent
TIMEOUT = 3600

# EDITS
# Each is (file, text found exactly once, replacement).
ACCUMULATOR_RESET = ("pcu_front.sv", ".rst            (unit_rst[7]),", ".rst            (1'b0),")
NO_POINT_WAIT = ("pcu_store.sv", "if (pending_valid[index] && pending_entry[index] == next_entry) begin",
                 "if (index >= 19 && pending_valid[index] && pending_entry[index] == next_entry) begin")
NO_WAIT = ("pcu_store.sv", "if (pending_valid[index] && pending_entry[index] == next_entry) begin",
           "if (1'b0 && pending_valid[index] && pending_entry[index] == next_entry) begin")
STALE_FLAG = ("pcu_accumulator.sv", "merged[128] = incoming[128] || (!fold_first[lane] && operand[128]);",
              "merged[128] = incoming[128] || operand[128];")
NO_ZEROS = ("pcu_reissue.sv", "keep[lane] = engine_count > first_point + 5'(lane);", "keep[lane] = 1'b1;")

# COPIES
# name: edits of the first copy, edits of the second, whether outputs are compared, and the
# expected result. The first copy drives the traffic and its survivor stream is checked.
COPIES = {
    # the block against itself, for the traffic alone
    "plain": ([], [], True, "same"),
    # survivor 30 of the sign-off draw: copy 7 of the front's reset stuck at 0
    "accumulator_reset": ([], [ACCUMULATOR_RESET], True, "same"),
    # the same, with the first fold of a patch taking the old slot's non-finite flag on both
    # sides, so that a slot left uncleared by the reset reaches the ports
    "accumulator_reset_seen": ([STALE_FLAG], [STALE_FLAG, ACCUMULATOR_RESET], True, "differs"),
    # design review row 13: no wait for queued point or header-bank-0 writes of the entry
    "no_point_wait": ([], [NO_POINT_WAIT], True, "same"),
    # no wait for any queued write, which also drops the wait for the bank-1 word of the
    # verdict and so moves the survivor stream a cycle earlier
    "no_wait": ([], [NO_WAIT], True, "differs"),
    # the copies without a wait drive the traffic alone, and only their stream is checked
    "no_wait_alone": ([NO_WAIT], [], False, "same"),
    "no_point_wait_alone": ([NO_POINT_WAIT], [], False, "same"),
    # pairs beyond the count are not zeroed, which the stream check must see
    "no_zeros_alone": ([NO_ZEROS], [], False, "stream"),
}

PROFILES = {
    "resets": ["+reset_gap=300", "+errors=300"],
    "row": ["+row_shape"],
}


def module_names():
    names = []
    for path in sorted(RTL.glob("*.sv")):
        names += re.findall(r"^module\s+(\w+)", path.read_text(), re.MULTILINE)
    return names


def make_copy(folder, edits, prefix):
    folder.mkdir(parents=True, exist_ok=True)
    names = module_names()
    texts = {path.name: path.read_text() for path in sorted(RTL.glob("*.sv"))}
    for file, old, new in edits:
        if texts[file].count(old) != 1:
            raise RuntimeError(f"{file}: the text to change is not found exactly once: {old}")
        texts[file] = texts[file].replace(old, new)
    paths = []
    for file, text in texts.items():
        if prefix:
            text = re.sub(r"\b(" + "|".join(names) + r")\b", lambda m: prefix + m.group(1), text)
        path = folder / (prefix + file)
        path.write_text(text)
        paths.append(path)
    return paths


def build(folder, first, second, slots, jobs):
    folder = folder / "build"
    shutil.rmtree(folder, ignore_errors=True)
    sources = [RTL / "models" / "fakeram7_64x256.sv", ROOT / "tests" / "unit" / "asap7_icg_model.sv"]
    sources += make_copy(folder / "first", first, "")
    sources += make_copy(folder / "second", second, "altered_")
    sources.append(HERE / "side_by_side_tb.sv")
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--top-module", "pcu_side_by_side_tb", f"-GSLOTS={slots}",
               "--Mdir", str(folder / "obj"), "--build-jobs", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "-o", "bench"] + [str(s) for s in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"the Verilator build failed, see {folder / 'build.log'}")
    return folder / "obj" / "bench"


def run(binary, log, plusargs):
    try:
        # A failed RTL assertion is counted and the run goes on, so that the outputs are
        # still compared after it.
        result = subprocess.run([str(binary), "+verilator+quiet", "+verilator+error+limit+1000000"] + plusargs,
                                cwd=ROOT, capture_output=True,
                                text=True, timeout=TIMEOUT)
        output = result.stdout + result.stderr
        returncode = result.returncode
    except subprocess.TimeoutExpired:
        output, returncode = "time-out\n", -1
    log.write_text(output)
    assertions = re.findall(r"Assertion failed in pcu_side_by_side_tb\.(\S+?):", output)
    output = re.sub(r"^.*Assertion failed in .*\n", "", output, flags=re.MULTILINE)
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", output, re.MULTILINE))
    resets = re.search(r"^resets: .*$", output, re.MULTILINE)
    summary = re.search(r"^run: .*$", output, re.MULTILINE)
    if returncode == 0 and lines and lines[-1] == "SIDE BY SIDE PASS" and "%Error" not in output:
        verdict = "same"
    elif "the two copies differ" in output:
        verdict = "differs"
    elif re.search(r"^SIDE BY SIDE FAIL at core cycle \d+: (patch \d+|survivor beat)", output, re.MULTILINE):
        verdict = "stream"
    else:
        verdict = "error"
    detail = next((line for line in lines if "FAIL" in line or "%Error" in line), "")
    notes = [summary.group(0) if summary else "", resets.group(0) if resets else "", detail]
    notes += [f"RTL assertion {name} failed {assertions.count(name)} times" for name in sorted(set(assertions))]
    return verdict, figures, [note for note in notes if note]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copies", nargs="+", choices=sorted(COPIES))
    # A failed RTL assertion of the first copy fails the search as well, but the run goes on
    # to the end, so the outputs are still compared after it.
    parser.add_argument("--profile", choices=sorted(PROFILES), default="resets")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--seed-range", type=int, nargs=2, metavar=("FIRST", "LAST"))
    parser.add_argument("--sweep", type=int, nargs=2, metavar=("FIRST", "LAST"),
                        help="for each seed, one run per core cycle in this range with the first core reset there")
    parser.add_argument("--patches", type=int, default=4000)
    parser.add_argument("--slots", type=int, default=12)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", default=str(ROOT / "build" / "side_by_side"))
    parser.add_argument("--plusargs", nargs="*", default=[], help="more plusargs for the testbench, such as +serve_high")
    parser.add_argument("--verbose", action="store_true", help="print every run, not only the unexpected ones")
    args = parser.parse_args()
    if args.seed_range:
        args.seeds = list(range(args.seed_range[0], args.seed_range[1] + 1))

    failed = []
    for name in args.copies:
        first, second, compare, expected = COPIES[name]
        folder = pathlib.Path(args.out) / f"{name}_{args.slots}"
        try:
            binary = build(folder, first, second, args.slots, args.jobs)
        except RuntimeError as error:
            print(f"{name}: {error}")
            failed.append(f"{name} build")
            continue
        logs = folder / args.profile
        logs.mkdir(parents=True, exist_ok=True)
        plusargs = PROFILES[args.profile] + args.plusargs + [f"+patches={args.patches}"] + ([] if compare else ["+no_compare"])
        totals = {"runs": 0, "core cycles": 0, "core resets": 0, "with cfg": 0, "cfg alone": 0, "mid-patch": 0,
                  "in a fold": 0, "edges compared": 0, "point waits": 0, "longest queue wait": 0,
                  "closest take": 1 << 30, "assertion runs": 0}
        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            points = [(seed, None) for seed in args.seeds]
            if args.sweep:
                points = [(seed, cycle) for seed in args.seeds for cycle in range(args.sweep[0], args.sweep[1] + 1)]
            futures = {}
            for seed, cycle in points:
                label = f"seed_{seed}" + (f"_reset_{cycle}" if cycle is not None else "")
                extra = [f"+first_reset={cycle}"] if cycle is not None else []
                futures[(seed, cycle)] = pool.submit(run, binary, logs / f"{label}.log",
                                                     plusargs + extra + [f"+verilator+seed+{seed}"])
            for seed, cycle in points:
                verdict, figures, notes = futures[(seed, cycle)].result()
                results[verdict] = results.get(verdict, 0) + 1
                notable = int(figures.get("point_waits", 0)) > 0 or any("assertion" in note for note in notes)
                if args.verbose or verdict != expected or notable:
                    where = f"seed {seed}" + (f" first reset {cycle}" if cycle is not None else "")
                    print(f"{name}  {args.profile}  SLOTS {args.slots}  {where}: {verdict} (expected {expected})")
                    for note in notes:
                        print(f"    {note}")
                    print("    " + ", ".join(f"{key} {value}" for key, value in figures.items()))
                if verdict != expected:
                    failed.append(f"{name} seed {seed}" + (f" first reset {cycle}" if cycle is not None else ""))
                totals["runs"] += 1
                if any("assertion original." in note for note in notes):
                    totals["assertion runs"] += 1
                    failed.append(f"{name} seed {seed}" + (f" first reset {cycle}" if cycle is not None else "")
                                  + ": RTL assertion in the first copy")
                counts = [int(x) for x in re.findall(r"\d+", next((n for n in notes if n.startswith("resets:")), ""))]
                if len(counts) == 5:
                    for key, value in zip(["core resets", "with cfg", "cfg alone", "mid-patch", "in a fold"], counts):
                        totals[key] += value
                cycles = re.search(r"(\d+) core cycles", " ".join(notes))
                totals["core cycles"] += int(cycles.group(1)) if cycles else 0
                totals["edges compared"] += int(figures.get("compared_edges", 0))
                totals["point waits"] += int(figures.get("point_waits", 0))
                totals["longest queue wait"] = max(totals["longest queue wait"], int(figures.get("longest_queue_wait", 0)))
                totals["closest take"] = min(totals["closest take"], int(figures.get("closest_take", 1 << 30)))
        sweep = f", first reset in cycles {args.sweep[0]} to {args.sweep[1]}" if args.sweep else ""
        print(f"{name}  {args.profile}  SLOTS {args.slots}  seeds {args.seeds[0]} to {args.seeds[-1]}{sweep}: "
              + ", ".join(f"{count} {verdict}" for verdict, count in sorted(results.items())))
        print("    " + ", ".join(f"{key} {value}" for key, value in totals.items()))
    if failed:
        print("SEARCH FAIL: " + ", ".join(failed))
        sys.exit(1)
    print("SEARCH PASS")


if __name__ == "__main__":
    main()
