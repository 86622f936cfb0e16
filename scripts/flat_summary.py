#!/usr/bin/env python3
# Flat timing summary

import csv
import os
import pathlib
import sys

SESSIONS = ["func_slow", "func_fast", "shift_slow", "shift_fast"]


def session_verdict(folder):
    log = folder / "session.log"
    status = folder / "status"
    if not log.is_file() or not status.is_file():
        return "FAIL", ["no session log or exit status"]
    lines = log.read_text().splitlines()
    verdicts = [line for line in lines if line in ("flat: PASS", "flat: FAIL")]
    code = status.read_text().strip()
    notes = [line for line in lines if line.startswith("flat: ") and line not in verdicts]
    if not verdicts:
        return "FAIL", [f"session stopped with exit status {code} and no verdict"] + lines[-15:]
    verdict = verdicts[-1].split()[1]
    if (verdict == "PASS") != (code == "0"):
        return "FAIL", [f"verdict {verdict} disagrees with exit status {code}"] + notes
    missing = [name for name in ("ports.txt", "ports.csv", "figures.txt") if not (folder / name).is_file()]
    if verdict == "PASS" and missing:
        return "FAIL", [f"session passed without {', '.join(missing)}"] + notes
    return verdict, notes


COLUMNS = ["mode", "corner", "check", "instance", "port", "bit", "direction", "port_group", "budget_ns",
           "budget_source", "flat_outside_delay_ns", "margin_ns", "flat_slack_ns", "status"]


def read_rows(folder):
    table = folder / "ports.csv"
    if not table.is_file():
        return None, f"no {table}"
    with table.open() as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            return None, f"{table} has columns {reader.fieldnames}"
        return list(reader), None


def number(text):
    return float(text) if text != "" else None


def worst_rows(rows):
    # Keep the bit of least margin of each port group and instance, or its status where none was timed
    groups = {}
    for row in rows:
        key = (row["port_group"], row["instance"])
        group = groups.setdefault(key, {"worst": None, "slack": None, "misses": 0, "bits": 0, "statuses": set(),
                                        "budget": row["budget_ns"]})
        group["bits"] += 1
        group["statuses"].add(row["status"])
        if row["status"] == "MISS":
            group["misses"] += 1
        margin = number(row["margin_ns"])
        slack = number(row["flat_slack_ns"])
        if slack is not None and (group["slack"] is None or slack < group["slack"]):
            group["slack"] = slack
        if margin is not None and (group["worst"] is None or margin < number(group["worst"]["margin_ns"])):
            group["worst"] = row
    return groups


def summary_lines(session, rows):
    mode, corner = session.split("_")
    check = rows[0]["check"] if rows else "?"
    lines = [f"{mode} mode, {corner} corner, {check}", ""]
    header = (f"{'port group':<30} {'instance':<9} {'bits':>4} {'worst bit':<20} {'budget':>7} {'delay':>7} "
              f"{'margin':>7} {'slack':>7}  status")
    lines += [header, "-" * len(header)]
    groups = worst_rows(rows)
    for (group_name, instance) in sorted(groups):
        group = groups[(group_name, instance)]
        worst = group["worst"]
        slack = f"{group['slack']:7.3f}" if group["slack"] is not None else f"{'-':>7}"
        if worst is None:
            status = " and ".join(sorted(group["statuses"]))
            lines.append(f"{group_name:<30} {instance:<9} {group['bits']:>4} {'-':<20} {float(group['budget']):7.3f} "
                         f"{'-':>7} {'-':>7} {slack}  {status}")
            continue
        status = "ok" if not group["misses"] else f"over budget in {group['misses']} of {group['bits']} bits"
        if group["statuses"] == {"figure only"}:
            status = "figure only" + (", over budget" if float(worst["margin_ns"]) < -1e-4 else "")
        lines.append(f"{group_name:<30} {instance:<9} {group['bits']:>4} {worst['bit']:<20} "
                     f"{float(worst['budget_ns']):7.3f} {float(worst['flat_outside_delay_ns']):7.3f} "
                     f"{float(worst['margin_ns']):7.3f} {slack}  {status}")
    return lines


def write_tables(root, tables):
    # Write every session's rows into one table and check that each covers the same port bits
    problems = []
    keys = {}
    with (root / "ports.csv").open("w", newline="") as handle:
        writer = csv.DictWriter(handle, COLUMNS)
        writer.writeheader()
        for session, rows in tables.items():
            writer.writerows(rows)
            keys[session] = {(row["instance"], row["bit"]) for row in rows}
    reference = set().union(*keys.values()) if keys else set()
    instances = {instance for instance, _ in reference}
    if len(instances) != 4:
        problems.append(f"the tables hold {len(instances)} instances, not 4")
    for session, bits in keys.items():
        if bits != reference:
            problems.append(f"session {session} lacks {len(reference - bits)} of {len(reference)} port bits")
    rows = sum(len(rows) for rows in tables.values())
    print(f"flat: wrote {rows} rows, {len(reference)} port bits in {len(tables)} sessions, to {root / 'ports.csv'}")

    # Write the worst port of each port group and instance
    run = os.environ.get("FLAT_RUN") or "not named (set FLAT_RUN)"
    lines = ["Slice ports in the flat design, worst port per port group and instance",
             f"Generated by make flat-timing (scripts/flat_timing.tcl, scripts/flat_summary.py), run {run}",
             "Budget, delay outside the slice, margin to the budget and flat slack in ns. Each row of",
             f"{root / 'ports.csv'} is one port bit of one instance in one session.",
             "In scan shift the functional ports are figures only, because every scan flop takes its scan input.",
             ""]
    excerpt = lines[:2] + [
        "Excerpt for runs/flat_ports.txt: both mission-mode sessions in full, and in scan shift the scan ports,",
        "reset and scan enable, which that mode judges. Budget, delay outside the slice, margin to the budget",
        "and flat slack in ns.", ""]
    for session, session_rows in tables.items():
        section = summary_lines(session, session_rows) + [""]
        lines += section
        if session.startswith("shift"):
            section = [line for line in section if not line.startswith(("cfg", "chain", "err", "psum", "slice"))]
        excerpt += section
    (root / "summary.txt").write_text("\n".join(lines))
    (root / "excerpt.txt").write_text("\n".join(excerpt).rstrip() + "\n")
    print("\n".join(lines))
    return problems


def main():
    root = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/flat")
    failed = []
    tables = {}
    for name in SESSIONS:
        folder = root / name
        print(f"flat: session {name.replace('_', ' ')}")

        # Print the table and the figures of the session
        table = folder / "ports.txt"
        if table.is_file():
            print(table.read_text(), end="")
        figures = folder / "figures.txt"
        if figures.is_file():
            print(figures.read_text(), end="")

        # Print the misses and the verdict of the session
        verdict, notes = session_verdict(folder)
        for note in notes:
            print(note)
        print(f"flat: session {name.replace('_', ' ')} {verdict}")
        print()
        if verdict != "PASS":
            failed.append(name)

        # Keep the session's rows for the joint table
        rows, problem = read_rows(folder)
        if rows is None:
            print(f"flat: session {name.replace('_', ' ')} has no port table: {problem}")
            if name not in failed:
                failed.append(name)
        else:
            tables[name] = rows

    problems = write_tables(root, tables) if tables else ["no session wrote a port table"]
    for problem in problems:
        print(f"flat: {problem}")

    if failed:
        print(f"flat: {len(failed)} of {len(SESSIONS)} sessions failed: {' '.join(failed)}")
    if failed or problems:
        print("flat: FAIL")
        return 1
    print(f"flat: {len(SESSIONS)} of {len(SESSIONS)} sessions passed")
    print("flat: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
