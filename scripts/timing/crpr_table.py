#!/usr/bin/env python3
# ===========================================================================
# crpr_table.py : the tx window with and without common-path pessimism
# removal, against the slack that sign-off reads through the lane views
# ===========================================================================

# A lane's timing view holds one arc from its tx launch clock pin,
# core_clk_tx, to each tx data pin and one to tx_clk. Derated early and late
# at the top, the two arcs cannot share the clock path that lies inside the
# lane (the pin's own buffer), while the top's tree and tx branch up to that
# pin are still credited. Flat timing without the credit, given back the
# spread at that pin, must therefore land on the view's figure; with the
# credit, the window must be met.

import argparse
import json
import re
import sys
from pathlib import Path

from tables import Table, Unreadable, read_table, session_problems, stop

TX_COLUMNS = ("setup_slack_ps", "hold_slack_ps")
VIEW_ITEMS = {"setup": "output_setup/func/SS", "hold": "output_hold/func/SS"}


def lane_slacks(run):
    problems = session_problems(run)
    if problems:
        raise Unreadable(f"{run}: {'; '.join(problems)}")
    rows = read_table(Path(run) / "tx.tsv", numeric=TX_COLUMNS)
    slacks = {}
    for row in rows:
        entry = slacks.setdefault(row["scope"], {"setup": None, "hold": None})
        for check in ("setup", "hold"):
            value = row[f"{check}_slack_ps"]
            if entry[check] is None or value < entry[check]:
                entry[check] = value
    if not slacks:
        raise Unreadable(f"{run}/tx.tsv holds no tx pin")
    return slacks


def pin_spreads(run):
    rows = read_table(Path(run) / "pins.tsv", numeric=("early_ps", "late_ps"))
    spreads = {row["scope"]: row["late_ps"] - row["early_ps"] for row in rows if row["role"] == "core_clk_tx_pin"}
    if not spreads:
        raise Unreadable(f"{run}/pins.tsv holds no core_clk_tx pin of a lane")
    return spreads


def view_slacks(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
        items = report["checks"]["slack"]["items"]
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no slack items ({error})")
    found = {}
    for check, name in VIEW_ITEMS.items():
        for item in items:
            if item.get("name") == name:
                match = re.match(r"\s*(-?[0-9.]+(?:e-?[0-9]+)?) ns", item.get("text", ""))
                if not match:
                    raise Unreadable(f"{path}: cannot read {name} '{item.get('text')}'")
                found[check] = (float(match.group(1)) * 1000.0, item.get("text", ""))
        if check not in found:
            raise Unreadable(f"{path}: no item {name}")
    return found


def main():
    parser = argparse.ArgumentParser(description="tx window with and without CRPR")
    parser.add_argument("--with", dest="with_run", required=True, help="SS func session with CRPR")
    parser.add_argument("--without", required=True, help="SS func session without CRPR")
    parser.add_argument("--report", required=True, help="sign-off report.json of the top")
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps between the views and flat timing without CRPR")
    parser.add_argument("--out", required=True, help="table path without suffix")
    args = parser.parse_args()

    columns = ("row", "setup_with_ps", "hold_with_ps", "setup_without_ps", "hold_without_ps",
               "pin_spread_ps", "setup_as_views_ps", "hold_as_views_ps", "views_ps", "verdict", "detail")
    table = Table("tx window at SS in func: flat timing with and without common-path pessimism removal", columns)
    try:
        with_crpr = lane_slacks(args.with_run)
        without = lane_slacks(args.without)
        spreads = pin_spreads(args.without)
    except Unreadable as error:
        stop(str(error))
    if not (sorted(with_crpr) == sorted(without) == sorted(spreads)):
        stop(f"the sessions time different lanes: {sorted(with_crpr)}, {sorted(without)} and {sorted(spreads)}")

    # The views' run credits the top's tree up to each lane's tx launch clock pin
    as_views = {}
    for scope in sorted(with_crpr):
        on, off, spread = with_crpr[scope], without[scope], spreads[scope]
        as_views[scope] = {check: off[check] + spread for check in ("setup", "hold")}
        fields = {"row": scope,
                  "setup_with_ps": f"{on['setup']:.1f}", "hold_with_ps": f"{on['hold']:.1f}",
                  "setup_without_ps": f"{off['setup']:.1f}", "hold_without_ps": f"{off['hold']:.1f}",
                  "pin_spread_ps": f"{spread:.1f}",
                  "setup_as_views_ps": f"{as_views[scope]['setup']:.1f}",
                  "hold_as_views_ps": f"{as_views[scope]['hold']:.1f}"}
        problems = [f"{check} {on[check]:.1f} ps with CRPR" for check in ("setup", "hold") if on[check] < 0]
        fields["detail"] = "; ".join(problems)
        table.add(fields, not problems,
                  f"with CRPR {on['setup']:.1f} / {on['hold']:.1f} ps, without {off['setup']:.1f} / {off['hold']:.1f} ps, "
                  f"{spread:.1f} ps spread at the lane pin"
                  + (": " + fields["detail"] if problems else ""))

    try:
        views = view_slacks(args.report)
    except Unreadable as error:
        table.fail("views", str(error))
        views = {}
    for check, (value, text) in views.items():
        worst = min(entry[check] for entry in as_views.values())
        gap = worst - value
        passed = abs(gap) <= args.tolerance
        detail = (f"views {value:.1f} ps, flat without CRPR but for the lane pin {worst:.1f} ps, "
                  f"{gap:+.1f} ps apart (at most {args.tolerance:.0f}); {text}")
        table.add({"row": f"views/{check}", f"{check}_as_views_ps": f"{worst:.1f}", "views_ps": f"{value:.1f}",
                   "detail": detail}, passed, detail)
    sys.exit(table.finish(args.out))


if __name__ == "__main__":
    main()
