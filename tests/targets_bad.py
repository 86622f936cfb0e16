#!/usr/bin/env python3
# Targets and sign-off status on bad inputs
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

GOOD = pathlib.Path(__file__).parent / "cases" / "targets"


def edit(root, name, old, new):
    path = root / name
    content = path.read_text()
    if old not in content:
        raise SystemExit(f"targets-test: case file {name} lacks '{old}'")
    path.write_text(content.replace(old, new))


def fail_signoff(root, level, verdict="FAIL", check="slack", not_run=()):
    path = root / "signoff" / level / "report.json"
    report = json.loads(path.read_text())
    report["verdict"] = verdict
    if check:
        report["checks"][check]["status"] = "fail"
    for name in not_run:
        report["checks"].pop(name, None)
    report["not_run"] = list(not_run)
    path.write_text(json.dumps(report, indent=1))


def fail_flat(root):
    for corner in ("slow", "fast"):
        edit(root, f"flat/func_{corner}/figures.txt", f"flat_func_{corner}_setup_wns 0.0740",
             f"flat_func_{corner}_setup_wns -0.4120")
        edit(root, f"flat/func_{corner}/figures.txt", f"flat_func_{corner}_port_misses 0",
             f"flat_func_{corner}_port_misses 7")
        edit(root, "flat/result.log", f"flat: session func {corner} PASS",
             f"flat: verdict FAIL disagrees with exit status 1\nflat: session func {corner} FAIL")
    edit(root, "flat/result.log", "flat: 4 of 4 sessions passed\nflat: PASS",
         "flat: 2 of 4 sessions failed: func_slow func_fast\nflat: FAIL")


def fail_floorplan(root, name, changes):
    for old, new in changes + [("check: all passed", f"check: {len(changes)} failed")]:
        edit(root, f"targets/{name}.log", old, new)


def fail_slice_floorplan(root):
    fail_floorplan(root, "check_tap_slice", [
        ("check: pass keep-outs                    0 cells", "check: FAIL keep-outs                    12 cells")])
    fail_floorplan(root, "check_tap_slice_placed", [
        ("check: pass utilization                  0.660", "check: FAIL utilization                  0.810")])


def fail_top_floorplan(root):
    fail_floorplan(root, "check_jaluit_eq", [
        ("check: pass pin sides and layers         every pin on its edge and layer",
         "check: FAIL pin sides and layers         2 misplaced: fe_sample_i[3] fe_sample_i[4]"),
        ("check: pass scan chains", "check: FAIL scan chains")])


def cut_top_floorplan(root):
    path = root / "targets" / "check_jaluit_eq.log"
    path.write_text("\n".join(path.read_text().splitlines()[:4]) + "\n")


def fail_scan_slice(root):
    edit(root, "scan/slice.log", "scan: PASS\nscan: 978 of 978 scan flops flushed\n",
         "scan: FAIL chain 2 does not repeat its input\nscan: FAIL\n")


def short_scan_top(root):
    edit(root, "netsim/scan_top.log", "scan: 6786 of 6786", "scan: 6785 of 6786")


def fail_xsim_top(root):
    edit(root, "netsim/xsim_top.log", "xsim_unknown_outputs 0\nxsim: PASS", "xsim_unknown_outputs 3\nxsim: FAIL")


def issue_case(root):
    fail_signoff(root, "tap_slice")
    fail_signoff(root, "jaluit_eq", check="drc")
    fail_flat(root)
    fail_slice_floorplan(root)
    fail_top_floorplan(root)


SLICE_SIGNOFF = "sign-off, tap_slice"
TOP_SIGNOFF = "sign-off, jaluit_eq"
FLAT = "flat timing, both levels"

# Fault, what it does to a copy of the good case, and the rows that must then be missed
CASES = [
    ("signoff_fail_slice", lambda root: fail_signoff(root, "tap_slice"), [SLICE_SIGNOFF]),
    ("signoff_partial_top", lambda root: fail_signoff(root, "jaluit_eq", "PARTIAL", None, ("drc", "lvs")),
     [TOP_SIGNOFF]),
    ("signoff_missing_top", lambda root: (root / "signoff/jaluit_eq/report.json").unlink(),
     [TOP_SIGNOFF, "static IR drop, both levels"]),
    ("signoff_ir_failed", lambda root: fail_signoff(root, "jaluit_eq", check="ir"),
     [TOP_SIGNOFF, "static IR drop, both levels"]),
    ("flat_failed", fail_flat, [FLAT]),
    ("flat_cut", lambda root: edit(root, "flat/result.log", "flat: 4 of 4 sessions passed\nflat: PASS\n", ""), [FLAT]),
    ("floorplan_slice", fail_slice_floorplan,
     ["floorplan check, tap_slice, final", "floorplan check, tap_slice, placed", "slice utilization"]),
    ("floorplan_top", fail_top_floorplan, ["floorplan check, jaluit_eq, final"]),
    ("floorplan_top_cut", cut_top_floorplan, ["floorplan check, jaluit_eq, final", "spine utilization"]),
    ("floorplan_placed_missing", lambda root: (root / "targets/check_jaluit_eq_placed.log").unlink(),
     ["floorplan check, jaluit_eq, placed", "spine utilization"]),
    ("scan_failed_slice", fail_scan_slice, ["full scan, tap_slice"]),
    ("scan_short_top", short_scan_top, ["full scan, jaluit_eq"]),
    ("scan_missing_top", lambda root: (root / "netsim/scan_top.log").unlink(), ["full scan, jaluit_eq"]),
    ("xsim_failed_top", fail_xsim_top, ["no unknown output after reset, jaluit_eq"]),
    ("xsim_missing_slice", lambda root: (root / "netsim/xsim_slice.log").unlink(),
     ["no unknown output after reset, tap_slice"]),
    ("signoff_and_flat_and_floorplans", issue_case,
     [SLICE_SIGNOFF, TOP_SIGNOFF, FLAT, "floorplan check, tap_slice, final", "floorplan check, tap_slice, placed",
      "slice utilization", "floorplan check, jaluit_eq, final"]),
]

# Kept exit statuses of the steps of make signoff, and the steps that must be named as failed
STEPS = ["signoff-slice", "signoff-top", "flat-timing", "scan-sim-slice", "scan-sim-top", "xsim-slice", "xsim-top",
         "antenna-strict", "targets"]
STATUS_CASES = [
    ("all_passed", {}, []),
    ("scan_top_failed", {"scan-sim-top": "2"}, ["scan-sim-top"]),
    ("xsim_slice_missing", {"xsim-slice": None}, ["xsim-slice"]),
    ("signoff_top_unreadable", {"signoff-top": ""}, ["signoff-top"]),
    ("levels_flat_targets", {"signoff-slice": "1", "signoff-top": "1", "flat-timing": "2", "targets": "1"},
     ["signoff-slice", "signoff-top", "flat-timing", "targets"]),
]


def run_targets(script, root):
    environment = {"BUILD_DIR": str(root), "PATH": "/usr/bin:/bin"}
    result = subprocess.run([sys.executable, script], env=environment, capture_output=True, text=True)
    missed = re.findall(r"^targets: MISS (.+?): ", result.stdout, re.M)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines[-1] if lines else "", missed, result.stdout + result.stderr


def targets_cases(script, work):
    failed = 0
    root = work / "good"
    shutil.copytree(GOOD, root)
    status, verdict, missed, output = run_targets(script, root)
    if status == 0 and verdict == "targets: PASS" and not missed:
        print("targets-test: pass good: the table passed")
    else:
        print(f"targets-test: FAIL good: exit {status}, '{verdict}', missed {missed}")
        print(output[-2000:])
        failed += 1
    for name, fault, expected in CASES:
        root = work / name
        shutil.copytree(GOOD, root)
        fault(root)
        status, verdict, missed, output = run_targets(script, root)
        if status == 1 and verdict == "targets: FAIL" and sorted(missed) == sorted(expected):
            print(f"targets-test: pass {name}: exit 1, missed {'; '.join(missed)}")
        else:
            print(f"targets-test: FAIL {name}: exit {status}, '{verdict}', missed {missed or 'nothing'}, "
                  f"expected {expected}")
            failed += 1
    return failed


def status_cases(work):
    failed = 0
    for name, statuses, expected in STATUS_CASES:
        folder = work / f"status_{name}"
        folder.mkdir()
        for step in STEPS:
            value = statuses.get(step, "0")
            if value is not None:
                (folder / step).write_text(value + "\n" if value else "")
        result = subprocess.run(["make", "--no-print-directory", "-s", "signoff-status", f"STATUS_DIR={folder}"],
                                capture_output=True, text=True)
        lines = result.stdout.strip().splitlines()
        verdict = lines[-1] if lines else ""
        if expected:
            named = verdict.split("failed:")[-1].split() if verdict.startswith("signoff: FAIL") else []
            ok = result.returncode != 0 and named == expected
        else:
            ok = result.returncode == 0 and verdict == "signoff: PASS, every step passed"
        if ok:
            print(f"targets-test: pass status {name}: exit {result.returncode}, '{verdict}'")
        else:
            print(f"targets-test: FAIL status {name}: exit {result.returncode}, '{verdict}', expected {expected or 'PASS'}")
            print(result.stdout[-1500:] + result.stderr[-500:])
            failed += 1
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--script", default="scripts/targets.py")
    arguments = parser.parse_args()
    with tempfile.TemporaryDirectory() as name:
        work = pathlib.Path(name)
        print(f"targets-test: {arguments.script} on the good case and {len(CASES)} bad copies")
        failed = targets_cases(arguments.script, work)
        print(f"targets-test: make signoff-status on {len(STATUS_CASES)} sets of exit statuses")
        failed += status_cases(work)
    total = 1 + len(CASES) + len(STATUS_CASES)
    print(f"targets-test: {total - failed} passed, {failed} failed")
    print("targets-test: PASS" if failed == 0 else "targets-test: FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
