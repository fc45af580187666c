#!/usr/bin/env python3
# ===========================================================================
# clock_report.py : insertion, skew, tx clock offset and spread
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

from tables import Table, Unreadable, limit, load_limits, ps, read_table, session_problems, stop

TIMES = ("early_ps", "late_ps")
LANES = [f"lane{lane}" for lane in range(8)]

# The lane constraints' planned core_clk_tx offsets, e.g. {SS 149 TT 111 FF 91}
OFFSET_TABLE = re.compile(r"^\s*set\s+tx_offsets\s+\{([^}]*)\}", re.MULTILINE)


def planned_offsets(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"planned offsets: {error}")
    found = OFFSET_TABLE.findall(text)
    if len(found) != 1:
        raise Unreadable(f"{path}: {len(found)} tx_offsets tables, expected one")
    fields = found[0].split()
    if not fields or len(fields) % 2:
        raise Unreadable(f"{path}: cannot read tx_offsets '{found[0]}'")
    offsets = {}
    for corner, value in zip(fields[0::2], fields[1::2]):
        try:
            offsets[corner.lower()] = float(value)
        except ValueError:
            raise Unreadable(f"{path}: tx_offsets gives '{value}' for {corner}")
    return offsets


def skew(sinks):
    """Largest spread of the sinks' arrivals, early against early and late against late."""
    spreads = []
    for side in TIMES:
        times = [sink[side] for sink in sinks]
        spreads.append(max(times) - min(times))
    return max(spreads)


def mean(sinks):
    """Mean of the sinks' arrivals, each taken midway between early and late."""
    return sum((sink["early_ps"] + sink["late_ps"]) / 2 for sink in sinks) / len(sinks)


def latest(sinks):
    return max(sinks, key=lambda sink: sink["late_ps"])


def pin_of(pins, scope, role):
    found = [pin for pin in pins if pin["scope"] == scope and pin["role"] == role]
    if len(found) != 1:
        raise Unreadable(f"{len(found)} entries for the {role} of {scope}")
    return found[0]


def sinks_of(sinks, clocks, scope=None):
    chosen = [sink for sink in sinks if sink["clock"] in clocks and (scope is None or sink["scope"] == scope)]
    if not chosen:
        raise Unreadable(f"no sink of {' or '.join(clocks)} in {scope or 'the design'}")
    return chosen


def group_of(group, scope=None, kinds=("register", "gate")):
    chosen = [pin for pin in group if pin["kind"] in kinds and (scope is None or pin["scope"] == scope)]
    if not chosen:
        raise Unreadable(f"no {' or '.join(kinds)} of the tx group in {scope or 'the design'}")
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

    def near(self, row, name, compute):
        """A figure within a tolerance of its target, where compute gives value, target and detail."""
        row = f"{row}/{self.corner}"
        bound = limit(self.limits, name)
        try:
            value, target, detail = compute()
        except Unreadable as error:
            self.table.fail(row, str(error))
            return
        self.table.judge(row, ps(value), f"{target:.0f} ± {bound:g} ps", abs(value - target) <= bound, detail)


def domain_skew(sinks, clocks, scope=None, group=None):
    """Skew of a domain. With the tx group given, every register of it must be among the sinks."""
    chosen = sinks_of(sinks, clocks, scope)
    detail = f"{len(chosen)} sinks"
    if group is not None:
        registers = {pin["pin"] for pin in group_of(group, scope, ("register",))}
        missing = sorted(registers - {sink["pin"] for sink in chosen})
        if missing:
            raise Unreadable(f"{len(missing)} of {len(registers)} tx group registers are no sinks of "
                             f"{' or '.join(clocks)}, {missing[0]} among them")
        detail += f", {len(registers)} of them the tx group"
    return skew(chosen), detail


def inner_insertion(sinks, pins, clock, scope, pin_role, group=()):
    """Latest sink arrival inside a lane, counted from the lane's clock pin, the tx group left out."""
    entry = pin_of(pins, scope, pin_role)
    leave = {pin["pin"] for pin in group}
    chosen = [sink for sink in sinks_of(sinks, (clock,), scope) if sink["pin"] not in leave]
    if not chosen:
        raise Unreadable(f"no sink of {clock} in {scope} outside the tx group")
    far = latest(chosen)
    return far["late_ps"] - entry["late_ps"], f"{far['pin']}, pin at {entry['late_ps']:.1f} ps"


def tx_clock_insertion(pins, scope):
    """The forwarded clock's pin, counted from the lane's core_clk_tx pin: the lane's share, since the top's
    branch up to that pin is counted in the offset and tx group rows."""
    entry = pin_of(pins, scope, "core_clk_tx_pin")
    out = pin_of(pins, scope, "tx_clk_pin")
    return out["late_ps"] - entry["late_ps"], f"{out['pin']}, core_clk_tx pin at {entry['late_ps']:.1f} ps"


def tx_group_insertion(group, pins, scope, origin=None):
    """Latest arrival at the tx group's clock pins, from the clock source or from the lane's pin."""
    far = latest(group_of(group, scope))
    tx_pin = pin_of(pins, scope, "core_clk_tx_pin")
    detail = f"{far['pin']}, core_clk_tx pin at {tx_pin['late_ps']:.1f} ps"
    if origin is None:
        return far["late_ps"], detail
    entry = pin_of(pins, scope, origin)
    return far["late_ps"] - entry["late_ps"], f"{detail}, core_clk pin at {entry['late_ps']:.1f} ps"


def tx_offset(pins, scope, reference, plans, corner):
    """core_clk_tx's arrival at the lane's pin after the reference pin's, each midway between early and late."""
    if corner not in plans:
        raise Unreadable(f"the lane constraints plan no offset for {corner}")
    tx_pin = pin_of(pins, scope, "core_clk_tx_pin")
    entry = pin_of(pins, scope, reference)
    offset = mean([tx_pin]) - mean([entry])
    late = tx_pin["late_ps"] - entry["late_ps"]
    return offset, plans[corner], f"core_clk_tx at {mean([tx_pin]):.1f} ps, {reference[:-4]} at {mean([entry]):.1f} ps, late {late:.1f} ps"


def tx_group_mean(sinks, group, clocks, scope):
    """Mean arrival of the tx group's registers after that of the lane's other sinks."""
    registers = group_of(group, scope, ("register",))
    leave = {pin["pin"] for pin in registers}
    others = [sink for sink in sinks_of(sinks, clocks, scope) if sink["pin"] not in leave]
    if not others:
        raise Unreadable(f"no sink of {' or '.join(clocks)} in {scope} outside the tx group")
    difference = mean(registers) - mean(others)
    return difference, 0.0, f"{len(registers)} tx registers at {mean(registers):.1f} ps, {len(others)} others at {mean(others):.1f} ps"


def top_rows(report, runs, plans):
    sinks, pins, group = runs["func"]
    shift_sinks, shift_pins, shift_group = runs["shift"]
    corner = report.corner

    def all_insertion():
        chosen = sinks_of(sinks, ("core_clk",))
        far = latest(chosen)
        return far["late_ps"], f"{far['pin']} of {len(chosen)} sinks"
    report.at_most("insertion/core_clk", "core_insertion_ps", all_insertion)

    for scope in LANES:
        lane_group = [pin for pin in group if pin["scope"] == scope]
        report.at_most(f"insertion/core_clk/{scope}_pin", "lane_pin_insertion_ps",
                       lambda scope=scope: (pin_of(pins, scope, "core_clk_pin")["late_ps"], ""))
        report.at_most(f"insertion/core_clk/{scope}_sinks", "lane_inner_insertion_ps",
                       lambda scope=scope, lane_group=lane_group:
                       inner_insertion(sinks, pins, "core_clk", scope, "core_clk_pin", lane_group))
        report.at_most(f"insertion/core_clk/{scope}_tx_group", "core_insertion_ps",
                       lambda scope=scope: tx_group_insertion(group, pins, scope))
        report.at_most(f"insertion/core_clk/{scope}_tx_clk", "lane_inner_insertion_ps",
                       lambda scope=scope: tx_clock_insertion(pins, scope))
        report.at_most(f"insertion/rx_clk/{scope}_sinks", "rx_insertion_ps",
                       lambda scope=scope: inner_insertion(sinks, pins, f"rx_clk_{scope[4:]}", scope, "rx_clk_pin"))

    for scope in LANES:
        report.near(f"offset/func/{scope}", "tx_offset_tolerance_ps",
                    lambda scope=scope: tx_offset(pins, scope, "core_clk_pin", plans["func"], corner))
        report.near(f"offset/shift/{scope}", "tx_shift_offset_tolerance_ps",
                    lambda scope=scope: tx_offset(shift_pins, scope, "scan_clk_pin", plans["shift"], corner))
        report.near(f"mean/tx_group/{scope}", "tx_group_mean_ps",
                    lambda scope=scope: tx_group_mean(sinks, group, ("core_clk",), scope))

    report.at_most("skew/core_clk/top", "domain_skew_ps", lambda: domain_skew(sinks, ("core_clk",), "top"))
    for scope in LANES:
        report.at_most(f"skew/core_clk/{scope}", "domain_skew_ps",
                       lambda scope=scope: domain_skew(sinks, ("core_clk",), scope, group))
        report.at_most(f"skew/rx_clk_{scope[4:]}", "domain_skew_ps",
                       lambda scope=scope: domain_skew(sinks, (f"rx_clk_{scope[4:]}",), scope))
    report.at_most("skew/apb_clk", "domain_skew_ps", lambda: domain_skew(sinks, ("apb_clk",)))
    report.at_most("skew/scan_clk/top", "domain_skew_ps", lambda: domain_skew(shift_sinks, ("scan_clk",), "top"))
    for scope in LANES:
        report.at_most(f"skew/scan_clk/{scope}", "domain_skew_ps",
                       lambda scope=scope: domain_skew(shift_sinks, ("scan_clk",), scope, shift_group))
    report.at_most("skew/scan_clk", "domain_skew_ps",
                   lambda: domain_skew(shift_sinks, ("scan_clk",), None, shift_group))
    report.at_most("skew/core_clk/hierarchy", "core_skew_ps",
                   lambda: domain_skew(sinks, ("core_clk",), None, group))

    def tx_spread():
        ports = [pin_of(pins, scope, "tx_clk_port") for scope in LANES]
        return skew(ports), "tx_clk[0] to tx_clk[7] at the pins"
    report.at_most("spread/tx_clk", "tx_clock_spread_ps", tx_spread)


def lane_rows(report, runs, plans):
    sinks, pins, group = runs["func"]
    shift_sinks, shift_pins, shift_group = runs["shift"]
    corner = report.corner

    # The lane alone names the tx group's clock core_clk_tx (scan_clk_tx in
    # shift), at the planned offset; here it counts as core_clk (scan_clk)
    core_clocks = ("core_clk", "core_clk_tx")
    scan_clocks = ("scan_clk", "scan_clk_tx")

    report.at_most("insertion/core_clk/lane_sinks", "lane_inner_insertion_ps",
                   lambda: inner_insertion(sinks, pins, "core_clk", "lane", "core_clk_pin"))
    report.at_most("insertion/core_clk/lane_tx_group", "lane_inner_insertion_ps",
                   lambda: tx_group_insertion(group, pins, "lane", "core_clk_pin"))
    report.at_most("insertion/core_clk/lane_tx_clk", "lane_inner_insertion_ps",
                   lambda: tx_clock_insertion(pins, "lane"))
    report.at_most("insertion/rx_clk/lane_sinks", "rx_insertion_ps",
                   lambda: inner_insertion(sinks, pins, "rx_clk", "lane", "rx_clk_pin"))
    report.near("offset/func/lane", "tx_offset_tolerance_ps",
                lambda: tx_offset(pins, "lane", "core_clk_pin", plans["func"], corner))
    report.near("offset/shift/lane", "tx_shift_offset_tolerance_ps",
                lambda: tx_offset(shift_pins, "lane", "scan_clk_pin", plans["shift"], corner))
    report.near("mean/tx_group/lane", "tx_group_mean_ps",
                lambda: tx_group_mean(sinks, group, core_clocks, "lane"))
    report.at_most("skew/core_clk/lane", "domain_skew_ps",
                   lambda: domain_skew(sinks, core_clocks, "lane", group))
    report.at_most("skew/rx_clk/lane", "domain_skew_ps", lambda: domain_skew(sinks, ("rx_clk",), "lane"))
    report.at_most("skew/scan_clk/lane", "domain_skew_ps",
                   lambda: domain_skew(shift_sinks, scan_clocks, None, shift_group))


def main():
    parser = argparse.ArgumentParser(description="Clock insertion, skew and tx clock offset table")
    parser.add_argument("--level", choices=("top", "lane"), required=True)
    parser.add_argument("--runs", required=True, help="folder of the CORNER_MODE sessions")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--limits", required=True)
    parser.add_argument("--func-sdc", required=True, help="lane constraints with the functional tx_offsets")
    parser.add_argument("--shift-sdc", required=True, help="lane constraints with the shift tx_offsets")
    parser.add_argument("--out", required=True, help="table path without suffix")
    args = parser.parse_args()

    try:
        limits = load_limits(args.limits)
        plans = {"func": planned_offsets(args.func_sdc), "shift": planned_offsets(args.shift_sdc)}
    except Unreadable as error:
        stop(str(error))
    runs = Path(args.runs)

    title = "Clock report" if args.level == "top" else "Lane clock report"
    table = Table(f"{title}, insertion, skew and tx clock offset at {' and '.join(args.corners)}")
    for corner in args.corners:
        report = Report(table, limits, corner)
        sessions = {}
        for mode in ("func", "shift"):
            problems = session_problems(runs / f"{corner}_{mode}")
            if problems:
                table.fail(f"session/{corner}/{mode}", "; ".join(problems))
        try:
            for mode in ("func", "shift"):
                run = runs / f"{corner}_{mode}"
                sessions[mode] = (read_table(run / "sinks.tsv", numeric=TIMES),
                                  read_table(run / "pins.tsv", numeric=TIMES),
                                  read_table(run / "tx_group.tsv", numeric=TIMES))
        except Unreadable as error:
            table.fail(f"clocks/{corner}", str(error))
            continue
        if args.level == "top":
            top_rows(report, sessions, plans)
        else:
            lane_rows(report, sessions, plans)
    sys.exit(table.finish(args.out))


if __name__ == "__main__":
    main()
