#!/usr/bin/env python3
# ===========================================================================
# route_shift.py : clock balance route shift from the routed clock report
# ===========================================================================

import argparse
import csv
import re
import sys

SECTION = re.compile(r"^(?P<title>.*?), (?P<clock>core_clk|scan_clk) at SS$")
ROW = re.compile(r"^\s+(?P<group>top|lane\d)\s+(?P<values>[-\d. ]+?)\s+(?P<pin>[-\d.]+)\s*$")
TABLES = {"core_clk": "clock_balance_route_shift", "scan_clk": "clock_balance_route_shift_scan"}


def read_planned(path):
    """Late windows {clock: {group: (lo, hi)}} of the balance stage's last round."""
    windows = {}
    clock = None
    with open(path) as handle:
        for line in handle:
            match = SECTION.match(line.rstrip())
            if match:
                clock = match["clock"] if match["title"].startswith("after round") else None
                if clock:
                    windows[clock] = {}
                continue
            match = ROW.match(line)
            if clock and match:
                values = [float(value) for value in match["values"].split()]
                if len(values) != 4:
                    raise ValueError(f"{path}: unparsed row: {line.rstrip()}")
                windows[clock][match["group"]] = (values[2], values[3])
    for clock in TABLES:
        if not windows.get(clock):
            raise ValueError(f"{path}: no round of {clock}")
    return windows


def read_routed(path, clock):
    """Late windows {group: (lo, hi)} of a clock's sinks in the clock report."""
    windows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["clock"] != clock:
                continue
            late = float(row["late_ps"])
            low, high = windows.get(row["scope"], (1e9, -1e9))
            windows[row["scope"]] = (min(low, late), max(high, late))
    if not windows:
        raise ValueError(f"{path}: no sink of {clock}")
    return windows


def read_table(path, name):
    text = open(path).read()
    match = re.search(r"set %s \{([^}]*)\}" % name, text)
    if not match:
        raise ValueError(f"{path}: no {name}")
    words = match[1].split()
    return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--planned", required=True, help="the balance stage's report")
    parser.add_argument("--func", required=True, help="sinks of the routed top at SS, functional")
    parser.add_argument("--shift", required=True, help="sinks of the routed top at SS, shift")
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    try:
        planned = read_planned(args.planned)
        routed = {"core_clk": read_routed(args.func, "core_clk"), "scan_clk": read_routed(args.shift, "scan_clk")}
        tables = {clock: read_table(args.settings, name) for clock, name in TABLES.items()}
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        return 1

    # Each group moves by the error of its late window's middle
    for clock, name in TABLES.items():
        print(f"{clock} late window middle: group, planned, routed, error, table, new table")
        new = {}
        for group, old in tables[clock].items():
            if group not in planned[clock] or group not in routed[clock]:
                print(f"FAIL  {clock} {group} is missing from a report")
                return 1
            plan = sum(planned[clock][group]) / 2
            made = sum(routed[clock][group]) / 2
            new[group] = old + made - plan
            print(f"  {group:6s} {plan:8.1f} {made:8.1f} {made - plan:+7.1f} {old:7.1f} {new[group]:7.1f}")
        print(f"set {name} {{")
        print("  " + " ".join(f"{group} {value:.1f}" for group, value in new.items()))
        print("}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
