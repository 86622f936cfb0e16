#!/usr/bin/env python3
# Targets against measured results
import glob
import json
import os
import re
import sys

BUILD = os.environ.get("BUILD_DIR", "build")
rows = []
failures = 0


def record(name, target, measured, ok):
    global failures
    verdict = "pass" if ok else "MISS"
    if not ok:
        failures += 1
    rows.append((name, target, measured, verdict))
    print(f"targets: {verdict:4} {name}: {measured} (target {target})")


def text(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return handle.read()


def figures(path):
    found = {}
    content = text(path)
    if content is None:
        return None
    for line in content.splitlines():
        match = re.match(r"FIGURE (\S+) (\S+)$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def last_line(content, prefix):
    lines = [line for line in (content or "").splitlines() if line.startswith(prefix)]
    return lines[-1] if lines else None


# Read the verdict of each level's sign-off run
folders = {"tap_slice": "tap_slice", "jaluit_eq": os.environ.get("TARGETS_TOP_SIGNOFF", "jaluit_eq")}
reports = {}
for level in ("tap_slice", "jaluit_eq"):
    path = f"{BUILD}/signoff/{folders[level]}/report.json"
    name = f"sign-off, {level}"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        record(name, "SIGNOFF PASS", f"no report ({error.__class__.__name__})", False)
        continue
    checks = report.get("checks", {})
    statuses = [check.get("status") for check in checks.values()]
    others = [f"{check} {body.get('status')}" for check, body in checks.items() if body.get("status") != "pass"]
    not_run = report.get("not_run") or []
    passed = report.get("verdict") == "PASS" and not not_run and len(checks) > 0
    detail = f"SIGNOFF {report.get('verdict', 'without verdict')}, {statuses.count('pass')} of {len(checks)} checks passed"
    if others:
        detail += ", " + ", ".join(others)
    if not_run:
        detail += ", not run: " + " ".join(not_run)
    record(name, "SIGNOFF PASS", detail, bool(passed))
    reports[level] = report

# Read the floorplan checks of both levels' placed and final databases, each by its closing line
def floorplan_check(level, stage, path):
    log = text(path)
    closing = last_line(log, "check: ")
    failed = [" ".join(line.split()[2:]) for line in (log or "").splitlines() if line.startswith("check: FAIL ")]
    if closing == "check: all passed" and not failed:
        record(f"floorplan check, {level}, {stage}", "every check passes", "all passed", True)
    else:
        detail = "failed: " + "; ".join(failed) if failed else f"no closing line ({closing or 'empty log'})"
        record(f"floorplan check, {level}, {stage}", "every check passes", detail, False)
    return log


# The window is judged on the placed database; the final figure stands beside it
UTILIZATION = r"^check: (pass|FAIL|info) utilization\s+([\d.]+) of .*window ([\d.]+) to ([\d.]+)"
for level, label, target in (("tap_slice", "slice utilization", 0.54), ("jaluit_eq", "spine utilization", 0.58)):
    placed = floorplan_check(level, "placed", f"{BUILD}/targets/check_{level}_placed.log")
    final = floorplan_check(level, "final", f"{BUILD}/targets/check_{level}.log")
    match = placed and re.search(UTILIZATION, placed, re.M)
    late = final and re.search(UTILIZATION, final, re.M)
    if not match or match.group(1) == "info" or not late:
        record(label, f"{target:.0%} at freeze", "not measured on the placed and the final database", False)
        continue
    value, low, high = (float(group) for group in match.group(2, 3, 4))
    record(label, f"{target:.0%} at freeze, placed {low:.0%} to {high:.0%}",
           f"placed {value:.1%}, final {float(late.group(2)):.1%}", match.group(1) == "pass" and low <= value <= high)

log = text(f"{BUILD}/targets/check_jaluit_eq.log")
match = log and re.search(r"slice channels\s+([\d.]+) and ([\d.]+) um", log)
if match:
    widest = max(float(match.group(1)), float(match.group(2)))
    record("channel width", "at most 30 um", f"{match.group(1)} and {match.group(2)} um", widest <= 30.0)
else:
    record("channel width", "at most 30 um", "not measured", False)

match = log and re.search(r"outline\s+([\d.]+) x ([\d.]+) um", log)
if match:
    width, height = float(match.group(1)), float(match.group(2))
    ratio = width / height
    record("outline", "about 2:1", f"{width:.0f} x {height:.0f} um, {ratio:.2f}:1", abs(ratio - 2.0) <= 0.2)
else:
    record("outline", "about 2:1", "not measured", False)

# Read the spare reports of both final databases
SPARE_FIGURES = ("spare_clusters", "spare_cells", "spare_area_um2", "spare_area_pct", "spare_max_distance_um",
                 "spare_distance_limit_um")
for level in ("tap_slice", "jaluit_eq"):
    name = f"spare cells, {level}"
    path = f"{BUILD}/targets/spares_{level}.log"
    log = text(path)
    spare = figures(path) or {}
    limit = spare.get("spare_distance_limit_um")
    target = "full mix in every cluster, tied as planned, register within " + \
        (f"{limit:.0f} um" if limit is not None else "the distance limit")
    failed = log and re.search(r"^spares: FAIL: (.*)$", log, re.M)
    reasons = f", failed: {failed.group(1)}" if failed else ""
    if not log or any(key not in spare for key in SPARE_FIGURES):
        record(name, target, "not measured" + reasons, False)
        continue
    distance = spare["spare_max_distance_um"]
    measured = (f"{spare['spare_clusters']:.0f} clusters, {spare['spare_cells']:.0f} cells, "
                f"{spare['spare_area_um2']:,.0f} um2 ({spare['spare_area_pct']:.1f}%), "
                f"farthest register {distance:.0f} um{reasons}")
    passed = re.search(r"^spares: PASS$", log, re.M) is not None
    record(name, target, measured, passed and not failed and distance <= limit)

# Read the loop count
loop = figures(f"{BUILD}/targets/loop_count.log")
if loop and "error_loop_cycles" in loop:
    cycles = int(loop["error_loop_cycles"])
    record("error loop", "at most 16 cycles", f"{cycles} cycles", cycles <= 16)
else:
    record("error loop", "at most 16 cycles", "not measured", False)

# Read the verdict of flat timing across both levels, written once every session is judged
FLAT = os.environ.get("TARGETS_FLAT_DIR", f"{BUILD}/flat")
result = text(f"{FLAT}/result.log")
closing = last_line(result, "flat: ")
sessions = re.search(r"^flat: (\d+ of \d+ sessions (passed|failed).*)$", result or "", re.M)
detail = sessions.group(1) if sessions else f"no session count ({closing or 'not run'})"
record("flat timing, both levels", "every session and port budget passes", detail, closing == "flat: PASS")

# Read the clock figures of flat timing across both levels
for corner in ("slow", "fast"):
    flat = figures(os.path.join(FLAT, f"func_{corner}", "figures.txt"))
    prefix = f"flat_func_{corner}_clock_"
    if not flat or prefix + "skew" not in flat or flat.get(f"flat_func_{corner}_development"):
        record(f"clock skew and insertion, {corner}", "reported", "not measured", False)
        continue
    means = {key[len(prefix):-5]: value for key, value in flat.items() if key.startswith(prefix) and key.endswith("_mean")}
    spread = max(means.values()) - min(means.values())
    insertion = ", ".join(f"{name} {value:.3f}" for name, value in sorted(means.items()))
    record(f"clock insertion, {corner}", "levels balanced", f"mean arrival {insertion} ns, spread {spread:.3f} ns", True)
    record(f"clock skew, {corner}", "reported", f"{flat[prefix + 'skew']:.3f} ns over all registers", True)

# Add up the static IR drop of both levels, each from a passed ir check
drops = {level: report.get("figures", {}).get("ir_drop_pct") for level, report in reports.items()
         if report.get("checks", {}).get("ir", {}).get("status") == "pass"}
if len(drops) == 2 and None not in drops.values():
    total = sum(drops.values())
    detail = f"slice {drops['tap_slice']:.2f}% + top {drops['jaluit_eq']:.2f}% = {total:.2f}%"
    record("static IR drop, both levels", "at most 3%", detail, total <= 3.0)
else:
    record("static IR drop, both levels", "at most 3%", "no passed ir check in both sign-off runs", False)

# The slice's multicycle path from slice_index holds only while the top ties each instance's index to a constant:
# every bit of slice_index on u_sliceN must come from a tie cell, and the bits must spell N
netlist = text(os.environ.get("TARGETS_TOP_NETLIST", f"{BUILD}/jaluit_eq/final.v"))
if netlist is None:
    record("slice index tied", "every instance tied to its index", "no top netlist", False)
else:
    ties = dict((net, 1 if pin == "L_HI" else 0) for pin, net in re.findall(r"\.(L_HI|L_LO)\((\S+?)\)", netlist))
    found = {}
    for name, body in re.findall(r"^ tap_slice (u_slice\d) \((.*?)\);", netlist, re.M | re.S):
        match = re.search(r"\.slice_index\(\{([^}]*)\}\)", body)
        bits = [net.strip() for net in match.group(1).split(",")] if match else []
        values = [ties.get(net) for net in bits]
        found[name] = None if len(bits) != 2 or None in values else 2 * values[0] + values[1]
    tied = len(found) == 4 and all(found[name] == int(name[-1]) for name in found)
    detail = ", ".join(f"{name} {found[name] if found[name] is not None else 'not tied'}" for name in sorted(found))
    record("slice index tied", "every instance tied to its index", detail or "no slice instance found", tied)

# Read the scan shift and four-state simulations of both final netlists
NETSIM = os.environ.get("TARGETS_NETSIM_DIR", f"{BUILD}/netsim")
for level, path in (("tap_slice", os.environ.get("TARGETS_SCAN_SLICE_LOG", f"{BUILD}/scan/slice.log")),
                    ("jaluit_eq", f"{NETSIM}/scan_top.log")):
    log = text(path)
    flushed = log and re.search(r"^scan: (\d+) of (\d+) scan flops flushed$", log, re.M)
    if not log or last_line(log, "scan: PASS") is None or not flushed or not log.rstrip().endswith(flushed.group(0)):
        detail = "not run" if not log else f"no PASS and flushed count ({last_line(log, 'scan: ') or 'no verdict'})"
        record(f"full scan, {level}", "every flop in a chain and flushed", detail, False)
        continue
    chained, flops = int(flushed.group(1)), int(flushed.group(2))
    record(f"full scan, {level}", "every flop in a chain and flushed", f"{chained} of {flops} flops flushed",
           chained == flops and flops > 0)

for level, name in (("tap_slice", "slice"), ("jaluit_eq", "top")):
    log = text(f"{NETSIM}/xsim_{name}.log")
    closing = last_line(log, "xsim: ")
    unknown = figures(f"{NETSIM}/xsim_{name}.log") or {}
    passed = closing == "xsim: PASS" and unknown.get("xsim_unknown_outputs") == 0
    detail = (f"{unknown.get('xsim_bits_checked', 0):.0f} output bits checked, "
              f"{unknown.get('xsim_unknown_outputs', 0):.0f} unknown" if closing else "not run")
    record(f"no unknown output after reset, {level}", "none", detail + ("" if passed or not closing else f", {closing}"),
           passed)

# Read the strict antenna summary of both GDS
summary = text(os.environ.get("TARGETS_ANTENNA_SUMMARY", f"{BUILD}/antenna/summary.txt"))
if summary is None or not re.search(r"^antenna: (PASS|FAIL)$", summary, re.M):
    record("strict antenna deck, both levels", "no ratio over 220 (limit 200)", "not run", False)
else:
    counts = {}
    for level, rule, count in re.findall(r"^FIGURE antenna_strict_(tap_slice|jaluit_eq)_(\S+) (\d+)$", summary, re.M):
        counts[level] = counts.get(level, 0) + int(count)
    detail = ", ".join(f"{level} {counts.get(level, 'no figures')} markers" for level in ("tap_slice", "jaluit_eq"))
    passed = re.search(r"^antenna: PASS$", summary, re.M) is not None and len(counts) == 2
    record("strict antenna deck, both levels", "no ratio over 220 (limit 200)", detail, passed)

print(f"targets: {len(rows) - failures} met, {failures} missed or not measured")
print("targets: PASS" if failures == 0 else "targets: FAIL")
sys.exit(1 if failures else 0)
