#!/usr/bin/env python3
# ===========================================================================
# clock_report.py : insertion, skew and tx clock spread
# ===========================================================================

import argparse
import sys
from pathlib import Path

from tables import Table, Unreadable, limit, load_limits, ps, read_table, session_problems, stop

TIMES = ("early_ps", "late_ps")


def skew(sinks):
    """Largest spread of the sinks' arrivals, early against early and late against late."""
    spreads = []
    for side in TIMES:
        times = [sink[side] for sink in sinks]
        spreads.append(max(times) - min(times))
    return max(spreads)


def latest(sinks):
    return max(sinks, key=lambda sink: sink["late_ps"])


def pin_of(pins, scope, role):
    found = [pin for pin in pins if pin["scope"] == scope and pin["role"] == role]
    if len(found) != 1:
        raise Unreadable(f"{len(found)} entries for the {role} of {scope}")
    return found[0]


def sinks_of(sinks, clock, scope=None):
    chosen = [sink for sink in sinks if sink["clock"] == clock and (scope is None or sink["scope"] == scope)]
    if not chosen:
        raise Unreadable(f"no sink of {clock} in {scope or 'the design'}")
    return chosen


class Report:
    def __init__(self, table, limits, corner):
        self.table = table
        self.limits = limits
        self.corner = corner

    def at_most(self, row, name, compute):
        row = f"{row}/{self.corner}"
        bound = limit(self.limits, name)
        try:
            value, detail = compute()
        except Unreadable as error:
            self.table.fail(row, str(error))
            return
        self.table.judge(row, ps(value), f"at most {bound:.0f} ps", value <= bound, detail)


def domain_skew(sinks, clock, scope=None):
    chosen = sinks_of(sinks, clock, scope)
    return skew(chosen), f"{len(chosen)} sinks"


def inner_insertion(sinks, pins, clock, scope, pin_role):
    """Latest sink arrival inside a lane, counted from the lane's clock pin."""
    entry = pin_of(pins, scope, pin_role)
    far = latest(sinks_of(sinks, clock, scope))
    return far["late_ps"] - entry["late_ps"], f"{far['pin']}, pin at {entry['late_ps']:.1f} ps"


def tx_clock_insertion(pins, scope):
    """The forwarded clock's pin, counted from the lane's core_clk pin."""
    entry = pin_of(pins, scope, "core_clk_pin")
    out = pin_of(pins, scope, "tx_clk_pin")
    return out["late_ps"] - entry["late_ps"], f"{out['pin']}, core_clk pin at {entry['late_ps']:.1f} ps"


def top_rows(report, sinks, pins, shift_sinks):
    lanes = [f"lane{lane}" for lane in range(8)]

    def all_insertion():
        chosen = sinks_of(sinks, "core_clk")
        far = latest(chosen)
        return far["late_ps"], f"{far['pin']} of {len(chosen)} sinks"
    report.at_most("insertion/core_clk", "core_insertion_ps", all_insertion)

    for scope in lanes:
        report.at_most(f"insertion/core_clk/{scope}_pin", "lane_pin_insertion_ps",
                       lambda scope=scope: (pin_of(pins, scope, "core_clk_pin")["late_ps"], ""))
        report.at_most(f"insertion/core_clk/{scope}_sinks", "lane_inner_insertion_ps",
                       lambda scope=scope: inner_insertion(sinks, pins, "core_clk", scope, "core_clk_pin"))
        report.at_most(f"insertion/core_clk/{scope}_tx_clk", "lane_inner_insertion_ps",
                       lambda scope=scope: tx_clock_insertion(pins, scope))
        report.at_most(f"insertion/rx_clk/{scope}_sinks", "rx_insertion_ps",
                       lambda scope=scope: inner_insertion(sinks, pins, f"rx_clk_{scope[4:]}", scope, "rx_clk_pin"))

    report.at_most("skew/core_clk/top", "domain_skew_ps", lambda: domain_skew(sinks, "core_clk", "top"))
    for scope in lanes:
        report.at_most(f"skew/core_clk/{scope}", "domain_skew_ps",
                       lambda scope=scope: domain_skew(sinks, "core_clk", scope))
        report.at_most(f"skew/rx_clk_{scope[4:]}", "domain_skew_ps",
                       lambda scope=scope: domain_skew(sinks, f"rx_clk_{scope[4:]}", scope))
    report.at_most("skew/apb_clk", "domain_skew_ps", lambda: domain_skew(sinks, "apb_clk"))
    report.at_most("skew/scan_clk/top", "domain_skew_ps", lambda: domain_skew(shift_sinks, "scan_clk", "top"))
    for scope in lanes:
        report.at_most(f"skew/scan_clk/{scope}", "domain_skew_ps",
                       lambda scope=scope: domain_skew(shift_sinks, "scan_clk", scope))
    report.at_most("skew/scan_clk", "domain_skew_ps", lambda: domain_skew(shift_sinks, "scan_clk"))
    report.at_most("skew/core_clk/hierarchy", "core_skew_ps", lambda: domain_skew(sinks, "core_clk"))

    def tx_spread():
        ports = [pin_of(pins, scope, "tx_clk_port") for scope in lanes]
        return skew(ports), "tx_clk[0] to tx_clk[7] at the pins"
    report.at_most("spread/tx_clk", "tx_clock_spread_ps", tx_spread)


def lane_rows(report, sinks, pins, shift_sinks):
    report.at_most("insertion/core_clk/lane_sinks", "lane_inner_insertion_ps",
                   lambda: inner_insertion(sinks, pins, "core_clk", "lane", "core_clk_pin"))
    report.at_most("insertion/core_clk/lane_tx_clk", "lane_inner_insertion_ps",
                   lambda: tx_clock_insertion(pins, "lane"))
    report.at_most("insertion/rx_clk/lane_sinks", "rx_insertion_ps",
                   lambda: inner_insertion(sinks, pins, "rx_clk", "lane", "rx_clk_pin"))
    report.at_most("skew/core_clk/lane", "domain_skew_ps", lambda: domain_skew(sinks, "core_clk", "lane"))
    report.at_most("skew/rx_clk/lane", "domain_skew_ps", lambda: domain_skew(sinks, "rx_clk", "lane"))
    report.at_most("skew/scan_clk/lane", "domain_skew_ps", lambda: domain_skew(shift_sinks, "scan_clk"))


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew table")
    parser.add_argument("--level", choices=("top", "lane"), required=True)
    parser.add_argument("--runs", required=True, help="folder of the CORNER_MODE sessions")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out", required=True, help="table path without suffix")
    args = parser.parse_args()

    try:
        limits = load_limits(args.limits)
    except Unreadable as error:
        stop(str(error))
    runs = Path(args.runs)

    title = "Clock report" if args.level == "top" else "Lane clock report"
    table = Table(f"{title}, insertion and skew at {' and '.join(args.corners)}")
    for corner in args.corners:
        report = Report(table, limits, corner)
        for mode in ("func", "shift"):
            problems = session_problems(runs / f"{corner}_{mode}")
            if problems:
                table.fail(f"session/{corner}/{mode}", "; ".join(problems))
        try:
            sinks = read_table(runs / f"{corner}_func" / "sinks.tsv", numeric=TIMES)
            pins = read_table(runs / f"{corner}_func" / "pins.tsv", numeric=TIMES)
            shift_sinks = read_table(runs / f"{corner}_shift" / "sinks.tsv", numeric=TIMES)
        except Unreadable as error:
            table.fail(f"clocks/{corner}", str(error))
            continue
        if args.level == "top":
            top_rows(report, sinks, pins, shift_sinks)
        else:
            lane_rows(report, sinks, pins, shift_sinks)
    sys.exit(table.finish(args.out))


if __name__ == "__main__":
    main()
