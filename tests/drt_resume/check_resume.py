#!/usr/bin/env python3
"""Check of the detailed-routing schedule's stop and resume (flow/drt_rounds.tcl).

Builds ORFS's gcd example for ASAP7 to global routing, then routes it with the project's hooks:
stopped after round 0, resumed from its database, and in one process. It also runs the cases
that the hook must refuse. Each case prints PASS or FAIL; any FAIL, a missing file or a
crash fails the check.
"""
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
WORK = pathlib.Path(os.environ.get("PCU_RESUME_WORK", ROOT / "build" / "drt_resume"))
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
GCD = FLOW_HOME / "designs" / "asap7" / "gcd" / "config.mk"
GRT = WORK / "results" / "asap7" / "gcd" / "base" / "5_1_grt.odb"
HERE = pathlib.Path(__file__).resolve().parent

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def route(name, db_in, *, resume=False, no_rounds=False, rounds=None, def_out=False, **env):
    """Runs route.tcl; returns (return code, log text, state dict or None)."""
    out = WORK / f"{name}.odb"
    state = WORK / f"{name}.state"
    state.unlink(missing_ok=True)
    full = dict(os.environ)
    full.update({
        "PCU_FLOW": str(ROOT / "flow"),
        "PCU_TEST_IN": str(db_in),
        "PCU_TEST_OUT": str(out),
        "PCU_TEST_RESUME": "1" if resume else "0",
        "PCU_TEST_NO_ROUNDS": "1" if no_rounds else "0",
        "PCU_TEST_ROUNDS": str(rounds or ROOT / "flow" / "drt_rounds.tcl"),
        "PCU_DRT_GCELL_STEP": "",
        "PCU_DRT_WORKER_SIZE": "5",
        "PCU_DRT_RECOVERY_SIZE": "3",
        "PCU_DRT_THREADS": "1",
        "PCU_DRT_END_ROUND": "64",
        "PCU_DRT_STATE": str(state),
    })
    if def_out:
        full["PCU_TEST_DEF"] = str(WORK / f"{name}.def")
    full.update({k: str(v) for k, v in env.items()})
    run = subprocess.run(["openroad", "-no_splash", "-exit", str(HERE / "route.tcl")],
                         env=full, cwd=WORK, capture_output=True, text=True, timeout=1800)
    log = run.stdout + run.stderr
    (WORK / f"{name}.log").write_text(log)
    parsed = None
    if state.exists():
        parsed = {}
        for line in state.read_text().splitlines():
            key, _, value = line.partition(" ")
            parsed[key] = value
    return run.returncode, log, parsed


def rounds_of(log):
    return [(int(r), int(v)) for r, v in
            re.findall(r"FLW-9081\] round (\d+) .*?, (\d+) violations", log)]


def main():
    WORK.mkdir(parents=True, exist_ok=True)
    if not GRT.exists():
        build = subprocess.run(
            ["make", "-C", str(FLOW_HOME), f"DESIGN_CONFIG={GCD}", f"WORK_HOME={WORK}",
             "NUM_CORES=1", "grt"], capture_output=True, text=True, timeout=3600)
        (WORK / "gcd_build.log").write_text(build.stdout + build.stderr)
        if build.returncode != 0 or not GRT.exists():
            print(f"FAIL build: ORFS's gcd example did not reach global routing ({WORK}/gcd_build.log)")
            return 1

    # One process, the whole schedule
    rc, log, whole = route("whole", GRT)
    report("whole schedule", rc == 0 and whole is not None and whole.get("complete") == "1"
           and whole.get("violations") == "0",
           f"rounds {rounds_of(log)}, state {whole}")

    # Stopped after round 0
    rc, log, first = route("first", GRT, PCU_DRT_END_ROUND=0, def_out=True)
    report("stop after round 0", rc == 0 and first is not None and first.get("complete") == "0"
           and first.get("next_round") == "1" and "FLW-9087" in log,
           f"rounds {rounds_of(log)}, state {first}")
    if first is None:
        return 1

    # A new process that reads the wires and ends without a round keeps them
    rc, log, _ = route("reread", WORK / "first.odb", resume=True, no_rounds=True, def_out=True,
                       PCU_DRT_STATE="")
    before = (WORK / "first.def").read_text().splitlines()
    after = (WORK / "reread.def").read_text().splitlines() if rc == 0 else []
    differ = [(a, b) for a, b in zip(before, after) if a != b]
    same_but_taper = (len(before) == len(after) and rc == 0
                      and all(a.replace(" TAPER", "") == b for a, b in differ))
    report("wires kept by a new process", same_but_taper,
           f"{len(differ)} of {len(before)} DEF lines differ, each only by a TAPER flag"
           if same_but_taper else f"rc {rc}, {len(differ)} lines differ, {len(before)} against {len(after)} lines")

    # Resumed at round 1, which rips up every net: no recovery, and the schedule ends clean
    rc, log, resumed = route("resumed", WORK / "first.odb", resume=True,
                             PCU_DRT_START_ROUND=1, PCU_DRT_PREVIOUS=WORK / "first.state")
    rounds = rounds_of(log)
    report("resume at round 1", rc == 0 and "no marker is recovered" in log
           and bool(rounds) and rounds[0][0] == 1, f"rounds {rounds}, state {resumed}")
    report("resume at round 1 ends clean", resumed is not None and resumed.get("complete") == "1"
           and resumed.get("violations") == "0", f"state {resumed}")

    # Stopped after round 2 and resumed at round 3, which rips up only at markers: the markers
    # come back first, and the schedule ends clean
    rc, log, third = route("third", GRT, PCU_DRT_END_ROUND=2)
    report("stop after round 2", rc == 0 and third is not None and third.get("next_round") == "3"
           and third.get("complete") == "0", f"rounds {rounds_of(log)}, state {third}")
    if third is None:
        return 1
    written = int(third["violations"])
    rc, log, resumed = route("resumed3", WORK / "third.odb", resume=True,
                             PCU_DRT_START_ROUND=3, PCU_DRT_PREVIOUS=WORK / "third.state")
    recovered = re.search(r"FLW-9086\] .*?: [\d.]+ min, (\d+) violations", log)
    report("resume at round 3", rc == 0 and recovered is not None and int(recovered.group(1)) > 0
           and resumed is not None and resumed.get("complete") == "1" and resumed.get("violations") == "0",
           f"{recovered.group(1) if recovered else 'no'} markers recovered ({written} written), "
           f"rounds {rounds_of(log)}, state {resumed}")

    # A deadline that leaves no time for round 1
    import time
    rc, log, stopped = route("deadline", GRT, PCU_DRT_DEADLINE=int(time.time()) + 5)
    report("deadline", rc == 0 and stopped is not None and stopped.get("complete") == "0"
           and stopped.get("next_round") == "1" and "FLW-9087" in log,
           f"rounds {rounds_of(log)}, state {stopped}")

    # Refused: no state file, a state file for another round, a recovery pass that finds nothing
    rc, log, _ = route("nostate", WORK / "first.odb", resume=True, PCU_DRT_START_ROUND=1,
                       PCU_DRT_PREVIOUS=WORK / "nothere.state")
    report("no state file", rc != 0 and "FLW-9084" in log, "stops with FLW-9084" if "FLW-9084" in log else f"rc {rc}")
    rc, log, _ = route("otherround", WORK / "first.odb", resume=True, PCU_DRT_START_ROUND=2,
                       PCU_DRT_PREVIOUS=WORK / "first.state")
    report("state of another round", rc != 0 and "FLW-9084" in log, "stops with FLW-9084" if "FLW-9084" in log else f"rc {rc}")
    broken = WORK / "broken_rounds.tcl"
    text = (ROOT / "flow" / "drt_rounds.tcl").read_text()
    damaged = text.replace("drt::step_dr $recovery 0 1 $s 0 $s 0.950 3 0",
                           "drt::step_dr $recovery 0 1 $s 0 $s 0.950 0 0")
    if damaged == text:
        report("recovery in marker mode", False, "the recovery pass was not found in flow/drt_rounds.tcl")
    else:
        broken.write_text(damaged)
        rc, log, _ = route("broken", WORK / "third.odb", resume=True, rounds=broken,
                           PCU_DRT_START_ROUND=3, PCU_DRT_PREVIOUS=WORK / "third.state")
        report("recovery in marker mode (damaged copy)", rc != 0 and "FLW-9085" in log,
               "stops with FLW-9085" if "FLW-9085" in log else f"rc {rc}")

    print(f"{'FAIL' if failures else 'PASS'} drt-resume-check: {len(failures)} of 11 cases failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
