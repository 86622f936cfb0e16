#!/usr/bin/env python3
# Strict antenna summary

import argparse
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

# Ratios that may stand over the kit's limit, by that limit. The sign-off command's notes (closing, section
# ihp-sg13g2) let a ratio up to 220 stand against the limit of 200; every other rule has no allowance, so any
# marker of it fails.
ALLOWANCE = {200.0: 220.0}

# Edits that make the kit's deck strict, which the generated deck must hold
STRICT_EDITS = ["put('has_diode', 0)", '{ "d" => diode, var =>', "area(d) > 0.16 ? 0 : area(#{var})",
                "script_dir = '"]

TIMEOUT_CODES = {"124": "timed out", "137": "killed after the time-out"}


class Failure(Exception):
    pass


def read_rules(deck):
    # Take the rule names and the ratio that each cumulative rule compares from the deck's own text
    if not deck.is_file():
        raise Failure(f"{deck} is missing")
    text = deck.read_text()
    missing = [edit for edit in STRICT_EDITS if edit not in text]
    if missing:
        raise Failure(f"{deck} lacks the strict edits {missing}")
    metals = re.findall(r"\{ met_name: '(\w+)',\s*ratio: \"(\w+)\"", text)
    vias = re.findall(r"\{ via_name: '(\w+)',\s*ratio: \"(\w+)\"", text)
    outputs = [match[1] for match in re.findall(r"\.output\((['\"])(.+?)\1", text)]
    if not metals or not vias or not outputs:
        raise Failure(f"{deck} has no metal steps, via steps or outputs")

    rules = {}
    for name in outputs:
        if "#{met_name}" in name:
            rules.update((name.replace("#{met_name}", metal), ratio) for metal, ratio in metals)
        elif "#{via_name}" in name:
            rules.update((name.replace("#{via_name}", via), ratio) for via, ratio in vias)
        elif "#{" in name:
            raise Failure(f"{deck} names an output {name} that cannot be expanded")
        else:
            rules[name] = None
    return rules


def parse_values(item, path):
    # Split an item's values into its tagged figures and its shapes
    figures = {}
    shapes = []
    for value in item.findall("values/value"):
        text = (value.text or "").strip()
        tagged = re.fullmatch(r"\[#(\w+)\] (?:float|int): (\S+)", text)
        shape = re.fullmatch(r"([a-z][a-z-]*): (.*)", text)
        if tagged:
            try:
                figures[tagged.group(1)] = float(tagged.group(2))
            except ValueError:
                raise Failure(f"{path}: value {text!r} is not a number")
        elif shape:
            shapes.append(shape.group(2))
        else:
            raise Failure(f"{path}: cannot parse value {text!r}")
    return figures, shapes


def location(shapes):
    # Give the centre of a marker's shapes
    points = [(float(x), float(y)) for shape in shapes for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+)", shape)]
    if not points:
        return "no shape"
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return f"({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f}) um"


def read_report(path, level, rules):
    # Read a level's limits and markers, refusing a report that is not whole
    if not path.is_file():
        raise Failure(f"no report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"cannot parse {path}: {error}")
    if root.tag != "report-database":
        raise Failure(f"{path} is no report database")
    top = (root.findtext("top-cell") or "").strip()
    if top != level:
        raise Failure(f"{path} was run on top cell {top!r}, not {level}")

    # Read each rule's limit from its description
    limits = {}
    for category in root.findall("categories/category"):
        name = (category.findtext("name") or "").strip()
        description = (category.findtext("description") or "").strip()
        number = re.search(r"(\d+(?:\.\d+)?)\.?$", description)
        limits[name] = float(number.group(1)) if number else None
    absent = [rule for rule in rules if rule not in limits]
    if absent:
        raise Failure(f"{path} lacks the rules {absent}")

    # Collect the markers of each rule
    markers = {rule: [] for rule in limits}
    for item in root.findall("items/item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        if rule not in markers:
            raise Failure(f"{path} has a marker of unknown rule {rule!r}")
        figures, shapes = parse_values(item, path)
        cell = (item.findtext("cell") or "").strip()
        markers[rule].append({"figures": figures, "where": f"{location(shapes)} in {cell}"})
    return limits, markers


def run_note(folder, level):
    # Return the klayout run's exit status, wall time and peak memory, failing on a run that did not end well
    status_file = folder / f"{level}.status"
    if not status_file.is_file():
        raise Failure(f"no exit status {status_file} of the klayout run")
    code = status_file.read_text().strip()
    if code != "0":
        reason = TIMEOUT_CODES.get(code, "failed")
        raise Failure(f"klayout run {reason} with exit status {code!r} (see {folder / (level + '.log')})")
    time_file = folder / f"{level}.time"
    if not time_file.is_file():
        return "klayout exit 0, no run time recorded"
    text = time_file.read_text()
    wall = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)", text)
    peak = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    wall_text = wall.group(1) if wall else "unknown"
    peak_text = f"{int(peak.group(1)) / 1048576:.2f} GiB" if peak else "unknown"
    return f"klayout exit 0, wall {wall_text}, peak memory {peak_text}"


def judge(limit, ratio_tag, marker):
    # Return whether a marker may stand, and why
    if ratio_tag is None:
        return False, "no ratio reported for this rule, so no allowance applies"
    ratio = marker["figures"].get(ratio_tag)
    if ratio is None:
        return False, f"marker lacks its ratio {ratio_tag}"
    if limit is None:
        return False, f"ratio {ratio:.2f} against no stated limit"
    allowed = ALLOWANCE.get(limit)
    if allowed is None:
        return False, f"ratio {ratio:.2f} against the limit of {limit:g}, which has no allowance"
    if ratio > allowed:
        return False, f"ratio {ratio:.2f} over the allowance of {allowed:g} (limit {limit:g})"
    return True, f"ratio {ratio:.2f} within the allowance of {allowed:g} (limit {limit:g})"


def summarize(folder, level, rules):
    # Print a level's table and figures and return its markers that cannot stand
    print(f"antenna: reading {folder / (level + '.lyrdb')}")
    note = run_note(folder, level)
    limits, markers = read_report(folder / f"{level}.lyrdb", level, rules)
    print(f"antenna: {level} {note}")

    header = f"{'rule':<18} {'markers':>8} {'worst ratio':>12} {'kit limit':>10} {'stands to':>10}"
    print(header)
    print("-" * len(header))
    over = []
    standing = []
    for rule in limits:
        limit = limits[rule]
        ratio_tag = rules.get(rule)
        found = markers[rule]
        ratios = [marker["figures"][ratio_tag] for marker in found if ratio_tag in marker["figures"]]
        worst = f"{max(ratios):.2f}" if ratios else "-"
        limit_text = f"{limit:g}" if limit is not None else "-"
        allowed_text = f"{ALLOWANCE[limit]:g}" if limit in ALLOWANCE and ratio_tag else "-"
        print(f"{rule:<18} {len(found):>8} {worst:>12} {limit_text:>10} {allowed_text:>10}")
        for marker in found:
            stands, reason = judge(limit, ratio_tag, marker)
            (standing if stands else over).append(f"{level} {rule} at {marker['where']}: {reason}")

    for rule in limits:
        figure = rule.lower().replace(".", "_")
        print(f"FIGURE antenna_strict_{level}_{figure} {len(markers[rule])}")
    for marker in standing:
        print(f"antenna: stands {marker}")
    return over


def main():
    parser = argparse.ArgumentParser(description="Summarize the strict antenna reports of each level")
    parser.add_argument("--deck", type=pathlib.Path, required=True, help="strict deck that the reports came from")
    parser.add_argument("--dir", type=pathlib.Path, required=True, help="folder of LEVEL.lyrdb and LEVEL.status")
    parser.add_argument("levels", nargs="+", help="levels, each named by its top cell")
    arguments = parser.parse_args()

    # Read the rules from the strict deck
    try:
        rules = read_rules(arguments.deck)
    except Failure as error:
        print(f"antenna: deck: {error}")
        print("antenna: FAIL")
        return 1
    print(f"antenna: {len(rules)} rules in {arguments.deck}")

    # Summarize each level
    over = []
    errors = []
    for level in arguments.levels:
        try:
            over += summarize(arguments.dir, level, rules)
        except Failure as error:
            errors.append(f"{level}: {error}")

    # List what cannot stand
    for marker in over:
        print(f"antenna: over {marker}")
    for error in errors:
        print(f"antenna: {error}")
    if over or errors:
        print("antenna: FAIL")
        return 1
    print("antenna: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
