#!/usr/bin/env python3
# Flat timing summary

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


def main():
    root = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/flat")
    failed = []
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

    if failed:
        print(f"flat: {len(failed)} of {len(SESSIONS)} sessions failed: {' '.join(failed)}")
        print("flat: FAIL")
        return 1
    print(f"flat: {len(SESSIONS)} of {len(SESSIONS)} sessions passed")
    print("flat: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
