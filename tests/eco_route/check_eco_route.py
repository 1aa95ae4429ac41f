#!/usr/bin/env python3
"""Check of the ECO routing stage and its clean-up passes (flow/flow.mk, flow/eco_route.tcl,
flow/eco_cleanup.tcl, flow/eco_hold.tcl).

Builds ORFS's gcd example for ASAP7 to detailed routing, takes the wires off every fourth
signal net as an ECO's changed nets, and makes the first ECO round's routing target of
flow/flow.mk on it, with a schedule that stops after its second round (config.mk here) so that
violations are left for the clean-up passes. It also runs the cases that the stage must refuse,
and two routings in one process. Each case prints PASS or FAIL; any FAIL, a missing file or a
crash fails the check.
"""
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
WORK = pathlib.Path(os.environ.get("PCU_ECO_ROUTE_WORK", ROOT / "build" / "eco_route"))
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
THREADS = os.environ.get("PCU_ECO_ROUTE_THREADS", "4")
GCD = FLOW_HOME / "designs" / "asap7" / "gcd" / "config.mk"
GCD_RESULTS = WORK / "gcd" / "results" / "asap7" / "gcd" / "base"
BUILD = WORK / "flow"
RESULTS = BUILD / "results" / "asap7" / "gcd" / "base"
REPORTS = BUILD / "reports" / "asap7" / "gcd" / "base" / "pcu_5_4_eco"
TARGET = RESULTS / "5_5_eco_route.odb"
CONFIG = HERE / "config.mk"
TIMEOUT = 1800

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def run(name, command, **env):
    full = dict(os.environ)
    full.update({k: str(v) for k, v in env.items()})
    result = subprocess.run(command, env=full, capture_output=True, text=True, timeout=TIMEOUT)
    log = result.stdout + result.stderr
    (WORK / f"{name}.log").write_text(log)
    return result.returncode, log


def flow_make(name, *arguments, makefile=ROOT / "flow" / "flow.mk"):
    """The ECO round's routing target of flow/flow.mk on the gcd build."""
    return run(name, ["make", "--no-print-directory", "-f", str(makefile),
                      f"PCU_BUILD={BUILD}", "PCU_DESIGN=gcd", f"PCU_CONFIG={CONFIG}",
                      f"PCU_THREADS={THREADS}", "PCU_ECO_ROUNDS=1",
                      "-o", str(RESULTS / "5_4_eco_placed.odb"), *arguments, str(TARGET)])


def orfs_run(name, script, **env):
    """A script in ORFS's run target on the gcd build, as flow/flow.mk runs a stage."""
    return run(name, ["make", "--no-print-directory", "-C", str(FLOW_HOME), f"DESIGN_CONFIG={CONFIG}",
                      f"WORK_HOME={BUILD}", "FLOW_VARIANT=base", f"NUM_CORES={THREADS}", "run",
                      f"RUN_SCRIPT={script}", f"RUN_LOG_NAME_STEM={name}"], **env)


def count(path):
    text = path.read_text().strip() if path.exists() else ""
    return int(text) if text.isdigit() else None


def main():
    WORK.mkdir(parents=True, exist_ok=True)
    if not (GCD_RESULTS / "5_2_route.odb").exists():
        build = subprocess.run(
            ["make", "-C", str(FLOW_HOME), f"DESIGN_CONFIG={GCD}", f"WORK_HOME={WORK / 'gcd'}",
             f"NUM_CORES={THREADS}", "route"], capture_output=True, text=True, timeout=3600)
        (WORK / "gcd_build.log").write_text(build.stdout + build.stderr)
        if build.returncode != 0 or not (GCD_RESULTS / "5_2_route.odb").exists():
            print(f"FAIL build: ORFS's gcd example did not reach detailed routing ({WORK}/gcd_build.log)")
            return 1

    # The ECO's placed database: the routed block with every fourth signal net unrouted
    shutil.rmtree(BUILD, ignore_errors=True)
    RESULTS.mkdir(parents=True)
    shutil.copy(GCD_RESULTS / "5_1_grt.sdc", RESULTS / "5_1_grt.sdc")
    (RESULTS / "5_4_eco_fragile.txt").write_text("")
    rc, log = run("prepare", ["openroad", "-no_splash", "-exit", str(HERE / "prepare.tcl")],
                  PCU_TEST_IN=GCD_RESULTS / "5_2_route.odb", PCU_TEST_OUT=RESULTS / "5_4_eco_placed.odb",
                  PCU_TEST_EVERY=4)
    prepared = re.search(r"PREPARED (\d+) of (\d+)", log)
    if rc != 0 or prepared is None:
        print(f"FAIL prepare: no ECO database ({WORK}/prepare.log)")
        return 1

    # The routing stage with its clean-up passes, each in a process of its own
    rc, log = flow_make("route")
    left = count(REPORTS / "5_5_eco_route_drc.count")
    logs = BUILD / "logs" / "asap7" / "gcd" / "base"
    passes = sorted(int(m.group(1)) for m in
                    (re.fullmatch(r"5_5_eco_clean(\d+)\.log", p.name) for p in logs.glob("5_5_eco_clean*.log")) if m)
    last = count(REPORTS / f"5_5_eco_clean{passes[-1]}_drc.count") if passes else None
    report("routing leaves violations", left is not None and left > 0,
           f"{left} violations after the routing of {prepared.group(1)} nets"
           if left else f"{left} violations: the clean-up passes are not reached")
    report("clean-up passes", rc == 0 and bool(passes) and last == 0 and TARGET.exists()
           and (RESULTS / "5_5_eco_route.sdc").exists(),
           f"rc {rc}, passes {passes}, {last} violations left, result "
           f"{'written' if TARGET.exists() else 'missing'}")
    own = all((logs / f"5_5_eco_clean{p}.log").exists()
              and "FLW-9108" in (logs / f"5_5_eco_clean{p}.log").read_text() for p in passes)
    report("each pass in a process of its own", bool(passes) and own,
           f"logs of passes {passes}, each with its pass (FLW-9108)" if passes and own
           else f"passes {passes}: a pass's log or its FLW-9108 line is missing")

    # Refused: violations left when no clean-up pass is allowed
    TARGET.unlink(missing_ok=True)
    rc, log = flow_make("nopass", "PCU_ECO_CLEANUP_PASSES=0")
    report("violations left after the last pass", rc != 0 and "FLW-9109" in log and not TARGET.exists(),
           "stops with FLW-9109" if "FLW-9109" in log else f"rc {rc}")

    # Refused: a count that the report does not hold
    if left:
        rc, log = orfs_run("miscount", ROOT / "flow" / "eco_cleanup.tcl",
                           PCU_CLEANUP_IN="5_5_eco_routed.odb",
                           PCU_CLEANUP_REPORT=REPORTS / "5_5_eco_route_drc.rpt",
                           PCU_CLEANUP_EXPECTED=left + 1, PCU_CLEANUP_OUT="miscount.odb")
        report("count that differs from the report", rc != 0 and "FLW-9107" in log,
               "stops with FLW-9107" if "FLW-9107" in log else f"rc {rc}")
    else:
        report("count that differs from the report", False, "no routing report with violations")

    # Refused: a routing stage that writes no count (a damaged copy of the flow, whose count
    # writer leaves the file out)
    damaged = WORK / "damaged"
    shutil.rmtree(damaged, ignore_errors=True)
    shutil.copytree(ROOT / "flow", damaged / "flow")
    hold = damaged / "flow" / "eco_hold.tcl"
    text = hold.read_text()
    writer = "  set f [open [file rootname $report].count w]\n  puts $f $markers\n  close $f\n"
    if writer not in text:
        report("routing without a count", False, "the count writer was not found in flow/eco_hold.tcl")
    else:
        hold.write_text(text.replace(writer, ""))
        TARGET.unlink(missing_ok=True)
        (REPORTS / "5_5_eco_route_drc.count").unlink(missing_ok=True)
        rc, log = flow_make("nocount", makefile=damaged / "flow" / "flow.mk")
        report("routing without a count (damaged copy)", rc != 0 and "FLW-9125" in log and not TARGET.exists(),
               "stops with FLW-9125" if "FLW-9125" in log else f"rc {rc}")

    # Two routings in one process: the flow's guard stops the second, and past the guard the
    # router stops on the nets held in the first
    rc, log = orfs_run("twice", HERE / "twice.tcl", PCU_FLOW=ROOT / "flow", PCU_TEST_RAW=0)
    report("second routing in one process", rc != 0 and "FLW-9124" in log and log.count("ROUTED ") == 1,
           "the first routes, the second stops with FLW-9124" if "FLW-9124" in log else f"rc {rc}")
    rc, log = orfs_run("twice_raw", HERE / "twice.tcl", PCU_FLOW=ROOT / "flow", PCU_TEST_RAW=1)
    errors = sorted(set(re.findall(r"\[ERROR (DRT-\d+)\]", log)))
    report("the router's second call in one process", rc != 0 and bool(errors) and "BOTH ROUTED" not in log,
           f"the router stops with {', '.join(errors)}" if errors and rc != 0
           else f"rc {rc}: the router took a second call; the guard FLW-9124 may no longer be needed")

    print(f"{'FAIL' if failures else 'PASS'} eco-route-check: {len(failures)} of 8 cases failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
