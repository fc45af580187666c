#!/usr/bin/env python3
# ===========================================================================
# flat_timing.py : slack and lane window tables from the sessions
# ===========================================================================

import argparse
import sys
from pathlib import Path

from tables import (Table, Unreadable, figure, limit, load_limits, ps, read_figures, read_table,
                    session_problems, stop)

LANE_TX_PINS = 37
TX_COLUMNS = ("clock_early_ps", "clock_late_ps", "rise_early_ps", "rise_late_ps",
              "fall_early_ps", "fall_late_ps", "setup_slack_ps", "hold_slack_ps")


def slack_rows(table, runs, corners, modes):
    for corner in corners:
        for mode in modes:
            run = runs / f"{corner}_{mode}"
            problems = session_problems(run)
            if problems:
                table.fail(f"session/{corner}/{mode}", "; ".join(problems))
            try:
                figures = read_figures(run / "figures.tsv")
                classes = read_table(run / "violations.tsv", numeric=("endpoints", "worst_ps"))
                for check in ("setup", "hold"):
                    worst = figure(figures, f"{check}_wns_ps", run)
                    total = figure(figures, f"{check}_tns_ps", run)
                    count = int(figure(figures, f"{check}_violating_endpoints", run))
                    detail = f"TNS {total:.1f} ps, {count} endpoints below 0"
                    ranked = sorted((entry for entry in classes if entry["check"] == check), key=lambda entry: entry["worst_ps"])
                    if sum(entry["endpoints"] for entry in ranked) != count:
                        raise Unreadable(f"{run}/violations.tsv does not add up to {count} {check} endpoints")
                    for entry in ranked[:3]:
                        detail += (f"; {entry['endpoints']:.0f} {entry['launch_clock']} ({entry['launch_level']}) to "
                                   f"{entry['capture_clock']} ({entry['capture_level']}) down to {entry['worst_ps']:.1f} ps")
                    table.judge(f"slack/{check}/{corner}/{mode}", ps(worst), "at least 0 ps", worst >= 0, detail)
            except Unreadable as error:
                table.fail(f"slack/{corner}/{mode}", str(error))


def lane_scopes(level):
    return ["lane"] if level == "lane" else [f"lane{lane}" for lane in range(8)]


def window_rows(table, runs, corners, level, limits):
    window = limit(limits, "tx_window_ps")
    for corner in corners:
        run = runs / f"{corner}_func"
        try:
            rx_rows = read_table(run / "rx.tsv", numeric=("slack_ps",))
            tx_rows = read_table(run / "tx.tsv", numeric=TX_COLUMNS)
        except Unreadable as error:
            for scope in lane_scopes(level):
                table.fail(f"{scope}/{corner}", str(error), lane=scope, corner=corner)
            continue

        for scope in lane_scopes(level):
            row = f"{scope}/{corner}"
            fields = {"row": row, "lane": scope, "corner": corner}
            rx = {entry["check"]: entry for entry in rx_rows if entry["scope"] == scope}
            tx = [entry for entry in tx_rows if entry["scope"] == scope]
            problems = []

            for check in ("setup", "hold"):
                if check not in rx:
                    problems.append(f"no rx {check} path")
                    continue
                slack = rx[check]["slack_ps"]
                fields[f"rx_{check}_ps"] = f"{slack:.1f}"
                if slack < 0:
                    problems.append(f"rx {check} {slack:.1f} ps at {rx[check]['endpoint']}")

            if len(tx) != LANE_TX_PINS:
                problems.append(f"{len(tx)} tx pins timed, {LANE_TX_PINS} expected")
            if tx:
                # Each transition against the clock edge on the same derate,
                # so that the figure is skew and not the OCV spread
                offsets = []
                for entry in tx:
                    for edge in ("rise", "fall"):
                        offsets.append((entry[f"{edge}_early_ps"] - entry["clock_early_ps"], entry["port"]))
                        offsets.append((entry[f"{edge}_late_ps"] - entry["clock_late_ps"], entry["port"]))
                low, low_port = min(offsets)
                high, high_port = max(offsets)
                setup = min(entry["setup_slack_ps"] for entry in tx)
                hold = min(entry["hold_slack_ps"] for entry in tx)
                fields.update({"tx_skew_min_ps": f"{low:.1f}", "tx_skew_max_ps": f"{high:.1f}",
                               "tx_setup_ps": f"{setup:.1f}", "tx_hold_ps": f"{hold:.1f}"})
                if low < -window or high > window:
                    problems.append(f"tx skew {low:.1f} to {high:.1f} ps ({low_port}, {high_port}) "
                                    f"outside +-{window:.0f} ps")
                if setup < 0 or hold < 0:
                    problems.append(f"tx setup {setup:.1f} ps, hold {hold:.1f} ps with uncertainty and derates")

            fields["detail"] = "; ".join(problems)
            text = (f"rx setup {fields.get('rx_setup_ps', '-')} hold {fields.get('rx_hold_ps', '-')}, "
                    f"tx skew {fields.get('tx_skew_min_ps', '-')} to {fields.get('tx_skew_max_ps', '-')} "
                    f"(+-{window:.0f}), tx setup {fields.get('tx_setup_ps', '-')} hold {fields.get('tx_hold_ps', '-')} ps")
            if problems:
                text += ": " + fields["detail"]
            table.add(fields, not problems, text)


def main():
    parser = argparse.ArgumentParser(description="Slack and lane window tables")
    parser.add_argument("--level", choices=("top", "lane"), required=True)
    parser.add_argument("--runs", required=True, help="folder of the CORNER_MODE sessions")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--limits", required=True)
    parser.add_argument("--slack-out", required=True, help="table path without suffix")
    parser.add_argument("--window-out", required=True, help="table path without suffix")
    args = parser.parse_args()

    try:
        limits = load_limits(args.limits)
        limit(limits, "tx_window_ps")
    except Unreadable as error:
        stop(str(error))
    runs = Path(args.runs)

    name = "Flat timing" if args.level == "top" else "Lane timing"
    slack = Table(f"{name}, worst slack by corner and mode")
    slack_rows(slack, runs, args.corners, args.modes)
    status = slack.finish(args.slack_out)

    columns = ("row", "lane", "corner", "rx_setup_ps", "rx_hold_ps", "tx_skew_min_ps", "tx_skew_max_ps",
               "tx_setup_ps", "tx_hold_ps", "verdict", "detail")
    windows = Table(f"{name}, lane rx capture slack and tx data-to-clock skew", columns)
    window_rows(windows, runs, args.corners, args.level, limits)
    status |= windows.finish(args.window_out)
    sys.exit(status)


if __name__ == "__main__":
    main()
